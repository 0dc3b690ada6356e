Pins, clocks and resets
=======================

The design sits in one LFE5U-85F-8 in the CABGA554 package. Every top-level port of ``rqm_top`` is placed in ``constraints/rqm.lpf``, which ``scripts/pinplan.py`` writes from the pin choices in the script and the Trellis package database. ``make pincheck`` checks the LPF against the same database. The I/O cells are instantiated in ``rtl/top/rqm_top.v``, and the PLLs, clock-stop detectors and reset synchronizers in ``rtl/top/rqm_clocks.v``.

Pins and banks
--------------

The package bonds 259 user pins. We counted them per bank from the Trellis database (``scripts/pinplan.py --counts``).

====== ======= ====== ===== ===== ==============================================================
Bank   Side    VCCIO  Pins  Used  Use
====== ======= ====== ===== ===== ==============================================================
0      top     2.5 V  32    24    RGMII ports 0 and 1
1      top     2.5 V  40    27    RGMII ports 2 and 3, MDC, MDIO, PHY reset
2      right   3.3 V  32    32    SRAM chip 2
3      right   3.3 V  48    48    SRAM chip 2 (5 pins), chip 0, address bits 18 to 14, CE
4      bottom  3.3 V  14    14    SRAM address bits 13 to 0
6      left    3.3 V  48    45    SRAM chip 1, WE, ADV/LD, oscillator, board reset, SPI
7      left    2.5 V  32    6     bunch clock, command and throttle pairs
8      bottom  3.3 V  13    0     configuration flash, left alone
====== ======= ====== ===== ===== ==============================================================

The SRAMs need 19 address pins, 108 data pins, three forwarded clocks and three shared controls, 133 pins in all. The customer's board note puts them on the bottom and right sides, but those sides bond 32 + 48 + 14 = 94 general-purpose pins, or 107 with the configuration bank. The package is the external figure, so we keep it and move the remaining 39 SRAM pins to left bank 6 at 3.3 V. The timing pairs keep left bank 7 at 2.5 V, which can drive LVDS. In all 196 pins are used (193 ports, three of them LVDS pairs) and 63 are free.

Each SRAM chip has its 36 data pins and its forwarded clock on one side. Chip 0 and chip 2 are on the right (chip 2 takes all of bank 2 and five pins of bank 3) and chip 1 is on the left. The clock pin sits in the middle of its chip's data pins. The shared address and control pins fill the rest of the right side, the bottom bank and two pins of bank 6. The board trace figures below assume every SRAM net is about 1 ns long, so a board that routes the bottom and left address pins much longer than the rest breaks the write budget.

Clock pins are placed as follows.

=================== ======== ================ ===========================================
Port                Pin      Function         Note
=================== ======== ================ ===========================================
clk_osc             W2       LLC_GPLL0T_IN    PLL input, W3 (its complement) left free
rgmii_rxc[0]        A12      PCLKT0_0
rgmii_rxc[1]        E11      PCLKT0_1
rgmii_rxc[2]        D13      PCLKT1_0
rgmii_rxc[3]        E13      PCLKT1_1
bx_clk              K4/L4    PCLKT7_1         true pin on PIO A, 100 ohm termination
bx_cmd              J6/K6    general          true pin on PIO A, 100 ohm termination
throttle            F5/F4    general          LVDS output on the A side of a true pair
=================== ======== ================ ===========================================

``scripts/pincheck.py`` fails on any of the following, and ``make pincheck`` also runs it on eight planted bad LPFs in ``tests/cases/`` and requires each to be rejected by the rule it breaks:

- a port without LOCATE or IO_TYPE, or a constraint for a name that is not a port,
- a pin that the package does not bond, a pin in bank 8, or a pin used twice (an LVDS pair uses its complement too),
- two I/O standards with different VCCIO in one bank, or a BANK line that disagrees with the standards,
- an LVDS buffer outside banks 2, 3, 6 and 7, an LVDS input off the true pin of a pair, or an LVDS output off PIO A,
- a clock port that is not on a PCLK true pin, or clk_osc not on a PLL input,
- a missing or different FREQUENCY line for any of the planned clocks.

Clocks
------

============ ================ ============================ =========================================
Clock        Frequency        Source                       Network
============ ================ ============================ =========================================
rx_clk[p]    125 MHz          rgmii_rxc[p], PCLK pin       global, 100 ppm,, constrained at 125.0125 MHz
sys_clk      125 MHz          PLL A, CLKOP                 global, also the PLL A feedback
sram_rd_clk  125 MHz          PLL A, CLKOS, 0.2 ns late    global
qm_clk       90 MHz           PLL B, CLKOP                 global, also the PLL B feedback
bx_clk       40.079 MHz       bx_clk LVDS pair, PCLK pin   global
============ ================ ============================ =========================================

The output of an EHXPLLL with CLKOP feedback is f_in x CLKFB_DIV / CLKI_DIV, and its VCO runs at the output frequency times CLKOP_DIV, which must lie between 400 and 800 MHz.

============ ======== ========= ========= ======= =========== ======= ======================
PLL          CLKI_DIV CLKFB_DIV PFD       CLKOP   VCO         CLKOS   Phase of CLKOS
============ ======== ========= ========= ======= =========== ======= ======================
A (pll_sys)  1        5         25 MHz    DIV 5   625 MHz     DIV 5   FPHASE 1, +0.2 ns (9°)
B (pll_qm)   5        18        5 MHz     DIV 7   630 MHz     off
============ ======== ========= ========= ======= =========== ======= ======================

The fine phase of CLKOS steps by one eighth of a VCO period, 0.2 ns at 625 MHz. Both outputs of PLL A use a coarse phase of DIV - 1, so the difference of one fine step is the whole shift. 125 and 90 MHz have no common multiple inside the VCO range (their least common multiple is 2,250 MHz), so qm_clk comes from a second PLL and is asynchronous to sys_clk.

RGMII interface budget
~~~~~~~~~~~~~~~~~~~~~~

Both directions rely on the PHY's internal delays (RGMII-ID). On receive the PHY sends RXC already centred in the data, and on transmit the FPGA sends TXC edge-aligned with the data and the PHY delays it. No PLL phase and no board delay line is used, so the four ports need no extra clock network.

==================== ============================ ============ ======================================================
Signal               Cells                        Clock        Setting
==================== ============================ ============ ======================================================
RXD[3:0], RX_CTL     DELAYG, then IDDRX1F         RXC          ``DEL_MODE = "SCLK_CENTERED"``, ``DEL_VALUE`` not set
RXC                  PCLK pin                                  primary clock, also rx_clk of the MAC
TXD[3:0], TX_CTL     ODDRX1F                      sys_clk      D0 (low nibble, TX_EN) leaves first
TXC                  ODDRX1F, D0 = 1, D1 = 0      sys_clk      edge-aligned with the data
==================== ============================ ============ ======================================================

SCLK_CENTERED selects a factory delay that offsets the insertion delay of a primary clock driven from a PCLK pin, so the window seen at the pins is the window seen by the IDDRX1F. nextpnr 0.11 packs the DELAYG into the input's I/O logic with 39 taps, about 1 ns at an assumed 25 ps per tap. A numeric ``DEL_VALUE`` on the instance would replace the 39 taps, which is why the RTL leaves it unset. ``rtl/mac/sim/rgmii_cells.sh`` synthesizes the cells of port 0, places them on the pins of ``constraints/rqm.lpf`` and fails unless all five delays are packed with 39 taps.

The RGMII v2.0 figures below are those of the standard. The PHY, board and FPGA figures are assumed. The tools give no I/O timing for the ECP5, so the FPGA figures are estimates that the data sheet's external switching characteristics (GDDRX1_RX.SCLK.Centered, GDDRX1_TX.SCLK.Aligned) must replace, and the PHY figures must be checked against the chosen part.

================================================================ ========= ========= ===========
Figure                                                           Min       Max       Source
================================================================ ========= ========= ===========
clock period, 1000 Mb/s (Tcyc)                                   7.2 ns    8.8 ns    RGMII v2.0
clock duty cycle, 1000 Mb/s                                      45 %      55 %      RGMII v2.0
data to clock skew at a transmitter without delay (TskewT)       -0.5 ns   0.5 ns    RGMII v2.0
setup and hold at a transmitter with delay (TsetupT, TholdT)     1.2 ns              RGMII v2.0
setup and hold at a receiver, delayed clock (TsetupR, TholdR)    1.0 ns              RGMII v2.0
PHY receive output meets TsetupT and TholdT in RGMII-ID mode     1.2 ns              assumed
PHY transmit input delay, accepts TskewT at its pins             1.5 ns    2.5 ns    assumed
board skew between a clock and its data lines                    -0.1 ns   0.1 ns    assumed
FPGA setup and hold at the pins, DELAYG and IDDRX1F              0.6 ns              assumed
FPGA skew of TXD and TX_CTL against TXC at the pins              -0.25 ns  0.25 ns   assumed
================================================================ ========= ========= ===========

Receive, times taken from the RXC edge at the FPGA pin:

- The PHY holds each nibble from 1.2 ns before to 1.2 ns after its RXC edge. The board skew leaves 1.1 ns on each side at the FPGA pins, which meets TsetupR and TholdR of 1.0 ns.
- The capture needs 0.6 ns on each side, so the margin is 0.5 ns for setup and 0.5 ns for hold.
- The window scales with the PHY's clock, and the 1.2 ns figures already cover Tcyc and duty cycle at their limits.

Transmit, times taken from the TXC edge:

- TXC and the data leave from ODDRX1F cells of one bank on sys_clk, so only the output skew of the cells separates them. At the FPGA pins every data edge lies within 0.25 ns of its TXC edge, against TskewT of 0.5 ns, a margin of 0.25 ns.
- At the PHY pins the board adds 0.1 ns, so the PHY sees 0.35 ns of skew. Its 1.5 to 2.5 ns delay then samples at least 1.15 ns after a data edge. With a 45 % duty cycle a nibble lasts at least 3.6 ns, so the sample is also at least 0.75 ns before the next data edge. Whether that meets the PHY's own setup and hold must be checked in its data sheet, because RGMII v2.0 leaves the input window of a delaying receiver to the part.
- sys_clk is PLL A's CLKOP at 125 MHz from a 100 ppm oscillator, inside Tcyc.

The top-level testbench drives the same relation. ``tb_phy_rx`` changes RXD 2 ns before each RXC edge, and ``tb_phy_tx`` samples TXD 2 ns after each TXC edge. The DELAYG model in ``tb/models/ecp5_delay.sv`` passes the data straight through in SCLK_CENTERED mode, since the testbench clock has no insertion delay to offset either, and stops the run for any other mode. It leaves out the delay itself, its spread over process, voltage and temperature, and the dynamic ports of DELAYF.

SRAM interface budget
~~~~~~~~~~~~~~~~~~~~~

An ECP5 I/O cell has one clock for its input, output and tristate registers (nextpnr rejects a cell with two). The capture register of a data pin must run on sram_rd_clk, so the output and tristate registers of the 108 data pins run on sram_rd_clk as well. Address and control registers and the three ODDRX1F forwarded clocks run on sys_clk. The forwarded clock is inverted (D0 = 0, D1 = 1), so the SRAM samples in the middle of the sys_clk cycle.

Write data and the drive enable reach the data pins through two sys_clk stages. A per-pin copy on the rising edge carries the fan-out across the die in a full cycle. A per-pin register on the falling edge, next to the pad, then leaves half a cycle for the step to sram_rd_clk. The per-pin drive copies carry the keep attribute, because synthesis would otherwise merge them into one flop whose net spans three sides of the die.

The figures below are assumed. Those of the SRAM are typical of an 18-Mbit pipelined part and must be replaced by the chosen part's data sheet. Those of the FPGA are estimates for an LVCMOS33 8 mA fast output and a registered input, because the tools give no I/O timing for the ECP5.

=========================================================== ======= ======= =========
Assumed figure                                              Min     Max     Note
=========================================================== ======= ======= =========
SRAM clock to output                                        1.3 ns  3.4 ns  assumed
SRAM setup, hold                                            1.4 ns  0.4 ns  assumed
board trace, each way                                       1.0 ns  1.0 ns  assumed
FPGA register clock to pad (t_out)                          2.0 ns  3.5 ns  assumed
FPGA pad to input register (t_in)                           0.8 ns  1.6 ns  assumed
FPGA input register setup, hold                             0.3 ns  0.3 ns  assumed
PLL A phase error between CLKOP and CLKOS                   -0.2 ns 0.2 ns  assumed
=========================================================== ======= ======= =========

All times are taken from the sys_clk edge that launches an address (T = 8 ns).

- Address and controls change at the SRAM between 2.0 + 1.0 = 3.0 ns and 3.5 + 1.0 = 4.5 ns. The forwarded clock edge reaches the SRAM between 4 + 3.0 = 7.0 ns and 4 + 4.5 = 8.5 ns. The setup slack is 7.0 - 4.5 - 1.4 = 1.1 ns and the hold slack is (8 + 3.0) - 8.5 - 0.4 = 2.1 ns.
- Write data leaves from sram_rd_clk registers, phi = 0.2 ns later. With the phase error the setup slack is 1.1 - 0.2 - 0.2 = 0.7 ns and the hold slack 2.1 + 0.2 - 0.2 = 2.1 ns.
- A pipelined SRAM drives the word one clock after it registers the address. Read data at the FPGA input register is new from 8.5 + 8 + 3.4 + 1.0 + 1.6 = 22.5 ns and stays until 7.0 + 16 + 1.3 + 1.0 + 0.8 = 26.1 ns. With register setup and hold and the phase error, the capture edge must fall between 23.0 and 25.6 ns.
- The centre is 24.3 ns, which is 3T + 0.3 ns. We take phi = 0.2 ns, the nearest step of PLL A, and capture at 24.2 ns with 1.2 ns of margin on the setup side and 1.4 ns on the hold side.

The SRAM controller sees the pins through these fixed latencies, counted in sys_clk edges from the edge at which it registers a value:

================================================ ==================================================
Signal                                           Latency
================================================ ==================================================
address, chip enable, write enable to the pins   1 edge (I/O register)
write data and drive enable to the pins          2 edges plus phi (per-pin copy, falling-edge stage, I/O register)
read data of an address, at ``sram_read_word``   5 edges (SRAM pipeline, capture at edge 4 plus phi, retiming)
================================================ ==================================================

Bus turnaround is not in the budget. The assumed figures give no SRAM output-enable or high-impedance times, so the overlap between the FPGA releasing the data pins and the SRAM driving them after a write is not checked.

Clock crossings
---------------

The crossings between units are listed in ``doc/interface.rst`` and implemented by the units of ``rtl/common``. The top level adds the crossings below.

======================= ======================= ============================== ==========================================
From                    To                      What                           How
======================= ======================= ============================== ==========================================
sram_rd_clk             sys_clk                 SRAM read data, 108 bits       one register stage, bounded below
sys_clk, falling edge   sram_rd_clk             SRAM write data, drive enable  one register stage, bounded below
sys_clk                 sys_clk, falling edge   SRAM write data, drive enable  pin-local half-cycle path, timed
rx_clk[p]               sys_clk                 divider bit of the clock-stop  three copies of a three-flop synchronizer
                                                detector
bx_clk                  qm_clk                  divider bit of the clock-stop  three copies of a three-flop synchronizer
                                                detector
sys_clk                 rx_clk[p]               reset request                  asynchronous assertion, triplicated
                                                                               synchronizer
qm_clk                  bx_clk                  reset request                  asynchronous assertion, triplicated
                                                                               synchronizer
pin, PLL locks          sys_clk, qm_clk         reset request                  asynchronous assertion, triplicated
                                                                               synchronizer
PLL locks               qm_clk                  lock status bits               two-flop synchronizer
======================= ======================= ============================== ==========================================

The two SRAM crossings join clocks of one PLL with a fixed phase, so they are timed as paths with a known budget. nextpnr reports their delays but does not check them against the phase, and its set_false_path is ignored, so ``scripts/check_crossings.py`` reads the detailed net timings of the routed report and fails if a limit is broken, if a crossing path passes through logic, or if the report lacks either crossing.

========================================= ========== ============ ============== =============
Crossing                                  Launch     Capture      Max delay      Min delay
========================================= ========== ============ ============== =============
sram_rd_clk to sys_clk                    3T + phi   4T           7.0 ns         0.3 ns
sys_clk falling edge to sram_rd_clk       T/2        T + phi      3.6 ns         0.0 ns
========================================= ========== ============ ============== =============

The delays are clock to output plus routing. The maximum is the window less 0.2 ns of phase error, 0.3 ns of skew between the two global networks and 0.3 ns of register setup (0.1 ns for an I/O register). The check adds 0.6 ns of clock to output to the routed delay. The minimum for the read data is the skew and phase error less phi (0.3 + 0.2 - 0.2 = 0.3 ns), since the previous sys_clk edge lies 0.2 ns before the launch. For the write data the previous sram_rd_clk edge lies 4.2 ns before the launch, so no minimum applies.

Resets
------

Every reset is asserted asynchronously and released on its own clock by ``rqm_reset_sync``, which holds three three-flop chains with voted feedback. One upset flop can neither assert nor release a domain's reset.

============== ======================================================== =================================================
Domain         Reset request                                            Synchronizer
============== ======================================================== =================================================
sys_clk        reset_n low, PLL A unlocked or PLL B unlocked            sys_sync
qm_clk         the same request                                         qm_sync
rx_clk[p]      clock stopped or link down on port p                     receive[p].sync
bx_clk         bunch clock stopped                                      bx_sync
============== ======================================================== =================================================

A receive clock counts as stopped when a four-bit divider in that clock shows no edge at sys_clk for 31 cycles (248 ns, against an edge every 64 ns). The bunch clock counts as stopped after 63 qm_clk cycles (700 ns, against an edge every 200 ns). Each detector has three timers and votes their verdicts, and its divider has no reset, so it runs on while its own domain is held in reset. The link status comes from the MAC and must not be cleared by the receive reset it requests.

What a reset of one domain alone does is specified in ``doc/interface.rst``. In short:

- sys_clk and qm_clk reset together, because cell ownership spans both. All cells return to the free list, the queues empty, counters clear and configuration returns to its reset values. Every crossing FIFO is held in reset through its two-way handshake, so the receive FIFOs drop frames until both sides are released. The PHY reset pin follows the sys_clk reset.
- An rx_clk reset resets that port's receive FIFO as one unit. The FIFO closes a partial frame with an error, the parser drops it and the cell writer returns its cells. The port's configuration is reloaded when the reset ends. Other ports and queued frames are not affected.
- A bx_clk reset clears the timing receiver's counters and invalidates the trigger history. The time base enters holdover and sync checks report "not done" until both counter resets have been received.

The detectors and synchronizers hold every domain in reset until its clock has been seen running, so an rx_clk domain is also held in reset while the sys_clk logic is.

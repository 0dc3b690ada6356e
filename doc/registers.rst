Register bus
============

``rqm_registers`` runs in qm_clk. It holds the SPI slave, the register map of ``doc/interface.rst``, the configuration registers, the upset log and the MDIO master. The counters of the map are read from ``rqm_counter_bank``, whose words and rotation are derived in ``doc/specification.rst`` (Counter bank). This note gives what the register map leaves open and the ports of both modules.

SPI slave
---------

The three SPI pins and ``mdio_in`` pass through three copies of a two-flop synchronizer and are voted. Edges of ``spi_sclk`` are found in qm_clk, so they are seen three to four cycles (33 to 44 ns) after the pin.

A transfer counts rising edges while ``spi_cs_n`` is low. After the 16th edge the header is decoded, and the read value is loaded into the output shift register six cycles later:

- cycle 1: the address is copied and goes out on ``voq_address``, and a counter address is sent to the bank as a word number,
- cycle 2: each half of the map (below and above 0x0040) is selected separately, and the bank reads the word unless a visit writes it in that cycle,
- cycle 3: the bank reads a held word,
- cycles 4 and 5: the bank's word is decoded and its total registered, and the VOQ count arrives from the queue manager,
- cycle 6: the half, the bank total or the VOQ count is chosen and loaded.

Edges of ``spi_sclk`` are seen on the qm_clk grid, so the first falling edge after the 16th rising edge is seen at least 8 cycles later (100 ns less one cycle of sampling). The value loaded at cycle 6 is therefore ready in time. Each falling edge from then on shifts one bit out, MSB first. ``spi_miso_drive`` follows the synchronized chip select. A write takes effect at the 48th rising edge. Edges after the 48th are ignored, and a transfer that ends earlier does nothing.

The read value and its shift register are not triplicated. Like a frame in flight, an upset there spoils only the read that carries it. The bit counter, the received bits, the address and the read stage are triplicated, because an upset there could turn into a write. The received bits are held in 31 flops. The header is taken from the low 15 and the pin at the 16th edge, and the write data from all 31 and the pin at the 48th.

Registers beyond the map
------------------------

- ``CONTROL`` keeps bits 7 to 0, ``THROTTLE_ON`` and ``THROTTLE_OFF`` bits 14 to 0. Other written bits are dropped and read as zero.
- A class bound is stored as written, saturated to 21 bits, and clamped to its range on the way out and on read-back. A write of 5 to ``CLASS0_LIFE_MIN`` therefore reads back as 1,002.
- ``ROUTE[i]`` keeps bits 2 to 0.
- ``USED_CELLS_PEAK`` restarts from the current count when a read of it is sampled. A transfer that ends before the 48th edge leaves the peak as it was.
- ``UPSET_LOG_ENTRY`` removes the entry it returned when the read completes at the 48th edge. A read of an empty log returns zero and removes nothing, even if an entry arrives before the read ends.
- ``MDIO_COMMAND`` is ignored while a transaction runs (``MDIO_STATUS`` bit 31).

Upset log
---------

Each of ``UPSET_SOURCES`` inputs gives a one-cycle ``upset_valid`` with a 31-bit entry {uncorrectable, source[5:0], address[23:0]}. Every input is registered once in a triplicated input register, which is rewritten every cycle and whose repairs are therefore not counted. Each input then has one waiting register, which takes the report from the input register one qm_clk cycle after ``upset_valid``. Waiting entries enter the log one per cycle, the lowest input first, so entries that arrive within a few cycles of each other are logged in input order rather than strictly by age. A waiting register that drains in a cycle takes a new report in the same cycle. An entry that finds its input's waiting register full, or the log full, is lost. ``log_lost`` gives the number lost in each cycle, and the counter bank counts them in ``UPSET_LOG_LOST``.

The waiting registers are triplicated with voted feedback, because a flip of a kept single copy would fake, spoil or lose an entry. Their repairs are counted on ``voter_mismatch``. The unit test flips each of their bits once, idle and while an entry waits, and requires the log to stay as it was.

The log holds 16 entries in distributed RAM, each with the 7 check bits of the Hsiao rule over its 31 bits. The decoded head entry is copied to a register every cycle for the read path. The log is not scrubbed, because its entries leave through reads. A corrected error at the head is counted on ``voter_mismatch``.

Voter repairs
-------------

Every repair of a voted register that outlives one pass of its data raises CORRECTED by one and adds one upset-log entry of source 40. The repairs are gathered per clock domain and follow one rule.

- Each common module reports a registered pulse of one cycle on the rising edge of its mismatch (``rqm_repair_flag``). Every unit's ``voter_mismatch`` flag is counted on its rising edge in ``rqm_core``. One upset can keep a mismatch high for several cycles, for example in a queue-manager copy whose upset register feeds its own forwarding for a few cycles, and it is still counted once.
- SEC-DED corrections count in every cycle in which they are flagged, because each flag is one corrected read. The receive FIFO marks of a MAC have no log source of their own. A corrected entry raises the MAC's sys_clk flag (position 19 to 22 below), so it is counted once and logged with source 40.
- Flags of one domain that rise in the same cycle are summed in sys_clk and qm_clk. In rx_clk[p] and bx_clk they are ORed, so two repairs in one cycle count once there. A flag that rises while it is already high from an earlier upset is not counted again.

Each receive lane registers its flags where they are made. ``rqm_mac`` ORs the registered flags into one flag register, which steps the lane's CORRECTED delta counter beside it, so no rx_clk path crosses the lane. The sys_clk flags of the parsers, cell writers, egress paths, SRAM controller, trigger history and frames-done counts are registered in their units as well, and the summed count registers them once more in its event register. The count then adds groups of eight flags into registered partial sums and those into a registered total, so an event reaches the pending count two sys_clk cycles after its event register and no cycle holds more than one level of adders.

The log entry of a voter repair carries no uncorrectable bit and has the domain in address bits 7 to 5 and the flag's position in bits 4 to 0. A sys_clk repair takes the sys_clk upset crossing when no SRAM or FIFO entry wants it in the same cycle. A qm_clk repair goes to the fifth log input one cycle later, through a triplicated register beside the voter log. Repairs in rx_clk[p] and bx_clk reach qm_clk only as steps of their CORRECTED deltas, and a triplicated logged value follows each delta one step per cycle, giving one entry per step, behind any qm_clk repair.

The sys_clk entries reach the upset crossing through two triplicated registers, so that no route from a unit reaches the crossing's pointers in one cycle. The first stage is placed beside its sources and holds one pick per lane (the prefetch FIFO ahead of the cell list), the SRAM controller's entry and the lowest position among the voter events. The second stage picks among them beside the crossing, the SRAM first, then the lanes in order, then the voter repairs. A sys_clk entry thus enters the crossing two sys_clk cycles after its flag. Both stages are rewritten every cycle, so their repairs are not counted. Entries that meet in one cycle are still dropped from the log after the first, while the counts see every one of them.

====== ========== ===================================================================================
Domain Position   Flag
====== ========== ===================================================================================
0      0 to 3     sys_clk: egress of output 0 to 3
0      4 to 7     cell writer of port 0 to 3
0      8 to 11    parser of port 0 to 3
0      12 to 15   frames-done count of output 0 to 3
0      16         trigger history, sys_clk side
0      17         SRAM controller voters
0      18         sys_clk event, partial-sum and pending registers of the counts
0      19 to 22   MAC of port 0 to 3, sys_clk side (receive FIFO, reader and its frame marks, transmitter)
0      23 to 26   crossing FIFOs of lane 0 to 3, sys_clk sides
0      27         sys_clk delta counters, configuration copy, bank hold synchronizer, upset crossing
1      0          qm_clk: logged values of the voter log
1      1          qm_clk event and pending registers of the counts
1      2          counter bank rotation and busy
1      3          frames-done counts and cell-list room flags
1      4          register bus, with its upset-log waiting registers and head entry
1      5          throttle
1      6          time base
1      7          trigger history, qm_clk side
1      8          queue manager
1      9          timing receiver's qm_clk copy of the bunch and event numbers
1      10         upset crossing read side, configuration crossing source side
1      11 to 14   crossing FIFOs of lane 0 to 3, qm_clk sides
1      15         qm_clk delta counters
2      0          bx_clk: any repair
4 to 7 0          rx_clk of port 0 to 3: any repair
====== ========== ===================================================================================

The following voters are left uncounted on purpose.

- Synchronizer chains (``rqm_gray_sync``, the crossed pointers of ``rqm_async_fifo``, the chains of ``rqm_delta_counter`` into the counter bank, and the bus copies of ``rqm_config_sync``). Chains that sample a step on different edges differ for a cycle without any upset, every chain flop is rewritten by the next sample, and an upset of a source copy already counted at the source reaches the chain too.
- Registers rewritten from their inputs in every cycle without voted feedback, such as the gray source registers of ``rqm_gray_sync``, the counter bank's stage registers and the throttle thresholds copied at the queue manager. They hold nothing that the next cycle does not replace. The same holds for the crossed pointers, levels and flags that share the status words of ``rqm_async_fifo`` with its pointers, so only the pointers and the handshake state of a FIFO are watched.
- The clock monitors. Their three timers have no voted feedback, and they sample the monitored divider through separate synchronizers, so they disagree for a cycle whenever one sees an edge a cycle late. An upset timer is outvoted and cleared by the next divider edge.
- A reset synchronizer's repair while its own output holds the reset. A release close to the clock edge can leave the copies apart for one cycle without any upset.
- The reset tree: the request filter (``clocks.core_filter``), the root synchronizers of every domain (``clocks.*_root``) and the unit stages and branches (``*_reset_stage``, ``*_reset_branch``). Each copy is set from its own parent copy and takes the vote of the parents on its data input, so the copies differ for a cycle at every release that falls close to a clock edge, and an upset copy is outvoted beside its loads and rewritten in the next cycle. The queue manager's control copies take their stage copies unvoted, so an upset of a tree copy on the way to control copy k (the filter, the qm_clk root, the queue manager's branch and stage) resets that copy alone for a few cycles, and the queue manager's mismatch flag then counts one repair.
- The SPI and MDIO pin synchronizers of the register bus, which differ for a cycle on any pin edge.

The queue manager's mismatch flag covers every long-lived register of a copy, the port phase register (``port_phase``) among them (``doc/queue_manager.rst``). The operation, write, read and port registers of a copy and its decoder holds (``request_hold_a`` to ``request_hold_c``, ``scrub_hold_a`` to ``scrub_hold_c``) are not watched themselves, but an upset there that reaches the copy's long-lived state through its forwarding is counted once by the same flag, so such an upset counts at most once. A copy reloads its held request entries from its request hold at every turn of a valid port, so an upset hold can spoil a held entry of that copy and reach its long-lived state when the entry is taken.

MDIO master
-----------

``mdc`` runs at 2.37 MHz (19 qm_clk cycles low, 19 high, 422 ns) during a transaction and is low otherwise. ``mdc``, ``mdio_out`` and ``mdio_drive`` leave from a triplicated register rewritten every cycle, one cycle after the state that makes them, because the compare on the divider could glitch ``mdc``. A write of ``MDIO_COMMAND`` with bit 31 set starts a clause-22 frame: 32 preamble ones, start 01, opcode (10 read, 01 write), PHY address, register address, turnaround and 16 data bits. Each bit is driven from the falling edge of ``mdc``. For a read, ``mdio_drive`` is released from the turnaround on, and the data bits are taken at the rising edges. ``MDIO_STATUS`` bits 15 to 0 hold the last read data.

Counter bank
------------

``rqm_counter_bank`` runs in qm_clk from the register bus's reset. Its rotation state and its ``busy`` flag are triplicated with voted feedback. The stage registers that carry a word number, a sample or a decoded total are triplicated without feedback, because one flip there would be written back as a valid codeword. The read word is covered by its own code and the write word is an ordinary codeword, so both are kept once. A read issued on the cycle of a write to the same word would find no defined word in the block, and a simulation check stops the run if it ever happens.

A visit issued in cycle t reads in t, registers the word in t + 1 while the delta is sampled, decodes in t + 2, adds and encodes in t + 3 and writes in t + 4. A word comes round again eight slots later at the soonest (CORRECTED), so a visit always reads what the previous visit of its word wrote.

========================= ===== ============= ============================================================
Port                      Dir   Width         Function
========================= ===== ============= ============================================================
clk                       in    1             qm_clk
reset                     in    1             reset of the bank and the register bus
single_gray               in    52 x 8        voted gray deltas of words 3 to 10, then of port counter n
                                              of port p at 8 + 11p + n
corrected_gray            in    7 x 8         deltas summed into CORRECTED
uncorrectable_gray        in    2 x 8         deltas summed into UNCORRECTABLE
busy                      out   1             initialization, holds the other sys_clk and qm_clk units
read_request              in    1             one cycle per register-bus read
read_word                 in    7             word of that read
read_total                out   32            total, registered three cycles after the read is issued
corrected                 out   2             fields corrected at a visit
uncorrectable             out   2             fields found uncorrectable at a visit
upset_valid, upset_entry  out   1, 31         upset-log entry of that visit, source 37
voter_mismatch            out   1             the rotation or busy register was repaired
========================= ===== ============= ============================================================

The words of the registers at 0x0040 to 0x0049 are 0 to 9, ``UPSET_LOG_LOST`` is word 10 and port counter n of port p is word 64 + 16p + n.

Ports
-----

Ports of ``rqm_registers``:

====================== ===== ============= ============================================================
Port                   Dir   Width         Function
====================== ===== ============= ============================================================
qm_clk                 in    1             queue manager clock
qm_reset               in    1             reset of the register bus and the counter bank
spi_sclk               in    1             SPI pin, asynchronous
spi_cs_n               in    1             SPI pin, asynchronous
spi_mosi               in    1             SPI pin, asynchronous
spi_miso               out   1             SPI data out
spi_miso_drive         out   1             output enable of ``spi_miso``
mdc                    out   1             MDIO clock
mdio_out               out   1             MDIO data out
mdio_drive             out   1             output enable of ``mdio_out``
mdio_in                in    1             MDIO pin, asynchronous
control                out   8             ``CONTROL``
throttle_on            out   15            ``THROTTLE_ON``
throttle_off           out   15            ``THROTTLE_OFF``
class0_life_min        out   32            clamped ``CLASS0_LIFE_MIN``
class0_life_max        out   32            clamped ``CLASS0_LIFE_MAX``
class1_life_min        out   32            clamped ``CLASS1_LIFE_MIN``
class1_life_max        out   32            clamped ``CLASS1_LIFE_MAX``
route_table            out   48            entry i in bits 3i+2 to 3i
pll_locked_in          in    2             bit 0 sys PLL, bit 1 qm PLL
bunch_clock_present_in in    1             ``STATUS`` bit 2
holdover_in            in    1             ``STATUS`` bit 3
sync_valid_in          in    1             ``STATUS`` bit 4
throttle_in            in    1             ``STATUS`` bit 5
buffer_ready_in        in    1             ``STATUS`` bit 6
link_up_in             in    4             ``STATUS`` bits 11 to 8
used_cells_in          in    15            ``USED_CELLS``
free_cells_in          in    15            ``FREE_CELLS``
bunch_count_in         in    12            ``BUNCH_COUNT``
event_count_in         in    24            ``EVENT_COUNT``
time_value_in          in    32            ``TIME_T``
bank_read_request      out   1             counter read, registered, one cycle
bank_read_word         out   7             bank word of that read
bank_read_total        in    32            total from the bank, taken at read cycle 6
voq_address            out   6             VOQ whose count is read, registered
voq_count_in           in    15            its packet count, two cycles after the address
upset_valid_in         in    UPSET_SOURCES one cycle per report
upset_entry_in         in    31 x sources  input s in bits 31s+30 to 31s
log_lost               out   3             upset-log entries lost in this cycle
voter_mismatch         out   1             a triplicated register or a log entry was repaired, registered
====================== ===== ============= ============================================================

Parameters: ``UPSET_SOURCES`` (4), ``VOQS`` (32), ``THROTTLE_ON_RESET`` (14,560) and ``THROTTLE_OFF_RESET`` (13,024), whose derivation is in ``doc/timing.rst``. Every input is a qm_clk value, and the integrator carries other domains' flags to qm_clk. In ``rqm_core`` the five upset inputs are the SRAM, FIFO and sys_clk voter entries from sys_clk, the trigger history, the queue manager, the counter bank and the voter entries of the other domains, lowest first.

Unit test
---------

``rtl/regs/sim/run.sh`` lints both modules and runs three Icarus tests.

``tb_delta_counter`` steps one ``rqm_delta_counter`` 600 times, two wraps and more, with a hold of ten cycles in the middle, and compares its gray value with a binary count after every step. It must fail, and does, when the parity rule of the gray step is inverted.

``tb_registers`` drives the SPI pins with 100 ns clock phases and uses the project's MDIO PHY model and a stand-in for the bank that answers with the bank's longest read latency and returns garbage before it. It checks the identity, status, reset values, writes and read-back with their outputs, clamping, the routing table, the word of every counter and port counter, every VOQ count, reserved addresses, an early-ended write and read, the peak, the upset log order, count and losses, and MDIO writes and reads. A planted fault that takes writes one edge early must make it fail, and does.

``tb_counter_bank`` runs the bank with all 61 delta counters in their own clocks (receive clocks at 125 MHz +-100 ppm, sys_clk, bx_clk and qm_clk) and the resets wired as in ``rqm_core``. A reference counts every increment that a counter samples outside its hold, and every word is read through the bank's read port and compared exactly. The cases are:

- every source stepping in every one of its cycles for 20 us, at least two wraps of every delta,
- a receive clock and the bunch clock stopped for 2 us with counts pending, and counting again from their first edge back,
- a board reset with every source stepping throughout, so the first cycle after each release has an event,
- a read issued on the cycle in which a visit writes the same word, with random events, which must be held and return what the visit wrote,
- one flip in each field of a word, which must be corrected, counted twice, logged and written back clean, with the totals still exact, and then two flips in one last-seen field, counted once as uncorrectable.

The test must fail, and does, with 6-bit deltas (one bit short of the 7 that the fastest rate needs) and with a bank that reads a word on the cycle it is written. With 7-bit deltas it passes, as the derivation says it should.

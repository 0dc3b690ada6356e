Register bus
============

``rqm_registers`` runs in qm_clk. It holds the SPI slave, the register map of ``doc/interface.rst``, the configuration registers, the upset log and the MDIO master. This note gives what the register map leaves open and the unit's ports.

SPI slave
---------

The three SPI pins and ``mdio_in`` pass through three copies of a two-flop synchronizer and are voted. Edges of ``spi_sclk`` are found in qm_clk, so they are seen three to four cycles (33 to 44 ns) after the pin.

A transfer counts rising edges while ``spi_cs_n`` is low. After the 16th edge the header is decoded, and the read value is taken in three cycles:

- cycle 1: the address is copied and goes out on ``voq_address``,
- cycle 2: each half of the map (below and above 0x0040) and the port counters are selected separately,
- cycle 3: the half is chosen, or the queue manager's VOQ count, which arrives in this cycle, and the value is loaded into the output shift register.

The first falling edge comes at least 100 ns (nine cycles) after the 16th rising edge, so the value is ready in time. Each falling edge from then on shifts one bit out, MSB first. ``spi_miso_drive`` follows the synchronized chip select. A write takes effect at the 48th rising edge. Edges after the 48th are ignored, and a transfer that ends earlier does nothing.

The read value and its shift register are not triplicated. Like a frame in flight, an upset there spoils only the read that carries it. The bit counter, the received bits, the address and the read stage are triplicated, because an upset there could turn into a write.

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

Each of ``UPSET_SOURCES`` inputs gives a one-cycle ``upset_valid`` with a 31-bit entry {uncorrectable, source[5:0], address[23:0]}. Each input has one waiting register. Waiting entries enter the log one per cycle, the lowest input first, so entries that arrive within a few cycles of each other are logged in input order rather than strictly by age. An entry that finds its input's waiting register full, or the log full, is lost and counted in ``UPSET_LOG_LOST``.

The log holds 16 entries in distributed RAM, each with the 7 check bits of the Hsiao rule over its 31 bits. The decoded head entry is copied to a register every cycle for the read path. The log is not scrubbed, because its entries leave through reads. A corrected error at the head is counted on ``voter_mismatch``.

MDIO master
-----------

``mdc`` runs at 2.5 MHz (18 qm_clk cycles low, 18 high) during a transaction and is low otherwise. A write of ``MDIO_COMMAND`` with bit 31 set starts a clause-22 frame: 32 preamble ones, start 01, opcode (10 read, 01 write), PHY address, register address, turnaround and 16 data bits. Each bit is driven from the falling edge of ``mdc``. For a read, ``mdio_drive`` is released from the turnaround on, and the data bits are taken at the rising edges. ``MDIO_STATUS`` bits 15 to 0 hold the last read data.

Ports
-----

====================== ===== ============= ============================================================
Port                   Dir   Width         Function
====================== ===== ============= ============================================================
qm_clk                 in    1             queue manager clock
qm_reset               in    1             reset of the qm_clk logic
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
pll_locked             in    2             bit 0 sys PLL, bit 1 qm PLL
bunch_clock_present    in    1             ``STATUS`` bit 2
holdover               in    1             ``STATUS`` bit 3
sync_valid             in    1             ``STATUS`` bit 4
throttle               in    1             ``STATUS`` bit 5
buffer_ready           in    1             ``STATUS`` bit 6
link_up                in    4             ``STATUS`` bits 11 to 8
used_cells             in    15            ``USED_CELLS``
free_cells             in    15            ``FREE_CELLS``
bunch_count            in    12            ``BUNCH_COUNT``
event_count            in    24            ``EVENT_COUNT``
time_value             in    32            ``TIME_T``
expired_count          in    32            ``EXPIRED``
corrected_count        in    32            ``CORRECTED``
uncorrectable_count    in    32            ``UNCORRECTABLE``
sync_mismatch_count    in    32            ``SYNC_MISMATCH``
sync_not_done_count    in    32            ``SYNC_NOT_DONE``
holdover_count         in    32            ``HOLDOVER``
no_cell_count          in    32            ``NO_CELL``
command_error_count    in    32            ``COMMAND_ERRORS``
wheel_expired_count    in    32            ``WHEEL_EXPIRED``
framer_expired_count   in    32            ``FRAMER_EXPIRED``
port_counters          in    4 x 11 x 32   counter n of port p in bits 32(11p+n)+31 to 32(11p+n)
voq_address            out   6             VOQ whose count is read
voq_count              in    15            its packet count, one cycle after the address
upset_valid            in    UPSET_SOURCES one cycle per report
upset_entry            in    31 x sources  input s in bits 31s+30 to 31s
voter_mismatch         out   1             a triplicated register or a log entry was repaired
====================== ===== ============= ============================================================

Parameters: ``UPSET_SOURCES`` (4), ``VOQS`` (32), ``THROTTLE_ON_RESET`` (14,560) and ``THROTTLE_OFF_RESET`` (13,024), whose derivation is in ``doc/timing.rst``. Every input is a qm_clk value, and the integrator carries other domains' counters and flags to qm_clk.

Unit test
---------

``rtl/regs/sim/run.sh`` lints the unit and runs ``tb_registers`` with Icarus through the SPI pins, with 100 ns SPI clock phases and the project's MDIO PHY model. It checks the identity, status, reset values, writes and read-back with their outputs, clamping, the routing table, every counter, port counter and VOQ count, reserved addresses, an early-ended write and read, the peak, the upset log order, count and losses, and MDIO writes and reads. A planted fault that takes writes one edge early must make it fail, and does.

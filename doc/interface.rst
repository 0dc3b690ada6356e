Interface specification
=======================

The receive queue manager forwards UDP event fragments from four RGMII ports to four RGMII ports. This note defines what is seen at the pins, in the registers and between the units, closely enough to verify the design from it. Sizes, rates and margins are derived in ``doc/specification.rst``. Pins, banks, clocks and resets are planned in ``doc/pins_clocks_resets.rst``. Field positions are also given in ``rtl/include/rqm_defs.vh``, which the RTL includes.

Top-level ports
---------------

All ports of ``rqm_top`` are listed below. Pin numbers and I/O standards are in ``constraints/rqm.lpf``.

============== ===== ====== ============ ==========================================================
Port           Dir   Width  Standard     Function
============== ===== ====== ============ ==========================================================
clk_osc        in    1      LVCMOS33     25 MHz local oscillator, PLL input pin
reset_n        in    1      LVCMOS33     board reset, asserted low, asynchronous
rgmii_rxc      in    4      LVCMOS25     receive clock of port p, 125 MHz, clock pin
rgmii_rx_ctl   in    4      LVCMOS25     RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
rgmii_rxd      in    16     LVCMOS25     port p on bits 4p+3 to 4p, low nibble on the rising edge
rgmii_txc      out   4      LVCMOS25     transmit clock of port p, 125 MHz from sys_clk
rgmii_tx_ctl   out   4      LVCMOS25     TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
rgmii_txd      out   16     LVCMOS25     port p on bits 4p+3 to 4p
phy_mdc        out   1      LVCMOS25     management clock, 2.5 MHz
phy_mdio       inout 1      LVCMOS25     management data, shared by the four PHYs
phy_reset_n    out   1      LVCMOS25     PHY reset, asserted low while the sys_clk logic is in reset
sram_addr      out   19     LVCMOS33     word address {cell, word}, shared by the three chips
sram_dq        inout 108    LVCMOS33     chip k holds bits 36k+35 to 36k
sram_clk       out   3      LVCMOS33     forwarded clock of chip k
sram_ce_n      out   1      LVCMOS33     chip enable, shared
sram_we_n      out   1      LVCMOS33     write enable, shared
sram_adv_ld_n  out   1      LVCMOS33     address load, shared (held low, every cycle loads)
bx_clk         in    1      LVDS         40.079 MHz bunch clock
bx_cmd         in    1      LVDS         timing command line, sampled on both edges of bx_clk
throttle       out   1      LVDS         throttle level, asserted high
spi_sclk       in    1      LVCMOS33     SPI clock, 5 MHz at most
spi_cs_n       in    1      LVCMOS33     SPI chip select, asserted low
spi_mosi       in    1      LVCMOS33     SPI data in
spi_miso       out   1      LVCMOS33     SPI data out, driven only while spi_cs_n is low
============== ===== ====== ============ ==========================================================

The RGMII timing assumes that the PHYs add the 2 ns clock delay in both directions (RGMII-ID mode, set through MDIO). This is an assumed board figure. The FPGA samples RXD and RX_CTL on both edges of RXC without an input delay, and launches TXD, TX_CTL and TXC edge aligned from ODDRX1F cells.

Clock domains
-------------

============ ============== ===============================================================================
Clock        Frequency      Logic
============ ============== ===============================================================================
rx_clk[p]    125 MHz        RGMII receive, MAC receive, receive FIFO write side, receive counters
sys_clk      125 MHz        parsers, cell writers, SRAM controller, egress readers, framers, MAC transmit
sram_rd_clk  125 MHz        I/O registers of the 108 SRAM data pins (output, tristate and capture)
qm_clk       90 MHz         queue manager, timing wheel, egress schedulers, time base, register bus, throttle
bx_clk       40.079 MHz     timing receiver, trigger history write side
============ ============== ===============================================================================

Every transfer between two clocks goes through one of the crossings in the table. Each one is a unit of ``rtl/common``.

=================== =========== ============================================= ===================================
From                To          What                                          Crossing
=================== =========== ============================================= ===================================
rx_clk[p]           sys_clk     frame words                                   ``rqm_async_fifo``, 512 words
rx_clk[p], sys_clk  qm_clk      event counts                                  ``rqm_delta_counter``, 8-bit gray delta
                                                                                  in three voted synchronizer chains
bx_clk              qm_clk      event counts                                  ``rqm_delta_counter``, as above
qm_clk              rx_clk[p],  count hold (sys_clk and qm_clk reset)             ``rqm_reset_sync``
                    bx_clk
qm_clk              sys_clk     bank initialization hold                      ``rqm_reset_sync``
sys_clk             qm_clk      enqueue and discard requests, port p          ``rqm_async_fifo``, 64-bit entries
sys_clk             qm_clk      free requests, output p                       ``rqm_async_fifo``, 40-bit entries
sys_clk             qm_clk      frames done, output p                         ``rqm_gray_sync`` of a 4-bit count
qm_clk              sys_clk     prefetched free cells, port p                 ``rqm_async_fifo``, 20-bit entries
qm_clk              sys_clk     cell lists, output p                          ``rqm_async_fifo``, 22-bit entries
qm_clk              sys_clk     time T                                        ``rqm_gray_sync``, 32 bits
qm_clk              sys_clk     configuration                                 ``rqm_config_sync``
bx_clk              qm_clk      bunch crossings                               ``rqm_gray_sync``
bx_clk              qm_clk      bunch and event counts                        ``rqm_config_sync``
bx_clk              qm_clk      history upset reports                         ``rqm_async_fifo``
bx_clk              sys_clk     history bank state                            ``rqm_async_fifo``
sys_clk             bx_clk      holdover                                      ``rqm_gray_sync``
sys_clk             qm_clk      sync valid                                    ``rqm_gray_sync``
bx_clk              sys_clk     trigger history                               dual-clock EBR in ``rqm_trigger_history``
sram_rd_clk         sys_clk     SRAM read data                                one register stage, bounded in the routed report
pins                qm_clk      SPI                                           two-flop synchronizers, triplicated
=================== =========== ============================================= ===================================

``rqm_config_sync`` holds the value in three source registers that change only together with the request toggle. The toggle leaves through one more source register and two destination flops, so the destination's bus flops take the held value at least one qm_clk cycle and one sys_clk cycle (19.1 ns) after it changed, and the copy loads it one sys_clk cycle later. The value then stays unchanged until the acknowledge has come back. A route from the held registers to the bus flops therefore has 19.1 ns less setup and skew, which no routed path comes near, and ``rtl/common/sim/tb_tmr.v`` checks the rule at every load in both directions of the clock ratio it runs. The configuration crossing takes its source value into a triplicated register first (``SOURCE_REGISTER`` = 1), which adds one qm_clk cycle before a transfer can start. A change that arrives while a transfer is open waits for its acknowledge and a second transfer, at most seven sys_clk and five qm_clk cycles (111.5 ns), and 13 sys_clk cycles in the unit test.

A gray-coded value only ever steps by one between two source cycles. Every crossing FIFO resets as one unit. A reset on either side clears both pointers through a two-way handshake, and the writer sees ``full`` until the reader has acknowledged. A side stops transferring in the cycle its own reset is asserted. The read side is held from at most two write cycles plus three read cycles after a write reset. The write side's held flag is a register that the write reset sets asynchronously, and a read reset holds the write side from at most two read cycles plus four write cycles later. Any word that passed in that window is cleared with the pointers. The flag drops in the first write cycle in which the handshake is idle, provided no read request was seen in the cycle before, so ``write_ready`` returns together with the idle handshake. After configuration it drops one write cycle after the clock starts. Neither side transfers again until both have left reset. The pointers of a FIFO that carries cell numbers are triplicated, and its entries carry SEC-DED check bits written by the producer and decoded by the consumer.

Stream convention
-----------------

Inside one clock domain, units exchange data over valid and ready. A transfer takes place in every cycle in which both are high. Valid must not depend combinationally on ready, and data is held while valid is high and ready is low. Nothing is transferred while the logic on either side is in reset.

Three links between units are registered at both ends and replace ready by a flag that the sender sees two cycles late. Two more, the queue manager's prefetch and cell-list streams, replace ready by a flag registered once, beside the FIFO.

- Receive stream. ``rx_ready`` is the registered room flag of the parser's eight-word input buffer (four entries free), and the MAC registers it again. The MAC shows each word for exactly one cycle, at most every second cycle, and only while its copy of the flag is high. The parser takes every word it is shown.
- SRAM grant. The controller's grant is registered in the controller and again at each requester, so a requester sees its grant one cycle after the controller took its request and drops the request a cycle later. The arbiter passes over a requester in its grant cycle and in the cycle after.
- Enqueue room. The enqueue FIFO's free count is compared with two beside the FIFO and registered, and the cell writer registers the flag again. The cell writer raises ``enqueue_valid`` for exactly one cycle when its copy of the flag is high, and the FIFO takes the request in that cycle. Two free entries cover the stale flag, because requests leave at least three cycles apart.
- Prefetch and cell-list accept. The free count of each output's prefetch and cell-list FIFO is compared with two beside the FIFO in qm_clk and registered in three copies, and the vote is the queue manager's ``prefetch_ready`` or ``list_ready``. The queue manager takes an entry as sent in every cycle in which its full flag and the accept flag are high, and the FIFO is written in exactly those cycles. The flag misses the push of the cycle before, so two free entries cover it when the queue manager sends in consecutive cycles. The FIFO reports no free entry while it is held, so the flag falls one cycle after a FIFO reset or a clear request from the reader, and the reset reaches neither flag nor queue manager through logic. An entry sent in the first cycle of a FIFO reset is lost. That cycle comes only with the reset of sys_clk and qm_clk, which resets the queue manager on the same edge.


Frame words
-----------

A frame travels as 12-byte words from the MAC to the cell writer and from the egress reader to the MAC. Byte k of a word, in wire order, is in bits 8k+7 to 8k. Preamble, SFD and FCS are not part of the word stream.

============= ====== =================================================================================
Field         Width  Meaning
============= ====== =================================================================================
data          96     twelve bytes
start         1      first word of a frame
end           1      last word of a frame
bytes         4      valid bytes in this word, 12 except on the last word, where it is 1 to 12
error         1      with ``end`` only: the frame is bad (FCS, RGMII error, runt, oversize, overflow)
============= ====== =================================================================================

A frame whose receive side is reset before its end is closed with ``end`` and ``error`` by the MAC's logic on the read side of its receive FIFO, so the parser and cell writer never wait for a frame that will not come.

SRAM word and codes
-------------------

The buffer word is 108 bits. Bits 95 to 0 hold the data, bits 99 to 96 are spare and written as zero, and bits 107 to 100 hold the check bits of a (108,100) Hsiao code over bits 99 to 0, inverted. The syndrome of a buffer word is the inverted stored check bits XOR the recomputed ones, so a word of all zeros or all ones is uncorrectable. The word address is ``{cell[13:0], word[4:0]}``, so a cell is 32 consecutive words.

Every SEC-DED code in the design is a Hsiao code built by one rule. For k data bits and r check bits, the column of data bit i is the i-th r-bit value of odd weight three or more, taken in order of increasing weight and, within one weight, of increasing value. The column of check bit j is ``1 << j``. Check bit j is the XOR of the data bits whose column has bit j set. The syndrome is the stored check bits XOR the recomputed ones.

========================= =================================================================
Syndrome                  Action
========================= =================================================================
zero                      no error
equal to a column         flip that bit, count one corrected error
any other value           leave the word, count one uncorrectable error
========================= =================================================================

====================================== ===== ===== ====================
Use                                     k     r    Module
====================================== ===== ===== ====================
SRAM word                               100   8
enqueue and discard request             57    7
free request                            33    7
prefetch entry, cell link               14    6
cell-list entry                         16    6
packet links, packet info, timer links  28    7
trigger history entry                   29    7
====================================== ===== ===== ====================

``rqm_secded_encode #(K, R)`` and ``rqm_secded_decode #(K, R)`` in ``rtl/common`` implement the rule for every width.

Descriptor word
---------------

Word 0 of a packet's head cell is its descriptor. The frame's bytes start in word 1, so an L-byte frame (FCS included) uses 1 + ceil((L - 4) / 12) words. The cell writer writes the descriptor after the frame's last word, once the frame is known to be good.

============ ======== ==============================================================
Field        Bits     Meaning
============ ======== ==============================================================
length       13:0     frame bytes without the FCS, 60 to 9,018
cells        18:14    cells in the chain, 1 to 24
input        20:19    input port
output       22:21    output port
class        24:23    traffic class, 0 or 1
status       31:25    fragment status bits 6 to 0 as sent
deadline     63:32    time T at which the last byte must have left
arrival      95:64    time T when the frame's first word left the receive FIFO
============ ======== ==============================================================

Fragment header
---------------

The fragment header is the first 16 bytes of the UDP payload. Multi-byte fields are big-endian.

====== ======= ====================================================================
Bytes  Field   Meaning
====== ======= ====================================================================
0      version 1. Any other value is a parse error
1      class   bits 1 and 0. A class above 1 is a parse error
2      status  set by the card, see below. The sender writes zero
3      spare   forwarded unchanged
4-7    event   event number, bits 23 to 0. Bits 31 to 24 are zero
8-9    bunch   bunch number, bits 11 to 0
10-11  spare   forwarded unchanged
12-15  life    lifetime in bunch crossings (25 ns)
====== ======= ====================================================================

======= ===================== ==========================================================================
Status  Name                  Set when
======= ===================== ==========================================================================
0       sync mismatch         the event or bunch number disagrees with the trigger history
1       holdover              the frame arrived while the bunch clock was absent
2       sync not done         the trigger history could not give a verdict (see the timing receiver)
3       lifetime clamped      the lifetime lay outside the class bounds and was clamped
======= ===================== ==========================================================================

The sync check compares the fragment's event and bunch numbers with the trigger history. A fragment matches until 1,024 accepts have followed the event counter reset after its own event. This holds when event counter resets are at least 1,024 accepts apart. When a second reset comes sooner, a fragment that matches nothing reports sync not done instead of sync mismatch until 1,024 accepts have followed the second reset.

The card ORs its status bits into byte 2. When any bit changes and the UDP checksum is not zero, the checksum is patched incrementally as in RFC 1624, ``HC' = ~(~HC + ~m + m')``, over the 16-bit word that holds byte 2. A zero checksum is left alone. The deadline is ``arrival + clamp(life, class minimum, class maximum)`` modulo 2^32. A lifetime below the minimum takes the minimum, any other above the maximum takes the maximum.

A frame is accepted for queueing when all of the following hold. Any other frame is dropped and, unless it is a PAUSE frame or the list says otherwise, counted as a parse error.

- EtherType 0x0800, or 0x8100 followed by 0x0800.
- IPv4 version 4, header length 5, total length consistent with the frame, header checksum correct, no fragmentation (MF clear, offset zero), protocol 17.
- UDP length consistent with the IPv4 total length and at least 24.
- A valid fragment header.
- A valid routing entry. A frame that meets every rule above but not this one is counted as unrouted (Routing).
- Ingress enabled for the port. A frame that meets every rule above but not this one is dropped and the parser does not count it. A PAUSE frame acts whatever the setting.

A PAUSE frame (destination 01-80-C2-00-00-01, EtherType 0x8808, opcode 1) with a good FCS sets the pause time of the transmit side of the same port to its quanta value and is not queued. A quantum is 512 bit times, which is 64 sys_clk cycles.

Routing
-------

The output is chosen by bits 3 to 0 of the IPv4 destination address, which index a 16-entry routing table. An entry holds a valid bit and an output port. A frame that hits an invalid entry is dropped and counted as unrouted. The VOQ is ``{input[1:0], output[1:0], class[0]}``, in a 6-bit field so that a later release can widen the class.

Timing command line
-------------------

The command line is sampled on both edges of the bunch clock. The bit sampled on the rising edge is the trigger accept, one per bunch crossing. The bits sampled on the falling edges form a serial broadcast channel that idles high. A command is a start bit (0), eight command bits sent MSB first, an odd parity bit over the eight, and a stop bit (1). A command with a parity or stop bit error is ignored and counted.

========= ===================================================================================
Command   Action
========= ===================================================================================
0x01      bunch counter reset. The next crossing is bunch 0
0x02      event counter reset. The next accept is event 0
0x03      both resets
others    no action, not counted
========= ===================================================================================

The bunch counter counts 0 to 3,563 and wraps. The event counter holds the number of the next accept, 24 bits. Each accept writes its event and bunch numbers into the trigger history.

Unit interfaces
---------------

Each unit's module and its clock are listed below. A module's full port list is in its own source and in the unit's document where there is one. The names below are fixed.

=========================== =========== ==============================================================
Module                      Clock       Connects
=========================== =========== ==============================================================
``rqm_mac``                 rx_clk[p],  RGMII DDR bits (from the top's IDDRX1F and ODDRX1F cells),
                            sys_clk     receive word stream out, transmit word stream in, pause, counters
``rqm_parser``              sys_clk     receive word stream in, parsed word stream with end info out,
                                        trigger-history check, pause out, configuration
``rqm_cell_writer``         sys_clk     parsed word stream in, prefetch entries in, SRAM write port,
                                        enqueue and discard requests out
``rqm_sram_controller``     sys_clk     eight requester ports, SRAM pins through the top's I/O registers
``rqm_queue_manager``       qm_clk      request streams in, prefetch and cell-list streams out,
                                        egress schedulers, timing wheel, used-cell count
``rqm_egress_reader``       sys_clk     cell-list entries in, SRAM read port, transmit FIFO, free
                                        requests out, frames done
``rqm_framer``              sys_clk     transmit FIFO in, deadline check, transmit word stream to MAC
``rqm_transmit_fifo``       sys_clk     frame words between egress reader and framer, one EBR per output
``rqm_egress``              sys_clk     one output's reader, transmit FIFO and framer
``rqm_timing_receiver``     bx_clk,     bx_clk, command line, bunch and event counters, history writes
                            qm_clk
``rqm_time_base``           qm_clk      time T, wheel tick, holdover
``rqm_trigger_history``     bx_clk,     history write from the timing receiver, sync check port per
                            sys_clk     parser
``rqm_registers``           qm_clk      SPI, register map, configuration, counter reads, upset log, MDIO
``rqm_counter_bank``        qm_clk      voted gray deltas of every counter source, totals to the register
                                        bus, its own upsets to the upset log
``rqm_throttle``            qm_clk      used-cell count in, throttle level out
=========================== =========== ==============================================================

Parser end information
~~~~~~~~~~~~~~~~~~~~~~

With the last word of each frame the parser gives the cell writer the outcome below. The data words the parser passes on are already patched.

============= ====== ===========================================================
Field         Width  Meaning
============= ====== ===========================================================
drop          1      return the frame's cells, queue nothing
voq           6      ``{input, output, class}``
deadline      32     time T
arrival       32     time T
status        7      status bits as written into the frame
length        14     bytes without FCS
============= ====== ===========================================================

Sync check
~~~~~~~~~~

A parser presents ``check_valid``, ``check_event[23:0]`` and ``check_bunch[11:0]`` for one sys_clk cycle. ``rqm_trigger_history`` returns ``result_valid`` with ``result_mismatch`` and ``result_not_done`` for one cycle, 6 to 9 sys_clk cycles later, and raises ``result_valid`` for no other reason. At most one check per parser is in flight, and the four parsers have their own ports in front of one shared copy of the history.

SRAM requester ports
~~~~~~~~~~~~~~~~~~~~

Requesters 0 to 3 are the cell writers of ports 0 to 3, and requesters 4 to 7 the egress readers of outputs 0 to 3. A requester holds ``request``, ``write``, ``address[18:0]`` and ``write_data[95:0]`` until it has registered ``grant``, and changes them at the earliest in the second cycle after the controller's grant cycle G. Read data returns in request order on ``read_valid``, ``read_data[95:0]``, ``read_corrected`` and ``read_uncorrectable``. Slots rotate in the fixed order 0 to 7, one word per slot, and a slot whose owner has no request passes to the next requester in the rotation that has one.

============================================== ===================================================
Event                                          Cycle
============================================== ===================================================
grant at the controller's port                 G
grant in the requester's register              G+1
request dropped or replaced                    G+2
next grant to the same requester               G+5 at the earliest (cell writer and egress reader)
``read_valid`` with the data                   G+11, ten cycles after the requester's register
============================================== ===================================================

The cell writer and the egress reader raise their next request in G+4 and cannot catch their own slot between G+1 and G+3. Each is granted within 8 cycles of raising its request, so it gets a word at least every 12 cycles, and a gap above 8 cycles only after a grant of a passed slot in the four cycles before its own. A stream therefore still averages at least one word in 8 cycles, more than the 10.42 M words/s that it needs.

SRAM pins
~~~~~~~~~

``rqm_top`` holds every SRAM I/O register, so the controller works in sys_clk alone. It drives ``sram_address[18:0]``, ``sram_select``, ``sram_write``, ``sram_write_word[107:0]`` (data and check bits, already encoded) and ``sram_drive``, and receives ``sram_read_word[107:0]``. Counted in sys_clk edges from the edge at which the controller registers a value, the latencies are as follows. ``doc/pins_clocks_resets.rst`` derives them.

================================================ ===========================================
Signal                                           Latency
================================================ ===========================================
address, select and write to the pins            1 edge
write data and drive enable to the pins          2 edges plus the sram_rd_clk phase
read data of an address, at ``sram_read_word``   5 edges
================================================ ===========================================

Queue manager requests
~~~~~~~~~~~~~~~~~~~~~~

=============== ============ ================================================================================
Request         From         Fields (bit positions in ``rqm_defs.vh``)
=============== ============ ================================================================================
enqueue         cell writer  head, tail, cells, VOQ, deadline tick (T bits 21 to 6), discard = 0
discard         cell writer  head, tail, cells, discard = 1. The chain is returned to the free list
free            egress       head, tail, cells of a sent or dropped frame, after its last word was read
prefetch entry  queue mgr.   one free cell for port p, linked from the port's previous entry (see below)
cell-list entry queue mgr.   one cell of a dequeued packet for output p, with first and last marks
=============== ============ ================================================================================

Every entry of a crossing FIFO is ``{check, data}`` with the data in the low bits, as in the SRAM word. The cell writer takes prefetched cells in order, so a frame's cells are consecutive in its port's chain and the queue manager needs no link writes to enqueue. The chain restarts when a returned chain ends in the port's last popped cell, because that cell goes back to the free list. This happens only between frames, so the chain always holds within one frame. The egress scheduler may start a dequeue for output p only while the output has a frame credit (four after reset, one returned per frame done) and its cell-list FIFO has room for 24 entries. Room means that the FIFO takes the next 24 entries without holding ``list_ready`` low, because one walker serves every output and the expiry walk. With 25 entries free when room was sampled, the accept flag of the 24th entry still sees at least three. The room flag is registered beside the FIFO in qm_clk, so it misses the push of the cycle before and is set only while 25 entries are free. The queue manager registers its inputs from the other units. An enqueue, discard or free request reaches its control copies four to seven qm_clk cycles after the FIFO shows it. The copies register their take, so the FIFO pops the entry one qm_clk cycle after it was taken. ``list_room`` and ``list_room`` and the frame-done pulses arrive one cycle late. A room sample reaches the issue of a dequeue three cycles after the FIFO showed it. The FIFO's ``write_free`` counts an entry from the cycle after it took it, and a dequeue of output p stays in flight until the cycle after its last entry was taken, so the room behind the next dequeue of p always counts every entry of the previous one. The queue manager's ``ready`` output is high once the free list is built after reset, which takes 8,192 qm_clk cycles, and STATUS bit 6 follows it one cycle later. The first prefetch entries appear a few cycles after that.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration registers are triplicated in ``rqm_registers``. Each destination domain holds its own triplicated copy, loaded through ``rqm_config_sync`` and reloaded whenever the destination leaves reset. Signals between the register bus and the other units are registered in qm_clk at both ends. The configuration for sys_clk leaves from the triplicated registers of ``rqm_registers``, whose lifetime bounds are clamped on their way in, and is taken into the triplicated source register of ``rqm_config_sync`` one qm_clk cycle after the write takes effect. A bound takes effect one cycle after the other registers, because it passes a triplicated write stage before its clamp. The throttle thresholds leave from their triplicated registers and are taken into a triplicated copy in ``rqm_core``, so a threshold write reaches ``rqm_throttle`` one cycle after it takes effect. The write stage, the source register and the threshold copy are rewritten every cycle, so their repairs are not counted. Status values, VOQ counts and upset reports are registered on entry to ``rqm_registers``, and the VOQ address is registered again at the queue manager. Flags counted in qm_clk are registered in three copies before their pending counts. None of these signals has back-pressure, so none needs credit or skid room.

Every counter named in the register map is a 32-bit total in ``rqm_counter_bank`` (``doc/specification.rst``, Counter bank). Each event source has an 8-bit delta counter in its own domain, ``rqm_delta_counter``, which adds one for every source clock edge at which the source's event input is high and its count hold is low. The count hold is the sys_clk and qm_clk reset as seen in the source's domain (``sys_reset``, ``qm_reset``, or that reset carried into rx_clk[p] and bx_clk through ``rqm_reset_sync``, asserted at once and released on the third edge). A delta counter has no reset of its own and is never cleared. The bank adds each source's steps to its register's total at the next visit of the word.

A count is exact in the following sense, which a testbench can check against a reference model that knows the event pulses at the source edges.

- Normal operation. Every event pulse at a source edge outside the count hold is counted exactly once. A source that can raise several events in one cycle releases one per cycle from a pending count that saturates at 63. The total includes an event once its word has been visited after it, at most 0.9 us after the source edge, plus one sys_clk cycle for each event still pending ahead of it. A summed source adds two sys_clk cycles for its registered partial sums.
- Reset of rx_clk[p] or bx_clk alone. The delta counters do not take part in it. Events counted before it stay counted, nothing is counted twice, and an event in the first cycle after release is counted. A domain in reset makes no new events, but a pulse registered in the cycle in which the reset starts is counted. The link-down event is such a pulse, because the link drop starts the port's reset. A stopped clock leaves the delta at its value.
- Reset of sys_clk and qm_clk (``reset_n`` or a PLL lock). The count hold of every source is asserted at once, so no event is counted from the cycle in which the reset is asserted. When the reset ends, ``rqm_counter_bank`` and ``rqm_registers`` leave reset first. The bank makes two passes of its rotation (128 qm_clk cycles), in which it writes every total as zero and every last-seen value from the synchronized delta, and then eight ordinary visits. The rest of the qm_clk logic leaves reset 139 qm_clk cycles (1.5 us) after the bank, and the sys_clk logic on the fifth sys_clk edge after the bank's busy flag falls, 137 qm_clk cycles after the bank. Every unit of a domain leaves reset on the same edge (``doc/pins_clocks_resets.rst``, Reset plan). Each hold is released with its domain, so the events of the first cycle after release are counted in every domain. A counter read during the two passes returns zero.
- Register-bus read. A read of a counter takes the bank's read port in the cycle after the request and delays the rotation by one cycle. If the visit in its write stage writes the same word in that cycle, the read waits one cycle and then returns the word as that visit wrote it. A read therefore returns the total of the latest visit whose write ended before its read cycle, never a word mixed from two visits. The read corrects a single error in the total it returns without counting it, and the next visit of the word counts and rewrites it. An uncorrectable total is returned as its stored data bits.
- Upsets of the bank. A visit that finds an uncorrectable total writes back the stored data bits plus the difference, so the total stays wrong but is counted as uncorrectable once. A visit that finds an uncorrectable last-seen value stores the current delta and adds nothing, which loses the events since the previous visit of that word.

SPI protocol
------------

The bus is SPI mode 0 (data changes on the falling edge of ``spi_sclk`` and is sampled on the rising edge), MSB first. A transfer is 48 bits long while ``spi_cs_n`` is low.

========= ============================================================================
Bits      Content
========= ============================================================================
47        1 for a read, 0 for a write
46-32     register word address
31-0      write data from the master, or read data from the card
========= ============================================================================

The read value is sampled after the 16th rising edge, six qm_clk cycles (67 ns) after the edge is seen, and shifted out on ``spi_miso`` from the following falling edge. A write takes effect after the 48th rising edge. A transfer that ends early does nothing. ``spi_miso`` is high impedance while ``spi_cs_n`` is high. The SPI pins are oversampled in qm_clk, so ``spi_sclk`` must stay high and low for at least 100 ns each.

Register map
------------

Addresses are word addresses. R is read-only, RW is read and write, RC clears the value when it is read. Reads of reserved addresses return zero, and writes to them are ignored. Counters are 32 bits, wrap, and clear only at the reset of the sys_clk and qm_clk logic.

======== ========================= ==== ================= ==========================================================
Address  Name                      Type Reset             Content
======== ========================= ==== ================= ==========================================================
0x0000   ID                        R    0x52514D31        constant
0x0001   STATUS                    R                      bit 0 sys PLL lock, 1 qm PLL lock, 2 bunch clock present,
                                                          3 holdover, 4 sync valid, 5 throttle, 6 buffer ready
                                                          (free list built after reset), 11-8 link up per port
0x0002   CONTROL                   RW   0x000000FF        bits 3-0 ingress enable per port, bits 7-4 egress enable per output.
                                                          A disabled output's scheduler still dequeues up to its credits.
                                                          Its framer holds the frame, sends nothing and discards the
                                                          frame once late
0x0003   SCRATCH                   RW   0                 no function
0x0010   THROTTLE_ON               RW   14,560            throttle asserted while used cells > value
0x0011   THROTTLE_OFF              RW   13,024            throttle released when used cells <= value
0x0012   USED_CELLS                R                      cells not on the free list, prefetched cells included
0x0013   USED_CELLS_PEAK           RC                     highest USED_CELLS since last read
0x0014   FREE_CELLS                R                      cells on the free list
0x0020   CLASS0_LIFE_MIN           RW   1,002             bunch crossings. Held in 1,002 to 16,032
0x0021   CLASS0_LIFE_MAX           RW   16,032            bunch crossings. Held in 1,002 to 16,032
0x0022   CLASS1_LIFE_MIN           RW   16,032            bunch crossings. Held in 16,032 to 2,003,950
0x0023   CLASS1_LIFE_MAX           RW   2,003,950         bunch crossings. Held in 16,032 to 2,003,950
0x0030+i ROUTE[i], i = 0 to 15     RW   0                 bit 2 valid, bits 1-0 output port
0x0040   EXPIRED                   R                      fragments dropped for their deadline, wheel and framer together
0x0041   CORRECTED                 R                      corrected single errors of every code, and voter repairs
                                                          of long-lived registers (pipeline registers rewritten
                                                          within a queue-manager slot are repaired uncounted)
0x0042   UNCORRECTABLE             R                      uncorrectable errors, all codes
0x0043   SYNC_MISMATCH             R                      fragments flagged with sync mismatch
0x0044   SYNC_NOT_DONE             R                      fragments flagged with sync not done
0x0045   HOLDOVER                  R                      fragments flagged with holdover
0x0046   NO_CELL                   R                      frames dropped for lack of a free cell
0x0047   COMMAND_ERRORS            R                      broadcast commands with parity or stop errors
0x0048   WHEEL_EXPIRED             R                      packets unlinked by the expiry walk
0x0049   FRAMER_EXPIRED            R                      frames discarded by the framers
0x0050   UPSET_LOG_COUNT           R                      entries waiting in the upset log, 0 to 16
0x0051   UPSET_LOG_ENTRY           RC                     oldest entry, removed by the read. Bit 31 valid,
                                                          30 uncorrectable, 29-24 source, 23-0 address
0x0052   UPSET_LOG_LOST            R                      entries lost while the log was full
0x0060   MDIO_COMMAND              RW   0                 bit 31 start, 30 read, 25-21 PHY, 20-16 register, 15-0 data
0x0061   MDIO_STATUS               R                      bit 31 busy, 15-0 read data
0x0070   BUNCH_COUNT               R                      bunch counter, bits 11-0
0x0071   EVENT_COUNT               R                      event counter, bits 23-0
0x0072   TIME_T                    R                      time T
0x0100+  PORT[p][n]                R                      port counter n of port p at 0x0100 + 16p + n,
                                                          p = 0 to 3, n in the table below
0x0200+v VOQ_COUNT[v], v = 0 to 31 R                      packets queued in VOQ v
======== ========================= ==== ================= ==========================================================

======= ======================================================
n       Port counter
======= ======================================================
0       frames received with good FCS
1       FCS errors
2       runts (under 64 bytes)
3       oversize (over 9,022 bytes)
4       receive FIFO overflows
5       parse errors
6       unrouted frames
7       PAUSE frames received
8       frames queued
9       frames transmitted
10      link down events
======= ======================================================

Upset log sources are numbered as follows: 0 to 9 the queue manager tables (cell link, packet links, packet info, timer links, VOQ table, slot table, and reserved), 16 to 19 the prefetch FIFOs, 20 to 23 the enqueue FIFOs, 24 to 27 the free FIFOs, 28 to 31 the cell-list FIFOs, 32 the SRAM buffer, 33 the trigger history (34 to 36 unused), 37 the counter bank, 40 voters. The address is the table address or, for the SRAM and the counter bank, the word address. For a voter it holds the clock domain and the flag's position (``doc/registers.rst``, Voter repairs).

Collisions
----------

Where two requests can meet on one address or resource, the outcome is as follows.

================================================== =========================================================================
Requests                                           Outcome
================================================== =========================================================================
two queue-manager operations on one packet         The operations run in order through one pipeline. The later one sees
                                                   the earlier one's result through forwarding. ``doc/queue_manager.rst``
                                                   lists the order of the request sources
dequeue and expiry of the same packet              whichever enters the pipeline first wins. The other finds the packet
                                                   gone and does nothing, so the cells are freed exactly once
scrub write-back and pipeline write, one address   the pipeline write wins. The scrub write-back is dropped
SRAM requests of eight requesters                  fixed rotation, one word per slot, as above
SPI read of a counter and a visit's write of it    the read waits one cycle and returns the word as written by the visit
                                                   (Configuration and counters)
SPI write and configuration load                   the write takes effect in ``rqm_registers`` first. The throttle uses a
                                                   new threshold one cycle later, the sys_clk copy loads the new value
                                                   within 16 sys_clk cycles (seven sys_clk and five qm_clk cycles)
two SPI reads of UPSET_LOG_ENTRY and a new entry   a new entry is appended behind the one being read, never replacing it
throttle threshold write and used-cell change      the order is free. The comparison uses the threshold as written one qm_clk
                                                   cycle earlier
================================================== =========================================================================

Resets
------

A reset of one clock domain alone behaves as follows. While a domain is in reset, no port of its logic accepts a transfer.

=============== ================================================================================================
Reset           Effect
=============== ================================================================================================
reset_n, PLLs   sys_clk and qm_clk logic reset together. All cells return to the free list, all queues empty,
                counters clear, configuration returns to its reset values. Receive FIFOs are held in reset, and
                the MACs drop frames until they are released. The counter bank and the register bus leave reset
                139 qm_clk cycles before the rest of that logic (Configuration and counters)
rx_clk[p]       when the receive clock stops or the link drops. The port's receive FIFO resets as one unit and
                closes a partial frame with an error, so the parser drops it and the cell writer returns its cells.
                Queued frames of port p and every other port are unaffected, and so are the counts. The cut
                frame raises at most one receive counter: an overflow (an oversize at its 9,023rd byte) when the
                reset starts in a cycle in which the receiver writes one of its words, its own verdict (good, FCS
                error or runt) when its last word is still on its way into the FIFO, and none otherwise
bx_clk          the timing receiver clears its counters and the history is invalid. The time base enters holdover.
                Sync checks report "not done" until both a bunch counter reset and an event counter reset have been
                received and for events accepted before them. COMMAND_ERRORS and the other counts are unaffected
=============== ================================================================================================

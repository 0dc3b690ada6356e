Receive queue manager specification
===================================

The card takes UDP event fragments from four gigabit ports and forwards them to four gigabit ports toward the farm. A fragment waits in a 6 MiB cell buffer held in three 18-Mbit x36 synchronous SRAMs, in one virtual output queue (VOQ) for each input, output and class. With two classes there are 32 VOQs. A fragment leaves in queue order unless its deadline passes first. It is then unlinked from the middle of its queue and its cells are freed. The design fits one LFE5U-85F-8 in the CABGA554 package.

Every bit whose single upset could change an output, lose or double-free a cell, or outlast its frame is protected, either by triple modular redundancy (TMR) with voted feedback or by a SEC-DED code with correction on every read and scrubbing of RAMs that are not read often.

Ports, registers, word formats and the outcomes of colliding requests are defined in ``doc/interface.rst``. Pins, banks, clocks and resets are planned in ``doc/pins_clocks_resets.rst``. Each unit has its own note: ``doc/mac.rst``, ``doc/ingress.rst``, ``doc/sram.rst``, ``doc/queue_manager.rst``, ``doc/egress.rst`` and ``doc/timing.rst``.

Data path
---------

1. The MAC of each port turns the PHY's DDR nibbles into bytes in the port's receive clock, strips preamble and SFD, checks FCS and length, and writes 12-byte words with start, end and error marks into a receive FIFO that crosses to sys_clk.
2. The parser checks Ethernet, IPv4 and UDP, reads the fragment header, picks the output from the routing table, stamps the arrival time, computes the deadline and runs the sync check against the trigger history. A status bit is ORed into the fragment header and a non-zero UDP checksum is patched incrementally.
3. The cell writer takes free cells from its prefetch FIFO, writes the frame's words and then the descriptor into the SRAM, and sends an enqueue request to the queue manager. A bad frame sends a discard request instead, which returns its cells.
4. The queue manager links the packet to the tail of its VOQ and files it in the timing wheel.
5. The egress scheduler of each output picks a VOQ when the output has credit. The queue manager removes the head packet from its VOQ and from the wheel and sends its cells to the egress reader.
6. The egress reader reads and corrects the descriptor and the words, fills the transmit FIFO, and returns the cells once the last word has been read.
7. The framer checks the deadline just before the frame starts and again every cycle while the frame waits. A frame whose last byte would leave after its deadline is discarded and counted as expired. Otherwise the MAC sends preamble, data and a new FCS.
8. At every wheel tick the expiry walk visits the level-0 slot that has come due and unlinks every packet in it whose deadline has passed.

The deadline invariant is held by the framer check alone. The wheel only reclaims cells, so it may lag under load without breaking the invariant. The cells of an expired packet that the wheel has not reached yet still count as used.

Buffer and cells
----------------

A cell is 32 words of 12 bytes, 384 bytes in all. The SRAM has 2^19 words of 108 bits, so it holds 16,384 cells and 6 MiB of data. A frame of L bytes (FCS included) needs one descriptor word and ceil((L - 4) / 12) data words, because the FCS is stripped on receive and regenerated on transmit. The longest frame, 9,022 bytes with one 802.1Q tag, needs 753 words, which is 24 cells. A minimum frame of 64 bytes needs six words and one cell.

The customer's figure of about 12 ms of full ingress holds for large frames only. At 500 MB/s of ingress, 6 MiB lasts 12.6 ms. With minimum frames every frame takes a whole cell, and 16,384 cells last 2.75 ms at 5.95 million frames a second.

SRAM bandwidth
--------------

An L-byte frame occupies L + 20 byte times on the wire (8 bytes of preamble and SFD, 12 of gap) at 125 MB/s. One stream therefore needs ``125e6 x (1 + ceil((L - 4) / 12)) / (L + 20)`` words a second. The bus runs at 125 MHz, one word a cycle. Eight streams share it (four written, four read).

============ ===== ================ ================== ==========
Frame bytes  Words Words/s, stream  Words/s, 8 streams Bus load
============ ===== ================ ================== ==========
64           6     8.93 M           71.4 M             57.1 %
65           7     10.29 M          82.4 M             65.9 %
128          12    10.14 M          81.1 M             64.9 %
512          44    10.34 M          82.7 M             66.2 %
1,518        128   10.40 M          83.2 M             66.6 %
9,017        753   10.42 M          83.3 M             66.7 %
9,022        753   10.41 M          83.3 M             66.6 %
============ ===== ================ ================== ==========

The worst case over every length from 64 to 9,022 bytes is 10.42 M words/s per stream at 9,017 bytes, so eight streams need 83.3 M words/s. That is 66.7 % of the bus and below the 87.5 M words/s that the customer's 70 % allows. The arbiter gives each of the eight requesters one slot in eight, 15.6 M words/s, against the 10.42 M that it needs, and passes idle slots on.

Queue manager operations
------------------------

Minimum frames arrive at 125e6 / 84 = 1.488 M/s per port, 5.95 M/s on four ports. Each packet costs at most three pointer operations: the enqueue, a cascade from level 1 to level 0 when its deadline lies beyond the level-0 window, and one of dequeue or expiry. That makes 17.86 M operations a second. At 90 MHz this leaves 5.04 cycles per operation, so the pipeline starts one operation every four cycles, 22.5 M operations a second, a load of 79 %. The expiry walk adds one slot load per tick, 0.63 M/s.

These are averages, and the wheel's work comes in bursts. The slots therefore rotate over three turns (enqueue, dequeue and the wheel), and a turn whose source has nothing to issue passes to the next. Each slot given to another source moves the rotation at least one turn nearer to a waiting source, so a source with work waits two slots at most and gets at least one slot in three, 7.5 M/s. Enqueue and dequeue each keep 26 % above the 5.95 M/s of minimum frames whatever the wheel has to do. The wheel gets at least 7.5 M/s as well, shared between the cascade and the walk in turn (3.75 M/s each while both have work), and every slot that enqueue and dequeue leave, at least 22.5 - 2 x 5.95 = 10.6 M/s on average. ``doc/queue_manager.rst`` gives the rotation.

The free list and the cell chains live in the cell link table alone. The work on that table rides in the same four-cycle slots as the operations above, on its own RAM ports.

================================ ==================== ====================================
Cell link work                   Worst case           Rate
================================ ==================== ====================================
pop for a prefetch FIFO          minimum frames       5.95 M/s, one per cell
splice of a returned chain       minimum frames       5.95 M/s, one per packet
walk of a dequeued chain         9,022-byte frames    1.33 M/s, 23 reads per packet
walk of an expired chain         9,022-byte frames    1.33 M/s at most
================================ ==================== ====================================

Pops and splices together need 11.9 M cell-link accesses a second against 22.5 M slots, each with a read and a write port. The walks of long chains come only with long frames, whose packet rate is 55 k/s on four ports, so they never coincide with the minimum-frame peak. ``doc/queue_manager.rst`` gives the slot schedule.

Time base and timing wheel
--------------------------

Time T counts bunch crossings in 32 bits. A bunch crossing at 40.079 MHz lasts 24.95 ns, so one wheel tick of 64 crossings lasts 1.597 us.

====================== ============== ===================== =============
Level                  Slots          Slot width            Span
====================== ============== ===================== =============
0                      512            1 tick                817.6 us
1                      128            256 ticks             52.3 ms
====================== ============== ===================== =============

The deadline tick of a packet is T bits 21 to 6, 16 bits.

- A packet whose deadline tick d is less than 512 ticks ahead is filed in level-0 slot ``d mod 512``. Otherwise it is filed in level-1 slot ``(d / 256) mod 128``.
- Level-1 slot j holds ticks 256j to 256j + 255 and is cascaded during the revolution that starts at tick 256(j - 1). A cascaded entry is then between 1 and 511 ticks ahead, so it lands in level 0 without aliasing.
- The expiry walk visits every level-0 slot in order, never skipping one, and unlinks only entries whose stored deadline tick has passed. An entry that is not due stays where it is, so a walk that lags, even by more than a revolution, is slow but never early.
- The longest lifetime, 50 ms, is 2,003,950 crossings or 31,312 ticks. An entry filed in level 1 must not wrap onto a slot whose earlier cascade is still to come, which holds while it is less than 128 x 256 - 512 = 32,256 ticks ahead. The margin is 944 ticks, 1.5 ms.

The class lifetime bounds are registers (``doc/interface.rst``). Their ranges follow from the customer's classes: class 0 from 25 us to 400 us (1,002 to 16,032 crossings) and class 1 from 400 us to 50 ms (16,032 to 2,003,950 crossings).

Packets of different lifetimes can share one deadline tick, so one level-1 slot can hold every queued packet, up to 16,384. Its cascade is then up to 16,384 operations. At the cascade's guaranteed share of one slot in six (3.75 M/s) that takes 16,384 / 3.75 M = 4.37 ms, and 2.18 ms while the walk has nothing else to issue. The cascade of the slot starts 409 us before its first tick, and the walk unlinks the cascaded packets at its own share as they reach level 0. The wheel therefore reclaims their cells up to about 4 ms after their deadline, while the framer keeps the deadline. In ``qm_sched_wheel`` (seed 11, commit 91c6711) 13,072 packets of one level-1 slot were all freed 2.2 ms after their deadline under line-rate class-0 traffic (``runs/qm/README.md``, Scheduler runs). A cascade that far behind its slot can also move packets of that slot's next revolution to level 0 early, where the walk keeps them until their deadline (``doc/queue_manager.rst``, Timing wheel).

While the bunch clock is present T follows it. ``bx_clk`` is at most 40.079 MHz. When it stops, T is stepped from a phase accumulator set to 40.079 MHz plus the oscillator's tolerance, so local time can only run fast and a fragment can only expire early. Loss is declared at the first missing edge and the crossings missed during detection are made up one per qm_clk cycle. T never jumps and never steps back. ``doc/timing.rst`` derives the detection time and the accumulator setting.

Trigger history and sync check
------------------------------

Each trigger accept writes its event and bunch numbers into the trigger history at index ``event[9:0]``. A parser compares the fragment's event and bunch numbers with the entry and flags a mismatch in the way that the event synchronization of "Contribution to the development of the acquisition electronics for the LHCb experiment", sections 3.2.1 and 4.1, raises its exception status flag in the event header. The frame goes on. An entry stores event bits 23 to 10, the bunch number and a trusted flag held three times, 29 data bits and 7 check bits, which still fit two EBRs per bank.

The history has two banks, switched at each event counter reset, and a fragment matches in either bank until 1,024 accepts have followed the reset. A fragment of event 2,048 that is still in flight when the counter is reset therefore finds its entry, although event 0 has been written at the same index of the other bank. After a loss of the bunch clock or a reset of the bx_clk domain the counters cannot be trusted. The check then reports "not done" until both a bunch counter reset and an event counter reset have arrived, and for every event accepted before them, so a correct fragment is never flagged as mismatched.

Throttle
--------

The throttle is a level driven from qm_clk, so it keeps working without the bunch clock. It is asserted while the used-cell count, prefetched cells included, is above THROTTLE_ON and released once it falls to THROTTLE_OFF. The threshold is derived as in "Contribution to the development of the acquisition electronics for the LHCb experiment", section 3.6.1, by adding up everything that still arrives after the throttle is asserted. ``doc/timing.rst`` carries the sum and its assumed figures. The pin must follow the count within 16 bunch crossings, 399 ns.

Resets
------

Each clock domain resets through a registered tree. A synchronizer at the root gives three copies of the domain's reset, in sys_clk and qm_clk a branch of three flops for each group of units passes them on, every unit has its own stage of three flops set copy by copy from the level above, and the unit votes its stage copies beside its loads. The sys_clk and qm_clk request (reset pin and both PLL locks) is sampled and stretched once, in the clock of the on-chip oscillator, so that a short request resets both domains or neither. The counter bank and the register bus leave reset first and every other sys_clk and qm_clk unit waits for the bank's initialization. ``doc/pins_clocks_resets.rst`` gives the tree and derives the figures below, and ``doc/interface.rst`` what a reset of each domain does.

The release latency is counted from the end of the request to the first cycle in which a unit runs. The times assume the oscillator at its nominal 19.4 MHz and at 15 % slow.

=========================== ========== ============================================ ======================
Units                       Oscillator Then                                         Time, nominal and slow
=========================== ========== ============================================ ======================
counter bank, register bus  18 cycles  5 qm_clk cycles                              0.98 us, 1.15 us
other qm_clk units          18 cycles  144 qm_clk cycles                            2.53 us, 2.69 us
other sys_clk units         18 cycles  142 qm_clk cycles and 5 sys_clk cycles       2.55 us, 2.71 us
rx_clk[p] units                        4 rx_clk cycles after the monitor or link
bx_clk units                           4 bx_clk cycles after the monitor
=========================== ========== ============================================ ======================

Protected state
---------------

The rule is by effect. A bit is protected when its single upset could change an output, lose or double-free a cell, or outlast the frame in flight.

====================================================== ==========================================
State                                                  Protection
====================================================== ==========================================
queue manager tables (cell link, packet links, packet  SEC-DED per word, one bit per EBR, scrubbed
info, timer links, VOQ and slot tables)
queue manager, wheel and scheduler control, long-lived TMR with voted feedback, three placed regions
queue manager operation and write registers            one per copy, outvoted at the RAM ports and
                                                       reloaded within a slot
free-list registers, per-port chain registers          TMR
time base, timing receiver counters                    TMR
trigger history                                        SEC-DED, scrubbed
configuration and its copies in every domain           TMR, reloaded after the destination's reset
routing table                                          TMR
counter bank totals and last-seen values               SEC-DED per field, rewritten on every visit
delta counters of the event sources                    TMR with voted feedback, three synchronizer chains
prefetch, enqueue, free and cell-list FIFO entries     SEC-DED on each entry
crossing FIFO pointers that carry cell numbers         TMR
cell writer and egress reader state, cell numbers,     TMR
cell counts and word counters
receive FIFO frame marks                               ``doc/mac.rst``
reset tree (filter, synchronizers, branches, stages)   TMR, each copy set by its own copy
throttle level                                         TMR
SRAM buffer contents                                   (108,100) SEC-DED, corrected on every read
====================================================== ==========================================

Frame data registers and data FIFOs in the MACs, parsers, cell writers and framers are not protected. An upset there can spoil at most the frame in flight, whose FCS or checksum then fails at the farm. Corrected and uncorrectable errors are counted and logged with their source and address.

The masking is shown by fault injection on the synthesized netlist. Each run flips one protected bit at a random cycle, and the four transmit streams, the throttle, and the expired and uncorrectable counts are compared cycle by cycle with a fault-free run. Each run ends with the buffer drained and all 16,384 cells free.

Counter bank
------------

Every counter of the register map is a 32-bit total in the counter bank, which runs in qm_clk. An event source keeps only a narrow delta counter in its own clock domain. The delta counter is triplicated with voted feedback, held in gray code, and steps by one at most in a source cycle. Each of its three copies crosses to qm_clk through its own two-flop synchronizer, and the three chains are voted there. A source that can raise several events in one cycle, such as the corrected errors of all sys_clk units, keeps a pending count ahead of its delta counter that releases one event per cycle.

The bank visits its words in a fixed rotation, one word in every qm_clk cycle. A visit reads the word, takes the difference between the synchronized delta and the stored last-seen value modulo 2^W, adds it to the total, and writes the total and the new last-seen value back. A register that gathers several sources (CORRECTED, UNCORRECTABLE and EXPIRED) has one word, whose last-seen value follows the sum modulo 2^W of the deltas of all its sources.

========== ======= =====================================================================================
Domain     Sources Events
========== ======= =====================================================================================
rx_clk[p]  28      per port: good frames, FCS errors, runts, oversize, overflows, link down, voter repairs
sys_clk    27      per port: parse errors, unrouted, PAUSE, queued, transmitted (20). Summed over the
                   units: corrected, uncorrectable, sync mismatch, sync not done, holdover, no cell,
                   framer expired (7)
bx_clk     2       command errors, voter repairs
qm_clk     4       wheel expired, corrected, uncorrectable, upset-log losses
========== ======= =====================================================================================

That makes 61 sources, of which 57 cross to qm_clk. The bank holds 55 words: the 44 port counters, the ten counters at 0x0040 to 0x0049 and ``UPSET_LOG_LOST``. CORRECTED sums seven sources (four rx_clk, sys_clk, bx_clk and qm_clk), UNCORRECTABLE two (sys_clk and qm_clk) and EXPIRED two (the wheel and framer sources, which also feed WHEEL_EXPIRED and FRAMER_EXPIRED).

Rotation
~~~~~~~~

The rotation has 64 slots. Slot s visits CORRECTED when s mod 8 is 0, EXPIRED when s mod 32 is 4 and UNCORRECTABLE when s mod 32 is 20. Every other slot visits the next of the remaining 52 words in address order, so each of those is visited once in 64 cycles. A visit runs through five pipeline stages (read, register, decode, add, encode and write). No word comes round again within five slots, so a visit never reads a word that an earlier visit has still to write.

Delta width
~~~~~~~~~~~

The fastest source steps once per 8 ns (125 MHz, one event per cycle). The 100 ppm of the receive clocks changes none of the figures below. A rotation takes 64 cycles of qm_clk, 711 ns. A register-bus read takes the bank's read port for one cycle and delays the rotation by that cycle. An SPI transfer lasts at least 9.6 us, so at most one such cycle falls between two visits of a word, and the longest interval between two visits is 65 cycles, 722 ns.

The value sampled at a visit lags the source by two to three qm_clk cycles plus the routed skew of the crossing, which is held below 8 ns. Between two samples of one word that lag changes by at most one cycle plus 8 ns, 19.1 ns. The window of source time between two samples is therefore 741 ns at most for a word visited once per rotation.

================ ================= ================ =================================================
Word             Visits / rotation Window           Steps at most
================ ================= ================ =================================================
single source    1                 741 ns           93
CORRECTED        8                 119 ns           91 (4 x 15 rx_clk, 15 sys_clk, 11 qm_clk, 5 bx_clk)
EXPIRED          2                 386 ns           84 (49 sys_clk, 35 qm_clk)
UNCORRECTABLE    2                 386 ns           84 (49 sys_clk, 35 qm_clk)
================ ================= ================ =================================================

A W-bit delta tells apart at most 2^W - 1 steps between two samples. The worst window needs 93 steps, so W must be at least 7. We take W = 8. Then 2^8 x 8 ns = 2,048 ns against the 741 ns window, a margin of 2.7 times, and the multi-source words keep at least the same margin in steps (255 against 91).

Each crossing source holds 72 flip-flops (24 in its own domain, 48 in the synchronizers), 4,104 for the 57 crossing sources. The triplicated 32-bit counters with triplicated gray crossings that the bank replaces held about 400 each.

Bank memory
~~~~~~~~~~~

A 32-bit total with its 7 check bits is 39 bits wide, more than the 36 bits that a DP16KD gives in one access. The two blocks of the unit are therefore used side by side in their 512 x 36 pseudo-dual-port form as one 512 x 72 memory. The write port takes the visits' writes. The read port serves the visits and the register bus. Each field has its own code by the Hsiao rule of ``doc/interface.rst``.

=========== ====== ======================================
Bits        Width  Field
=========== ====== ======================================
31:0        32     total
38:32       7      check bits of the total, (39,32)
46:39       8      last-seen value
51:47       5      check bits of the last-seen value, (13,8)
71:52       20     not used
=========== ====== ======================================

Every visit corrects both fields and writes them back, so a word is scrubbed once in every 64 cycles. Each corrected field counts as one CORRECTED event and each uncorrectable field as one UNCORRECTABLE event, through the bank's own qm_clk sources, and a visit that finds either logs one entry. ``doc/interface.rst`` defines what a count does across resets and when a read meets a visit.

Resources
---------

The LUT and EBR targets are the customer's estimates. The last column gives the block RAMs of the release netlist, from ``make units`` on the netlist that ``make release`` built at commit 77a5068 (key 82eecaa4e16af22e, ``runs/release/README.md``), where the queue manager and the wheel share one line. The queue manager and wheel keep every 16K-entry table one bit per block with its code bits, so that a cluster upset inside one block hits at most one bit of a codeword and no read multiplexer is needed.

===================================== ===== ============ ============ ===============
Unit                                  Count LUTs, target EBRs, target EBRs, release
===================================== ===== ============ ============ ===============
Gigabit MAC, FIFOs, counters          4     9,200        16           12
Header parser, deadline, sync check   4     6,000        8            28
SRAM controller, ECC, cell arbiter    1     6,000        12           0
Queue manager, triplicated control    1     13,000       64           128, both lines
Timing wheel and expiry unlink        1     7,000        24
Egress scheduler and framer           4     5,600        4            4
Scrubbers, register bus, upset log    1     3,000        2            2
Timing receiver and throttle          1     1,400        0            0
Cell-list crossing FIFOs                                              4
Total                                       51,200       130          178
===================================== ===== ============ ============ ===============

The device has 83,640 LUTs and 208 EBRs. The release netlist uses 178 EBRs, so it misses the target of 130 by 48 (``README.md``, Known issues). Three lines are over and two are under:

- The queue manager and wheel use 128 against 88 for the one-bit-per-block tables (``doc/queue_manager.rst``, Tables).
- The parsers' line uses 28 against 8. The four parsers share one two-bank trigger history (4 EBRs), and the parser's hold buffer and the cell writer's buffer moved from distributed RAM into three EBRs each per port to save LUTs (``runs/ingress/README.md``).
- The four cell-list crossing FIFOs in ``rqm_core`` (64 entries of 22 bits) take one EBR each, which no line of the target holds.
- The MAC line uses 12 of its 16 and the SRAM controller none of its 12.

A later release adds a third class. The VOQ field is 6 bits wide everywhere, and the VOQ table lives in RAM, so the 48 VOQs cost RAM words rather than logic. The class grows the queue manager and the schedulers by a tenth at most, about 2,600 LUTs.

Density limit
~~~~~~~~~~~~~

The whole design must pack into no more than 70 % of the 83,640 logic cells, 58,548 cells, with the third class included. Above that the placer spreads every unit over the die and the handshakes between neighbouring units cross it. The first whole-design routed run (``runs/pnr/README.md``, Run 6, commit e7c7208) packed 76,909 cells (92 %), so about 18,400 had to go.

====================================== ============ ========
Budget                                 Cells        Share
====================================== ============ ========
every unit on its line                 51,200       61.2 %
crossings, I/O cells, clocks, resets   about 2,600  3.1 %
third class                            about 2,600  3.1 %
total                                  about 56,400 67.4 %
limit                                  58,548       70.0 %
====================================== ============ ========

The crossings figure is what ``rqm_core`` and ``rqm_top`` keep once the counters have moved to the counter bank (the per-unit table of the netlist of commit 00cdf6c in ``runs/pnr/README.md`` has 6,104 LUTs there with the counters, and 332 in the I/O cells, clocks and resets). Packing adds a few percent to the synthesized LUT count, because some LUTs cannot share a slice.

The margin is about 2,100 cells, so the limit is at risk. Every unit is held to its line of the table above, and each whole-design synthesis is followed by the per-unit table of ``scripts/unit_utilization.py`` against the lines. A unit that misses its line is named in the README with the structure that costs it.

Where the customer's figures disagree
-------------------------------------

- The board note puts the SRAMs on the bottom and right sides. Those sides have fewer general-purpose pins than the 133 that the SRAMs need (``doc/pins_clocks_resets.rst`` counts them from the device database). The package's figure wins, so the SRAMs also take left bank 6.
- The customer expects about 215 pins. The port list needs 196.
- A bunch crossing lasts 24.95 ns, not 25 ns. Every time in crossings is computed with 40.079 MHz.

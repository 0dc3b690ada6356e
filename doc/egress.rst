Egress reader and framer
========================

Each output has its own egress path in sys_clk. The reader takes the cell list of a dequeued packet, reads the descriptor and the frame's words from the cell buffer through its SRAM requester port, writes the words into the transmit FIFO and returns the cells to the queue manager once the last word has been read. The framer takes the frame from the FIFO, checks its deadline just before the start and hands the words to the MAC. ``rqm_egress`` connects the reader (``rqm_egress_reader``), the FIFO (``rqm_transmit_fifo``) and the framer (``rqm_framer``) of one output, and the top level instantiates it four times.

Every signal that leaves the unit comes from a register: the framer's transmit word stream, the SRAM request, the free request and ``list_ready``. Between the crossing FIFO and the reader, ``rqm_egress`` holds two cell-list stages:

- a plain register that takes the entry as it arrives, with its check bits, while ``list_ready`` is high, which is while this register is empty, and holds it until the reader takes it;
- a voted register that takes the decoded entry (cell, marks and the two error flags) every cycle and is offered to the reader from the entry's second cycle in the first register.

The FIFO's ready thus never waits for the reader, and the decode has a cycle of its own. One entry passes in three cycles. That is enough, because the reader takes one entry per cell of 32 words, and only a chain that is flushed after a bad descriptor is taken faster.

Reader
------

The reader requests the words of one frame at a time and keeps its requests and the returning read data apart.

- The head entry of a cell list starts a frame. The reader requests the descriptor (word 0 of the head cell) and waits for it.
- The descriptor gives the length L (without FCS) and the deadline. The reader then requests the ceil(L / 12) data words in order, from word 1 of the head cell on and through all 32 words of each later cell, taking the next cell-list entry at each cell boundary.
- Once the last word has been requested, the reader takes any remaining entries up to the one marked last and offers the free request {head, tail, cells}. The request is encoded into a plain register every cycle and offered from the second cycle of the FREE state, when that register holds the final chain, so the free FIFO sees only flops. The code covers the register. The reader pulses ``frame_done`` when the free request is taken. The last read is then already on its way to the SRAM, because the controller serves slots in order, and a write to a freed cell can only come later through the queue manager, a prefetch FIFO and a cell writer.
- Read data returns in request order. A return is the descriptor exactly when the descriptor is the only read outstanding, because the next descriptor is requested only after the previous frame's last word.
- Each returned data word is written into the FIFO as three lanes of four bytes in the three following cycles, with an error mark on every lane of a word read as uncorrectable.

A request is held until its grant and the next one waits two cycles after it, so read data never arrives faster than its lanes are written. At most eight reads are in flight, and a data read is requested only while the FIFO has at least 32 free lanes. These 32 cover eight words in flight and a held word, so the FIFO never overflows. A request rises the cycle after the reader enters the state that needs it, which keeps the next-state logic out of the request flop.

The frame information (latest start time, length, bad flag) is final when the frame's last word has returned, or once 128 of its words have returned (``START_WORDS``). The reader then writes it into the frame store, and the framer takes the store's head entry when it starts or discards that frame. The reader takes the next head entry as soon as the previous frame's last word has been requested and the store has room, whatever the framer is doing, so frames are read into the FIFO while it has room.

Four cycles after the descriptor arrives, the reader has turned the deadline into the latest start time given in the deadline rule below. The deadline is taken from the read word with no arithmetic. The product 41 L is formed in two steps of one adder each, MARGIN is added to the quotient in the third, and the sum is subtracted in the fourth.

Frame store
~~~~~~~~~~~

``rqm_frame_store`` holds the information of up to 16 frames in 48-bit entries (latest start, length, a flag for length zero, bad flag). Each of its three copies (``rqm_frame_store_copy``) has 16 x 48 bits of distributed RAM in 12 TRELLIS_DPR16X4 blocks, a write register and a read register. The reader counts a frame from the take of its head entry until the cycle after the framer's take and takes no head entry while 16 are counted, so the store never overflows, also with frames that have no words in the FIFO.

- Each copy registers an entry in the cycle after the information is final and writes it in the next cycle. The entry is offered to the framer from the second cycle after the write, when the read registers hold it, which is four cycles after the return of the word that made the information final.
- The framer sees the vote of the three read registers. An entry is never rewritten in place, so an upset copy stays wrong until the entry is written again, and the vote masks it. The copies are compared after the read registers. A difference seen in two cycles in a row comes from the RAM and not from a read register, and it is reported once on ``voter_mismatch``, when the framer takes the entry.
- 16 minimum frames take 1,344 cycles on the wire, more than the 1,024 cycles that 128 words take at one word in eight cycles plus the descriptor's round trip. A full store therefore never holds back a frame that could otherwise be complete in time.

Transmit FIFO
-------------

The FIFO holds 512 lanes of 33 bits (four bytes and an error mark) in one DP16KD used as a 512 x 36 pseudo dual-port RAM. That is 170 words or 2,040 bytes. The EBR output register holds the entry at the head, so the FIFO shows its first entry without an extra register stage. The FIFO keeps its count of stored lanes and two flags derived from it (not empty, at least 32 lanes free) in registers, so that neither side's handshake passes through a carry chain. A lane is never read in the cycle in which it is written, because only stored lanes are read and at most 480 are stored. The RAM is therefore marked ``no_rw_check``, which keeps Yosys from adding bypass flops and a multiplexer behind the EBR's 4 ns clock to output, and the unit testbench asserts the rule.

We chose one EBR per output for these reasons:

- The customer's resource table gives the egress 4 EBRs for the four outputs. A 96-bit-wide FIFO would need 3 DP16KD per output, 12 in all.
- Lanes of 36 bits keep the whole FIFO in one block. Writing a word takes three cycles, against one word in eight cycles guaranteed by the SRAM rotation, and reading it takes three cycles, against one word in twelve cycles on the wire.
- 170 words hold a whole standard frame (1,518 bytes without FCS is 127 words) with room to spare, so the damage status of every frame up to 1,536 bytes is known before it starts.

The sizes behind the line rate are the following.

============================================== =============================
Figure                                         Value
============================================== =============================
wire rate, one 12-byte word per                12 cycles
SRAM slot guaranteed, one word per             8 cycles (one in 3 at most)
lanes written per word                         3, in 3 cycles
FIFO                                           512 lanes, 170 words
frames longer than this start cut through      128 words (1,536 bytes)
words in the FIFO when a long frame starts     at least 128
minimum frame on the wire, 64 bytes + 20       84 cycles
read latency for line rate on 64-byte frames   15 cycles at most
frames in the frame store                      16
16 minimum frames on the wire                  1,344 cycles
128 words read at the guaranteed rate          1,024 cycles
============================================== =============================

A long frame starts with at least 128 words in the FIFO and is refilled at one word in eight cycles or faster while it drains at one in twelve, so it cannot run dry as long as the queue manager delivers the cell-list entries. The queue manager sends a packet's whole list at the dequeue, so this holds.

For minimum frames the reader needs the descriptor's round trip and five data words within the 84 cycles that a frame takes on the wire. The unit testbench starts minimum frames every 84 cycles with every foreign slot busy (one grant in eight cycles) up to a read latency of 15 cycles. At 16 cycles the frames start every 88 cycles.

A frame of 128 words or fewer starts only when it is complete, so it must be read while the frames ahead of it are on the wire. At the guaranteed rate and a read latency of 15 cycles the reader keeps up with the wire on minimum frames and is faster on every longer frame, so it gets ahead of the framer until the store or the FIFO stops it. A full store holds 1,344 cycles of frames or more. While the FIFO stops it, the reader follows the wire. It requests the last word of a 127-word frame no later than when the frames ahead of it are down to 33 words (159 words stored, 126 of them its own), and those 33 words take 396 cycles on the wire, far longer than a read takes. Either way a frame is complete before the frames ahead have left.

The unit testbench sends 150 frames from a source that never holds back and measures the line rate from the start of the fifth frame, because the first four are dequeued together. On commit 4278b86 every run reaches line rate, and no cycle after the fourth frame finds the MAC ready for a start and no frame offered.

========================== ======== ===== ================================ =========
Sizes                      Scenario Seed  Read latency, foreign slots      Line rate
========================== ======== ===== ================================ =========
64 and 1,518 bytes in turn 9        1     7 cycles, half passed            100.00 %
64 and 1,518 bytes in turn 9        2     12 cycles, none                  100.00 %
64 and 1,518 bytes in turn 9        5     15 cycles, none                  100.00 %
64 to 1,518 bytes, random  10       1     7 cycles, half passed            100.00 %
64 to 1,518 bytes, random  10       2     12 cycles, none                  100.00 %
64 to 1,518 bytes, random  10       5     15 cycles, none                  100.00 %
========================== ======== ===== ================================ =========

"Half passed" means that half of the foreign slots whose owner is idle pass to the reader, and "none" that the reader gets only its own slot, one in eight cycles.

Framer
------

The framer loads the length of the frame on offer and assembles its first word from the FIFO. The word waits in the output register, and the framer decides each cycle:

- A frame whose bad flag is set is discarded (Damaged frames).
- A frame that is no longer in time is discarded and counted as expired. The check runs every cycle, also while the MAC is paused or busy or the output is disabled, so a held frame is dropped as soon as it is late and never waits long enough for the time comparison to wrap.
- Otherwise the start word is offered. ``tx_valid`` comes from the framer's registers alone: a voted offer flag, set in the cycle after the start word reached the output register in WAIT with ``egress_enable`` set, and the in-time and bad flags. The word waits for ``tx_ready``, and ``rqm_mac`` holds ``tx_ready`` low while paused. The offer is withdrawn in the cycle in which the frame is found late or bad, so every start follows an in-time check of the cycle before, as the deadline rule requires. ``egress_enable`` acts one cycle late.

A discarded frame is drained from the FIFO at one lane a cycle. After the start, the words follow as the MAC takes them.

Frames behind a held frame (paused MAC or ``egress_enable`` low) are read into the FIFO while it has room and the frame store has an entry, and their cells are freed. Each is checked against its own latest start when it reaches the framer and is discarded if it is late by then. The packets behind those keep their cells in the cell-list FIFO and the reader, at most four per output by the scheduler's frame credit. The held frame is dropped at its own latest start, so the FIFO and the store always drain.

Deadline rule
~~~~~~~~~~~~~

The reader computes, for a frame of L bytes without FCS and with deadline D::

    latest_start = D - MARGIN - floor(657 * L / 2048)
    MARGIN       = ceil((TX_LATENCY + TIME_LAG + 1 + 12) * 8.0008 / 24.95) + 2, rounded up to 8 k + 2

The frame may start in a cycle only if ``latest_start - time_now``, taken as a signed 32-bit number, was zero or more in the cycle before. Otherwise it is discarded as expired. With ``TX_LATENCY`` = 3 and ``TIME_LAG`` = 7, MARGIN is 10 crossings.

The rule is derived for a crossing of 24.95 ns and a sys_clk 100 ppm slow (8.0008 ns a cycle and a byte):

- In the cycle before the start, ``time_now`` reads at most ``latest_start``. T can then be up to one crossing further on, and ``time_now`` trails T by up to ``TIME_LAG`` cycles. The start follows one cycle after the check, and the first preamble byte reaches the pin ``TX_LATENCY`` cycles later. ``rqm_mac_tx`` has 3 (its input register, its output register and the ODDRX1F).
- The frame then takes L + 12 bytes with preamble, SFD and FCS. L is at least 60, so the MAC never pads.
- The last byte therefore ends no later than (latest_start + 1) x 24.95 ns + (TIME_LAG + 1 + TX_LATENCY + 12 + L) x 8.0008 ns. This must not pass D x 24.95 ns.
- A byte takes 8.0008 / 24.95 = 0.320673 crossings, and 657/2048 = 0.320801 is just above. The floor loses less than one crossing, which the second crossing of the margin covers. The first covers the crossing under way.

``TIME_LAG`` bounds how far ``time_now`` trails T in qm_clk. The gray-coded copy has one source register and two destination flops, under 5 sys_clk cycles, and ``rqm_core`` registers the decoded value once after the crossing and again in each lane beside the framer, so that no route from the crossing to the four framers has to cross the die within one cycle. Those two registers make the time seen two cycles older, which is why ``TIME_LAG`` is 7 and MARGIN went from 9 to 10 crossings. In holdover T runs fast (``doc/timing.rst``), so T reaches D no later than the true bunch count does and the rule only becomes safer.

The reader forms floor(657 L / 2048) as (41 L + floor(L / 16)) >> 7 in four steps of one adder each (5 L, 41 L, the shift, the subtraction), so the deadline is taken from the read word with no arithmetic. The margin costs no step of its own. Its 8 k crossings enter as 1,024 k above floor(L / 16), which needs only 10 bits, before the shift, one crossing is the carry left out of the subtraction (``latest_start + ~duration``), and the last is the carry left out of the framer's compare (``latest_start + ~time_now``). The reader's ``info_latest_start`` is therefore one crossing above the latest start of the rule. An earlier form, floor(41 L / 128) with a margin counted in 25 ns crossings, let every frame from 821 bytes up end after D in the worst alignment, by up to 73.9 ns at 9,013 bytes.

``rtl/egress/sim/deadline_sweep.py`` evaluates the bound above for every L from 60 to 9,022 with the reader's constants, which it reads from the RTL. With ``TIME_LAG`` = 7 and MARGIN = 10 the worst slack is 16.22 ns (0.650 crossings) at L = 81 and no length is late. With ``--margin 9``, the margin before the two time registers, it fails with 530 late lengths from L = 62, with ``--fraction 41/128`` with 5,896 from L = 1,767, and with ``--margin 8`` from L = 60. The largest slack over these lengths is 2.75 crossings, and 1.79 crossings at 9,018 bytes. On the reader of commit fa55b12, with ``TIME_LAG`` = 5 and MARGIN = 9, the worst slack was 7.27 ns.

Damaged frames
~~~~~~~~~~~~~~

A frame is bad when its descriptor is read as uncorrectable, its length lies outside 60 to 9,018 bytes, its head entry is uncorrectable or lacks the first mark, a later cell-list entry is uncorrectable, a data word is read as uncorrectable, or the chain ends before the length says. A bad descriptor gives the frame no words at all. Past the end of a short chain the reader reads the tail cell again, which is still the frame's own, so the FIFO gets every word that it expects. The cells are freed in every case.

- If the damage is known before the start, the frame is discarded.
- If a damaged word comes after the start (only frames longer than 128 words can start before they are complete), that word is sent as the last one with ``tx_error`` set. ``rqm_mac_tx`` then sends the FCS inverted and asserts TX_ER, so the receiver drops the frame. The rest of the frame is drained, and the frame does not count as sent.

UNCORRECTABLE counts the frame's uncorrectable reads (descriptor, cell-list entries, data words), not the frame. A frame whose only fault is an impossible length is discarded uncounted. A head entry without the first mark or a chain shorter than the length raises no count either.

Every frame gives exactly one of ``frame_sent``, ``frame_expired`` and ``frame_uncorrectable``. ``frame_uncorrectable`` feeds no counter. A discard waits while an error end is still in the output register, so that two ``frame_uncorrectable`` pulses never fall into one cycle.

Protected state
---------------

==================================================================== ====== ===================================
State                                                                Bits   Protection
==================================================================== ====== ===================================
reader control (state, cells, counts, requests, frame information)   176    ``rqm_tmr_reg``, voted feedback
frame store entries                                                  16x48  three copies in distributed RAM, voted on read,
                                                                            repaired when the entry is written again
frame store write and read registers                                 96     one per copy, rewritten every cycle, voted
FIFO pointers, lane count and flags                                  31     ``rqm_tmr_reg``
framer control (state, bytes, lane, word and output flags, offer)    44     ``rqm_tmr_reg``
cell-list stage flags, decoded entry and its error flags              20     ``rqm_tmr_reg``
cell-list entries, also in the first cell-list stage                 16+6   Hsiao SEC-DED, decoded before the second stage
free requests, also in the free request register                     33+7   Hsiao SEC-DED, encoded on exit
held word, FIFO lanes, assembled and output words, error mark        none   frame data
==================================================================== ====== ===================================

The frame marks are not kept in the FIFO. The framer counts a frame's lanes from its length, so an upset in the FIFO or in a data register can spoil only the frame in flight. An upset lane error mark can make that frame end with a bad FCS or hide a damaged word that the SRAM code has already flagged. The synthesized unit keeps 3 x 367 triplicated flops and 36 distributed RAM blocks, both checked by ``rtl/egress/ooc.sh``.

A waiting store entry is not scrubbed, so two upsets of one bit in two copies of the same entry before it is taken are not masked. A difference between the copies is counted only if the framer takes the entry at least three cycles after the upset.

A double error in a cell-list entry is counted and makes the frame bad, but the cell number that it carries is not known. The free request then carries the decoded number, as every other SEC-DED-protected cell number in the design would.

Ports
-----

rqm_egress_reader
~~~~~~~~~~~~~~~~~

========================== ===== ====== ===================================================================
Port                       Dir   Width  Function
========================== ===== ====== ===================================================================
clk                        in    1      sys_clk
reset                      in    1      synchronous, active high
list_valid                 in    1      decoded cell-list entry from the second cell-list stage
list_ready                 out   1      the entry is taken in this cycle
list_data                  in    16     {last, first, cell[13:0]}, corrected
list_error_corrected       in    1      with list_valid, one bit of the entry was corrected
list_error_uncorrectable   in    1      with list_valid, the entry is uncorrectable
list_corrected             out   1      pulse, one entry corrected, at the take
list_uncorrectable         out   1      pulse, one entry uncorrectable, at the take
sram_request               out   1      requester port, held until the grant
sram_write                 out   1      always 0
sram_address               out   19     {cell, word}
sram_write_data            out   96     always 0
sram_grant                 in    1
sram_read_valid            in    1      read data in request order
sram_read_data             in    96     corrected word
sram_read_uncorrectable    in    1      with sram_read_valid
fifo_write                 out   1      one lane
fifo_write_entry           out   33     {error, bytes 4k+3 to 4k of the word}
fifo_space                 in    1      at least 32 lanes free
info_valid                 out   1      head entry of the frame store on offer
info_ready                 in    1      the framer starts or discards that frame
info_latest_start          out   32     time T, see the deadline rule
info_length                out   14     bytes without FCS, 0 for a bad descriptor
info_empty                 out   1      info_length is 0, from its own bit
info_bad                   out   1      frame damaged when its information was stored
free_valid                 out   1      free request to the crossing FIFO
free_ready                 in    1
free_request               out   40     {check[6:0], cells, tail, head}, Hsiao (40,33)
frame_done                 out   1      pulse when the free request is taken
voter_mismatch             out   1      pulse from registers, a voter corrected a copy or a store entry
                                        whose copies differ was taken
========================== ===== ====== ===================================================================

rqm_frame_store
~~~~~~~~~~~~~~~

========================== ===== ====== ===================================================================
Port                       Dir   Width  Function
========================== ===== ====== ===================================================================
clk                        in    1      sys_clk
write                      in    1      write the write_data of the cycle before
write_address              in    4
write_data                 in    48     {latest start, length, length is 0, bad}
read_address               in    4
read_data                  out   48     entry at the read address of the cycle before, voted
mismatch                   out   1      the copies differed in the entry read two and three cycles before
========================== ===== ====== ===================================================================

rqm_transmit_fifo
~~~~~~~~~~~~~~~~~

========================== ===== ====== ===================================================================
Port                       Dir   Width  Function
========================== ===== ====== ===================================================================
clk                        in    1      sys_clk
reset                      in    1      synchronous, active high, empties the FIFO
write                      in    1      one lane
write_entry                in    33
space                      out   1      at least 32 lanes free
read_valid                 out   1      first-word fall-through
read_ready                 in    1
read_entry                 out   33
voter_mismatch             out   1
========================== ===== ====== ===================================================================

rqm_framer
~~~~~~~~~~

========================== ===== ====== ===================================================================
Port                       Dir   Width  Function
========================== ===== ====== ===================================================================
clk                        in    1      sys_clk
reset                      in    1      synchronous, active high
egress_enable              in    1      configuration copy, frames wait while low
time_now                   in    32     T in sys_clk, bunch crossings
info_valid                 in    1      from the reader
info_ready                 out   1
info_latest_start          in    32
info_length                in    14
info_empty                 in    1
info_bad                   in    1
data_valid                 in    1      from the FIFO
data_ready                 out   1      registered
data_entry                 in    33
tx_valid                   out   1      transmit word stream to ``rqm_mac``
tx_ready                   in    1
tx_data                    out   96
tx_start                   out   1
tx_end                     out   1
tx_bytes                   out   4      12, or 1 to 12 on the last word
tx_error                   out   1      with tx_end, send a bad FCS
frame_sent                 out   1      pulse
frame_expired              out   1      pulse
frame_uncorrectable        out   1      pulse
voter_mismatch             out   1
========================== ===== ====== ===================================================================

rqm_egress
~~~~~~~~~~

``rqm_egress`` has the reader's SRAM, free and counter ports, the cell-list ports ``list_valid``, ``list_ready`` and ``list_entry`` (22 bits, {check[5:0], last, first, cell[13:0]}, Hsiao (22,16)), the framer's clock, reset, enable, time, MAC and counter ports, and one ``voter_mismatch`` for the three units and the cell-list stages.

============== ======= ===================================================================
Parameter      Default Meaning
============== ======= ===================================================================
START_WORDS    128     words of a long frame in the FIFO before it may start
TX_LATENCY     3       sys_clk cycles from the start word's transfer to the pin
TIME_LAG       7       sys_clk cycles by which ``time_now`` may trail T
============== ======= ===================================================================

Assumptions on the neighbours
-----------------------------

- The cell-list and free-request crossing FIFOs carry {check, data} with the data in the low bits, as the SRAM word does. ``doc/interface.rst`` does not fix the order.
- The SRAM controller's read latency is at most 64 cycles, which eight reads in flight cover at the guaranteed rate. Line rate on minimum frames needs at most 15. ``rqm_sram_controller`` states 10 cycles, or 11 with pad registers.
- ``rqm_mac`` shows ``tx_ready`` between frames only when a start word taken then begins a frame at once, holds it low while paused, ends a frame with a bad FCS when its last word carries ``tx_error``, and has a fixed latency of ``TX_LATENCY`` cycles. Its ``tx_start_ready`` and ``tx_paused`` are not used.

Verification
------------

``rtl/egress/sim/run.sh`` runs the deadline sweep and then the unit testbench ``rqm_egress_tb`` in Icarus over twelve scenarios, two seeds and read latencies from 7 to 15 cycles. T advances 8.0008 / 24.95 crossings per cycle, as it does at 40.079 MHz against a sys_clk 100 ppm slow, and a sent frame fails if its last byte ends in crossing D or later. The testbench models the SRAM requester port with its slot rotation and fixed latency, the cell-list source with the scheduler's four-frame credit, and the MAC transmitter byte by byte. It checks every frame's bytes and length, that no frame starts unless it is in time by the rule, that no frame leaves after its deadline, that an expired frame was late by the rule and dropped as soon as it was, every free request against its chain, and that the three counter pulses add up to the frames. In every scenario the MAC must not wait for a frame more than 10 cycles after all its words, or the first 128 of a longer one, are in the FIFO, the framer has finished the frame before and the output is enabled. Voter repairs are counted at the voters as well as on ``voter_mismatch``, because a store report and a later upset's repair can fall into one cycle.

========= ==========================================================================================
Scenario  Traffic
========= ==========================================================================================
0         mixed lengths from 60 to 9,018 bytes, far deadlines, every frame sent
1         minimum frames back to back, no cycle in which the MAC waits for a frame
2         deadlines within a frame's duration of now, some expired
3         uncorrectable descriptors and words, short and long chains, single and double errors
          in cell-list entries
4         a long pause and a disabled output with frames waiting, T wrapping past 2^32
5         a single upset in a copy of every triplicated register in turn, and in one copy of the
          frame store's head entry or a read register, with no change in any checked result
6         the MAC can start a frame only in the cycle in which the waiting frame goes out of time,
          so every frame must expire
7         a reset in mid-traffic with nothing offered during it, a cell-list entry taken in the
          first cycle after it, and every later frame checked as in scenario 0
8         frames of 871 to 9,018 bytes, one at a time, which the MAC starts only in the last cycle
          allowed by the rule, so every frame is sent at its latest start
9         64 and 1,518 bytes in turn from a source that never holds back, no cycle after the fourth
          frame in which the MAC waits for a frame
10        64 to 1,518 bytes at random, checked as scenario 9
11        minimum frames and frames with bad descriptors behind a MAC paused for 40,000 cycles,
          which fill the frame store, half of the good ones with a deadline within the pause
========= ==========================================================================================

``rtl/egress/ooc.sh`` synthesizes each unit with ``synth_ecp5 -nowidelut``, checks the count of triplicated flops and distributed RAM blocks and places and routes it out of context at 167 MHz, on every seed of ``SEEDS`` at once (1 unless given). Its figures are kept in ``runs/egress/README.md``.

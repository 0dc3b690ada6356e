Header parser and cell writer
=============================

Each receive port has its own ingress path in sys_clk. The parser (``rqm_parser``) takes the word stream from the MAC's receive FIFO, checks the headers, runs the sync check, patches the fragment status and the UDP checksum, and passes the words on with the frame's end information. The cell writer (``rqm_cell_writer``) takes free cells from the port's prefetch FIFO, writes the words and the descriptor into the cell buffer through its SRAM requester port, and sends an enqueue or a discard request to the queue manager. Both keep a 16-word buffer (``rqm_ingress_fifo``) whose words are held in three DP16KD blocks and whose marks are in distributed RAM.

Out of context on seed 1, a parser takes 1,081 LUT cells, 1,028 flip-flops and three DP16KD and reaches 177.53 MHz (commit ffed9e6), and a cell writer takes 726 LUT cells, 548 flip-flops and three DP16KD and reaches 171.50 MHz (commit c2fa6e7). ``runs/ingress/README.md`` has the runs.

Parser
------

The parser holds one frame at a time. Words from the MAC first enter an eight-word input buffer, which takes every word the MAC shows. Each entry carries the time T, holdover and enable copies of the cycle before it arrived, so a frame's arrival stamp and flags are those of its start word's arrival from the MAC. ``rx_ready`` is the buffer's registered room flag (four entries free). The MAC registers it again and shows at most one word every second cycle, so at most four words arrive between the fill behind the flag and the last word it lets in. From the buffer's head, words enter a stage register, where their fields are decoded, and at the same time a 16-word hold buffer. The buffer lets the words go to the cell writer once the frame's header is resolved, that is once the fragment status is known. A frame that is not a fragment, or has already failed a check, is resolved at once. The next frame's start word is taken only after the previous frame's end word has gone to the cell writer.

Field positions
~~~~~~~~~~~~~~~

A word holds 12 bytes, so the headers fall on fixed words and bytes. With an 802.1Q tag every field after the EtherType moves by four bytes.

============================== ====================== ======================
Field                          Untagged, word.byte    Tagged, word.byte
============================== ====================== ======================
EtherType                      1.0-1                  1.4-5
IPv4 version and header length 1.2                    1.6
IPv4 header                    1.2 to 2.9             1.6 to 3.1
IPv4 destination bits 3 to 0   2.9                    3.1
UDP length                     3.2-3                  3.6-7
UDP checksum                   3.4-5                  3.8-9
fragment version, class        3.6, 3.7               3.10, 3.11
fragment status                3.8                    4.0
event number bits 23 to 0      3.11, 4.0-1            4.3-5
bunch number                   4.2-3                  4.6-7
lifetime                       4.6-9                  4.10 to 5.1
============================== ====================== ======================

The last header word is word 4 untagged and word 5 tagged. The UDP checksum and the status byte lie in the same word untagged and in neighbouring words tagged. A PAUSE frame is recognised from words 0 and 1.

Checks
~~~~~~

A frame is passed with ``end_drop`` = 0 only when every check of the fragment header section of ``doc/interface.rst`` holds and its routing entry is valid, its end word has no error mark, and ingress is enabled for the port. The enable is sampled with the start word. The frame length must equal the Ethernet header (14 or 18 bytes) plus the IPv4 total length, or be 60 bytes when that sum is below 60 (padding). The UDP checksum itself is not checked.

The IPv4 header checksum and the UDP checksum patch share one 16-bit ones'-complement adder, which adds one halfword a cycle. The end-around carry of each addition is the carry-in of the next, and an idle cycle folds it in. As a header word is taken, its work is decoded into items: its IPv4 halfwords and, for word 3, the close of the IPv4 sum (the sum is judged and cleared) and the UDP checksum halfword (loaded for the patch). One item starts each cycle and is added in the next. The input is held while items of the stage word are left, and for one cycle after every word.

- A word without items holds the input for one cycle, so the parser takes at most half a word a cycle.
- The header words 1 to 3 of an untagged frame hold it for 5, 5 and 2 cycles, those of a tagged frame for 3, 6 and 3.
- At line rate a word arrives every 12 cycles, so the input is never held for the adder.

The IPv4 sum is good when the 17-bit sum with its pending carry is 0x0FFFF or 0x1FFFE, both of which fold to 0xFFFF.

The routing entry is looked up from the stored address nibble, so a change of ``route_table`` during a frame takes effect for that frame if it comes before the end word leaves.

Sync check and status
~~~~~~~~~~~~~~~~~~~~~

When the last header word reaches the stage register and no check has failed so far, the parser starts a fixed sequence counted from that cycle (cycle 0).

====== ===========================================================================
Cycle  Step
====== ===========================================================================
1      lifetime compared with the class bounds
2      ``check_valid`` with ``check_event`` and ``check_bunch`` for one cycle, clamp
3      deadline = arrival + clamped lifetime
3-11   result taken in the first cycle that has ``result_valid``
12     status byte formed, ~(m' - m) added to the UDP checksum
13, 14 end-around carry folded in
15     patched checksum registered
16     header resolved, words may leave
====== ===========================================================================

The history answers 6 to 9 cycles after ``check_valid`` (cycles 8 to 11). A history that raises no ``result_valid`` by cycle 11 leaves the check "not done", so the fragment is flagged rather than passed unflagged. The result lines are ignored outside cycles 3 to 11.

The status bits are sync mismatch (0), holdover (1), sync not done (2) and lifetime clamped (3). Holdover is sampled with the start word, together with the arrival time T. The bits are ORed into the status byte of the fragment header. When the byte changes and the UDP checksum is not zero, the checksum is patched as in RFC 1624, ``HC' = ~(~HC + ~m + m')``, over the 16-bit word {status, spare}. Because the card only sets bits, m' - m is the new status bits shifted by 8, and the adder forms HC + ~(m' - m), which is equal to HC' modulo 0xFFFF. This sum is never 0x0000, because ~(m' - m) is not zero. Where the RFC form gives 0x0000, which UDP reads as "no checksum", the adder gives 0xFFFF, which verifies alike, and every other result is the same. The end information carries the status byte as sent.

Hold buffer
~~~~~~~~~~~

The hold buffer holds 16 words plus one in its head, which is the block's output latch. Because the block's clock-to-output is 4.26 ns, the head goes unchanged into the output register, and the status and checksum are patched between that register and the cell writer. We size the buffer as follows.

- At line rate a word arrives every 12 cycles. The header of a tagged frame is resolved 16 cycles after word 5 reaches the stage register, after word 6 and before word 7 arrive, so at most 8 words of a frame wait in the buffer.
- The header cannot resolve before the last header word has been taken, so the buffer must hold at least the six words up to it. A shorter buffer stops the parser for good (a 4-word buffer does so in the unit test).
- When the receive FIFO has a backlog, the adder's holds set the pace. Word 5 of a tagged frame is then taken in cycle 19 of the frame and the header resolves in cycle 36. The buffer fills before that, and the input is held while it is full.
- The buffer's head is refilled every second cycle, so frames leave at up to half a word per cycle. That is six times the line rate.
- Between two frames the parser waits until the end word has left, about six cycles after it was taken. At line rate the next frame's first word comes 36 cycles after the previous end word (4 bytes of FCS, 12 of gap, 8 of preamble and 12 of data).

A receive FIFO backlog only builds up while the cell writer holds the parser back. At line rate the parser never holds the receive FIFO (the unit test measures a backlog of at most one word with minimum frames on the slowest SRAM slot).

PAUSE frames
~~~~~~~~~~~~

A frame to 01-80-C2-00-00-01 with EtherType 0x8808 and opcode 1 is not passed on. Its words are read from the hold buffer and discarded. When its end word carries no error mark, ``pause_valid`` is raised for one cycle with ``pause_quanta`` from bytes 16 and 17, and ``pause_received`` is counted. Other MAC control frames count as parse errors and are passed on with ``end_drop`` = 1.

Framing faults
~~~~~~~~~~~~~~

- A word without ``rx_start`` while no frame is open is taken and discarded.
- A start word inside an open frame is held back. The parser first closes the open frame with an injected end word marked as an error, and then takes the start word.
- While ``port_abort`` is high the parser takes nothing and clears its buffer, its output register and its triplicated control state. A frame in progress is lost, and the cell writer returns whatever cells it had taken. Frames that had reached the parser whole but not yet left are lost with it, as they are in the receive FIFO, which resets as one unit.

Parser ports
~~~~~~~~~~~~

The parameter ``PORT`` (2 bits) is the input port number placed in the VOQ.

================== ===== ===== ==============================================================
Port               Dir   Width Function
================== ===== ===== ==============================================================
clk                in    1     sys_clk
reset              in    1     sys_clk logic reset, synchronous
port_abort         in    1     level, the port's receive side is in reset
rx_valid           in    1     one word from the MAC's FIFO, taken in every cycle it is high
rx_ready           out   1     four entries free in the input buffer, from a register
rx_data            in    96    byte k in bits 8k+7 to 8k
rx_start           in    1     first word of a frame
rx_end             in    1     last word of a frame
rx_bytes           in    4     valid bytes, 12 except on the end word
rx_error           in    1     with ``rx_end``: the frame is bad
frame_valid        out   1     parsed word stream to the cell writer
frame_ready        in    1
frame_data         out   96    patched words
frame_start        out   1
frame_end          out   1     the end information below is valid with this word
end_drop           out   1     return the frame's cells, queue nothing
end_voq            out   6     ``{0, PORT, output, class}``
end_deadline       out   32    time T
end_arrival        out   32    time T with the start word
end_status         out   7     status byte bits 6 to 0 as sent
end_length         out   14    bytes without FCS
check_valid        out   1     one cycle per checked fragment
check_event        out   24
check_bunch        out   12
result_valid       in    1     6 to 9 cycles after ``check_valid``, taken in cycles 3 to 11
result_mismatch    in    1
result_not_done    in    1
pause_valid        out   1     one cycle, good PAUSE frame received
pause_quanta       out   16    with ``pause_valid``
time_t             in    32    time T in sys_clk
holdover           in    1     bunch clock absent
port_enable        in    1     CONTROL ingress enable bit of this port
route_table        in    48    entry i in bits 3i+2 to 3i, {valid, output}
class0_life_min    in    32    bunch crossings
class0_life_max    in    32
class1_life_min    in    32
class1_life_max    in    32
parse_error        out   1     pulse per frame, counter input
unrouted           out   1     pulse per frame
pause_received     out   1     pulse per frame
sync_mismatch      out   1     pulse per passed fragment with that status bit
sync_not_done      out   1     pulse per passed fragment with that status bit
holdover_flagged   out   1     pulse per passed fragment with that status bit
voter_mismatch     out   1     a triplicated register or mark disagreed in the last cycle
================== ===== ===== ==============================================================

``parse_error`` and ``unrouted`` are counted only for frames without an error mark. A frame is counted once, as a parse error before unrouted. The three status counters count frames passed with ``end_drop`` = 0. The pulses come two cycles after the frame's end word has gone to the cell writer.

Cell writer
-----------

The cell writer takes the parser's words into a 16-word buffer, like the parser's. With the end word it stores the end information in the form of a descriptor word (the info word) and queues it behind the frame as an info entry, which costs the parser one cycle per frame. The buffer then takes no word until the sequencer has taken the info entry, and for a good frame until its enqueue request has gone, so the sequencer reads the drop flag, VOQ and deadline from the info word itself. A sequencer works through the buffer.

- A start word takes the prefetched cell as the head cell. Words go to ``{cell, word}`` from word 1 of the head cell on, 32 words to a cell, and each full cell takes the next prefetched cell.
- The info entry of a good frame writes the descriptor into word 0 of the head cell, with the cell count filled in.
- The request is encoded while the sequencer waits for the last write to be granted, and then goes to the enqueue FIFO. It is {head, tail, cells, VOQ, deadline bits 21 to 6, discard = 0} with its 7 check bits.
- A frame with ``end_drop`` = 1 writes no descriptor and sends a discard request {head, tail, cells, discard = 1} instead. A frame that took no cell sends nothing.

One word request is outstanding at a time. The request, address and data are registered and held until the writer has registered ``grant``, one cycle after the controller's grant. The sequencer registers each step (new head, next cell, next word) as a command, which the chain registers and the request take a cycle later, and it acts again only after the grant. A new request therefore rises four cycles after a grant, and a word takes at least five cycles, against one in eight that the rotation guarantees. The writer never reads and never writes cell links, because the prefetched cells of a port already form a chain in the queue manager's cell link table.

The SRAM rotation grants a waiting requester within eight cycles. A writer that misses its own slot in the three cycles after a grant waits for the next, so it writes a word at least every 12 cycles, and a gap above 8 cycles comes only after a grant of a passed slot, which keeps the average at one word in 8 cycles or better. A minimum frame needs six words (five of data and the descriptor) in 84 cycles, and a stream of the worst frame length needs 10.42 M words/s, one word in 12 cycles. While the writer finishes a frame, the next one gathers in the parser's hold buffer. At line rate the parser resolves a header about 16 cycles after its last header word, by which time the previous frame (at most six writes, 48 cycles at the worst) has long been written, so the parser's input is held only when the queue manager or the SRAM fall behind for longer.

Prefetched cells
~~~~~~~~~~~~~~~~

An entry is 20 bits, the cell in bits 13 to 0 and its six Hsiao check bits in bits 19 to 14. It is taken from the prefetch FIFO into an input register with its check bits, corrected there with ``rqm_secded_decode`` and moved into the spare register, where one decoded cell waits in a triplicated register. The spare is refilled in the cycle after it is taken, and the input register a cycle after that, so up to two cells wait in the writer.

- A corrected entry is used, and ``prefetch_corrected`` pulses.
- An uncorrectable entry is skipped and ``prefetch_uncorrectable`` pulses. The skipped cell sits in the port's chain between its neighbours, so a frame cannot continue across it. A frame that needs its next cell after the skip is dropped and its cells so far are returned by a discard. The skipped cell itself is named by no request, so it stays out of the free list and counts as used until the next reset of the sys_clk and qm_clk logic. A single upset cannot cause this. It takes two bits wrong in one entry.

No free cell and oversize
~~~~~~~~~~~~~~~~~~~~~~~~~

When a cell is needed, neither the spare nor the input register holds one and the prefetch FIFO was empty in the previous cycle, the frame is dropped and ``no_cell`` pulses once. The rest of the frame is read from the buffer at the buffer's rate and not written, and the cells already taken are returned by a discard. A frame that would need a 25th cell is dropped the same way, without a ``no_cell`` pulse. The MAC drops such frames first, so this does not happen in operation.

Abort and framing faults
~~~~~~~~~~~~~~~~~~~~~~~~

While ``port_abort`` is high the writer takes no word and clears its buffer. A frame in mid-write is ended there. The writer waits for its outstanding write to be granted and then returns the frame's cells by a discard. A request already built (a descriptor write or an enqueue or discard waiting for the FIFO) is completed. A start word in mid-frame, which the parser never sends, ends the frame the same way, and words outside a frame are discarded.

Cell writer ports
~~~~~~~~~~~~~~~~~

======================= ===== ===== ==============================================================
Port                    Dir   Width Function
======================= ===== ===== ==============================================================
clk                     in    1     sys_clk
reset                   in    1     sys_clk logic reset, synchronous
port_abort              in    1     level, the port's receive side is in reset
frame_valid             in    1     parsed word stream from the parser
frame_ready             out   1
frame_data              in    96
frame_start             in    1
frame_end               in    1     the end information is taken with this word
end_drop                in    1
end_voq                 in    6
end_deadline            in    32
end_arrival             in    32
end_status              in    7
end_length              in    14
prefetch_valid          in    1     prefetch FIFO read side
prefetch_ready          out   1     does not depend on ``prefetch_valid``
prefetch_data           in    20    {check[5:0], cell[13:0]}
sram_request            out   1     held until ``grant``
sram_write              out   1     always 1
sram_address            out   19    {cell, word}
sram_write_data         out   96
sram_grant              in    1
enqueue_valid           out   1     enqueue FIFO write side, one cycle per request
enqueue_room            in    1     the FIFO has two free entries, registered beside it
enqueue_data            out   64    {check[6:0], request[56:0]}, fields as ``ENQ_*``
no_cell                 out   1     pulse per frame dropped for lack of a cell
frame_queued            out   1     pulse per enqueue request sent
prefetch_corrected      out   1     pulse per corrected prefetch entry
prefetch_uncorrectable  out   1     pulse per skipped prefetch entry
voter_mismatch          out   1     a triplicated register or mark disagreed in the last cycle
======================= ===== ===== ==============================================================

``frame_ready``, ``prefetch_ready``, ``sram_request`` and ``enqueue_valid`` are low while ``reset`` is high, and ``frame_ready`` while ``port_abort`` is high.

Interfaces to other units
-------------------------

Signals to and from other units are registered at the ingress end as listed below. The far ends belong to the neighbouring units.

======================== =================================================================================
Interface                Ingress end
======================== =================================================================================
receive FIFO read side   words written into the input buffer. ``rx_ready`` is the buffer's triplicated
                         room flag and is registered again in the MAC
time T, holdover,        registered on arrival and reloaded every cycle, so an upset in a copy lasts one
configuration            cycle. The arrival stamp is the T presented one cycle before the start word
sync check               ``check_valid`` registered in the parser. The event and bunch numbers (and the high
                         event byte of an untagged header) are triplicated registers, copied into the
                         history's triplicated request register. The result is registered in the history
                         and taken into the parser's status registers
prefetch FIFO            the entry is taken with its check bits into an input register and decoded from
                         there. ``prefetch_ready`` comes from a triplicated register
SRAM requester port      request and write data registered. The address selects between two triplicated
                         registers. ``sram_grant`` is taken into a triplicated register, and the arbiter
                         passes over the stale request in the cycle after the grant
enqueue FIFO             valid from the triplicated state and the room register, data from the request
                         register. ``enqueue_room`` is registered beside the FIFO and again in a
                         triplicated register here, and two free entries cover the two cycles
counter pulses, PAUSE    triplicated registers
======================== =================================================================================

The prefetch input register holds a second cell, so each port's cell writer can hold two prefetched cells instead of one. The cell writer sees an empty prefetch FIFO one cycle late (see "No free cell and oversize").

Protected state
---------------

Each of the following is held in ``rqm_tmr_reg`` or, for the buffer marks, written three times and voted.

=================== ====================================================================================
Unit                Triplicated
=================== ====================================================================================
parser              frame busy and open, stage valid, start and end, word index, header state and count,
                    PAUSE flags, output valid, start and end, the event pulses and ``pause_valid``,
                    the event and bunch numbers sent to the history
cell writer         sequencer state and command, head cell, current cell, cell count, word counter, their
                    decoded last-word and full-chain flags, prefetched cell and its valid bit, chain-broken
                    flag, request, descriptor flag, pending and open info entry, the event pulses
both buffers        write and read pointers, full and ready flags, head valid and marks, the marks in RAM
=================== ====================================================================================

The enqueue request register holds the request with its check bits, which the queue manager decodes, so it needs no triplication. Words, fields, the end information, the checksum adder with its items and the plain copies of the word index that drive the field decode are frame data. An upset there spoils at most the frame in flight. An upset in the adder's items adds a wrong halfword or drops one, which fails the IPv4 check or spoils the patched checksum, and the items drain by one a cycle, so the input hold cannot stick.

The header state and count, the stage flags and the PAUSE flags live for one frame, but stay triplicated. An upset there could release a frame before its checks, with a valid checksum, which the farm would not detect. The event and bunch numbers are triplicated for the same reason. An upset between the header and the check would change the sync verdict while the frame's own numbers and checksum stay good. Synthesis of one parser alone (``synth_ecp5 -nowidelut``) gives 1,038 LUT4 and 1,118 flops with them triplicated, against 854 LUT4 and 1,028 flops before, so the four parsers pay 736 LUT4 and 360 flops. The TMR copies of every register were found apart in the synthesized netlists (``scripts/check_tmr.py``), and so were the three mark copies in the buffer RAM (two TRELLIS_DPR16X4 cells per buffer).

Verification
------------

``rtl/ingress/sim/run_tests.sh`` builds the parser and the cell writer of one port together in Verilator with a C++ model of the receive FIFO, the trigger history, the prefetch FIFO, the SRAM arbiter and the enqueue FIFO. The history model answers 6 to 9 cycles after each check (the latency varies with the event number), moves only the result lines while a check waits, and raises a stray ``result_valid`` at random when no check is in flight. A reference model in the test computes each frame's outcome, status, patched bytes and deadline. The test checks every enqueue and discard request (check bits, chain, tail and count against the cells handed out), the descriptor and the frame's bytes in the SRAM model, the UDP checksum of every patched frame, every counter pulse and PAUSE, and that all cells come back. It runs these phases:

- every frame shape, untagged and tagged, from the minimum to 9,012 bytes
- a patch whose result is 0x0000, untagged and tagged, which must go out as 0xFFFF
- fragments to x.x.255.255, untagged and tagged, where the tagged one leaves the IPv4 sum at 0x1FFFE with its carry pending when it is judged
- every header fault (a UDP length of 20 hidden by padding among them), PAUSE frames with good and bad FCS, another MAC control opcode, unrouted, FCS error, ingress disabled and holdover
- frames of 9,358 and 9,362 bytes, which need 25 cells and which the cell writer must drop
- a good fragment after a failed one and an idle gap, which must still be checked and patched
- 1,200 random frames with one SRAM grant per cycle, one per eight cycles, and random grants with a slow enqueue FIFO. The grant model passes over a request in the cycle after its grant, as the controller does, and every enqueue request must follow a cycle with the room flag high. The receive words are sent as the MAC sends them, one cycle each, at most every second cycle and only two cycles after ``rx_ready``
- missing end marks, words outside a frame and aborts in mid-frame
- corrected and uncorrectable prefetch entries
- an empty prefetch FIFO
- 500 minimum frames at line rate on the slowest SRAM slot, with the receive backlog measured

``rtl/ingress/sim/mutants.sh`` plants 24 faults in copies of the RTL and fails unless the test fails on each. ``rtl/ingress/ooc.sh`` synthesizes and places each unit alone and runs the TMR check on its netlist.

Not covered by the unit test are TMR repair after an injected upset (left to the fault-injection campaign), back-pressure from the real SRAM controller and enqueue FIFO, and configuration changes during a frame.

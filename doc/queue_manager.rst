Queue manager
=============

The queue manager keeps the 16,384 buffer cells, the 32 virtual output queues and the timing wheel. A packet is named by its head cell, and every per-packet table is indexed by that cell. All pointer state lives in block RAM with SEC-DED, and the control is triplicated. Long-lived control state is voted back into the three copies, while the registers of an operation in flight are kept once in each copy and outvoted at the RAM ports. One pointer operation starts every four qm_clk cycles (a slot), so the pipeline carries 22.5 million operations a second against the 17.85 million that minimum frames on four ports need.

The unit is ``rqm_queue_manager`` in ``rtl/qm``. It contains the pointer pipeline, the timing wheel with its expiry walk and cascade, the free-list engine, the cell-chain walker, the scrubber and the four egress schedulers.

Tables
------

Every 16K-entry table is built from DP16KD blocks in 16384 x 1 mode, one block per codeword bit, so an upset cluster inside one block hits at most one bit of a codeword. The upset source number is the one reported on the upset-log output.

============== ============== ================================================== ======== ====== ======
Table          Index          Content                                            Code     EBRs   Source
============== ============== ================================================== ======== ====== ======
cell link      cell           next cell of the chain or the free list (14)       14 + 6   20     0
packet links   head cell      previous and next packet of the VOQ (14 + 14)      28 + 7   35     1
packet info    head cell      VOQ (6), deadline tick (16), level (1), cells (5)  28 + 7   35     2
timer links    head cell      previous and next packet of the slot (14 + 14)     28 + 7   35     3
VOQ table      VOQ            head, tail (14 + 14), packet count (15)            43 + 7   LUTs   4
slot table     slot           valid, head, tail, tail's previous (1 + 3 x 14)    43 + 7   3      5
============== ============== ================================================== ======== ====== ======

The slot table has 640 entries, the 512 level-0 slots first and then the 128 level-1 slots, in three 1024 x 18 blocks side by side. The VOQ table has 64 entries in distributed RAM, of which 48 can be used. In all, 128 EBRs are used.

A field that the lists never read is left as it is: the previous link of a list head, the next link of a list tail, and the tail's previous link of a slot with one entry. The slot table keeps the previous link of its tail so that an append writes the old tail's timer links without reading them first.

Cell chains and the free list
-----------------------------

The free list is linked through the cell link table, with its head cell and free-cell count in registers. The used-cell count is 16,384 minus the free-cell count, so prefetched cells count as used.

- A pop for input port p takes the free head c, sets the free head to ``link[c]`` and, if port p has a last cell l, writes ``link[l] = c``. Cell c becomes port p's last cell. Each port's prefetch stream therefore delivers one chain in link order, and an enqueue request needs no link write.
- A splice of a returned chain (head h, tail t, n cells) writes ``link[t]`` = free head and sets the free head to h. If t is the last cell of any port, that port's last cell is cleared, so its next pop writes no link.

The last rule comes from the message model. Without it, a frame that is discarded, or sent and freed, before the port's next pop gets its tail link overwritten by that pop while the tail is already on the free list, and the free list loses its remainder.

The free-list engine runs one pop and one splice per slot at most, the pop first. Pops serve the ports whose prefetch output register is empty, in rotation. Splices serve nine sources in rotation, the discard requests of inputs 0 to 3, the free requests of outputs 0 to 3 and the expired chains, taking the first request at or after the source that follows the last one served. The choice is registered one-hot a cycle before the splice is loaded, and is made again in every cycle without a load. A splice is loaded in phase 0 or 1 only, so the port registers for its phase 3 write are loaded from settled registers.

The chain walker takes one job at a time from a two-entry queue. A dequeue job sends the packet's cells to the output's cell-list stream, following ``count - 1`` links from the head, with the first mark on the head and the last mark on the tail. An expiry job follows the same links to find the tail and then hands the chain to the splice queue. The walker reads one link every three cycles, because the link reaches it through the register behind the RAM. It reads on port A in phases 0 to 2 only.

Operations
----------

The pointer pipeline runs the operations below. A slot carries one of them or none.

=================== =========================== ====================================== ==========================================
Operation           Started by                  Reads                                  Writes
=================== =========================== ====================================== ==========================================
enqueue             enqueue request, discard 0  VOQ, packet links of the VOQ tail,     VOQ, packet links of old tail and packet,
                                                slot                                   packet info, timer links of old slot tail
                                                                                       and packet, slot
dequeue             egress scheduler            VOQ, packet's links, info and timer    VOQ, timer links of the slot neighbours,
                                                links, slot, timer links of the slot   slot, walker job
                                                neighbours
expiry              expiry walk cursor          packet's links, info and timer links,  if due: as dequeue, plus packet links of
                                                VOQ, packet links of the VOQ           the VOQ neighbours and a walker job
                                                neighbours, slot, timer links of the
                                                slot neighbours
cascade             cascade cursor              packet info and timer links, level-1   packet info (level 0), level-1 slot, timer
                                                slot, level-0 target slot              links of old level-0 tail and packet,
                                                                                       level-0 slot
walk load           expiry walk                 level-0 slot                           walk cursor
cascade load        cascade                     level-1 slot                           cascade cursor
=================== =========================== ====================================== ==========================================

Discard requests, free requests, pops and splices touch only the cell link table and the free-list registers, so they use the free-list engine and never a pipeline slot.

Pipeline
--------

An operation takes twelve cycles, t0 to t11, and a new one starts every four cycles, so three operations are in flight: the young one at t0 to t3, the middle one at t4 to t7 and the old one at t8 to t11. The phase of a slot is one-hot, and every stage runs at t(4k + phase).

Each RAM read takes two cycles to reach its decoder. The block RAM registers the address, and each control copy registers the read word again beside its own decoders, so the long route from a block takes a cycle of its own. The decoded word, after forwarding, is registered before it is used. A dependent read therefore comes three cycles after the read it depends on.

Every block address comes from registers of the copy through a two-way choice and the port voter, with no other logic on the way. Each copy loads its port registers a cycle ahead of the access. An address that depends on a read in flight is worked out in that cycle from both candidates, the decoded word and the forwarded write, into ``_q`` and ``_alt`` registers, and the forwarding hit is registered as ``_sel``. The second reads at t5 take their candidates at t4, and the first read at t2 takes them at t1. Write addresses, data and enables reach the blocks from the voter with no register in between.

===== ===================================================================================================
Cycle Action
===== ===================================================================================================
t0    enqueue and dequeue read the VOQ table. An enqueue raises or cuts its deadline and chooses its
      level from the same lead
t1    the VOQ entry is decoded and forwarded (F1a). The first-read address is worked out from both
      candidates
t2    a dequeue takes the VOQ head as its packet, an expiry or cascade its cursor. The packet's packet
      links, packet info and timer links are read on port A. A dequeue of an empty VOQ becomes a bubble
t3    a dequeue whose head the expiry ahead has just taken becomes a bubble
t4    the entries are decoded and forwarded (F2a). The second-read addresses are worked out from the
      result and from the writes of the op ahead, and a cascade compares its deadline with the tick
t5    the entries are forwarded again (F2b) and the VOQ entry of an enqueue or dequeue too (F1b). Second
      reads on both ports: packet links of the VOQ tail or neighbours, timer links of the slot
      neighbours, slot table, and the VOQ table for an expiry. An expiry decides whether its packet is
      due against the tick of t4, a cascade raises a passed deadline to that tick, an expiry or cascade
      whose cursor has ended becomes a bubble, and a cursor moves to the packet's timer next link
t6    the expiry's VOQ entry is decoded
t7    the second reads are decoded and forwarded (F3). The new VOQ entry is computed
t8    the VOQ entry is written. A cursor whose packet was its slot's tail ends, a load fills its cursor,
      the walker job is queued, and the table writes are computed and registered
t11   packet links, packet info, timer links and slot table are written, on both ports
===== ===================================================================================================

Within a slot the RAM ports are used as follows, so no port is asked twice in one cycle.

======= ============================================== ============================================
Phase   Pointer tables                                 Cell link table
======= ============================================== ============================================
0       scrub write-back on B, VOQ read and write      walker read on A, pop read on B
1       second reads on both ports, VOQ reads          walker read on A, scrub read on B
2       first read on A, scrub read on B               walker read on A, scrub write-back on B
3       writes on both ports, VOQ scrub write-back     splice write on A, pop link write on B
======= ============================================== ============================================

The VOQ table is read at t0 of the young operation and at t5 of the middle one, in phases 0 and 1, and written at t8 of the old one in phase 0. A read in the cycle of a write returns the old entry. The scrubber reads it on a port of its own.

Forwarding and stalls
~~~~~~~~~~~~~~~~~~~~~

The write registers of an operation are loaded at its t8 and held until the next operation's t8. Table writes take place at t11 and the VOQ write at t8. Every forwarding path below compares the registered write addresses with a registered read address, and the compare is made one cycle ahead where it would lengthen the critical cycle. These are the only hazard paths, and the pipeline model checks that they are sufficient.

- F1a: the VOQ write of the operation two ahead takes place in the cycle of the t0 read. At t1 the registered VOQ write replaces the entry when the VOQ numbers match.
- F1b: the VOQ write of the operation ahead is loaded at its t7, which is t3 of this one. At t5 it replaces the entry of an enqueue or dequeue. A dequeue has already chosen its packet at t2 from the older entry, which is safe because the operation ahead cannot move the head: a dequeue ahead drains another output, an enqueue ahead changes the head of an empty VOQ only, and this dequeue then became a bubble at t2, and an expiry ahead that takes the head leads to the bubble at t3.
- F2a: the table writes of the operation two ahead take place at t3, after the t2 read. At t4 the write data replaces each entry whose write address equals the packet.
- F2b: the table writes of the operation ahead are computed at t4 of this operation. At t5 they replace the entries again. The second read addresses are worked out at t4 from the F2a result and from these writes, and the F2b hit chooses between the two at t5.
- F3: the table writes of the operation ahead take place at t7, after the t5 second reads. At t7 they replace the words read at their addresses, for each of the two write ports.
- A cursor moves at t5 and is used at t2 of the next operation. Its end is decided at t8 and checked at t5 of the next operation, so the next operation may read the entries of a stale cursor and then becomes a bubble. A load fills its cursor at t8, before the next operation's t5, so an expiry or cascade right behind a live load of its own cursor has read the ended cursor and also becomes a bubble at t5. Neither needs forwarding.
- The expiry's VOQ read at t5 follows the VOQ write of the operation ahead at its t8.

There is no stall inside the pipeline. An operation that finds nothing to do passes as a bubble: a dequeue of an empty VOQ, a dequeue whose head the expiry ahead takes, an expiry or cascade whose cursor has ended, an expiry of a packet that is not due, and a load whose cursor is already loaded. Issue waits in two cases: a dequeue or expiry needs a free entry in the walker queue, reserved at issue, and an egress scheduler has at most one dequeue in flight until its cell list is complete.

The first read at t2 is worked out at t1 in the same way. A dequeue's packet is the head of the decoded VOQ entry or of the VOQ write two ahead (F1a). An expiry's or cascade's packet is its cursor, or the timer next link to which the middle op moves the cursor at its t5, taken from the middle op's entry or from its F2b word.

Slots are given in rotation to three turns: enqueue requests (round robin over the inputs), dequeues (round robin over the outputs) and the wheel. The wheel turn goes to the cascade and the expiry walk alternately, and to either one alone when the other has nothing to issue. A turn whose source has nothing to issue passes to the next, and after an issue the rotation goes on from the turn that follows the one that issued. The choice is made and registered in phase 2 of a slot, and the operation issues in phase 3, so t0 follows in the next cycle. A request stream holds its entry until it is taken, and a credit, a walker entry or a busy flag can only change in the operation's favour in between, so the registered choice stays valid.

Every slot that goes to another source moves the rotation at least one turn nearer to a waiting source, so a source with work waits two slots at most. Each of the three turns therefore gets at least one slot in three while it has work, whatever the other two do, and the cascade and the walk each at least one in six while both have work. Slots that a source leaves go to the others.

=========== ================================= ============================== ==========================
Source      Needed, minimum frames on four    Guaranteed while it has work   At qm_clk 90 MHz
            ports
=========== ================================= ============================== ==========================
enqueue     5.95 M/s                          1 slot in 3                    7.50 M/s
dequeue     5.95 M/s                          1 slot in 3                    7.50 M/s
wheel       up to 5.95 M/s cascades, up to    1 slot in 3                    7.50 M/s
            5.95 M/s expiries and 0.63 M/s
            walk loads, on average
cascade                                       1 slot in 6, 1 in 3 while the  3.75 M/s, 7.50 M/s
                                              walk has nothing to issue
expiry walk                                   1 slot in 6, 1 in 3 while the  3.75 M/s, 7.50 M/s
                                              cascade has nothing to issue
=========== ================================= ============================== ==========================

Enqueue and dequeue thus keep 26 % above the line rate of minimum frames whatever the wheel has to do. A dequeue also needs a free walker entry, which the expiry walk uses too. The enqueue and dequeue rates cannot exceed the arrival and egress rates for long, so the wheel gets at least 22.5 - 2 x 5.95 = 10.6 M/s on average. Under a burst it can fall behind the tick, which delays the reclaim of cells and never a deadline (see the timing wheel).

Timing wheel
------------

The wheel follows ``tick_count``, time T bits 21 to 6, and needs no separate tick pulse. Ticks and stored deadlines are 16 bits wide and compared modulo 2^16.

At enqueue the lead a = d - tick of deadline tick d is worked out as a signed 16-bit value.

- A lead below zero is raised to zero, so the packet is filed in the slot of the current tick.
- A lead above 32,511 is cut to 32,511. With 128 level-1 slots of 256 ticks, 32,511 is the largest lead that cannot reach the level-1 slot that is being cascaded.
- A packet with a lead below 512 goes into level-0 slot d mod 512. Otherwise it goes into level-1 slot (d / 256) mod 128.
- The stored deadline tick is the raised or cut value, and it also gives the slot when the packet leaves.

The cascade keeps a level-1 boundary C, a multiple of 256. Level-1 slot (C / 256) mod 128 may be cascaded once tick - (C - 256) is not negative. A cascade load reads the slot head into the cascade cursor, and each cascade operation moves the cursor packet, which is always the slot head, to the tail of level-0 slot d mod 512. A deadline that has already passed is raised to the current tick first. When the cursor leaves the slot tail, C grows by 256.

The expiry walk keeps a walk tick W. Level-0 slot W mod 512 is walked once tick - W is at least one. A walk load puts the slot head in the walk cursor, and each expiry operation visits the cursor packet and moves the cursor to its timer next link. A packet is due when tick - d is at least one. A packet that is not due stays in its slot. When the cursor leaves the slot tail, W grows by one. The walk therefore never skips a slot and never expires a packet early. After reset W is the current tick and C is the next multiple of 256 above it.

A packet appended to a slot after the walk has passed its tail is left for the next revolution. It cannot be due before then, because its deadline is at least the tick at which it was filed.

The cascade and the walk may fall behind the tick when a burst gives them more work than their share of the slots. The rules above still hold in that case.

- A packet is always kept in the slot given by its stored level and deadline, so a dequeue or an expiry finds it however far the wheel lags.
- An expiry compares the packet's own deadline with the tick of its t4, so a lagging walk is late but never early. A lagging cascade raises a passed deadline to the tick of its compare, as it does on time.
- A lead of 32,511 ticks cannot reach the level-1 slot in cascade while the cascade is at most 256 ticks past that slot's first tick, and a lead within the class-1 bound (31,312 ticks) while it is at most 1,455 ticks past. A cascade further behind can meet a packet of the slot's next revolution. It moves that packet to level 0 early, and the walk finds it not due and keeps it until its own deadline has passed. This costs walk visits, one per revolution, and never expires a packet early.
- The compares of ``tick_count`` with the walk tick, the cascade boundary and a stored deadline are taken modulo 2^16. They are right while the walk, the cascade and every unlinked deadline stay less than 32,512 ticks (51.9 ms) behind the tick.

The longest lag comes from one level-1 slot that holds every queued packet, which ``doc/specification.rst`` (Time base and timing wheel) derives.

Egress schedulers
-----------------

Each output has a scheduler with a frame credit, four after reset. The credit drops by one when a dequeue is issued and rises by one for each pulse on ``egress_frame_done[p]`` and for each dequeue that became a bubble. A scheduler issues a dequeue when ``enable`` is high (``rqm_core`` ties it high, and the CONTROL egress enable bits act at the framer), its credit is above zero, ``list_room[p]`` is high, it has no dequeue in flight, and one of its VOQs is not empty. Class 0 goes before class 1. Within a class the four inputs are served round robin, from a pointer of that output and class that a dequeue of the class sets to the input after the one it served. The non-empty flags come from the VOQ counts as written at t8, so a flag can be two operations old and a dequeue can find its VOQ empty.

``list_room[p]`` is registered in each copy, the scheduler's result is registered every cycle, and the issue choice at phase 2 uses the registered result. A room sample therefore reaches the issue three cycles after the cycle in which the port showed it. The FIFO counts an entry in its room from the cycle after it took the entry, so the sample is only good if it was taken after the cycle in which the previous dequeue's last entry was taken. A dequeue stays in flight until that cycle has passed: its busy flag is cleared in the cycle after the last entry was taken, and the scheduler sees the cleared flag a cycle later, with a room sample that counts the entry.

The rule is checked in the self-test build. For every dequeue issued for output p, the check requires that p has no dequeue in flight and that the room sample, three cycles before the issue, is newer than the cycle in which p's previous last entry was taken. With the busy flag cleared in the cycle of the take itself, the check fails in the plain traffic run on a sample of the very cycle of the take (``runs/qm/README.md``).

The walker serves one job at a time, so ``list_room[p]`` must mean that output p takes the next 24 entries without holding ``list_ready[p]`` low for long. A cell-list stream that stops while its room was shown stops the walker, and with it the dequeues of every output and the expiry walk.

Scrubbing and upsets
--------------------

Each control copy decodes every pipeline, free-list and walker read on its own. The pipeline works on the corrected value, and the stored word is repaired by the next write or by the scrubber. Enqueue, discard and free requests are decoded ahead of the copies, because the decoders hold no state. One decoder for each kind of request serves the four ports in turn, one port a cycle, and each copy holds the decoded entry of every port until it is taken. Each copy takes the results through a register of its own beside the decoders (``request_hold_a`` to ``request_hold_c``). The turn counter is not protected, because the copies take the port number along with the word, so an upset only reorders the turns.

The scrubber's reads on port B are registered once with their check bits and decoded by one shared decoder per table. The result goes to each copy through a register of its own beside the decoders (``scrub_hold_a``, ``scrub_hold_b``, ``scrub_hold_c``, instances of ``rqm_qm_hold`` kept apart through synthesis), so an upset there reaches one copy, and the long route to a copy has a cycle to itself. Each copy loads the corrected word into its own write register, so the write-back still passes the port voter. The register bus reads a VOQ count through a shared decoder in the same way.

The check bits of every table write are added once, behind the port voters. A transient in these encoders leaves one wrong check bit in the word written, which every read corrects. The prefetch and cell-list entries and the cell counts are voted state already, so they are encoded once behind the state voter.

The scrubber works in steps of two slots. In the first slot of a step it reads the VOQ entry and the cell link in phase 1 and the pointer tables in phase 2. The results of the shared decoders reach the copies two cycles after the read data. The VOQ entry is written back in phase 3 of the second slot, the cell link in phase 2 of the second slot, and the pointer tables in phase 0 of the next step. A write-back is made only if the read found a single-bit error. It is dropped when the pipeline or the free-list engine has written the same address in any cycle from the scrub read up to the write-back, the cycle of the read included, since a block does not return a word written on one port to a read on the other in the same cycle. Each copy compares its own port write registers with the scrub address in every cycle of that window. The walker does not read while the cell link write-back is due. The scrubber steps through the 16,384 addresses of the 16K tables together and covers the slot and VOQ tables at the low addresses, in about 1.46 ms per pass.

A corrected or uncorrectable scrub read raises ``upset_corrected`` or ``upset_uncorrectable`` for one cycle, two cycles after the decode, with the table's source number and the address on ``upset_source`` and ``upset_address``. When several tables report in one cycle, the lowest source number is shown and the pulse still counts one event. A request whose check bits show an error is reported the same way, with source 20 + p for an enqueue or discard request of input p and 24 + p for a free request of output p, and address zero. A request event that falls in the same cycle as a scrub event is not reported. Reads by the pipeline, the free-list engine and the walker correct silently, so an upset that a pipeline write overwrites before the scrubber reaches it is not counted.

Triplication
~~~~~~~~~~~~

The control sits in three instances of ``rqm_qm_control`` (``copy_a``, ``copy_b``, ``copy_c``) marked keep_hierarchy. Their registers fall into three classes.

- Long-lived state is voted, and each copy computes its next value from the voted value, so an upset copy is repaired on the next cycle. These 522 bits per copy are the phase, the reset fill, the free head and count, the port chains and prefetch entries, the expired chain, the walker and its job queue, the cell-list entries, credits, busy and non-empty flags, every round-robin pointer, the two cursors with the walk tick and cascade boundary, and the scrub address and step. Each of these registers is marked keep.
- Operation registers are loaded for one operation and read only within that operation's twelve cycles: the issue choice, the young, middle and old stages, the write registers, the pop and splice in flight and the scrub words. Each copy keeps its own without voted feedback. An upset there spoils that copy's operation, and the port voters outvote it.
- Port, read and boundary registers are loaded every cycle, and the held requests at each turn.

The pipeline and the port registers use the copy's own long-lived registers, and the phase is decoded from the copy's own phase register. Only the next value of a long-lived register is computed from the voted values. An upset long-lived register is then wrong at its copy's ports for one cycle, where it is outvoted, and it is repaired in the next cycle. The port registers take the phase and fill flag of the next cycle already decoded from a register of their own (``next_init``, ``next_ph0`` to ``next_ph3``), so that neither the pipeline's phase register nor the fill compare drives every port register. The keep attribute does not stop Yosys from merging registers with equal next values, so this register is the instance ``port_phase`` of ``rqm_qm_hold`` inside each control copy, marked keep_hierarchy. Its next value comes from the voted phase, fill flag and fill address, and it is compared by the mismatch flag like the voted state. ``rtl/qm/check_phase.py`` checks the out-of-context netlist for it.

Every operation register must be loaded in the slot in which it is read. The self-test build checks this with an age counter per register group that a load clears. A read at an age of four cycles or more is an error. A scrub write-back of the pointer tables moved later in the step reads ``scrub_pl`` four cycles after its load, and the check reports it in the scrubber run (``runs/qm/README.md``).

An upset operation register can also reach the next operations of its copy through the forwarding paths, because a copy forwards its own write registers. Its ports then differ until an operation reads the stored words without a forwarding hit.

The mismatch flag compares every long-lived bit of the three copies: the 522 voted bits and the 5 bits of ``port_phase``, 527 in all. The compare sits beside the state voter, as one XOR pair per bit and an OR tree that is registered in groups of 32 bits, so it adds no logic to the paths through the voter. The request turn counter and the flag's own hold-off counter are triplicated registers, and their disagreements are added to the same flag.

An upset long-lived register differs from the other copies for one cycle. An upset operation register can differ again in a later cycle, when its copy computes a long-lived next value from it. The flag therefore counts a repair only after 63 cycles without a disagreement. ``voter_mismatch`` is a one-cycle pulse two cycles after the first cycle of disagreement, a disagreement that lasts is counted once, and two upsets less than 64 cycles apart are counted as one.

Operation, write, port, read and boundary registers and the decoder holds are outvoted at the ports and are not compared. Their upsets are counted only when they reach a long-lived next value. Table upsets are counted through the shared scrub decoders.

Collisions
----------

=================================================== ===========================================================================
Requests                                            Outcome
=================================================== ===========================================================================
dequeue and expiry of the same packet               the one issued first wins. A dequeue right behind the expiry becomes a
                                                    bubble and returns the credit, a later one takes the next packet or finds
                                                    the VOQ empty. A later expiry never sees the packet, because the dequeue
                                                    moved the walk cursor off it at t5
dequeue of the packet under a cursor                the cursor moves to the packet's timer next link, or the slot ends
enqueue then dequeue of one VOQ, back to back       the dequeue takes the head it read at t0. If the VOQ was empty it becomes
                                                    a bubble and returns the credit
two operations on neighbouring packets              the later one sees the earlier one's links through F2a, F2b and F3
scrub write-back and a write to the same address    the write wins and the write-back is dropped, also for
since the scrub read                                a write in the cycle of the scrub read
pop and splice in one slot                          the pop takes the old free head, then the splice is linked in front
splice of a chain ending in a port's last cell      that port's chain ends, and its next pop writes no link. In the slot of the
                                                    splice itself the pop's link write to that tail is dropped, and the cell
                                                    that this pop hands out becomes the port's new last cell
scrub write-back of a link the walker reads         the write-back is dropped, so no address is read and written in one cycle
tick during an operation                            an enqueue files by the tick at its t0, an expiry and a cascade compare
                                                    with the tick of their t4
request sources in one slot                         rotation over enqueue, dequeue and the wheel, whose turn alternates
                                                    between the cascade and the expiry walk
=================================================== ===========================================================================

Reset
-----

After reset the unit writes the cell link table with the chain 0, 1, ..., 16,383, clears the slot and VOQ table entries, and sets the free head to 0 and the free-cell count to 16,384. This takes 8,192 cycles, during which no request is accepted and no prefetch entry is sent. ``ready`` is asserted from the first cycle after the fill and stays high until the next reset. The other tables are written before they are read, so they are not cleared.

Ports
-----

All ports are in qm_clk. A stream is a valid and ready pair, and an entry moves in the cycle in which both are high. Port p occupies the p-th slice of each vector. Entries carry their check bits above their data, as in ``rqm_defs.vh``.

Inputs from other units are registered at the boundary. An enqueue, discard or free request reaches the copies four to seven cycles after its FIFO shows it: the entry is registered once with its check bits, selected and registered again in its port's turn, decoded, registered for each copy beside the decoder and held in the copy, and each copy registers the valid flags. The turn counter is triplicated with voted feedback, because an upset there would move requests to other turns. The FIFO holds an entry until ``enqueue_ready`` or ``free_ready`` takes it, so the delay needs no skid buffer. Each copy registers its take ahead of the port voter, because the route to the FIFOs of the far lanes and their pointer logic do not fit in one cycle behind the take logic. The ready flag therefore rises one cycle after the take, and the FIFO still shows the taken entry in that cycle. A decoded entry that was taken in the four cycles before it arrives, or in the cycle of its arrival, is not held. A window of three cycles holds the entry shown in the cycle of the pop a second time and enqueues it twice. With the two fourth-cycle terms removed from the window of commit 72ca970, the plain self-test run ends with ``FAIL 9161 errors``, the first a dequeued frame that is not queued at 92.7 us, while the collision run still passes. That mutant was run by hand and is not a row of ``make mutation-qm``. ``list_room``, ``egress_frame_done`` and ``tick_count`` are registered once in each copy. ``prefetch_ready`` and ``list_ready`` only clear a full flag and are used as they come. Every output is a register or a short function of registers, through the port voter.

======================== ===== ====== ================================================================
Port                     Dir   Width  Meaning
======================== ===== ====== ================================================================
clk                      in    1      qm_clk
reset                    in    1      synchronous, active high
enable                   in    1      the schedulers issue dequeues only while high
enqueue_valid            in    4      enqueue or discard request of input p
enqueue_ready            out   4
enqueue_data             in    4 x 64 {check[6:0], data[56:0]} with the ENQ fields
free_valid               in    4      free request of output p
free_ready               out   4
free_request             in    4 x 40 {check[6:0], cells, tail, head}
prefetch_valid           out   4      one free cell for input p
prefetch_ready           in    4
prefetch_data            out   4 x 20 {check[5:0], cell[13:0]}
list_valid               out   4      one cell of a dequeued packet for output p
list_ready               in    4
list_entry               out   4 x 22 {check[5:0], last, first, cell[13:0]}
list_room                in    4      the cell-list FIFO of output p has room for 24 entries
egress_frame_done        in    4      one pulse per frame finished by output p
tick_count               in    16     current tick, T bits 21 to 6
used_cells               out   15     cells off the free list
free_cells               out   15     cells on the free list
expired                  out   1      one pulse per expired packet
upset_corrected          out   1      pulse, a single-bit error was corrected
upset_uncorrectable      out   1      pulse, an uncorrectable word was found
upset_source             out   6      source number of the reported event
upset_address            out   14     address of the reported event
voter_mismatch           out   1      pulse, a long-lived register was repaired (at most one in 64 cycles)
ready                    out   1      the free list is built after reset
voq_count_address        in    6      VOQ whose packet count is read
voq_count                out   15     packet count of that VOQ, one cycle after the address
======================== ===== ====== ================================================================

Protocol models
---------------

Two Murphi models in ``model`` were checked with rumur before the RTL was written, and the pipeline model was written again for the twelve-cycle schedule. ``make -C model`` runs both, and ``make -C model mutants`` runs copies with one rule switched off, each of which must fail.

- ``qm_protocol.m`` runs the message protocol one table operation at a time: pops with chain linking, the cell writers, enqueue and discard requests, dequeue with credits and cell lists, the egress reader and its free requests, splices, the expiry walk, the cascade, ticks, and the scrubber on the cell link table. It checks at every state that each cell is free, prefetched, in a writer or a request, queued in exactly one packet, listed or at the egress, that the VOQ lists follow a reference queue, and that every queued packet is in exactly one slot list. The egress reader checks the marks, chain order and cell contents of every frame. A liveness property requires that the buffer can always drain.
- ``qm_pipeline.m`` runs the pointer pipeline cycle by cycle within each slot, with three operations in flight, the packet links, packet info, timer links, VOQ and slot tables, the two cursors, the write registers held from t8 to the next t8, and only the forwarding paths F1a, F1b, F2a, F2b and F3 and the dequeue bubble at t3. Every state with an empty pipeline must agree with the reference queues and hold well-formed VOQ and slot lists, including the tail's previous link.

Both models are cut down from the sizes first planned, because four cells ran past five minutes.

- The message model has 3 cells, 2 ports with one VOQ each, frames of 1 or 2 cells, one prefetch entry per port, one credit per output, 2 level-0 slots and 3 level-1 slots of one tick. The egress reader handles a frame in one step.
- The pipeline model has 3 single-cell packets and enqueue leads of 0 and 2 ticks only, one for each level. Being single-cell, it leaves out the cell link table, the free-list engine, the walker and the scrubber, which the message model covers at operation level. It has no liveness property. Instead a tick waits for the walk, and a packet left three ticks past its deadline makes the model fail. Ticks fall between slots. The forwarding compares are made at the cycle of use rather than a cycle ahead as in the RTL, which gives the same result because neither side of a compare changes in between. Fields that no later stage reads are dropped at the end of t3 and t7 to keep the state count down.
- Neither model has upsets, resets or more than one VOQ per output.
- Neither model has the issue rotation. Any operation may take any slot, so the models cover every order that the rotation can give, but not the share that each source gets, and with one VOQ per output they have no input pointer of a class. Both let a tick pass only while the cascade is ahead of it and the walk at most one tick behind, so neither has a lagging cascade or a walk more than a tick late. The shares, the class pointers and the lagging wheel are checked by the self-test below and by the reasoning under Pipeline and Timing wheel.

Counterexamples
~~~~~~~~~~~~~~~

Each rule below was found necessary by a counterexample. The mutant runs switch each one off and must find the trace again.

- Port chain after a free (``LAST_INVALIDATE``). Port 0 pops cells a and b, and the writer discards the frame {a, b}. The splice links b to the old free head and makes a the free head. The next pop for port 0 takes a and writes ``link[b] = a`` although b is on the free list, so the free list loses its remainder. We decided that a splice clears every port's last cell that equals the chain tail.
- Stale scrub write-back (``SCRUB_DROP``). The scrubber reads the link of free cell a, port 0 pops a and later the next cell, which writes ``link[a]``, and the write-back restores the old link, so the frame is no longer linked. The write-back is dropped when the address was written since the read.
- Walk cursor on a dequeued packet (``CURSOR_FIXUP``). The walk loads a slot whose head is packet P, and P is dequeued before the walk visits it. The walk then visits a packet that has left its queue. A dequeue moves any cursor that points at its packet, at t5.

The twelve-cycle pipeline needed the paths below, each found again by its mutant.

- VOQ write two ahead (``FORWARD_VOQ_T1``). Enqueues to VOQ 1, VOQ 0 and VOQ 1 in consecutive slots. The third reads VOQ 1 at t0, the cycle in which the first writes it, and the count comes out one short. F1a was added.
- VOQ write of the operation ahead (``FORWARD_VOQ_T5``). Two enqueues to one VOQ in consecutive slots. The second reads the VOQ table four cycles before the first writes it, and the count comes out one short. F1b was added.
- Table writes two ahead (``FORWARD_ENTRY_T4``). Enqueues of P and Q to one VOQ, then a dequeue of it. The dequeue reads P's entries at t2, one cycle before the enqueue of P writes them, and finds no packet info. F2a was added.
- Table writes of the operation ahead (``FORWARD_ENTRY_T5``). The same sequence. The enqueue of Q writes P's next link at the dequeue's t7, so without F2b the dequeue leaves the VOQ head undefined.
- Second reads (``FORWARD_SECOND``). Two enqueues to one slot in consecutive slots. The second reads the slot table at t5, two cycles before the first writes it, and its append drops the first packet from the wheel. F3 was added.
- Dequeue behind an expiry (``CANCEL_DEQUEUE``). The walk expires the head P of a VOQ and a dequeue of that VOQ issues in the next slot. The dequeue takes the head that it read at t0, which is P again, and leaves the VOQ out of order. The dequeue becomes a bubble at t3.
- Expiry behind a walk load (``RELOAD_BUBBLE``). The walk is two ticks behind. A walk load fills the cursor with P, the only packet of its slot, and a dequeue of P in the next slot ends the walk. A second walk load, issued before the first had filled the cursor, fills it with the head of the next slot, and the expiry behind it, issued while P's cursor was loaded, visits P's stale next link and moves the new cursor off its slot. The expiry becomes a bubble at t5, and so does a cascade behind a cascade load. The model reaches this only with the walk allowed two ticks behind (``MAX_LAG``), and the cascade form only with ``CASCADE_LAG`` set to 1, which is left at 0 because it more than doubles the run.

Two more were found by the RTL self-test in ``rtl/qm/sim``, below the level of the models.

- Pop and splice in one slot. Port 3's last cell 8 was the tail of a chain spliced in the same slot as a pop for port 3. The pop correctly wrote no link to cell 8, but the splice then also cleared the last cell that the pop had just set, so the next pop for port 3 wrote no link either and the frame's chain ran into the free list. The splice now leaves the last cell of a port popped in its own slot alone.
- A stopped cell-list stream. The testbench held ``list_ready`` low for an output right after showing room, and the walker, which serves one job at a time, stopped dequeues and the expiry walk for every output. We kept the single walker and made the room rule part of the port definition (see the egress schedulers).

Testbench cases
~~~~~~~~~~~~~~~

============================= ================================================================================================= ========================================================================================
Case                          Stimulus                                                                                          Expected outcome
============================= ================================================================================================= ========================================================================================
discard_last_cell             input 0 takes two cells, discards the frame, then takes two more cells and sends a frame          free-cell count returns to 16,384 less the prefetched cells, and the frame leaves intact
free_last_cell                a single-cell frame of input 0 is sent and freed before the next pop for input 0                  the next frame of input 0 is intact and no cell is lost
scrub_after_pop               upset a free cell's link, then pop it and the next cell while the scrubber covers that address    the frame is linked correctly and one corrected error is counted
dequeue_under_walk            a packet heads a level-0 slot that comes due, and its output dequeues it while the walk is loaded the packet is sent once and not expired, and the rest of the slot is still walked
enqueue_dequeue_back_to_back  enqueue to an empty VOQ and dequeue it in the next slot                                           the packet is sent and the VOQ count returns to zero
enqueue_enqueue_same_voq      two enqueues to one VOQ in consecutive slots                                                      the VOQ count is two and both are sent in order
expire_middle_of_voq          three packets in one VOQ, the middle one expires                                                  the other two are sent in order and the middle one's cells are freed
expire_only_packet            a VOQ with one paused packet that expires                                                         the VOQ is empty and the free-cell count is restored
dequeue_head_and_tail_of_slot dequeue packets that head and end their slot lists                                                slot lists stay well formed and later expiries still happen
deadline_511_and_512_ticks    file deadlines 511 and 512 ticks ahead, and one during a cascade                                  none expires before its deadline tick has passed
full_slot_with_stalled_egress fill one slot with minimum frames while one output is stalled                                     every expired packet is freed and the rest are sent
pop_and_splice_same_slot      discard a frame whose tail is its port's last cell while that port's next pop is due              the port's next frame is linked correctly and no cell is lost
list_stream_stops             stop one output's cell-list stream after it has taken 24 entries and its room is low              the other outputs keep sending and expiries go on
============================= ================================================================================================= ========================================================================================

Unit self-test
~~~~~~~~~~~~~~

``rtl/qm/sim/run.sh`` builds the unit with its testbench in Icarus, with ``QM_SELF_TEST`` defined so that the slot and room checks above are compiled in, and runs it six times. Every run must end with no check error, and the traffic runs with every cell back on the free list or in a writer.

The self-test build also checks the rotation at every choice in phase 2 of every copy. Enqueue, dequeue and the wheel must each be chosen within three choices while they have work, and the cascade and the walk each within six (share rule). At a dequeue of an output and class, an input whose VOQ of that output and class showed a packet to the scheduler and was not served is passed over, and no input may be passed over four times in a row (class rotation rule). The testbench fails a run in which an expiry falls on or before its frame's deadline tick.

============= ===================================================================================================
Run           Stimulus and checks
============= ===================================================================================================
scrub         no traffic, one flipped bit in each 16K table. All four are reported with source and address and
              written back
collision     two frames queued to one VOQ, then a third, whose enqueue writes the next link of the tail in
              the cycle after the scrub reads the tail with one flipped bit. A fourth repeats this with the scrub
              read a slot before the write. Both flips are reported, the write-backs are dropped and all four
              frames leave in order
hazard        no dequeues and the tick held by the testbench. In each of 16 trials a frame Q is due in the slot
              that the walk loads at the next tick, and a frame P with a lead of 511 ticks is enqueued to the
              same slot at one of 16 offsets from the walk load. Some offsets make the walk expire Q right behind
              the enqueue of P and visit P two slots after it (F2a on packet info). Then in 6 trials the head of
              a VOQ of output 2 is due at the next tick, and the dequeues are let on in the cycle in which the
              walk issues the expiry of that head, so a dequeue of the VOQ follows in the next slot (t3 bubble).
              Then in 8 trials the walk is three ticks behind, a frame P is alone in its slot and a frame Q,
              behind P in its VOQ, alone in the next, and the dequeues are let on near the walk load of P's slot,
              so that P's dequeue ends the walk between two walk loads (expiry behind a walk load). Every Q and
              every due head must expire, every other frame must be sent, all three paths must have been reached,
              counted from copy a's registers, and every dequeue and expiry visit must find its packet queued and
              every visit in the walked slot
lag           600 frames of one deadline tick fill a level-1 slot for an output without room, and the tick
              then steps once a slot, so the cascade of that slot falls about 1,000 ticks behind its first
              tick and the walk as far. 24 frames with a lead of 32,511 ticks are enqueued 300 ticks past
              that tick and reach the slot in cascade. Every frame of the full slot must expire after its
              deadline tick, every long-lead frame must be sent, and some long-lead frame must have been
              cascaded 512 ticks or more ahead of its deadline
plain         random traffic on four inputs with short and long deadlines, one output stalled so that its
              packets expire, then another so that they pass the cascade, then a drain
inject        the plain run with one upset in each class of copy register (long-lived ``free_head`` and
              ``walk_tick``, operation registers ``m_vq`` and ``m_pl``, write registers ``w_pl_data`` and
              ``scrub_pl``, read register ``plinks_r_a``, port register ``pl_address_a_q``), in the
              long-lived ``prefetch_cell``, ``list_data``, ``job_data`` and ``last_cell``, in ``port_phase``,
              and one in each table. After each copy upset the other two copies must agree on every state
              and port bit for 100 cycles and the upset copy must be back in step. The flag must count each
              long-lived upset once and any other once at most. An upset of the request turn counter and of
              the flag's hold-off counter must each count once, an upset repeated in 200 cycles in a row
              once, and two upsets 80 cycles apart twice. Each table word must be clean at the end
============= ===================================================================================================

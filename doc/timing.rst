Timing receiver, time base, trigger history and throttle
========================================================

Four units connect the card to the timing system. ``rqm_timing_receiver`` decodes the command line in bx_clk and numbers the trigger accepts. ``rqm_trigger_history`` keeps the last accepts for the parsers' sync checks. ``rqm_time_base`` keeps time T in qm_clk, from the bunch clock while it is present and from the local oscillator while it is not. ``rqm_throttle`` drives the throttle level from the used-cell count. Every register of these units that outlives one cycle is triplicated with ``rqm_tmr_reg``, and the history RAM carries SEC-DED.

Timing receiver
---------------

The top level samples ``bx_cmd`` with an IDDRX1F clocked by bx_clk. We take Q0, the bit of the rising edge, as the trigger accept, and Q1, the bit of the following falling edge, as the broadcast bit. Both reach the receiver together in one bx_clk cycle, and that cycle is one bunch crossing.

The receiver counts crossings from 0 to 3,563 and accepts in a 24-bit event counter. An accept is written to the history with the event counter and bunch counter of its own cycle, and the event counter then steps. A broadcast command ends with its stop bit. If the stop bit is 1 and the parity is odd, the command acts at the end of that cycle:

- 0x01 sets the bunch counter to 0, so the next crossing is bunch 0.
- 0x02 sets the event counter to 0, so the next accept is event 0. An accept in the same cycle as the stop bit still takes the old number.
- 0x03 does both, and other commands do nothing.

A stop bit of 0 or even parity counts one command error and does nothing else. The receiver goes back to idle after the stop bit in either case and waits for the next start bit (0).

``COMMAND_ERRORS`` counts in bx_clk in an 8-bit ``rqm_delta_counter`` drained by the counter bank. The delta holds while the qm_clk reset carried into bx_clk is asserted and ignores a bx_clk reset, so the count clears with the qm_clk and sys_clk logic only. ``BUNCH_COUNT`` and ``EVENT_COUNT`` reach qm_clk through ``rqm_config_sync``, which reloads whenever the counters change, so the register bus sees values a few cycles old.

=================== ===== ====== ======== ==============================================================
Port                Dir   Width  Clock    Function
=================== ===== ====== ======== ==============================================================
bx_clk              in    1               bunch clock
bx_reset            in    1      bx_clk   reset of the bx_clk logic
command_accept      in    1      bx_clk   IDDRX1F Q0, trigger accept of this crossing
command_broadcast   in    1      bx_clk   IDDRX1F Q1, broadcast bit
accept_valid        out   1      bx_clk   one cycle per accept, to the history
accept_event        out   24     bx_clk   event number of the accept
accept_bunch        out   12     bx_clk   bunch number of the accept
bunch_counter_reset out   1      bx_clk   one cycle per bunch counter reset received
event_counter_reset out   1      bx_clk   one cycle per event counter reset received
command_error       out   1      bx_clk   one cycle per command with a parity or stop error
bunch_count         out   12     bx_clk   bunch counter
event_count         out   24     bx_clk   event counter, number of the next accept
voter_mismatch      out   1      bx_clk   a triplicated register was repaired
qm_clk              in    1               queue manager clock
qm_reset            in    1      qm_clk   reset of the qm_clk logic
bunch_count_qm      out   12     qm_clk   copy for ``BUNCH_COUNT``
event_count_qm      out   24     qm_clk   copy for ``EVENT_COUNT``
command_errors_qm   out   8      qm_clk   ``COMMAND_ERRORS`` gray delta
=================== ===== ====== ======== ==============================================================

The accept outputs come one bx_clk cycle after the inputs.

Time base
---------

T counts bunch crossings in 32 bits in qm_clk. A 4-bit counter in bx_clk steps every crossing and crosses to qm_clk through ``rqm_gray_sync``. While the bunch clock is present, T steps by one in every qm_clk cycle in which the synchronized count changes. A wheel tick (``tick``) is raised for one cycle whenever T steps onto a multiple of 64, with ``tick_value`` equal to T bits 21 to 6.

Loss detection
~~~~~~~~~~~~~~

The bunch clock period is 90 / 40.079 = 2.2456 qm_clk cycles, so the synchronized count changes every 2 or 3 cycles. A synchronizer can see an edge one cycle late, so one gap can grow to 4 cycles. The oscillator's tolerance moves the ratio by 0.02% and changes neither figure. We therefore declare the clock lost in the fourth qm_clk cycle after a change in which no change arrives, which is the first crossing that should have been seen and was not. The unit test measures the loss 8 qm_clk cycles after the last bx_clk edge, of which 3 are the synchronizer and 4 are the gap.

Holdover
~~~~~~~~

In holdover T is stepped by a 32-bit phase accumulator. Its step makes 40.079 MHz at the oscillator's slow limit:

    step = ceil(2^32 x 40.079 / (90 x (1 - 100e-6))) = 1,912,835,665

The oscillator tolerance of 100 ppm is an assumed figure. Adding the tolerance to the rate instead of dividing by the slow clock would give 40.079 x (1 - 1e-8) MHz at the slow limit, slightly slow, which is why we divide.

=================== =============== =================
qm_clk              T rate          Against 40.079
=================== =============== =================
90 MHz - 100 ppm    40.079000 MHz   +0.0004 ppm
90 MHz              40.083008 MHz   +100 ppm
90 MHz + 100 ppm    40.087017 MHz   +200 ppm
=================== =============== =================

The accumulator runs from the last good edge. At every change of the synchronized count it restarts at two steps, because that edge can have been seen up to two cycles late. Its overflows since the last change are kept as owed crossings. When the loss is declared, about two crossings are owed. In holdover, T steps once in every cycle in which a crossing is owed or the accumulator overflows, so the owed crossings are made up one per cycle and T then runs at the accumulator's rate. Local time can therefore only run fast, and a fragment can only expire early.

T never jumps, and never steps by more than one per qm_clk cycle. When the synchronized count has changed in 16 consecutive crossings with no gap above 4 cycles, the time base leaves holdover and follows the edges again from its own value of T. A bx_clk reset alone holds the bx_clk counter, so the time base sees a lost clock and goes into holdover. ``rqm_reset_sync`` keeps the reset for three bx_clk cycles, which is 6.7 qm_clk cycles and always enough to declare the loss. After a qm_clk reset the time base starts in holdover with T = 0.

=================== ===== ====== ======== ==============================================================
Port                Dir   Width  Clock    Function
=================== ===== ====== ======== ==============================================================
bx_clk              in    1               bunch clock
bx_reset            in    1      bx_clk   reset of the bx_clk logic, holds the crossing counter
qm_clk              in    1               queue manager clock
qm_reset            in    1      qm_clk   reset of the qm_clk logic
time_value          out   32     qm_clk   T
tick                out   1      qm_clk   one cycle when T steps onto a multiple of 64
tick_value          out   16     qm_clk   T bits 21 to 6
holdover            out   1      qm_clk   T runs from the local oscillator
bunch_clock_present out   1      qm_clk   an edge arrived within the longest normal gap
voter_mismatch      out   1      qm_clk   a triplicated register was repaired
voter_mismatch_bx   out   1      bx_clk   the crossing counter was repaired
=================== ===== ====== ======== ==============================================================

Parameters: ``HOLDOVER_STEP`` (1,912,835,665), ``LOSS_GAP`` (4) and ``RELOCK_CROSSINGS`` (16). The integrator carries T to sys_clk through ``rqm_gray_sync`` and ``holdover`` to sys_clk for the parsers and the history.

Trigger history
---------------

The history keeps, for every accept, the event bits that its index does not give and its bunch number. The four parsers share one copy, written from bx_clk and read in sys_clk through a check engine that serves them in turn.

Entries and banks
~~~~~~~~~~~~~~~~~

An entry sits at index event[9:0] and holds 29 data bits and 7 check bits of the Hsiao rule, 36 bits in two 1024 x 18 DP16KD blocks.

======== ===============================================================
Bits     Content
======== ===============================================================
13-0     event number bits 23 to 10
25-14    bunch number
28-26    trusted flag, three copies
35-29    check bits
======== ===============================================================

The trusted flag is set when the accept was taken while the history was synchronized, as defined below. We keep three copies so that the check engine can vote the flag without a decoder. The entry therefore differs from the 26 + 6 bits that ``doc/interface.rst`` lists.

There are two banks, so the history uses four blocks. Each event counter reset switches the bank that accepts are written to. A check looks at the current bank and, until 1,024 accepts have followed the last event counter reset, at the previous bank as well. For example, event 2,048 is written at index 0 of bank A. After the reset, event 0 is written at index 0 of bank B, and a late fragment of event 2,048 still matches in bank A.

An event counter reset never overwrites an entry that a late fragment still needs, provided that event counter resets are at least 1,024 accepts apart. A second reset inside the window switches back to the bank of two epochs ago, and the next accepts overwrite entries that late fragments of that epoch may still need. For example, event 4,099 sits at index 3 of bank A. Two resets follow within a few accepts, so bank A is current again, and event 3 of the new epoch overwrites index 3. The fragment of event 4,099 then matches neither bank.

We therefore mark such an epoch as short. An event counter reset that arrives with the window open sets the short flag, which is carried in the state message and cleared when the window closes. While it is set, a check that matches no used bank reports "not done" instead of "mismatch". A correct fragment is then never flagged as mismatched, but during that window a wrong fragment also reports "not done" rather than "mismatch".

Synchronization
~~~~~~~~~~~~~~~

The history is synchronized once it has received both a bunch counter reset and an event counter reset since the last bunch clock loss or bx_clk reset, and has finished clearing. The bx_clk side learns of a loss from the holdover flag, which it takes from sys_clk through ``rqm_gray_sync``. While that flag is set, and from a bx_clk reset, the bx_clk side forgets both resets and clears every entry of both banks to zero, which is a valid codeword of an untrusted entry. The clear takes one write per free bx_clk cycle, 2,048 cycles or 51 us. Resets received during the clear count, but accepts written before it ends are untrusted.

The bx_clk side sends its state (synchronized, current bank, window open, short epoch) to sys_clk as a message through a four-entry ``rqm_async_fifo``, three copies per entry, voted on arrival. A new message is sent whenever the state changes, and again after the FIFO has been reset. While the FIFO's read side is held, the sys_clk copy reads as not synchronized. After a holdover, the sys_clk side also waits until its copy has shown the state as not synchronized before it believes a synchronized state again, so a message still in flight from before the loss is never taken for a new synchronization.

Check
~~~~~

A parser presents ``check_valid`` for one cycle with ``check_event`` and ``check_bunch``, and the history copies them into the parser's own request register. A two-bit slot counter steps through the parsers every cycle, and a waiting request is issued when the slot reaches its parser. The result comes on ``result_valid``, ``result_mismatch`` and ``result_not_done`` for one cycle, 6 to 9 cycles after ``check_valid`` (5 cycles of pipeline plus up to 3 of waiting for the slot, plus the request register).

===== ===========================================================================================
Stage Work
===== ===========================================================================================
A     both banks take the index of the issued request, and its event and bunch bits are copied
B     the RAM data is registered, the expected codeword of a trusted entry is encoded
C     each pair of stored bits is compared with the expected codeword, the trusted flags are voted
D     groups of four pairs are reduced
E     the five groups are reduced and the verdict is registered for the issuing parser
===== ===========================================================================================

The RAM data is registered before any logic, because the block's clock-to-output of 4.1 ns leaves only one LUT level in a 167 MHz cycle. The pair results are reduced by trees of ``rqm_history_close_node`` kept as hierarchy, since the mapper otherwise folds a tree into a chain twice as deep.

A stored word within one bit of the expected codeword is the expected trusted entry with at most one upset, because the code distance is four. The check therefore needs no correction, and a single upset in a stored word changes no verdict. A bank is used if it is the current bank, or the previous bank while fewer than 1,024 accepts have followed the last event counter reset.

==================================================================== ===============
Condition, first that applies                                        Result
==================================================================== ===============
holdover, or the history is not synchronized                         not done
a used bank holds the expected trusted entry                         match
a used bank holds an untrusted entry at the index                    not done
short epoch (window open)                                            not done
otherwise                                                            mismatch
==================================================================== ===============

Fragments of events accepted before the history was synchronized therefore report "not done", and so does every fragment that does not match while the previous bank still holds entries from before the synchronization. An event that has not been accepted yet compares against the entry of an older event at its index.

Scrubbing
~~~~~~~~~

Between accepts and outside a clear, the bx_clk side walks the 2,048 entries of both banks. It reads an entry through the write port, decodes it, and if it finds an error writes back the corrected entry, or an untrusted entry when the error is uncorrectable. A walk step that meets an accept starts again, so a write-back never carries stale data. A clean step takes two cycles, and a full pass about 4,100 bx_clk cycles, 0.1 ms. Each error found goes to the upset log as source 33 with address {bank, index}, through a four-entry ``rqm_async_fifo`` to qm_clk. Only the uncorrectable flag, bank and index cross, in three copies per entry, and the source number is added after the vote. The walker waits while that FIFO is full. The check engine does not report errors, because the scrubber finds the same ones.

=================== ===== ========= ======== ============================================================
Port                Dir   Width     Clock    Function
=================== ===== ========= ======== ============================================================
bx_clk              in    1                  bunch clock
bx_reset            in    1         bx_clk   reset of the bx_clk logic, clears the history
write_valid         in    1         bx_clk   accept from the receiver
write_event         in    24        bx_clk   its event number
write_bunch         in    12        bx_clk   its bunch number
bunch_counter_reset in    1         bx_clk   from the receiver
event_counter_reset in    1         bx_clk   from the receiver, switches the bank
voter_mismatch_bx   out   1         bx_clk   a triplicated register was repaired
sys_clk             in    1                  parser clock
sys_reset           in    1         sys_clk  reset of the sys_clk logic
holdover            in    1         sys_clk  from the time base through ``rqm_gray_sync``
check_valid         in    4         sys_clk  per parser, at most one check in flight per parser
check_event         in    4 x 24    sys_clk  parser p in bits 24p+23 to 24p, taken with ``check_valid``
check_bunch         in    4 x 12    sys_clk  parser p in bits 12p+11 to 12p, taken with ``check_valid``
result_valid        out   4         sys_clk  6 to 9 cycles after ``check_valid``
result_mismatch     out   4         sys_clk  with ``result_valid``
result_not_done     out   4         sys_clk  with ``result_valid``
sync_valid          out   1         sys_clk  synchronized, not in holdover, for ``STATUS`` bit 4
voter_mismatch_sys  out   1         sys_clk  a triplicated register or message was repaired
qm_clk              in    1                  queue manager clock
qm_reset            in    1         qm_clk   reset of the qm_clk logic
upset_valid         out   1         qm_clk   one cycle per upset found by the scrubber
upset_entry         out   31        qm_clk   {uncorrectable, source, address} for the upset log
voter_mismatch_qm   out   1         qm_clk   an upset report was repaired by its vote
=================== ===== ========= ======== ============================================================

Parameter: ``PARSERS`` (4 at most, for the two-bit slot).

The request registers, the slot counter, stage A, the valid and port bits of every stage, the pair results and trusted vote of stage C, the group results of stage D and the verdicts of stage E are triplicated. An upset in any of them could turn a mismatch into a match (a bunch bit of stage A or of a request, for example), and the fragment would then leave unflagged with a valid checksum, which the farm cannot detect. The RAM word of stage B and the expected codeword stay single. The distance check accepts a word within one bit of the expected one, and a wrong expected word is at least four bits from any other trusted entry, so one upset in either changes no verdict. Because one engine serves all four parsers, the cost is paid once. Synthesis of the history alone (``synth_ecp5 -nowidelut``) at commit 7b10c9b gave 1,859 LUT4 and 1,458 flops, against 891 LUT4 and 860 flops before the engine was triplicated, so the triplication costs about 968 LUT4 and 598 flops. The comparison registers of stages C to E have no reset, which keeps a select out of the path through the distance trees. With that, ``rtl/timing/ooc.sh`` gives 1,815 LUT4, 1,461 flops and 175.81 MHz on sys_clk (``runs/timing/README.md``).

Throttle
--------

The throttle register is set when the used-cell count (prefetched cells included) is above ``THROTTLE_ON`` and cleared when it is at or below ``THROTTLE_OFF``. When both hold, which only a bad pair of register values allows, the throttle is set. The register is triplicated and its vote drives ``throttle``.

The level follows the count one qm_clk cycle after the count register changes, 11.1 ns. With an output register in the top it is two cycles, 22 ns, against the specification's 16 bunch crossings (399 ns, 35 qm_clk cycles). The queue manager's own delay from a cell pop to its count is added to this and lies within a few cycles.

=================== ===== ====== ======== ==============================================================
Port                Dir   Width  Clock    Function
=================== ===== ====== ======== ==============================================================
qm_clk              in    1               queue manager clock
qm_reset            in    1      qm_clk   reset, releases the throttle
used_cells          in    15     qm_clk   cells not on the free list
throttle_on         in    15     qm_clk   ``THROTTLE_ON``
throttle_off        in    15     qm_clk   ``THROTTLE_OFF``
throttle            out   1      qm_clk   throttle level, asserted high
voter_mismatch      out   1      qm_clk   the throttle register was repaired
=================== ===== ====== ======== ==============================================================

Threshold
~~~~~~~~~

We set the threshold as "Contribution to the development of the acquisition electronics for the LHCb experiment", section 3.6.1, sets the L0 throttle: by adding up everything that can still arrive after the throttle is asserted. Figures marked (assumed) are not given by the specification.

- The throttle reaches its pin within 0.4 us. The timing system then needs its response time and the transmission time to the front ends. We take 3.6 us and 0.9 us, the four events and one event of 900 ns of the reference (assumed). For these 4.9 us all four ports can run at line rate in minimum frames, 4 x 1.488 M/s = 5.95 cells per us, which is 30 cells.
- Each front end's derandomizer can hold 16 accepted events (assumed, as in the reference), each sent as one fragment per port (assumed). We count them as jumbo fragments of 24 cells, 16 x 4 x 24 = 1,536 cells.
- One jumbo frame per port can already be on its way through the MAC and parser, 4 x 24 = 96 cells.
- Prefetched cells count as used, but the cells prefetched for one port cannot serve another port's frames. Each port holds up to 35 (32 in the crossing FIFO, one in the queue manager's output register and two in the cell writer, its input register and its current cell), 4 x 35 = 140 cells.

======================================================= ==========
Item                                                    Cells
======================================================= ==========
response and transmission, minimum frames                       30
derandomizers, 16 events x 4 ports x 24 cells                1,536
one jumbo frame per port in flight                              96
prefetched cells                                               140
total                                                        1,802
======================================================= ==========

The buffer has 16,384 cells, so the throttle must be asserted at 14,582 used cells or fewer. We set ``THROTTLE_ON`` to 14,560, a multiple of 32, and ``THROTTLE_OFF`` to 13,024, one derandomizer load (1,536 cells) below it, so that the throttle is not released until the buffer has room for a full load of accepted events again.

Protection
----------

================================================ ==============================================
State                                            Protection
================================================ ==============================================
receiver counters, command shift register        one triplicated register
time base state and T, bx_clk crossing counter   triplicated registers
history write side state, sys_clk copy           triplicated registers
history entries                                  SEC-DED, scrubbed, trusted flag in three copies
history messages and upset reports               three copies per FIFO entry, voted
throttle level                                   triplicated register
check requests, slot, stages A, C, D and E       triplicated registers
stage B RAM word and expected codeword           none, the distance check tolerates one bit
================================================ ==============================================

Unit tests
----------

``rtl/timing/sim/run.sh`` lints the four units and runs three tests with Icarus. Each test must print one PASS line and no FAIL line. The script also plants faults and fails unless the test catches each. Every check of ``tb_history`` must see its result within 9 cycles.

=============== ================================================================== ============================
Test            What it checks                                                     Planted fault, caught
=============== ================================================================== ============================
tb_time_base    lock, loss, holdover rate at the slow limit, T never behind a      holdover step of 40.000 MHz
                40.079 MHz count after the catch-up, single steps, ticks, relock,
                bx_clk reset alone
tb_history      receiver against a model, not done before both resets, match,      previous bank ignored,
                mismatch, four parsers checking in the same cycle, bank switch     every parser served from
                with events 2,048 and 0, window close, single upset corrected      parser 0's request
                and scrubbed, upset trusted flag, double upset, single upsets in
                the engine's stage A and requests, two event counter resets 0
                and 10 accepts apart, holdover and resynchronization, bx_clk
                reset alone
tb_throttle     level against a cycle model, both thresholds exactly               throttle at the threshold
=============== ================================================================== ============================

The holdover rate measured with qm_clk at 89.991 MHz is 40.079001 MHz (+0.03 ppm) over 200,000 cycles, taken from T and the accumulator phase at both ends.

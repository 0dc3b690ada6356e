# Queue manager out of context

`rtl/qm/ooc.sh` synthesizes `rqm_queue_manager` alone with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`, seed 1 unless another is named (`SEED`). The target is 120 MHz, a third above the 90 MHz qm_clk. The wheel, the expiry unlink and the schedulers share the control copies with the queue manager, so the unit is timed as one.

## Runs

| Run | Change | LUT4 + CCU2C | FFs | DP16KD | DPR16X4 | Fmax |
|---|---|---|---|---|---|---|
| 1 | first complete RTL | 41,518 + 543 | 5,167 | 128 | 156 | 35.1 MHz |
| 2 | request decoders shared, port selections as multiplexers, splice rotation without a modulo, issue choice registered at phase 2 | 28,169 + 393 | 5,218 | 128 | 156 | 53.7 MHz |
| 3 | run 2 with the same-slot pop and splice fix, reproduced | 28,112 + 393 | 5,218 | 128 | 156 | 53.5 MHz |
| 4 | twelve-cycle pipeline, registered RAM outputs, mismatch flag on long-lived registers | 27,490 + 390 | 6,040 | 128 | 156 | 68.8 MHz |
| 5 | read data registered in each copy, upset report in two cycles, dequeue empty check at t2 | 27,655 + 393 | 7,024 | 128 | 156 | 72.8 MHz |
| 6 | scheduler results and splice choice registered a cycle ahead, middle-of-VOQ test at t7 | 28,425 + 405 | 7,177 | 128 | 156 | 82.0 MHz |
| 7 | run 6 with the two deadline compares of a cascade side by side, dropped | 28,314 + 405 | 7,177 | 128 | 156 | 77.9 MHz |
| 6, seed 2 | run 6 | 28,425 + 405 | 7,177 | 128 | 156 | 82.3 MHz |
| 6, seed 3 | run 6 | 28,425 + 405 | 7,177 | 128 | 156 | 80.2 MHz |
| 8 | operation and write registers unvoted, shared scrub decoder, port registers loaded a cycle ahead, boundary registers, ready output (commit 58072c0) | 22,037 + 453 | 8,217 | 128 | 156 | 77.0 MHz |
| 9 | run 8 with the decoded requests registered again in each copy and splices loaded in phases 0 and 1 only | 22,019 + 453 | 9,381 | 128 | 156 | 80.2 MHz |
| 10 | run 9 with the write data loaded a cycle ahead with check bits | 22,040 + 474 | 10,413 | 128 | 156 | 76.0 MHz |
| 11 | run 10 with the decoded candidates alone behind their decoders, port registers and phase from the copy's own registers (commit fa4c79f) | 22,538 + 543 | 10,458 | 128 | 156 | 87.7 MHz |
| 12 | F2b address compares a cycle ahead, forwarded deadlines raised from registers (commit e22b82b) | 22,337 + 567 | 10,527 | 128 | 156 | 98.2 MHz |
| 13 | voted stream entries and counts encoded once, outside the copies | 21,876 + 551 | 10,527 | 128 | 156 | 99.2 MHz |
| 14 | deadline compare back at the tick of t4, one request decoder per kind in turn over the ports, check bits of table writes behind the port voter, a phase copy for the port registers | 21,569 + 566 | 9,935 | 128 | 156 | 90.5 MHz |
| 15 | scrub results registered once per copy beside the shared decoders | 21,724 + 566 | 10,134 | 128 | 156 | 91.3 MHz |
| 16 | held requests written by constant slices, synthesis only (place and route stopped to free cores) | 20,515 + 551 | 10,134 | 128 | 156 | |
| 17 | request results registered once per copy beside the shared decoders (commit 1a10cf6) | 20,514 + 551 | 10,278 | 128 | 156 | 99.4 MHz |
| 17, seed 2 | run 17 | 20,514 + 551 | 10,278 | 128 | 156 | 91.5 MHz |
| 17, seed 3 | run 17 | 20,514 + 551 | 10,278 | 128 | 156 | 98.2 MHz |
| 17, seed 4 | run 17 | 20,514 + 551 | 10,278 | 128 | 156 | 91.4 MHz |
| 18 | per-copy result registers of the shared decoders kept apart as instances of `rqm_qm_hold` | 20,503 + 551 | 10,862 | 128 | 156 | 94.1 MHz |
| 18, seed 2 | run 18 | 20,503 + 551 | 10,862 | 128 | 156 | 96.9 MHz |
| 18, seed 3 | run 18 | 20,503 + 551 | 10,862 | 128 | 156 | 99.5 MHz |
| 18, seed 4 | run 18 | 20,503 + 551 | 10,862 | 128 | 156 | 88.8 MHz |

Run 1 failed at 35.1 MHz on a path of 28.5 ns from the splice rotation pointer through nine chained `% 9` adders into the issue registers. Yosys had also turned the variable part-selects `[14*port +: 14]` and `[57*port +: 57]` into six MULT18X18D. Both were rewritten as plain multiplexers and a masked round robin, and the issue choice was moved one cycle ahead of the issue.

Run 1 report lines:

```
Info: Max frequency for clock 'clk': 35.09 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_b.rr_splice_TRELLIS_FF_Q.Q
Info:      setup  0.00  28.50 Source copy_b.y_v_TRELLIS_FF_Q_1.DI
```

Run 2 reached 53.7 MHz (18.6 ns). Its critical path starts at the phase counter, selects the VOQ-table read address of an expiry at t3 among the per-phase addresses, passes the port voter, reads the distributed RAM asynchronously, decodes the 43-bit word and ends in `o_vq`. The pointer-table paths have the same shape: a block RAM read of about 4 ns followed by a SEC-DED decode, the forwarding multiplexer and the next address, all in one cycle. Utilization after placement:

```
Info: Max frequency for clock 'clk': 53.67 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_b.phase_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  18.63 Source copy_a.o_vq_TRELLIS_FF_Q_35.DI
Info: 	              DP16KD:     128/    208    61%
Info: 	          TRELLIS_FF:    5218/  83640     6%
Info: 	        TRELLIS_COMB:   30145/  83640    36%
Info: 	        TRELLIS_RAMW:     156/  10455     1%
```

The netlist of run 2 still had a same-slot pop and splice fault that the self-test found afterwards. Its fix adds one condition to the last-cell clear and was not timed again.

### Pipeline runs

Every run below is at 120 MHz on seed 1 unless a seed is named, and every one failed timing, so nextpnr exited with status 1 and `ooc.sh` printed the figures anyway.

| Run | Critical path | Delay |
|---|---|---|
| 3 | `copy_c.phase` through the state voter, the port multiplexer, the port voter, the VOQ distributed RAM and its decoder into `copy_a.y_vq` | 18.69 ns |
| 4 | RAM output register of packet info port B through the scrub decoder and the priority chain of the upset report into `copy_b.upset_source_q` | 14.53 ns |
| 5 | `copy_c.rr_splice` through the splice rotation, the source multiplexer over the decoded requests into `copy_a.splice_head` | 13.73 ns |
| 6 | `copy_a.m_hit_pi` through the F2b multiplexer, the deadline compare of a cascade and the port voter into the slot table's address | 12.19 ns |
| 7 | `copy_b.m_hit_pi` through one shared deadline compare behind the multiplexer into the slot table's address | 12.84 ns |
| 6, seed 2 | `copy_b.phase` through the state voter, the second-read address multiplexer and the port voter into a timer-links block's address | 12.15 ns |
| 6, seed 3 | `copy_a.m_kind` through the second-read address multiplexer and the port voter into a packet-links block's address | 12.47 ns |
Run 3 showed the shape that the old schedule forced on every table read: one cycle for the block RAM, the decoder and the use of the word, with a voter in front of each address. Run 4 moved to the twelve-cycle schedule in `doc/queue_manager.rst`. The raw read words were first registered behind each RAM, and the scrubber's decoders then fed the upset report straight into its priority chain. Run 5 registers the read words inside each copy instead, beside its own decoders, so the 3.2 ns route from a block to a copy no longer shares a cycle with a decoder, and collects upset events a cycle ahead of the report. The worst path then moved to the control logic of the free-list engine, 14 LUT levels with 10.5 ns of routing.

Run 6 registers the egress schedulers' results and the splice choice a cycle ahead of their use and moves the middle-of-VOQ test of an expiry to t7. The worst path is now a second-read address at t5. Run 7 wrote the two deadline compares of a cascade side by side, which synthesis folded back into one compare behind the multiplexer. It lost 4 MHz and was dropped. Seeds 2 and 3 of run 6 were placed side by side at the end.

Report lines of run 6:

```
Info: Max frequency for clock 'clk': 82.04 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_a.m_hit_pi_TRELLIS_FF_Q.Q
Info:      setup  0.20 12.19 Source slots.memory.0.1.ADA6
```
## Rework runs

Runs 8 to 18 rework the copies under the voting rule of `doc/queue_manager.rst`: long-lived state voted, operation and write registers once per copy, every block address a two-way choice of registers in front of its port voter, a shared scrub decoder, registered boundary inputs and the `ready` output. Each row changes the run above it. Runs 13 to 17 were synthesized from trees that differed from the committed RTL only in `rqm_qm_control.v` and `rqm_queue_manager.v`, and runs 17 and 18 were committed afterwards. All are seed 1 unless a seed is named, and all failed timing at 120 MHz, so nextpnr exited with status 1.

| Run | Critical path | Logic + routing | Delay |
|---|---|---|---|
| 8 | the shared request decoder through the splice choice and the pop-link compare into `copy_b.link_write_b_q` | 3.10 + 9.89 ns | 12.99 ns |
| 9 | `copy_a.init_busy` through the state voter, the running flag, the splice data choice, its encoder and the port voter into a cell-link block's data | 2.37 + 10.09 ns | 12.46 ns |
| 10 | `copy_b.init_busy` through the state voter and the phase decode into `copy_c.link_address_b_q` | 2.02 + 11.14 ns | 13.15 ns |
| 11 | `copy_b.o_p` through the F2b compare of packet info, the forwarded deadline and its raise into `copy_b.slot_address_b_alt` | 2.88 + 8.53 ns | 11.40 ns |
| 12 | `copy_c.init_busy` through the phase decode (fan-out, three routes of 2.2 to 2.4 ns) and an encoder into `copy_c.link_word_b_q` | 1.65 + 8.53 ns | 10.19 ns |
| 13 | the shared slot-table scrub decoder and a 4.00 ns route into `copy_b.report_scrub_c` | 1.84 + 8.24 ns | 10.08 ns |
| 14 | the shared slot-table scrub decoder and a long route into `copy_c.report_scrub_u` | 2.19 + 8.85 ns | 11.05 ns |
| 15 | `request_turn` through the request multiplexer, the shared free-request decoder and a long route into `copy_b.free_uncorrectable_r` | 2.19 + 8.76 ns | 10.95 ns |
| 17 | `copy_a.phase[0]` through the phase decode, the splice load and the take of an enqueue request into the load enable of `copy_a.enqueue_r`, six LUTs | 1.29 + 8.77 ns | 10.06 ns |
| 17, seed 2 | `copy_c.init_ports` through the last-fill compare and the fill choice of the write data into the set and reset input of `copy_c.link_data_b_q` | 1.40 + 9.53 ns | 10.93 ns |
| 17, seed 3 | `copy_b.init_ports` into the set and reset input of `copy_b.link_address_a_sel` | 1.58 + 8.60 ns | 10.18 ns |
| 17, seed 4 | `copy_a.init_ports` into the set and reset input of `copy_a.link_address_a_sel` | 1.58 + 9.36 ns | 10.95 ns |
| 18 | `copy_a.init_address` through the last-fill compare into the set and reset input of `copy_a.link_address_a_sel` | 1.58 + 9.04 ns | 10.62 ns |
| 18, seed 2 | `request_turn` through the request multiplexer and the shared enqueue decoder into `request_hold_a` | 2.19 + 8.12 ns | 10.32 ns |
| 18, seed 3 | the same path into another bit of `request_hold_a` | 2.19 + 7.85 ns | 10.05 ns |
| 18, seed 4 | `copy_b.init_ports` into the set and reset input of `copy_b.link_data_b_q` | 1.40 + 9.86 ns | 11.26 ns |

Run 8 shows the price of the boundary: the enqueue entry went from its shared register through the request decoder, the splice choice and a compare in one cycle. Run 9 registers the decoded entries again in each copy and loads splices in phases 0 and 1 only, so the phase 3 port registers are loaded from settled registers. From run 9 on the worst paths start at a voted register: the route from a copy to the state voter and back takes about 4 ns before any logic, and the phase and running flags fan out to every port register. Run 10 moved the check bits of the write data ahead of the data registers, which did not help while that route remained. Run 11 decodes the phase and builds every port register from the copy's own registers, so only the next value of a long-lived register still goes through the state voter. The decoded candidate of each address now has nothing behind its decoder but a two-way choice, and the forwarded candidates go to `_alt`. Run 12 makes the F2b address compares a cycle ahead, at t3, and raises the forwarded deadlines from registers.

Runs 13 to 17 were taken for the LUT budget and the remaining long routes. Run 13 sends the voted stream entries and counts out of one copy's hierarchy and encodes them once (`shown`). Run 14 keeps the deadline compare at the tick of t4, as in the model, with the forwarded deadlines compared at t3 and raised to the tick of t4. It decodes the requests with one decoder per kind in turn over the ports, adds the check bits of table writes behind the port voter, and gives the port registers a phase register of their own (merged again by synthesis, see "Not done"), reset to the first fill cycle instead of loaded in reset. The shared scrub decoder then led, with its 4 ns route to a copy after five levels of logic. Run 15 registers the scrub results once per copy beside the decoders, and the request decoder took its place. Run 16 writes the held requests by constant slices, which saved about 400 LUT4 in each copy that the indexed write had spent on multiplexers. Run 17 registers the request results once per copy beside the decoders in the same way. Seeds 2 to 4 of run 17 were placed side by side afterwards. On all three the worst path is the fill flag of the port registers, which synthesis turned into the synchronous set and reset of the data and address registers, a net that reaches every port register of a copy. Run 18 only separates the per-copy result registers (see below) and adds their 584 flops. Its worst path is the same fill flag, a path that run 18 did not change. On seeds 2 and 3 of run 18 the request decoder leads again: the turn multiplexer and the decoder now end in `request_hold_a`, which the placer did not put beside the decoder.

Report lines of run 17 and of run 18:

```
Info: Max frequency for clock 'clk': 99.38 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_a.ph0_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.06 Source copy_a.enqueue_r_TRELLIS_FF_Q_104.CE
Info: 1.29 ns logic, 8.77 ns routing

Info: Max frequency for clock 'clk': 94.14 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_a.init_address_TRELLIS_FF_Q_11.Q
Info:      setup  0.29  10.62 Source copy_a.link_address_a_sel_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 9.04 ns routing
```

## Resources against the budget

The budget is about 13,000 LUTs for the queue manager and 7,000 for the wheel and expiry unlink, 20,000 together, and about 128 EBRs. The EBR count is met exactly (20 + 35 + 35 + 35 pointer-table blocks and 3 slot-table blocks). The LUT count is not.

| | Run 6 | Run 11 | Run 18 |
|---|---|---|---|
| LUT4 per control copy | 7,989 | 6,274 | 5,694 |
| CCU2C per control copy | 135 | 181 | 181 |
| voted state bits per copy | 1,942 | 513 | 513 |
| flops per copy | 2,392 | 3,272 | 3,114 |
| voters, mismatch compare, shared decoders and encoders (LUT4 + CCU2C) | 4,458 | 3,716 + 8 | 3,421 + 8 |
| total LUT4 + CCU2C | 28,830 | 23,081 | 21,054 |

Voting only the long-lived state took 1,429 bits per copy out of the state voter and their hold multiplexers out of the copies. The port registers, the forwarding candidates and the boundary registers gave some of it back in flops, which the budget does not count. Run 18 is 1,054 LUTs (5 %) over the 20,000. The remaining excess lies in the ten read decoders of each copy, the forwarding multiplexers and the inputs of the port registers, which the rule that each copy decodes what it reads keeps three times over.

## Three copies in the netlist

The copies are instances `copy_a`, `copy_b` and `copy_c` of `rqm_qm_control` with keep_hierarchy, so in the whole design they are `core.queue_manager.copy_a`, `core.queue_manager.copy_b` and `core.queue_manager.copy_c`. Yosys keeps the module once and counts it three times in the hierarchy. `scripts/check_tmr.py` on the out-of-context netlist of run 12 (`--top rqm_queue_manager`) finds the three instances with 3,295 flops each. The whole-design `make tmr` was not run, because whole-design synthesis takes about 16 minutes and the out-of-context netlist already holds the same module.

The per-copy registers of the shared decoder results were first written as three plain registers at the top level with the keep attribute (runs 15 to 17, commit 1a10cf6). In the netlist of run 17 the three names share the same 196 and 96 flops, so Yosys had merged them into one register that all three copies read, and an upset there would have reached every copy. From run 18 they are instances `scrub_hold_a` to `scrub_hold_c` and `request_hold_a` to `request_hold_c` of `rqm_qm_hold` with keep_hierarchy.

## Checks seen failing

Each check added here was run once against a planted fault, in a copy of `rqm_qm_control.v` of commit 1a10cf6 built with the self-test testbench. None of the plants is in the repository.

| Check | Planted fault | Run | Result |
|---|---|---|---|
| slot check | pointer-table scrub write-back in phase 2 of the next step instead of phase 0 | scrub | FAIL, 9 slot-check errors in the three copies, first "scrub_pl read 4 cycles after its load" |
| room rule | `dequeue_busy` cleared in the cycle of the take of the last entry, not the cycle after | plain | FAIL, 57 room-rule errors within the first half of the run, first "dequeue for output 3 on a room sample of cycle 8317, last entry taken in cycle 8317"; the run was stopped there |
| collision case | `scrub_clean` tied high, so no write since the scrub read drops the write-back | collision | FAIL, 4 errors, first "dequeued frame is not queued" and "VOQ order broken" |

## Not done

- 120 MHz is not met. The committed RTL (run 18, commit 23d7333) reaches 94.1, 96.9, 99.5 and 88.8 MHz on seeds 1 to 4, best 99.5 MHz on seed 3. The best figure of the rework is 99.4 MHz (run 17, seed 1, commit 1a10cf6), whose per-copy result registers had been merged into one. Routing is 80 to 87 % of every worst path since run 12. Each copy is spread over the die with no floorplan, every long-lived register pays the route to the state voter and back (about 4 ns), the phase bits fan out to several hundred register inputs, and every shared decoder is far from at least one copy. The remaining paths are short in logic (six LUTs in run 17), so the next step is placement rather than logic: the three copies in regions with the voters and shared decoders between them and beside the blocks, as the floorplan plans it. That was not tried.
- The LUT budget is missed by 1,054 LUTs (21,054 against 20,000, run 18).
- Only the out-of-context flow was run. The whole-design synthesis, `make tmr` on it and the whole-design place and route were not run on this branch, and `make model` was not run again (`runs/model/README.md`).
- A transient in a shared decoder is not masked. The scrub decoder can then hand the three copies one wrong corrected word, which is written back with check bits that match it, and the request decoder one wrong request. Both decoders hold no state, and the single-upset rule covers state only.
- An upset operation or write register reaches the next operations of its copy through that copy's own forwarding paths, so its ports can differ for several cycles (up to 5 in the injection run). The port voters outvote it throughout, but a second upset in another copy in that window is not masked.
- The request turn counter is not triplicated. An upset reorders the turns only.
- `phase_ports` and `init_ports` were meant to take the fan-out of the port registers off `phase` and `init_busy`, but Yosys merged them with those registers (run 17 netlist, same flops), and the fill flag is on the worst path of seeds 2 to 4. Keeping them apart needs a module boundary, as for `rqm_qm_hold`, or duplication at placement.

## Self-test

`rtl/qm/sim/run.sh` builds the testbench with `QM_SELF_TEST` and runs it four times: the scrubber alone, the scrub and write collision case, plain traffic, and the same traffic with upsets (`doc/queue_manager.rst`, Unit self-test). With the run 18 RTL (commit 23d7333):

| Run | Enqueued | Sent | Expired | Result |
|---|---|---|---|---|
| scrub | | | | 4 corrected, reported with source and address, written back, PASS |
| collision | 4 | 4 | 0 | both flips reported, both write-backs dropped, frames in order, PASS |
| plain | 2,268 | 1,946 | 322 | every cell back, PASS |
| inject | 2,346 | 2,056 | 290 | copies back in step, 2 flagged, every table word clean, every cell back, PASS |

Cycles in which the upset copy differed from the other two at its state or ports, at the falling edges after the upset:

| Upset register | Class | Copy | Cycles |
|---|---|---|---|
| `free_head` | long-lived | b | 0 |
| `walk_tick` | long-lived | a | 0 |
| `m_vq` | operation | c | 2 |
| `m_pl` | operation | c | 5 |
| `w_pl_data` | write | a | 3 |
| `scrub_pl` | write | b | 3 |
| `plinks_r_a` | read | b | 0 |
| `pl_address_a_q` | port | c | 0 |

A long-lived register is repaired before the next sample. The read register upset is corrected by the copy's own decoder and never shows. Upsets in operation and write registers show for a few cycles, partly through the copy's own forwarding of its write registers into the next operations, and are outvoted throughout.

## Planted forwarding faults

Rows 7 to 12 of `tests/mutation/table.csv` tie one hazard path of `rqm_qm_control.v` low each, and `make mutation-qm` runs the self-test on every copy (`doc/verification.rst`, Planted bugs). The run was on commit b290001 with two jobs and took 43 minutes (`4 caught, 2 escaped, 0 errors`). The unchanged copy passed in 657 s, and each row took about 11 minutes.

| Row | Path | Tied low | Outcome |
|---|---|---|---|
| 9 | F1a | `y_vq_hit` | caught, plain and inject fail |
| 7 | F1b | `f1b_hit` | caught, plain and inject fail |
| 10 | F2a | `m_hit_pi` | ESCAPED, all four runs pass |
| 8 | F2b | `f2b_pl_hit` | caught, plain and inject fail |
| 12 | F3 | `m_hit_sa[0]` | caught, plain and inject fail |
| 11 | t3 bubble | `y_cancel` | ESCAPED, all four runs pass |

```
row 8 plain:   92802000 ERROR dequeued frame is not queued
               750915000 drained: enqueued 2327 sent 1665 expired 222 queued 982821 free 14858 held 160
               FAIL 3078 errors
row 10 plain:  operations: enqueue 2268 dequeue 1946 (empty 1) expiry visits 322 (kept 0) cascade 96 walk loads 1651 cascade loads 7
               PASS
```

Row 10 is a miss of the self-test, not a path shown to be equivalent. Its plain and inject runs give the same operation counts as the unchanged copy. A probe on the unchanged RTL (a testbench copy outside the repository) counted the packet-info hits of F2a in `copy_a` and the t3 bubbles: 0 and 0 in the plain run, 1 and 0 in the inject run. The model's trace for F2a (an enqueue of P, then a dequeue of P two slots later) cannot occur in the RTL, because the scheduler sees a VOQ as non-empty only after the enqueue's VOQ write at t8 and registers its choice, so the dequeue issues three slots after the enqueue at the earliest. The compare can still match when the expiry walk or the cascade reaches a packet two slots after its enqueue or cascade wrote its info, for example an enqueue with a passed deadline appended to the slot that the walk is visiting. The self-test needs a directed case of that kind before row 10 can be caught.

Row 11 is a miss for the same reason. Its runs also give the counts of the unchanged copy. The bubble needs a dequeue in the slot right after an expiry that takes the head of the same VOQ, and the self-test expires packets mostly while their output is stalled, so no dequeue of that VOQ follows. A directed case would let a packet of an active output pass its deadline while the output still has credit and room.

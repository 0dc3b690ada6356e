# Queue manager out of context

`rtl/qm/ooc.sh` synthesizes `rqm_queue_manager` alone with `synth_ecp5 -nowidelut`, checks that every control copy keeps its port phase register apart (`rtl/qm/check_phase.py`), and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`, seed 1 unless another is named (`SEED`). The target is 120 MHz, a third above the 90 MHz qm_clk. The wheel, the expiry unlink and the schedulers share the control copies with the queue manager, so the unit is timed as one.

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
| 19 | mismatch flag over every long-lived bit with a hold-off counter, request turn counter triplicated, port phase copy in a kept hold | 21,281 + 554 | 10,918 | 128 | 156 | 94.8 MHz |
| 19, seed 2 | run 19 | 21,281 + 554 | 10,918 | 128 | 156 | 95.6 MHz |
| 20 | run 19 with the port phase flags decoded a cycle ahead in the hold | 21,206 + 554 | 10,918 | 128 | 156 | 98.2 MHz |
| 20, seed 2 | run 20 | 21,206 + 554 | 10,918 | 128 | 156 | 92.0 MHz |
| 21 | run 20 with the selected requests registered ahead of the decoders (commit e920c57) | 21,059 + 554 | 11,070 | 128 | 156 | 101.0 MHz |
| 21, seed 2 | run 21 | 21,059 + 554 | 11,070 | 128 | 156 | 104.6 MHz |
| 21, seed 3 | run 21 | 21,059 + 554 | 11,070 | 128 | 156 | 100.9 MHz |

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

Runs 8 to 21 rework the copies under the voting rule of `doc/queue_manager.rst`: long-lived state voted, operation and write registers once per copy, every block address a two-way choice of registers in front of its port voter, a shared scrub decoder, registered boundary inputs and the `ready` output. Each row changes the run above it. Runs 13 to 17 were synthesized from trees that differed from the committed RTL only in `rqm_qm_control.v` and `rqm_queue_manager.v`, and runs 17 and 18 were committed afterwards. All are seed 1 unless a seed is named, and all failed timing at 120 MHz, so nextpnr exited with status 1.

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
| 19 | `request_turn_reg.copy_c` through the turn voter, the request multiplexer and the shared decoder into `request_hold_b` | | 10.54 ns |
| 19, seed 2 | `copy_a.init_address` through the last-fill compare into the set and reset input of `copy_a.link_data_a_q` | | 10.46 ns |
| 20 | `request_turn_reg.copy_c` into `request_hold_b`, as in run 19 | | 10.18 ns |
| 20, seed 2 | `request_turn_reg.copy_b` into `request_hold_b`, as in run 19 | | 10.87 ns |
| 21 | `copy_a.rr_enqueue` through the state voter, the enqueue rotation and the issue choice into `copy_b.issue_kind_q`, eight LUTs | 1.84 + 8.06 ns | 9.90 ns |
| 21, seed 2 | `copy_a.init_address` through the state voter and the fill-end compare into `copy_c.port_phase`, nine LUTs | 2.02 + 7.55 ns | 9.56 ns |
| 21, seed 3 | `copy_b.init_busy` through the VOQ write data choice, the port voter and the VOQ check-bit encoder into the distributed RAM's write data | 1.48 + 8.44 ns | 9.91 ns |

Run 8 shows the price of the boundary: the enqueue entry went from its shared register through the request decoder, the splice choice and a compare in one cycle. Run 9 registers the decoded entries again in each copy and loads splices in phases 0 and 1 only, so the phase 3 port registers are loaded from settled registers. From run 9 on the worst paths start at a voted register: the route from a copy to the state voter and back takes about 4 ns before any logic, and the phase and running flags fan out to every port register. Run 10 moved the check bits of the write data ahead of the data registers, which did not help while that route remained. Run 11 decodes the phase and builds every port register from the copy's own registers, so only the next value of a long-lived register still goes through the state voter. The decoded candidate of each address now has nothing behind its decoder but a two-way choice, and the forwarded candidates go to `_alt`. Run 12 makes the F2b address compares a cycle ahead, at t3, and raises the forwarded deadlines from registers.

Runs 13 to 17 were taken for the LUT budget and the remaining long routes. Run 13 sends the voted stream entries and counts out of one copy's hierarchy and encodes them once (`shown`). Run 14 keeps the deadline compare at the tick of t4, as in the model, with the forwarded deadlines compared at t3 and raised to the tick of t4. It decodes the requests with one decoder per kind in turn over the ports, adds the check bits of table writes behind the port voter, and gives the port registers a phase register of their own (merged again by synthesis, see "Not done"), reset to the first fill cycle instead of loaded in reset. The shared scrub decoder then led, with its 4 ns route to a copy after five levels of logic. Run 15 registers the scrub results once per copy beside the decoders, and the request decoder took its place. Run 16 writes the held requests by constant slices, which saved about 400 LUT4 in each copy that the indexed write had spent on multiplexers. Run 17 registers the request results once per copy beside the decoders in the same way. Seeds 2 to 4 of run 17 were placed side by side afterwards. On all three the worst path is the fill flag of the port registers, which synthesis turned into the synchronous set and reset of the data and address registers, a net that reaches every port register of a copy. Run 18 only separates the per-copy result registers (see below) and adds their 584 flops. Its worst path is the same fill flag, a path that run 18 did not change. On seeds 2 and 3 of run 18 the request decoder leads again: the turn multiplexer and the decoder now end in `request_hold_a`, which the placer did not put beside the decoder.

Runs 19 to 21 were placed with one thread each (`THREADS=1`), two or three seeds side by side. Runs 19 and 20 were synthesized from trees that differed from commit e920c57 only in the changes named in the next run, and run 21 is the RTL of that commit. Run 19 widens the mismatch compare from 104 to 518 bits, triplicates the request turn counter and moves the port phase copy into `port_phase`, an instance of `rqm_qm_hold`. The compare adds about 700 LUT4 at the top level, and the turn voter now sits in front of the request multiplexer. That path leads on seed 1, and on seed 2 the fill flag still drives the set and reset inputs of the port registers through the last-fill compare. Run 20 holds the decoded flags of the next cycle (`next_init`, `next_ph0` to `next_ph3`) in `port_phase`, so the port registers see a flop and no compare. The turn path then led on both seeds. Run 21 registers the selected request entries ahead of the decoders and labels them with the previous turn, which takes the voter and the multiplexer out of the decoder's cycle at the price of one cycle of request latency and 104 flops. The three seeds of run 21 end on three unrelated paths, each 76 to 85 % routing, from one copy through the state voter or the port voter to another copy or a RAM.

Report lines of run 21, seeds 1 to 3:

```
ERROR: Max frequency for clock 'clk': 101.02 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_a.rr_enqueue_TRELLIS_FF_Q_1.Q
Info: 1.84 ns logic, 8.06 ns routing

ERROR: Max frequency for clock 'clk': 104.60 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_a.init_address_TRELLIS_FF_Q_8.Q
Info: 2.02 ns logic, 7.55 ns routing

ERROR: Max frequency for clock 'clk': 100.88 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_b.init_busy_TRELLIS_FF_Q.Q
Info: 1.48 ns logic, 8.44 ns routing
```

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

| | Run 6 | Run 11 | Run 18 | Run 21 |
|---|---|---|---|---|
| LUT4 per control copy | 7,989 | 6,274 | 5,694 | 5,640 |
| CCU2C per control copy | 135 | 181 | 181 | 181 |
| voted state bits per copy | 1,942 | 513 | 513 | 513 |
| bits per copy in the mismatch compare | | 104 | 104 | 518 |
| flops per copy | 2,392 | 3,272 | 3,114 | 3,135 |
| voters, mismatch compare, shared decoders and encoders (LUT4 + CCU2C) | 4,458 | 3,716 + 8 | 3,421 + 8 | 4,139 + 11 |
| total LUT4 + CCU2C | 28,830 | 23,081 | 21,054 | 21,613 |

Voting only the long-lived state took 1,429 bits per copy out of the state voter and their hold multiplexers out of the copies. The port registers, the forwarding candidates and the boundary registers gave some of it back in flops, which the budget does not count. Run 18 is 1,054 LUTs (5 %) over the 20,000, and run 21 is 1,613 (8 %) over, mostly for the 518-bit compare. The remaining excess lies in the ten read decoders of each copy, the forwarding multiplexers and the inputs of the port registers, which the rule that each copy decodes what it reads keeps three times over.

## Three copies in the netlist

The copies are instances `copy_a`, `copy_b` and `copy_c` of `rqm_qm_control` with keep_hierarchy, so in the whole design they are `core.queue_manager.copy_a`, `core.queue_manager.copy_b` and `core.queue_manager.copy_c`. Yosys keeps the module once and counts it three times in the hierarchy. `scripts/check_tmr.py` on the out-of-context netlist of run 12 (`--top rqm_queue_manager`) finds the three instances with 3,295 flops each. The whole-design `make tmr` was not run, because whole-design synthesis takes about 16 minutes and the out-of-context netlist already holds the same module.

The per-copy registers of the shared decoder results were first written as three plain registers at the top level with the keep attribute (runs 15 to 17, commit 1a10cf6). In the netlist of run 17 the three names share the same 196 and 96 flops, so Yosys had merged them into one register that all three copies read, and an upset there would have reached every copy. From run 18 they are instances `scrub_hold_a` to `scrub_hold_c` and `request_hold_a` to `request_hold_c` of `rqm_qm_hold` with keep_hierarchy.

The port phase copy went the same way. In the netlist of run 18, `phase_ports` and `init_ports` are the same nets as `phase` and `init_busy`. From run 19 the copy is the instance `port_phase` of `rqm_qm_hold` inside each control copy. `rtl/qm/ooc.sh` now runs `rtl/qm/check_phase.py` on its netlist and stops if the hold is missing, holds other than five flops, or shares a net with `phase` or `init_busy`. On run 21 (commit e920c57) it prints, for every bit, the driving cell and the number of sinks in the control module:

```
port_phase: $paramod\rqm_qm_hold\WIDTH=s32'00000000000000000000000000000101, 5 flops
phase[1]: driven by TRELLIS_FF ph1_TRELLIS_FF_Q, 127 sinks
phase[3]: driven by TRELLIS_FF ph3_TRELLIS_FF_Q, 145 sinks
init_busy[0]: driven by TRELLIS_FF init_busy_TRELLIS_FF_Q, 348 sinks
next_init[0]: driven by $paramod\rqm_qm_hold\WIDTH=s32'00000000000000000000000000000101 port_phase, 80 sinks
next_ph3[0]: driven by $paramod\rqm_qm_hold\WIDTH=s32'00000000000000000000000000000101 port_phase, 205 sinks
check_phase: the port phase and fill flags are kept apart from the pipeline's
```

On the run 18 netlist it fails with `phase_ports[0] is the same net as phase[0]` and the like for the other four bits. `scripts/check_tmr.py --top rqm_queue_manager` on run 21 finds the three control copies with 3,130 flops each (the five of `port_phase` sit in their own module and are not in that count) and 8 triplicated bits in `request_turn_reg` and `mismatch_hold_reg`.

## Checks seen failing

Each check added here was run once against a planted fault in a copy outside the repository. The first three plants went into `rqm_qm_control.v` of commit 1a10cf6. The next ones went into the RTL of commit e920c57 or the testbench of commit 454cc55, and the port phase check was run on the netlist of run 18.

| Check | Planted fault | Run | Result |
|---|---|---|---|
| slot check | pointer-table scrub write-back in phase 2 of the next step instead of phase 0 | scrub | FAIL, 9 slot-check errors in the three copies, first "scrub_pl read 4 cycles after its load" |
| room rule | `dequeue_busy` cleared in the cycle of the take of the last entry, not the cycle after | plain | FAIL, 57 room-rule errors within the first half of the run, first "dequeue for output 3 on a room sample of cycle 8317, last entry taken in cycle 8317"; the run was stopped there |
| collision case | `scrub_clean` tied high, so no write since the scrub read drops the write-back | collision | FAIL, 4 errors, first "dequeued frame is not queued" and "VOQ order broken" |
| port phase check | netlist of run 18, in which the port phase copy is merged with `phase` and `init_busy` | `rtl/qm/check_phase.py` | FAIL, "phase_ports[0] is the same net as phase[0]" and the same for the other four bits |
| hazard coverage | F2a trials all at an offset of 40 cycles, bubble trials 8 cycles later than planned | hazard | FAIL, "no expiry read a packet's info two slots after its enqueue" and "no dequeue followed an expiry of its head" |
| flag count | hold-off counter bypassed and `port_phase` left out of the compare, in `rqm_queue_manager.v` | inject | FAIL, "upset not counted once" after the `port_phase` upset (flagged 0) and "mismatch flag miscounted" after 200 cycles of `walk_tick` upsets (flagged 200) |

## Not done

- 120 MHz is not met. The committed RTL (run 21, commit e920c57) reaches 101.0, 104.6 and 100.9 MHz on seeds 1 to 3, the best figures so far, against 94.1 to 99.5 MHz for run 18. Routing is 76 to 85 % of every worst path. Each copy is spread over the die with no floorplan, every long-lived register pays the route to the state voter and back (about 4 ns), and the three seeds end on three unrelated paths between copies and voters. The next step is placement rather than logic: the three copies in regions with the voters and shared decoders between them and beside the blocks, as the floorplan plans it. That was not tried.
- The LUT budget is missed by 1,613 LUTs (21,613 against 20,000, run 21). The 518-bit mismatch compare took about 700 of them.
- Only the out-of-context flow was run. The whole-design synthesis, `make tmr` on it and the whole-design place and route were not run on this branch, and `make model` was not run again (`runs/model/README.md`). No injection campaign was run on this RTL, so the 11 uncounted long-lived flips of campaign 3 are shown counted only by the self-test's upsets of the same registers.
- A transient in a shared decoder is not masked. The scrub decoder can then hand the three copies one wrong corrected word, which is written back with check bits that match it, and the request decoder one wrong request. Both decoders hold no state, and the single-upset rule covers state only.
- An upset operation or write register reaches the next operations of its copy through that copy's own forwarding paths, so its ports can differ for several cycles (up to 6 in the self-test). The port voters outvote it throughout, but a second upset in another copy in that window is not masked.
- Operation, write, port, read and boundary registers and the decoder holds are not compared. A held request (`enqueue_r`, `freed_r` and their flags) can stay in a copy for longer than a slot, so its upset is outvoted without a count, although the register map exempts only registers rewritten within a slot.
- The flag's own registers (`differ_group`, `turn_differ`, `hold_differ` and `voter_mismatch`, 20 flops) are kept once. An upset there adds one count or hides one. Two upsets less than 64 cycles apart are counted once, by design.
- A request now reaches the copies one cycle later than before (four to seven cycles after its FIFO shows it), because the selected entries are registered ahead of the decoders.

## Self-test

`rtl/qm/sim/run.sh` builds the testbench with `QM_SELF_TEST` and runs it five times: the scrubber alone, the scrub and write collision case, the directed hazards, plain traffic, and the same traffic with upsets (`doc/queue_manager.rst`, Unit self-test). The figures below are from the unchanged copy of `make mutation-qm` on commit 454cc55, which took 12 min 49 s.

| Run | Enqueued | Sent | Expired | Result |
|---|---|---|---|---|
| scrub | | | | 4 corrected, reported with source and address, written back, PASS |
| collision | 4 | 4 | 0 | both flips reported, both write-backs dropped, frames in order, PASS |
| hazard | 44 | 22 | 22 | 6 packet-info hits of F2a on an expiry, 3 dequeues behind an expiry of their head, every due frame expired and every other sent, PASS |
| plain | 2,274 | 1,971 | 303 | every cell back, PASS |
| inject | 2,519 | 2,211 | 308 | copies back in step, every upset counted as required, every table word clean, every cell back, PASS |

The plain and inject runs enqueue other frames than with run 18 (2,268 and 2,346), because a request now reaches the copies a cycle later.

On the same commit `make lint` passes, and `make -C tb short JOBS=1 PARALLEL=1` gives `17 passed, 0 failed` with no known failure in 10 min 23 s, build included.

Cycles in which the upset copy differed from the other two at its state or ports, at the falling edges after the upset, and the pulses of `voter_mismatch` within 100 cycles:

| Upset register | Class | Copy | Cycles | Flagged |
|---|---|---|---|---|
| `free_head` | long-lived | b | 0 | 1 |
| `walk_tick` | long-lived | a | 0 | 1 |
| `m_vq` | operation | c | 2 | 0 |
| `m_pl` | operation | c | 5 | 0 |
| `w_pl_data` | write | a | 3 | 0 |
| `scrub_pl` | write | b | 6 | 0 |
| `plinks_r_a` | read | b | 0 | 0 |
| `pl_address_a_q` | port | c | 0 | 0 |
| `prefetch_cell` | long-lived | a | 0 | 1 |
| `list_data` | long-lived | b | 0 | 1 |
| `job_data` | long-lived | c | 0 | 1 |
| `last_cell` | long-lived | a | 0 | 1 |
| `port_phase` | port phase copy | b | 1 | 1 |

A long-lived register is repaired before the next sample. The read register upset is corrected by the copy's own decoder and never shows. Upsets in operation and write registers show for a few cycles, partly through the copy's own forwarding of its write registers into the next operations, and are outvoted throughout. None of them reached a long-lived next value in this run, so none was counted. The four long-lived registers that campaign 3 found uncounted (`prefetch_cell`, `list_data`, `job_data`, `last_cell`) are each counted once. An upset of `port_phase` shows at the ports for one cycle and is counted once.

Upsets outside the copies, and the counting rule:

| Upset | Flagged | Required |
|---|---|---|
| `request_turn_reg.copy_c` | 1 | 1 |
| `mismatch_hold_reg.copy_a` | 1 | 1 |
| `copy_b.walk_tick` set wrong at each of 200 falling edges in a row | 1 | 1 |
| `copy_c.free_count` twice, 80 cycles apart | 2 | 2 |

## Planted forwarding faults

Rows 7 to 12 of `tests/mutation/table.csv` tie one hazard path of `rqm_qm_control.v` low each, and `make mutation-qm` runs the self-test on every copy (`doc/verification.rst`, Planted bugs). The first run, on commit b290001, caught 4 rows. Rows 10 (F2a, `m_hit_pi`) and 11 (t3 bubble, `y_cancel`) escaped with the operation counts of the unchanged copy, because the plain and inject runs reached F2a on packet info once at most and the bubble never.

The F2a compare cannot match on a dequeue, because the scheduler sees a VOQ as non-empty only after the enqueue's VOQ write at t8, so a dequeue issues three slots after the enqueue at the earliest. It matches when the walk visits a packet two slots after the packet's enqueue. The packet must then be appended to the slot that the walk is visiting, and only a lead of 511 ticks files it there (slot t - 1 at tick t). A passed deadline files it in the slot of the current tick, which the walk has not loaded yet. The bubble needs a dequeue of a VOQ in the slot right after the walk's expiry of its head, which the plain run never arranges because it expires packets on stalled outputs. The hazard run does both with the tick held by the testbench (`doc/queue_manager.rst`, Unit self-test). Its F2a trials offset the enqueue of P from the walk load by 0 to 15 cycles, and 6 of the 16 reach the path. Its bubble trials let the dequeues on 0 to 5 cycles after the walk issues the expiry, and 3 of the 6 reach it.

The run on commit 454cc55 took 52 minutes on two jobs (`6 caught, 0 escaped, 0 errors`). The unchanged copy passed in 12 min 49 s, and each row took 11 to 14 minutes.

| Row | Path | Tied low | Outcome | First error |
|---|---|---|---|---|
| 9 | F1a | `y_vq_hit` | caught, hazard, plain and inject fail | hazard, 149.5 us, "dequeued frame is not queued" |
| 7 | F1b | `f1b_hit` | caught, plain and inject fail | plain, 92.8 us, "dequeued frame is not queued" |
| 10 | F2a | `m_hit_pi` | caught, hazard fails | hazard, 121.6 us, "dequeued frame is not queued" |
| 8 | F2b | `f2b_pl_hit` | caught, plain and inject fail | plain, 98.9 us, "dequeued frame is not queued" |
| 12 | F3 | `m_hit_sa[0]` | caught, plain and inject fail | plain, 183.3 us, "dequeued frame is not queued" |
| 11 | t3 bubble | `y_cancel` | caught, hazard fails | hazard, 149.4 us, "a due frame was sent" |

```
row 10 hazard: 121407000 F2a trials: expired 28, packet-info hits of an expiry 6
               121578000 ERROR dequeued frame is not queued
               FAIL 578 errors
row 11 hazard: 149353000 ERROR a due frame was sent
```

Row 10 reads stale packet info for P, whose deadline has passed, so the walk expires P early into the wrong VOQ (28 expired after the F2a trials against 16). Row 11 dequeues a head that the expiry ahead has taken, so the frame is sent as well as expired. The plain and inject runs still pass with either fault, so the hazard run alone catches both rows. It also catches row 9.

## Expiry behind a walk load

`wheel_enqueue` (seed 321) on commit bdc42ea counted more expiries than frames queued and not sent and freed 2,176 cells twice. A probe build of the top-level testbench, kept outside the repository, logged every operation of copy a at t8 and every timer-link and slot-table write. A replay of that log against reference slot lists found every list consistent up to 6,236.475 us, where the walk visited a packet that was in no slot. The four operations before it, at t8:

```
6236.253 us  walk load, W 3391 (slot 319), cursor 7227, the slot's only packet
6236.297 us  dequeue 7227 for output 3, cursor moved to 7227's stale next link 7423, walk ends, W 3392
6236.342 us  walk load, slot 320, valid
6236.386 us  expiry 7423, live, not due (deadline 3903 at tick 3902), cursor moved to 7423's next link, 0
6236.475 us  expiry 0, live, due (deadline 2857); cell 0 had left VOQ 0 at 4174.564 us
```

The walk was 511 ticks behind the tick after the 13,100 level-1 packets, so its slots held the packets of the next revolution, which the dequeues of output 3 were taking. The expiry at 6,236.386 us was issued while the first load's cursor was loaded and took its packet from that cursor at t1. The dequeue had ended the cursor at t8, but the second load filled it again before the expiry's t5, so the expiry stayed live, visited 7423 and overwrote the new cursor with 0. The expiry of cell 0 then decremented VOQ 0 below zero, and output 0 dequeued cell 0 about 2,200 times until the end of the run, each time freeing it and expiring the frame at the framer. This happened once in the run. It needs the walk at least two ticks behind and a dequeue of the only packet of the slot just loaded, with no other operation wanting a slot between the two walk loads. An earlier form of the case, with output 3 disabled over SPI after go, missed that coincidence by timing alone. The cascade has the same hazard behind a cascade load when it is a level-1 slot behind.

An expiry or cascade whose operation ahead is a live load of its own cursor now becomes a bubble at t5, and it moves no cursor (`m_reloaded` in `rqm_qm_control.v`, commit 77fad41). Such an operation always read the ended cursor, because the load took place after its t1.

| Run | RTL | WHEEL_EXPIRED | FRAMER_EXPIRED | EXPIRED | queued less sent | FREE_CELLS | USED_CELLS |
|---|---|---|---|---|---|---|---|
| `make -C tb run NAMES=wheel_enqueue` | bdc42ea | 14,366 | 5,318 | 19,470 | 17,604 | 18,424 | 30,752 |
| the same | 77fad41 | 14,365 | 3,239 | 17,604 | 17,604 | 16,248 | 136 |

EXPIRED differs from the sum before the mend because it was read 79 and 89 us before the other two while the loop was still expiring frames. With the mend, the replay of the probe log finds no slot, link or free-list error in the whole run, and the count lines of the checker pass. The case still fails on the overflows (16, 20, 18, 20), the 54 lost class-0 frames and the class-0 latency (86.444 us), and now also on `EXPIRED is 17604 but 17624 frames could not meet their deadline`: 20 of the 74 frames lost in the overflows were for the disabled output 3, and the doubled count had hidden that line.

The hazard run of the unit self-test has eight new trials in which the walk is three ticks behind and the dequeue of P, alone in its slot, is let on near the walk load (`doc/queue_manager.rst`, Unit self-test). A monitor of queue membership by the operations at t8 fails any dequeue of a packet that is not queued and any expiry visit of a packet that is not queued or outside the walked slot.

| Run | RTL | Result |
|---|---|---|
| `+hazard` | bdc42ea | `FAIL 12 errors`, first "expiry visit of a packet that is not queued" and "expiry visit outside the walked slot" at 211.657 us, 12 expiries right behind a walk load |
| `+hazard` | 77fad41 | PASS, 6 expiries right behind a walk load, 8 of 8 P sent, 30 expired, every cell back |
| `rtl/qm/sim/run.sh` | 77fad41 | all five runs PASS in 4 min 18 s (plain 2,278 enqueued, 1,970 sent, 308 expired; inject 2,528, 2,225, 303) |

The pipeline model could not reach the hazard with the walk at most one tick behind. With `MAX_LAG` 2 and the new rule `RELOAD_BUBBLE` switched off it fails in 8 s with `walk cursor loaded after the first read` after walk load, dequeue, walk load, tick and expiry. With the rule on, `make model` passes with 10,972,240 states in 239 s on two threads for `qm_pipeline` (4,433,131 in 144 s before) and 1,293,409 states in 56 s for `qm_protocol`, and `make -C model mutants` fails all eleven copies in 3 min 11 s. With `CASCADE_LAG` 1 the cascade form fails in 4 s with `cascade cursor loaded after the first read` when the rule is off for the cascade only, and the model passes with 24,156,685 states in 349 s on three threads. That is over the 300 s limit, so `CASCADE_LAG` stays 0 and the cascade form is covered by that run by hand only.

`make lint` passes and `make -C tb short PARALLEL=3 JOBS=3` ends with `19 passed, 0 failed` and 4 known failures in 2 min 57 s. Not run: the out-of-context synthesis and place and route of the unit (the mend adds a compare of three operation registers to the t5 cursor logic and to the t1 first-read choice), `make mutation-qm`, `make -C tb full` and the netlist runs, and a self-test trial of the cascade form.

## Scheduler runs

Two faults of the schedulers were found with top-level inputs and are fixed in commits a841b7e and b670a51. Commit 91c6711 then takes the request take off the load enables of the held entries, which was the worst path of the unit out of context on main.

### Cause and fix

- One input pointer per output served both classes. `rr_input` was set to the served input plus one at every dequeue of either class, so after each class-0 dequeue of input 3 the class-1 scan of output 0 started again at input 0 and input 1 won every time. Each output and class now has its own pointer (`rr_input` 8 to 16 bits).
- The issue choice rotated over four sources, and only an idle source passed its turn. With the cascade, the walk and the dequeues of other outputs all busy, enqueue had one slot in four, 5.625 M/s against the 5.95 M/s of minimum frames on four ports, and the receive FIFOs overflowed. The rotation now has three turns (enqueue, dequeue, wheel), and the wheel turn alternates between the cascade and the walk through `rr_wheel`. A source with work waits two slots at most, so enqueue and dequeue each get at least 7.5 M/s whatever the wheel does (`doc/queue_manager.rst`, Pipeline). The voted state grows from 513 to 522 bits a copy and the mismatch compare from 518 to 527.
- The enqueue and free entries of a port were loaded only when they were also to be held, so the take of the same cycle drove the load enables of all 360 entry bits of a copy. On main (commit a3402eb) that net, from `init_busy` through the phase decode and the take, was the worst path on three seeds out of three. The entries are read only while held, so they are now loaded at every turn of a valid port, and only the held flags wait for the take.

The other rotations (enqueue over the inputs, dequeue over the outputs, splices over nine sources and pops over the ports) each serve one kind of request and are set only by their own issue, so none of them shares a pointer in this way.

### Before and after

`tests/cases/qm_sched_rotation.scn` and `tests/cases/qm_sched_wheel.scn` were run by hand with `tb/run_case.sh`, and `full_rate` the same way. The a3402eb runs used the same lines under other case names. The split of output 0 between inputs is counted from `tx0.log` by the input port in each frame's source address, over the first 150 us of output. The class-0 wait is the time from the last byte of a frame at input p to its last byte at output p, for the frames after the fill, matched in order. On a3402eb a lost frame moves that match by one frame time (0.67 us), for up to 21 frames a port.

| Case | Figure | a3402eb | 91c6711 |
|---|---|---|---|
| qm_sched_rotation, seed 7 | class-1 frames of input 1 and input 2 on output 0 in 150 us | 112 and 2 | 57 and 57 |
| | class-0 frames of input 3 in the same time | 110 | 110 |
| | checker | PASS | PASS |
| qm_sched_wheel, seed 11 | receive FIFO overflows, ports 0 to 3 | 17, 21, 17, 17 | 0, 0, 0, 0 |
| | frames queued of 7,600 a port | 7,583, 7,579, 7,583, 7,583 | 7,600 each |
| | class-0 wait on outputs 0 to 2 | up to 91.3, 91.4, 91.5 us | up to 2.49, 2.27, 2.35 us |
| | checker | FAIL (overflow and queued counts) | PASS |
| full_rate, seed 151 | frames in | 11,876 at 5.952 M/s | 11,876 at 5.952 M/s |
| | queue manager slots, steady window and worst microsecond | 56.8 % and 87.0 % (release) | 56.8 % and 87.0 % |
| | checker | PASS (release) | PASS |

```
qm_sched_wheel on a3402eb:
  FAIL: port 1 overflow count is 21, expected 0
  FAIL: port 1 queued count is 7579, expected 7600
  FAIL: queued frames plus NO_CELL is 30328, expected 30400
qm_sched_wheel on 91c6711:
  note: queue manager: about 73860 pointer operations, 14.44 M/s over the run, 64 % of the 22.5 M/s schedule
  note: 13009 frames out, 0 must deliver, 17375 must expire, 0 with an open sync verdict
PASS qm_sched_wheel
full_rate on 91c6711:
  note: queue manager: 12.78 M operations/s in the same window, 56.8 % of the slots, worst 1 us 87.0 %; over the whole run 39.2 %, worst 1 us 87.0 %
PASS full_rate
```

In `qm_sched_wheel` on 91c6711 the 13,072 packets with deadline tick 2,304 (13,060 of the fill and 12 class-0 frames) sat in level-1 slot 9. A testbench build with a print of the used-cell count, the tick, the walk tick and the cascade boundary every 50 us (not committed) shows the cascade on that slot from tick 2,048 to about tick 3,440, 1,136 ticks past its first tick, and the walk held on level-0 slot 2,304 from tick 2,305 to about 2,800. The used cells fell from 13,790 at the deadline (3,685 us of simulation time) to the 136 prefetched cells between 5,850 and 5,900 us, 2.2 ms after the deadline. This figure was not taken on a3402eb.

### Out of context

Three seeds of each tree were placed side by side, one thread each, with `rtl/qm/ooc.sh` at 120 MHz. Main had not been timed alone since run 21 (commit e920c57). Its later registered take (commit 72ca970) put the take on the load enables described above.

| Run | RTL | LUT4 + CCU2C | FFs | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| main | commit a3402eb | 21,221 + 554 | 11,094 | 90.21 MHz | 90.04 MHz | 89.73 MHz |
| 22 | per-class pointers and three-turn rotation (commit b670a51) | 21,195 + 554 | 11,121 | 83.44 MHz | 100.95 MHz | 91.81 MHz |
| 23 | run 22 with the entries loaded at every turn (commit 91c6711) | 21,108 + 554 | 11,121 | 104.77 MHz | 103.27 MHz | 103.18 MHz |

| Run | Critical path | Logic + routing | Delay |
|---|---|---|---|
| main, seeds 1 to 3 | `init_busy` of one copy through the phase decode and the take into the load enable of `enqueue_r` | 1.48 + 9.61 to 9.67 ns | 11.09 to 11.15 ns |
| 22, seed 1 | the same path, 6 LUTs | 1.48 + 10.51 ns | 11.98 ns |
| 22, seed 2 | the same path | 1.48 + 8.43 ns | 9.91 ns |
| 22, seed 3 | the same path into `freed_r` | 1.48 + 9.42 ns | 10.89 ns |
| 23, seed 1 | `copy_a.init_address` through the state voter and the fill-end compare into `copy_c.port_phase` | 1.84 + 7.71 ns | 9.55 ns |
| 23, seed 2 | `copy_a.rr_enqueue` through the state voter, the enqueue rotation and the issue choice into `copy_a.issue_kind_q`, 9 LUTs | 1.84 + 7.85 ns | 9.68 ns |
| 23, seed 3 | `copy_a.init_busy` into the write data of the VOQ distributed RAM | 1.48 + 8.22 ns | 9.69 ns |

Run 22 changes the issue choice and the schedulers, which lie on none of the worst paths, and moves the placement. Run 23 ends on the paths of run 21, at 103.2 to 104.8 MHz against 100.9 to 104.6 MHz there. A control copy has 5,655 LUT4, 181 CCU2C and 3,147 flops in run 23 (5,695, 181 and 3,138 on main), and `rtl/qm/check_phase.py` passes.

```
ERROR: Max frequency for clock 'clk': 104.77 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 103.27 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 103.18 MHz (FAIL at 120.00 MHz)
```

### Checks seen failing

| Check | Planted fault | Run | Result |
|---|---|---|---|
| share and class rotation rules | the RTL of a3402eb with the two rules added | plain | FAIL, 159 class rotation errors (53 in each copy), first "input 2 of output 0 class 1 passed over 4 times" at 96.5 us, and 9 share rule errors, "enqueue passed over at 3 choices in a row" at 164.6 us |
| early-expiry check | `exp_due` without its sign test, so a packet not yet due expires | hazard | FAIL, 8 errors, first "a frame expired at or before its deadline tick" at 91.8 us |
| lag run | the cascade's raise also sets a deadline 512 ticks or more ahead to the tick | lag and plain | lag FAIL, 27 errors: the 24 long-lead frames expired at or before their deadline (first at 320.2 us), none sent and none cascaded early. Plain PASS, because no cascade there lags |

### Self-test, planted faults and the other checks on 91c6711

| Run | Enqueued | Sent | Expired | Result |
|---|---|---|---|---|
| scrub | | | | PASS |
| collision | 4 | 4 | 0 | PASS |
| hazard | 44 | 22 | 22 | 6 F2a hits, 3 bubbles, PASS |
| lag | 624 | 24 | 600 | cascade of the full slot ended at tick 2,557 (1,021 past its first tick), walk tick then 1,613, 24 early cascades, PASS |
| plain | 2,282 | 1,957 | 325 | PASS |
| inject | 2,517 | 2,205 | 312 | every upset counted as before, PASS |

`rtl/qm/sim/run.sh` took 5 min 36 s. `make mutation-qm` ended with `6 caught, 0 escaped, 0 errors` in 21 min 22 s on two jobs.

| Row | Path | Runs that fail | First error |
|---|---|---|---|
| 7 | F1b | plain, inject | plain, 94.3 us, "dequeued frame is not queued" |
| 8 | F2b | plain, inject | plain, 96.9 us, "dequeued frame is not queued" |
| 9 | F1a | hazard, plain, inject | hazard, 149.5 us, "dequeued frame is not queued" |
| 10 | F2a | hazard | hazard, 91.8 us, "a frame expired at or before its deadline tick" |
| 11 | t3 bubble | hazard | hazard, 149.4 us, "a due frame was sent" |
| 12 | F3 | lag, plain, inject | lag, 432.6 us, "a due frame was sent" |

On the same commit `make lint` passes, `make -C tb short PARALLEL=2 JOBS=2` gives `18 passed, 0 failed` in 3 min 48 s, and `make tmr` passes on the whole-design netlist (key b77ab48229124095, 55,313 LUT4 and 2,338 CCU2C in all), with the three control copies at 3,147 flops each and 8,500 triplicated bits in 25,500 of 48,598 flops. `scripts/inject_targets.py` on that netlist puts the 51 new flops (`rr_input` bits 8 to 15 and `rr_wheel`, three copies) in `qm_long_lived`, which holds 1,605 targets. `make model` and the model mutants are in `runs/model/README.md`.

### Not done

- 120 MHz is not met out of context (104.77 MHz at best), and the whole design was not placed and routed.
- No injection campaign was run on this RTL.
- The two new cases are not in the short, long or full lists of `tb/Makefile`.
- The lag of the walk and the cascade is bounded here for one full level-1 slot only (`doc/specification.rst`, Time base and timing wheel). No general bound is proved. A cascade more than 1,455 ticks behind its slot lets long-lived packets reach level 0 early, and the walk then visits each of them once a revolution until its deadline, which adds to its own lag.
- A dequeue needs a free entry of the walker queue, which the expiry walk also takes, so the dequeue share holds in slots, not in walker entries.

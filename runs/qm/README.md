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

Run 6 registers the egress schedulers' results and the splice choice a cycle ahead of their use and moves the middle-of-VOQ test of an expiry to t7. The worst path is now a second-read address at t5. Run 7 was the attempt at it described under "Not done", and was dropped. Seeds 2 and 3 of run 6 were placed side by side at the end.

Report lines of run 6:

```
Info: Max frequency for clock 'clk': 82.04 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copy_a.m_hit_pi_TRELLIS_FF_Q.Q
Info:      setup  0.20 12.19 Source slots.memory.0.1.ADA6
```
## Resources against the budget

The budget is about 13,000 LUTs for the queue manager and 7,000 for the wheel and expiry unlink, 20,000 together, and about 128 EBRs. The EBR count is met exactly (20 + 35 + 35 + 35 pointer-table blocks and 3 slot-table blocks). The LUT count is not, and the pipeline work made it no better.

| | Run 3 | Run 6 |
|---|---|---|
| LUT4 per control copy | 6,827 | 7,989 |
| CCU2C per control copy | 131 | 135 |
| state bits per copy | 1,739 | 1,942 |
| read registers per copy | 0 | 450 |
| voters, mismatch compare, request decoders | 7,631 | 4,458 |
| total LUT4 + CCU2C | 28,505 | 28,830 |

Limiting the mismatch compare to 106 long-lived registers saved about 3,100 LUTs outside the copies. The three pipeline stages, the held write registers and the forwarding multiplexers cost about 1,160 LUT4 in each copy, three times over. About 1,700 LUT4 of each copy are its 13 table decoders, and about 2,000 are the hold and load multiplexers of its voted registers. No multiplier or modulo is left, and the counters keep the widths of their ranges.

## Three copies in the netlist

The copies are instances `copy_a`, `copy_b` and `copy_c` of `rqm_qm_control` with keep_hierarchy. Yosys keeps the module once and counts it three times in the hierarchy. In run 6 each copy holds 1,942 voted state bits and 450 read registers, and the flop total is 3 x 2,392 + 1 = 7,177.

## Not done

- 120 MHz is not met, and neither is 90 MHz. Run 6 reaches 82.0, 82.3 and 80.2 MHz on seeds 1, 2 and 3. On every seed the worst path is a second-read address of the middle op at t5, which goes through the F2b multiplexer, the choice by kind and phase and the port voter to a block RAM (12.2 to 12.5 ns, about 3 ns of it the route to the block). On seed 1 the cascade's deadline compare lies on it too. The next step is to work out every second-read address at t4 into a register of each copy, from both candidates (the decoded entry and the write registers being loaded), so that at t5 only a two-input choice by the F2b hit and the voter stand in front of the port. A first try that wrote the two compares side by side (run 7) was folded back into one compare behind the multiplexer by synthesis and lost 4 MHz, so it was not kept.
- The LUT budget is not met. The next steps in order of gain are to leave the pipeline and write registers unvoted in each copy, since they are rewritten within a slot and only the copy that holds an upset one goes wrong until then (about 1,000 voter LUTs and part of the hold multiplexers, a change to the triplication rule that needs review), and to share one scrub decoder per table among the copies behind the voter (about 600 LUTs, also a change to the rule that each copy decodes its own reads).
- Only the flows above were run. No placement into the three regions was tried, and the whole-design run record is not updated.

## Self-test

`rtl/qm/sim/run.sh` runs the Icarus testbench three times: the scrubber alone with one upset in each 16K table (all four corrected, reported with source and address and written back), plain traffic, and the same traffic with one upset in each control copy and two table upsets. With the run 6 RTL:

| Run | Enqueued | Sent | Expired | Cascades | Result |
|---|---|---|---|---|---|
| scrub | | | | | 4 corrected, written back, PASS |
| plain | 2,271 | 2,009 | 262 | 80 | every cell back, PASS |
| inject | 2,621 | 2,335 | 286 | 91 | copies repaired, 2 flagged, both table upsets corrected, every cell back, PASS |

The injection run now checks that the three copies hold the same state two cycles after each copy upset, and that the mismatch flag saw the upsets of `free_head` and `walk_tick`. The upset of `y_vq` in copy c is repaired but not flagged, as the mismatch compare leaves pipeline registers out. A copy of the control with the packet-links write-back switched off fails the scrubber run with "a corrected word was not written back".

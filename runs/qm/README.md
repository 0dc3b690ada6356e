# Queue manager out of context

`rtl/qm/ooc.sh` synthesizes `rqm_queue_manager` alone with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`, seed 1. The target is 120 MHz, a third above the 90 MHz qm_clk. The wheel, the expiry unlink and the schedulers share the control copies with the queue manager, so the unit is timed as one.

## Runs

| Run | Change | LUT4 + CCU2C | FFs | DP16KD | DPR16X4 | Fmax |
|---|---|---|---|---|---|---|
| 1 | first complete RTL | 41,518 + 543 | 5,167 | 128 | 156 | 35.1 MHz |
| 2 | request decoders shared, port selections as multiplexers, splice rotation without a modulo, issue choice registered at phase 2 | 28,169 + 393 | 5,218 | 128 | 156 | 53.7 MHz |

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

## Resources against the budget

The budget is about 13,000 LUTs for the queue manager and 7,000 for the wheel and expiry unlink, 20,000 together, and about 128 EBRs. The EBR count is met exactly (20 + 35 + 35 + 35 pointer-table blocks and 3 slot-table blocks). The LUT count is not: run 2 uses about 28,600, of which each control copy takes 6,846 LUT4 and 131 CCU2C, and the voters, the shared request decoders and the mismatch tree take 7,631 LUT4. Each copy holds 1,739 state bits, most of them pipeline registers that the triplication rule covers, and has its own 13 table decoders.

## Three copies in the netlist

The copies are instances `copy_a`, `copy_b` and `copy_c` of `rqm_qm_control` with keep_hierarchy. Yosys keeps the module once and counts it three times in the hierarchy, which gives the flop total 3 x 1,739 + 1 = 5,218:

```
=== design hierarchy ===
    34395 rqm_queue_manager
     8774 $paramod$...\rqm_qm_control
     5218   TRELLIS_FF
```

## Not done

- Neither run meets 120 MHz, nor 90 MHz. The four-cycle slot leaves every read one cycle for the block RAM, the decoder of each copy and the use of the word, and the voter sits in front of every RAM address. Closing the gap needs the decoded word registered before use, which moves the second reads and the writes of the schedule by one cycle, and the per-phase RAM address multiplexers computed one cycle early. That is the next step, and the pipeline model has to be run again with it.
- Only seed 1 was run.

## Self-test

`rtl/qm/sim/run.sh` runs the Icarus testbench three times: the scrubber alone with one upset in each 16K table (all four corrected, reported with source and address and written back), plain traffic (2,296 frames enqueued, 2,017 sent, 279 expired, 99 cascades, every cell back at the end), and the same traffic with one upset in each control copy and two table upsets (2,630 frames, 2,341 sent, 289 expired, the copies repaired, both table upsets corrected and reported, every cell back). A copy of the control with the packet-links write-back switched off fails the scrubber run with "a corrected word was not written back".

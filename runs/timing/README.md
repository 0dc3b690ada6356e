# Timing and register units, out of context

`rtl/timing/ooc.sh` synthesizes each unit alone with `synth_ecp5 -nowidelut`, checks with `scripts/check_tmr.py` that every triplicated register kept three separate flops, and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`. A pre-pack script sets the targets, a third above the running clocks: qm_clk 120 MHz, sys_clk 167 MHz, and bx_clk 55 MHz for the 40.079 MHz bunch clock. The script fails when a routed clock misses its target.

## Result, seed 1

| Unit | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | qm_clk | bx_clk | sys_clk |
|---|---|---|---|---|---|---|---|---|
| rqm_timing_receiver | 782 | 34 | 1,023 | 0 | 0 | 248.14 MHz | 129.25 MHz | |
| rqm_time_base | 350 | 36 | 297 | 0 | 0 | 147.25 MHz | 315.76 MHz | |
| rqm_throttle | 36 | 14 | 3 | 0 | 0 | 399.36 MHz | | |
| rqm_trigger_history (05c31e5) | 901 | 12 | 860 | 4 | 12 | 184.54 MHz | 68.97 MHz | 185.80 MHz |
| rqm_registers | 4,636 | 118 | 1,827 | 0 | 10 | 123.73 MHz | | |

Every triplicated register survives synthesis. The check counts 338 triplicated bits in the receiver (1,014 of 1,023 flops), 96 in the time base, 1 in the throttle, 114 in the history (140 in 420 of 860 flops at 05c31e5) and 549 in the register bus (1,647 of 1,827 flops), with three flops each. The other flops are the check requests, pipeline and RAM output registers of the history, the read path of the register bus and the synchronizer stages of the common crossings.

From the logs:

```
rqm_trigger_history: Max frequency for clock 'sys_clk': 150.60 MHz (FAIL at 167.00 MHz)
rqm_trigger_history at 05c31e5: Max frequency for clock 'sys_clk': 185.80 MHz (PASS at 167.00 MHz)
rqm_registers:       Max frequency for clock 'qm_clk': 123.73 MHz (PASS at 120.00 MHz)
rqm_time_base:       Max frequency for clock 'qm_clk': 147.25 MHz (PASS at 120.00 MHz)
```

The receiver, time base and throttle come to 1,168 LUT4 and 84 CCU2C against the 1,400 LUTs of their budget. The register bus alone uses 4,636 LUT4, well above its share of the 3,000 LUTs for the scrubbers, register bus and upset log.

We ran `UNITS="rqm_timing_receiver rqm_time_base rqm_throttle" rtl/timing/ooc.sh` again on commit 09855dd, whose timing sources are those of the branch point 5a74c09, and got the figures of the table. The script's bx_clk target is 55 MHz, above the 53 MHz that a third over 40.079 MHz asks for. `rtl/timing/sim/run.sh` passes on the same sources, and its three planted faults are caught.

After merging main (commit cf04e02), which brings a new event counter into the receiver, the same run gave the figures below. The three units come to 1,220 TRELLIS_COMB against the 1,400 line, and every clock is met. The unit tests were not run again on the merged sources.

| Unit | TRELLIS_COMB | FF | Triplicated bits | qm_clk | bx_clk |
|---|---|---|---|---|---|
| rqm_timing_receiver | 710 | 711 | 234 | 251.19 MHz | 167.03 MHz |
| rqm_time_base | 436 | 297 | 96 | 147.25 MHz | 315.76 MHz |
| rqm_throttle | 74 | 3 | 1 | 399.36 MHz | |

## Runs that failed

**Time base, 113.07 MHz.** The step decision waited for the carry out of the 32-bit phase adder, and the 32-bit increment of T then waited for the step, two carry chains in series. We compute T + 1 in parallel and let the step only select it. 147.25 MHz.

**History check port, 100.08 MHz at sys_clk.** The verdict decoded both banks' words with a full SEC-DED decoder for the trusted bit and then compared all 34 bits in a chain, 16 LUT levels after the RAM output register. The RAM's clock-to-output is 4.1 ns, so the cycle after the read has room for one LUT level and no more. We keep three copies of the trusted flag in the entry (29 + 7 bits, still two blocks a bank) and vote them without a decoder, compare bit pairs in that one level, and reduce the pairs with a tree of kept two-level nodes, because the mapper otherwise folded the tree into a chain. The verdict is a single LUT behind the trees, with everything else prepared a level earlier.

| Change | sys_clk |
|---|---|
| decoder per bank, chained compare | 100.08 MHz |
| trusted flag in three copies, no decoder | 127.28 MHz |
| pair compare behind the RAM | 146.31 MHz |
| kept tree of nodes | 142.19 MHz |
| one-level verdict from kept terms | 150.60 MHz |
| one copy for four parsers, RAM output registered, tree over two stages (05c31e5) | 185.80 MHz |

At 150.60 MHz the path was the RAM-to-pair register in the first cycle and five tree levels with 0.6 to 1.4 ns of routing each in the second. The fixed three-cycle latency left no room for more stages. The four parsers now share one copy: each check waits in a request register for a rotating slot, and the result comes 6 to 9 cycles after it. That leaves room to register the RAM output, compare pairs in the next stage and reduce them in groups of four and then five groups. The sys_clk path is now the RAM's 4.26 ns clock-to-output and 1.12 ns of routing into its register. The unit went from 1,800 to 901 LUT4, 27 to 12 TRELLIS_DPR16X4 (the upset reports cross as 12 bits instead of 31) and 16 to 4 DP16KD. The parser record `runs/ingress/README.md` has the breakdown.

**Register bus, 72.16 MHz.** The port counter read used `port_counters[32*(11*p + n) +: 32]`, which yosys built from a DSP multiplier and a 1,408-bit shifter. The read value was also selected in the cycle the SPI header completed, from the voted address. We select the port counters with constant indices, copy the address to a plain register first and select in the next cycle, decode the RC addresses with the header, copy the decoded log head every cycle, and store the class bounds as written, clamping them on the way out rather than behind the SPI shift register.

| Change | qm_clk |
|---|---|
| multiplier and shifter | 72.16 MHz |
| constant indices | 89.90 MHz |
| read path not triplicated | 108.40 MHz |
| RC addresses decoded with the header | 109.89 MHz |
| decoded log head copied | 117.38 MHz |
| three-stage read | 119.10 MHz |
| bounds clamped on the way out | 121.88 MHz |
| each half of the map selected on its own | 123.73 MHz |

The seed 2 run of the second-to-last version reached only 118.91 MHz, which is why the last change was made.

## Not met or not checked

- The history's sys_clk missed 167 MHz (150.60 MHz) until commit 05c31e5, which reaches 185.80 MHz on seed 1. Seed 2 at 05c31e5 gives 177.27 MHz (sys_clk), 69.18 MHz (bx_clk) and 161.29 MHz (qm_clk).
- The register bus is over its LUT share. In a test synthesis the 44 port counters' read multiplexer took about 1,570 LUT4 and the mismatch outputs of its triplicated registers about 950.
- The register bus meets 120 MHz by 3 to 6%, so a denser neighbourhood in the full design may still miss it.
- Only seed 1 was run for all five units. Seed 2 was run for three of them:

| Unit | qm_clk | bx_clk | sys_clk |
|---|---|---|---|
| rqm_time_base | 153.40 MHz | 309.89 MHz | |
| rqm_trigger_history, before 05c31e5 | 166.11 MHz | 63.24 MHz | 155.45 MHz, target 167 |
| rqm_registers | 127.34 MHz | | |

- No hold check is reported out of context, and the crossings' routed delays are left to the full design.

## History with the triplicated check engine

`UNITS=rqm_trigger_history rtl/timing/ooc.sh`, seed 1, on commit 0fb4e92, after the check engine, the short-epoch flag and the parser check fields were added. The sys_clk side now misses its 167 MHz target.

| Unit | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | qm_clk | bx_clk | sys_clk |
|---|---|---|---|---|---|---|---|---|
| rqm_trigger_history (0fb4e92) | 1,900 | 12 | 1,470 | 4 | 12 | 165.43 MHz | 69.78 MHz | 163.77 MHz |

```
total 439 triplicated bits in 1317 of 1470 flops
Max frequency for clock 'sys_clk': 163.77 MHz (FAIL at 167.00 MHz)
FAIL: rqm_trigger_history misses a clock target
```

The worst path starts at a voted flop of stage D, runs through the three levels of the word distance tree and ends in the next-state LUT of the triplicated stage E register (1.48 ns logic, 4.63 ns routing, 6.11 ns). Against 05c31e5 the path gained the voter at the stage D output and the reset select in front of the stage E copies. The verdict, pair and group bits need no reset. The unit still runs 31 % above the 125 MHz of sys_clk.

We then tied the reset of the stage C, D and E comparison registers low and kept the reset only on the valid bits of stage E. The same run on the commit that adds this paragraph gave:

| Unit | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | qm_clk | bx_clk | sys_clk |
|---|---|---|---|---|---|---|---|---|
| rqm_trigger_history, no reset on the comparison registers | 1,815 | 12 | 1,461 | 4 | 12 | 194.55 MHz | 70.30 MHz | 175.81 MHz |

```
total 439 triplicated bits in 1317 of 1461 flops
Max frequency for clock 'sys_clk': 175.81 MHz (PASS at 167.00 MHz)
```

Only seed 1 was run for either version.


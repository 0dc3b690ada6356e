# Egress units out of context

`rtl/egress/ooc.sh` synthesizes each unit with Yosys 0.69 (`synth_ecp5 -nowidelut`), counts the flops of the three copies of every voted register, and places and routes the unit with nextpnr-ecp5 0.11 (`--out-of-context --85k --package CABGA554 --speed 8 --placer static --freq 167 --seed 1 --threads 1`). Outputs go to `build/egress/ooc/`.

## Final run, seed 1

| Unit | LUT4 | CCU2C | TRELLIS_COMB | Flops | Triplicated flops | DP16KD | Fmax |
|---|---|---|---|---|---|---|---|
| rqm_egress_reader | 861 | 75 | 1,053 | 547 | 450 (3 x 150) | 0 | 172.53 MHz |
| rqm_transmit_fifo | 188 | 25 | 260 | 170 | 93 (3 x 31) | 1 | 201.69 MHz |
| rqm_framer | 227 | 22 | 281 | 313 | 120 (3 x 40) | 0 | 186.19 MHz |
| rqm_egress, one output | 1,252 | 122 | 1,566 | 1,030 | 663 (3 x 221) | 1 | 170.50 MHz |

```
rqm_egress: LUT4 1252, CCU2C 122, TRELLIS_COMB 1566, TRELLIS_FF 1030 (663 triplicated), DP16KD 1, Fmax 170.50 MHz
PASS: egress units keep every triplicated flop and meet 167 MHz alone
```

The whole output placed from the same netlist with seeds 2, 3 and 4 gave 167.08, 165.07 and 168.27 MHz, so seed 3 misses 167 MHz by 1.2 %. Every run is well above the 125 MHz of sys_clk.

Every copy of every triplicated register survives synthesis. The synthesized netlist has exactly three times the bits of the voted bundles as flops whose names carry `copy_a`, `copy_b` or `copy_c`.

## How the units got there

The first version kept the frame information in a two-entry voted FIFO between reader and framer. It took 1,883 LUT4 and 147 CCU2C for one output in synthesis and was not placed. Each later step removed a long path or a block of voted bits. Fmax is for seed 1.

| Change | Reader | FIFO | Framer | Output |
|---|---|---|---|---|
| frame information held in the reader until the framer takes it | 148.0 MHz | 123.7 MHz | 136.0 MHz | 114.8 MHz, 1,471 COMB |
| registered SRAM request and FIFO ready, flags for the kind of the next return | 155.3 MHz | 132.7 MHz | 177.2 MHz | not run |
| lane count and its flags kept in the FIFO, request from the present state | 176.6 MHz | 193.5 MHz | 177.2 MHz | 135.2 MHz |
| sums only selected by the enables, error mark kept with the frame data, bit tests for the last word, 41 L in two one-adder steps | 160.1 MHz | 201.7 MHz | 180.3 MHz | 167.4 MHz |
| last word known a request ahead | 177.8 MHz | 201.7 MHz | 180.3 MHz | 163.1 MHz |
| error mark in one LUT, byte counter without its zero branch | 167.9 MHz | 201.7 MHz | 186.2 MHz | 158.5 MHz, 1,587 COMB |
| word and byte counts stepped by their events, not by the state | 172.5 MHz | 201.7 MHz | 186.2 MHz | 170.5 MHz, 1,566 COMB |

Rows five and six have shorter paths than row four but worse placements of the whole output, so the figure moves by several MHz from run to run. Their worst path went from the reader's state through the descriptor-return and grant decode into the byte counter, seven LUT levels of which two are the vote and the reset multiplexer of `rqm_tmr_reg`. The last row takes the state decode out of that path.

## Unit testbench

`rtl/egress/sim/run.sh` runs 20 cases of `rqm_egress_tb` in Icarus Verilog 13: eight scenarios with two seeds each and four more with T wrapping past 2^32 or a read latency of 15 cycles. Scenario 5 flipped 1,147 and 1,199 single bits in copies of the voted registers, every flip was reported by `voter_mismatch`, and every frame, free request and count came out as without upsets. The starved count matters in scenario 1 only, where the source never holds back an entry.

```
pass: scenario 0 seed 1 latency 7: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 9351 starved, 225903 cycles
pass: scenario 0 seed 2 latency 12: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 26800 starved, 182878 cycles
pass: scenario 1 seed 1 latency 7: 150 packets, 150 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 12660 cycles
pass: scenario 1 seed 2 latency 12: 150 packets, 150 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 12688 cycles
pass: scenario 2 seed 1 latency 7: 150 packets, 67 sent, 83 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 25491 starved, 82374 cycles
pass: scenario 2 seed 2 latency 12: 150 packets, 54 sent, 96 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 58730 starved, 131612 cycles
pass: scenario 3 seed 1 latency 7: 120 packets, 63 sent, 0 expired, 57 uncorrectable, 94 list corrected, 26 list uncorrectable, 0 upsets, 0 mismatches, 13636 starved, 120195 cycles
pass: scenario 3 seed 2 latency 12: 120 packets, 78 sent, 0 expired, 42 uncorrectable, 88 list corrected, 41 list uncorrectable, 0 upsets, 0 mismatches, 27558 starved, 152336 cycles
pass: scenario 4 seed 1 latency 7: 100 packets, 47 sent, 53 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 319180 starved, 921979 cycles
pass: scenario 4 seed 2 latency 12: 100 packets, 44 sent, 56 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 410797 starved, 958118 cycles
pass: scenario 5 seed 1 latency 7: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 1147 upsets, 1147 mismatches, 9421 starved, 184298 cycles
pass: scenario 5 seed 2 latency 12: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 1199 upsets, 1199 mismatches, 25124 starved, 191110 cycles
pass: scenario 6 seed 1 latency 7: 60 packets, 0 sent, 60 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 47202 cycles
pass: scenario 6 seed 2 latency 12: 60 packets, 0 sent, 60 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 61916 cycles
pass: scenario 7 seed 1 latency 7: 80 packets, 66 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 7163 starved, 113053 cycles
pass: scenario 7 seed 2 latency 12: 80 packets, 66 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 17208 starved, 142868 cycles
pass: scenario 2 seed 3 latency 7: 150 packets, 61 sent, 89 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 27756 starved, 97114 cycles
pass: scenario 4 seed 4 latency 9: 100 packets, 48 sent, 52 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 452555 starved, 1086904 cycles
pass: scenario 1 seed 5 latency 15: 150 packets, 150 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 12699 cycles
pass: scenario 6 seed 3 latency 9: 60 packets, 0 sent, 60 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 47424 cycles
PASS: 20 runs
```

With every foreign slot busy, minimum frames start every 84 cycles up to a read latency of 15 cycles. At 16 cycles they start every 88.6 cycles and the run fails its line-rate check, which is why the list of runs stops at 15.

Two faults of the testbench itself were found and fixed on the way. Icarus worked out `$signed(deadline - time_at(cycle) - ...)` wider than 32 bits, so the deadline checks went wrong once T wrapped. Time differences are now held in 32-bit registers and judged by their top bit. The first version of the check for the first cycle after a reset also fired when the random gap of the cell-list source held the entry back, so scenario 7 runs without gaps.

## Checks seen to fail

Each check was shown to fail on a copy of the design with one planted fault, run by a scratch script outside the repository on the design before its last timing step. The first two faults passed scenario 2, whose deadlines seldom fall within a few crossings of a start. Scenario 6 and the start check by the rule were added for them.

| Planted fault | Scenario | First error |
|---|---|---|
| start offered without the time check | 2 | none, passed |
| start offered without the time check | 6 | frame started although late by the rule |
| margin 12 crossings too small | 2 (before the start check) | none, passed |
| margin 12 crossings too small | 6 | expired frame was not dropped as soon as it was late |
| margin 12 crossings too small | 2 (with the start check) | frame started although late by the rule |
| free request with the head as tail | 0 | free request does not match the packet's chain |
| damaged word not ending the frame | 3 | transmit underrun |
| two lanes written per word | 0 | sent frame has the wrong data |
| voted registers replaced by one copy | 5 | sent frame has the wrong data |
| bad flag ignored by the framer | 3 | no progress for 400,000 cycles (watchdog) |
| time check not repeated while waiting | 2 | frame started although late by the rule |

With `(* keep *)` taken out of a scratch copy of `rqm_tmr_reg`, Yosys merged the framer's copies and left 27 flops named after a copy where the check of `rtl/egress/ooc.sh` expects 120, so that check fails. It also failed while its expected counts lagged behind the design, and its Fmax check failed on every unit of the first placed version.

## Open

- The whole output misses 167 MHz on seed 3 by 1.2 %. The three units alone meet it, and everything meets sys_clk.
- One output takes 1,566 LUT-equivalent cells against the customer's 1,400 for scheduler and framer together, 12 % over with the scheduler still to add. The 221 voted bits cost about two and a half LUTs each for vote, reset multiplexer and mismatch report, some 550 cells in all.
- The testbench models the SRAM controller and the MAC. It has not run against `rqm_sram_controller` or `rqm_mac`, and nothing here was placed in the top level.

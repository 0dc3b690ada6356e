# Egress units out of context

`rtl/egress/ooc.sh` synthesizes each unit with Yosys 0.69 (`synth_ecp5 -nowidelut`), counts the flops of the three copies of every voted register, and places and routes the unit with nextpnr-ecp5 0.11 (`--out-of-context --85k --package CABGA554 --speed 8 --placer static --freq 167 --seed 1 --threads 1`). Outputs go to `build/egress/ooc/`.

## Final run, seed 1

Commit 09855dd. The reader, the FIFO and the framer each meet 167 MHz alone. The whole output misses it by 0.13 % on seed 1.

| Unit | LUT4 | CCU2C | TRELLIS_COMB | Flops | Triplicated flops | DP16KD | Fmax |
|---|---|---|---|---|---|---|---|
| rqm_egress_reader | 848 | 67 | 1,024 | 599 | 462 (3 x 154) | 0 | 184.91 MHz |
| rqm_transmit_fifo | 123 | 25 | 195 | 93 | 93 (3 x 31) | 1 | 189.25 MHz |
| rqm_framer | 241 | 22 | 295 | 322 | 129 (3 x 43) | 0 | 202.02 MHz |
| rqm_egress, one output | 1,300 | 114 | 1,598 | 1,096 | 744 (3 x 248) | 1 | 166.78 MHz |

```
rqm_egress: LUT4 1300, CCU2C 114, TRELLIS_COMB 1598, TRELLIS_FF 1096 (744 triplicated), DP16KD 1, Fmax 166.78 MHz
FAIL: rqm_egress below 167 MHz
```

The same netlist placed with seeds 2 and 3 gave 159.24 and 161.58 MHz. Every run is well above the 125 MHz of sys_clk. The worst path of seed 1 runs from the reader's frame-bad flag through the framer's start, back into the reader's take of the next frame and its want of a cell-list entry, seven LUT levels with 4.34 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source reader.control_register.copy_b_TRELLIS_FF_Q_14.Q
Info:      logic  0.18  5.61 Source reader.wanted_register.next_LUT4_Z.F
Info: 1.65 ns logic, 4.34 ns routing
```

Every copy of every triplicated register survives synthesis. The synthesized netlist has exactly three times the bits of the voted bundles as flops whose names carry `copy_a`, `copy_b` or `copy_c`.

## Registered boundaries

Every signal between the egress and its neighbours now leaves from a register, and the handshakes have the room that this needs.

- The framer's `tx_valid` comes from its own registers. A voted offer flag is set in the cycle after the start word reaches the output register in WAIT with `egress_enable` set, and the word then waits for the MAC's `tx_ready`. `tx_start_ready` and `tx_paused` are no longer used, because `rqm_mac` shows `tx_ready` between frames only when a start can begin at once and holds it low while paused. The offer is dropped in the cycle the frame is found late, so a start still follows an in-time check of the cycle before, and minimum frames still start every 84 cycles.
- The free request is encoded into a plain register every cycle and offered from the second cycle in FREE. The code covers the register.
- `list_ready` comes from a plain register that takes the cell-list entry with its check bits. A voted register holds the decoded entry and is offered to the reader from the entry's second cycle. One entry passes in three cycles, against one per cell that the reader needs.
- The cell-list room flag into the queue manager is a voted qm_clk register in `rtl/top/rqm_core.v`, set while 25 entries are free, one more than the longest chain, because the registered flag misses the push of the cycle before.

Putting registers on these boundaries brought paths into view that the old ports hid from the out-of-context run, because input ports are not timed. The cell-list decode had run from the crossing FIFO's RAM through the reader's take into its cell registers, seven LUT levels. In the unit it showed up at 156.86 MHz (run 4 below), which is why the decode got a register stage of its own. The other fixes follow the worst path of each run:

- The output word and the assembled word loaded on the move and take strobes, whose LUTs the placer put beside their 96 flops and away from the control logic. They now load whenever they hold nothing still wanted, which keeps those strobes local.
- The framer's state is one-hot, so each state test is a voter.
- The transmit FIFO's RAM had read-during-write bypass logic that Yosys adds by default: 77 flops and a multiplexer after the EBR's 4.26 ns clock to output, which made the EBR path 6.07 ns. A lane is never read in the cycle in which it is written, so the RAM is marked `no_rw_check`, and the unit testbench asserts the rule. This saved 55 LUT4 and 77 flops.
- The framer's ready used the frame length's zero test when a frame is loaded. The reader now keeps that test in a voted flag (`info_empty`).
- The reader's deadline arithmetic moved off the SRAM read data. The deadline is loaded as read and the margin is added to the quotient in a fourth one-adder step.
- The reader keeps its want of a cell-list entry in a voted flag, worked out per present state, so that a take is one gate behind the voters.

Seed 1 of the whole output, with the worst path of each run:

| Run | Change | COMB | Fmax | Worst path |
|---|---|---|---|---|
| 1 | branch point 5a74c09 | 1,566 | 170.50 MHz | |
| 2 | registered offer, free request and `list_ready`, two-entry skid | 1,638 | 152.86 MHz | framer state through `tx_ready` into the word flag, via the move strobe beside the output word |
| 4 | one-entry list register, output word loads when free | 1,623 | 156.86 MHz | list entry through the decoder into the reader's cells |
| 5 | decoded list stage of its own | 1,691 | 164.61 MHz | framer state through the start into `ready` |
| 9 | ready without the next state, start-word mark without a carry chain, deadline loaded as read | 1,675 | 164.53 MHz | list flag through the reader's take into the entry enables |
| 12 | one-hot reader state as well (reverted) | 1,760 | 163.19 MHz | |
| 13 | one-hot framer, words load when free | 1,660 | 164.31 MHz | FIFO take into the byte count |
| 15 | FIFO without read bypass, handshake not gated by reset | 1,626 | 166.20 MHz | reader's frame information into the framer's ready |
| 16 | `info_empty` | 1,626 | 160.28 MHz | list decode into the entry register's enable |
| 17 | entry register loads every cycle | 1,629 | 155.59 MHz | reader's take into the list flags |
| 18 | want of a list entry in its own flag, from the next state | 1,642 | 164.45 MHz | the next state into that flag |
| 19 | that flag written per present state, commit ac69dee | 1,661 | 164.99 MHz | reader's state through the take into its cell register |
| 20 | cell fields follow the take without a state decode, commit 09855dd | 1,598 | 166.78 MHz | reader's frame-bad flag through the framer's start into the want flag |
| 21 | internal handshakes not gated by reset (reverted) | 1,636 | 151.26 MHz | |

The figure moves by up to 10 MHz between runs whose paths differ by a LUT level or less, because every change places the whole output anew. Most worst paths have six or seven LUT levels and 4.4 to 4.8 ns of routing in hops of 0.3 to 1.1 ns.

## Earlier steps

These steps came before the registered boundaries. The first version kept the frame information in a two-entry voted FIFO between reader and framer. It took 1,883 LUT4 and 147 CCU2C for one output in synthesis and was not placed. Each later step removed a long path or a block of voted bits. Fmax is for seed 1.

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

`rtl/egress/sim/run.sh` runs 20 cases of `rqm_egress_tb` in Icarus Verilog 13: eight scenarios with two seeds each and four more with T wrapping past 2^32 or a read latency of 15 cycles. On commit 09855dd all 20 pass. Scenario 5 flipped 1,002 and 1,063 single bits in copies of the voted registers, the cell-list stages included, every flip was reported by `voter_mismatch`, and every frame, free request and count came out as without upsets. Minimum frames still start every 84 cycles with every foreign slot busy up to a read latency of 15 cycles (scenario 1, no starved cycle). The starved count matters in scenario 1 only, where the source never holds back an entry.

```
pass: scenario 0 seed 1 latency 7: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 8738 starved, 155359 cycles
pass: scenario 0 seed 2 latency 12: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 23516 starved, 174259 cycles
pass: scenario 1 seed 1 latency 7: 150 packets, 150 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 12666 cycles
pass: scenario 1 seed 2 latency 12: 150 packets, 150 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 12688 cycles
pass: scenario 2 seed 1 latency 7: 150 packets, 62 sent, 88 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 34024 starved, 90106 cycles
pass: scenario 2 seed 2 latency 12: 150 packets, 45 sent, 105 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 66233 starved, 150564 cycles
pass: scenario 3 seed 1 latency 7: 120 packets, 66 sent, 0 expired, 54 uncorrectable, 79 list corrected, 122 list uncorrectable, 0 upsets, 0 mismatches, 12488 starved, 118279 cycles
pass: scenario 3 seed 2 latency 12: 120 packets, 70 sent, 0 expired, 50 uncorrectable, 54 list corrected, 65 list uncorrectable, 0 upsets, 0 mismatches, 25413 starved, 131048 cycles
pass: scenario 4 seed 1 latency 7: 100 packets, 49 sent, 51 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 365079 starved, 1087965 cycles
pass: scenario 4 seed 2 latency 12: 100 packets, 45 sent, 55 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 346349 starved, 890967 cycles
pass: scenario 5 seed 1 latency 7: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 1002 upsets, 1002 mismatches, 8604 starved, 158938 cycles
pass: scenario 5 seed 2 latency 12: 120 packets, 120 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 1063 upsets, 1063 mismatches, 25915 starved, 157067 cycles
pass: scenario 6 seed 1 latency 7: 60 packets, 0 sent, 60 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 43299 cycles
pass: scenario 6 seed 2 latency 12: 60 packets, 0 sent, 60 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 51371 cycles
pass: scenario 7 seed 1 latency 7: 80 packets, 65 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 5251 starved, 103685 cycles
pass: scenario 7 seed 2 latency 12: 80 packets, 66 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 11142 starved, 114180 cycles
pass: scenario 2 seed 3 latency 7: 150 packets, 57 sent, 93 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 35230 starved, 113573 cycles
pass: scenario 4 seed 4 latency 9: 100 packets, 47 sent, 53 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 296892 starved, 911933 cycles
pass: scenario 1 seed 5 latency 15: 150 packets, 150 sent, 0 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 12699 cycles
pass: scenario 6 seed 3 latency 9: 60 packets, 0 sent, 60 expired, 0 uncorrectable, 0 list corrected, 0 list uncorrectable, 0 upsets, 0 mismatches, 0 starved, 38344 cycles
PASS: 20 runs
```

The testbench changed with the design in three places:

- Its MAC model no longer gives the framer `tx_start_ready` or `tx_paused`. Scenario 6 still lets the MAC take a start only in the cycle in which the waiting frame has just gone out of time.
- The framer registers `egress_enable`, so a start may follow an enable that was set in the cycle before.
- A new check fails if the transmit FIFO reads a lane in the cycle in which it is written, which the RAM's `no_rw_check` relies on.

The SRAM model in the testbench also returned reads that had been granted before a reset. The controller drops them, and so does the model now. With the old model, scenario 7 with seed 2 failed on the first registered version, because a read granted before the reset came back after it and was taken as the new frame's descriptor.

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
| start offered without `egress_enable` (commit ac69dee) | 4 | frame started while the output is disabled |
| free request offered in the first cycle of FREE (commit ac69dee) | 3 | free request does not match the packet's chain |
| decoded cell-list entry offered in the raw entry's first cycle (commit ac69dee) | 0 | free request does not match the packet's chain |
| FIFO space judged on 540 lanes instead of 479 (commit ac69dee) | 4 | transmit FIFO lane read in the cycle it is written |

With `(* keep *)` taken out of a scratch copy of `rqm_tmr_reg`, Yosys merged the framer's copies and left 27 flops named after a copy where the check of `rtl/egress/ooc.sh` expects 120, so that check fails. It also failed while its expected counts lagged behind the design, and its Fmax check failed on every unit of the first placed version.

## Open

- The whole output misses 167 MHz: 166.78 MHz on seed 1 of commit 09855dd, 159.24 MHz on seed 2 and 161.58 MHz on seed 3. The reader, FIFO and framer meet it alone. The worst paths have six or seven LUT levels, of which the vote and the reset multiplexer of `rqm_tmr_reg` are two, and about 4.4 ns of routing. The branch point reached 170.50 MHz partly because its cell-list decode and free request encode sat on the unit's ports, which out-of-context timing does not see. The path that remains runs from the reader through the framer's start back into the reader, and a next step would be to register the framer's take of the frame information (`info_ready`) at the cost of a cycle between frames, which scenario 1 shows there is no room for at a read latency of 15 cycles.
- One output takes 1,598 LUT-equivalent cells against about 1,400 for scheduler and framer together, 14 % over with the scheduler still to add, and 32 more than at the branch point. The registered boundaries added about 160 cells, of which the decoded cell-list stage is about 60, and the FIFO's bypass removal saved 65 and the reader's take without a state decode 63. A one-hot reader state cost 71 cells and 6 MHz (run 12) and was not kept. The 248 voted bits cost about two and a half LUTs each for vote, reset multiplexer and mismatch report, some 600 cells in all. In `rqm_tmr_reg` the reset multiplexer cannot go into the flops' own synchronous reset, because `keep` also stops Yosys from merging it there. A 16-bit test register fed from ports takes 53 LUT4, one reset multiplexer per bit included, with every LSR input tied low. The same register without `keep` uses the LSR inputs, but its copies are then merged. That would help every unit and is outside the egress.
- The testbench models the SRAM controller and the MAC. It has not run against `rqm_sram_controller` or `rqm_mac`. The short top-level run (`make -C tb short`) passes 18 of 18 on commits ac69dee and 09855dd and on the merge with main (cf04e02, with the MAC's registered input), which covers the MAC handshake without `tx_start_ready`.
- The cell-list room register in `rqm_core` was checked only by the short top-level run. No case fills an output's cell-list FIFO to its last 25 entries.

## Deadline rule with 657/2048

The reader's latest start now uses floor(657 L / 2048) in four steps, with the margin folded into the shift and the subtraction, and its duration register is 19 bits wide, so the voted control bundle has 157 bits. `rtl/egress/ooc.sh`, seed 1, on the tree of the commit that adds this version of the section:

| Unit | LUT4 | CCU2C | TRELLIS_COMB | Flops | Triplicated flops | DP16KD | Fmax |
|---|---|---|---|---|---|---|---|
| rqm_egress_reader | 872 | 70 | 1,054 | 608 | 471 (3 x 157) | 0 | 174.52 MHz |
| rqm_transmit_fifo | 123 | 25 | 195 | 93 | 93 (3 x 31) | 1 | 189.25 MHz |
| rqm_framer | 241 | 22 | 295 | 322 | 129 (3 x 43) | 0 | 202.02 MHz |
| rqm_egress, one output | 1,346 | 117 | 1,650 | 1,105 | 753 (3 x 251) | 1 | 161.03 MHz |

```
rqm_egress_reader: LUT4 872, CCU2C 70, TRELLIS_COMB 1054, TRELLIS_FF 608 (471 triplicated), DP16KD 0, Fmax 174.52 MHz
rqm_egress: LUT4 1346, CCU2C 117, TRELLIS_COMB 1650, TRELLIS_FF 1105 (753 triplicated), DP16KD 1, Fmax 161.03 MHz
FAIL: rqm_egress below 167 MHz
```

A first version with five steps (a separate step adding the margin) gave 165.34 MHz for the reader alone. Its worst path ran from the voted length through the new short carry chain and three LUT levels of the five-way `duration` select (1.82 ns logic, 4.23 ns routing). Folding the margin away brought the select back to four inputs.

The whole output still misses 167 MHz, as it did before (166.78 MHz on seed 1, 159.24 and 161.58 MHz on seeds 2 and 3). Its worst path in this run is the cell-list entry decode from `raw_entry` into `entry_register` (1.65 ns logic, 4.55 ns routing), not the reader. Only seed 1 was run.

## Reading ahead of the framer

### Cause

With mixed sizes the output fell short of line rate. The reader took the next head entry only once the framer had taken the previous frame's information, which the framer does when the frame starts. A frame of up to 128 words starts only when it is complete, so a 1,518-byte frame behind a 64-byte one was read only while the short frame was on the wire, 84 cycles against about 1,000 for its 127 words. At most one frame could wait in the FIFO behind the one on the wire.

### Fix

The reader now writes each frame's information into `rqm_frame_store` when it is final and goes on to the next frame as soon as the last word of the previous one is requested. The store keeps 16 entries of 48 bits in three copies of distributed RAM (36 TRELLIS_DPR16X4), each copy with its own write and read register, voted on read. The reader counts frames from their head entry to the framer's take and stops at 16, so the store cannot overflow, and the FIFO's space flag still bounds the words. Sixteen minimum frames take 1,344 cycles on the wire, more than 128 words take to read at one word in eight cycles.

A store entry is not rewritten in place, so its copies are compared after the read registers, and a difference seen in two cycles in a row is reported once, when the framer takes the entry. Timing changes came with it, each in the table of steps below. Among them, the framer registers the bad flag beside its time check, the count of held frames follows the framer's take a cycle late, each store copy registers its write data, and the reader registers its voter reports, the compare of the 175 control bits on its own.

Frames behind a held frame are now read into the FIFO and their cells freed, up to the FIFO's space or 16 frames. Each is checked against its own latest start when it reaches the framer. Scenario 11 holds the MAC for 40,000 cycles behind minimum frames and bad descriptors and finds the store full for 41,733 to 43,321 cycles with every outcome as the rules require.

### Line rate in the unit testbench

`rtl/egress/sim/run.sh`, line rate from the start of the fifth frame. Before: the testbench of commit c6d0f56 on the reader of a3402eb. After: commit 4278b86.

| Scenario | Sizes | Seed | Read latency, foreign slots | Before | After |
|---|---|---|---|---|---|
| 9 | 64 and 1,518 bytes in turn | 1 | 7, half passed | 79.48 % | 100.00 % |
| 9 | 64 and 1,518 bytes in turn | 2 | 12, none | 62.77 % | 100.00 % |
| 9 | 64 and 1,518 bytes in turn | 5 | 15, none | 62.38 % | 100.00 % |
| 10 | 64 to 1,518 bytes at random | 1 | 7, half passed | 98.55 % | 100.00 % |
| 10 | 64 to 1,518 bytes at random | 2 | 12, none | 88.48 % | 100.00 % |
| 10 | 64 to 1,518 bytes at random | 5 | 15, none | 89.66 % | 100.00 % |

```
FAIL: s9_seed2_lat12_pass0 scenario 9 seed 2 latency 12: ... 72152 starved, 70226 after frame 4, line rate 62.77 %, 0 idle with a frame complete, 193900 cycles
pass: scenario 9 seed 2 latency 12: 150 packets, 150 sent, ... 948 starved, 0 after frame 4, line rate 100.00 %, 0 idle with a frame complete, 122699 cycles
pass: scenario 1 seed 5 latency 15: 150 packets, 150 sent, ... 0 starved, 0 after frame 4, line rate 100.00 %, 0 idle with a frame complete, 12702 cycles
```

Minimum frames still start every 84 cycles at a read latency of 15 with every foreign slot busy (scenario 1, seed 5). The whole set passes on commit d24daf8 (`PASS: 31 runs`, the deadline sweep and 30 testbench runs of twelve scenarios). Scenario 5 flipped 1,008 and 938 bits there, and the voters reported 820 and 768 repairs, one more than the pulses of `voter_mismatch` on seed 1, where a store report met a later repair in one cycle.

### Out of context

`rtl/egress/ooc.sh` with `SEEDS="1 2 3"`, seeds 4 to 6 placed by hand on the same netlist with the same options. Before: the tree of commit a3402eb, run on the same tools. After: commit 4278b86.

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | Flops (triplicated) | Fmax seeds 1, 2, 3 | Fmax seeds 4, 5, 6 |
|---|---|---|---|---|---|---|---|---|
| rqm_egress_reader | a3402eb | 872 | 70 | 0 | 1,054 | 608 (471) | 174.52, 178.89, 180.05 MHz | 179.21 MHz (seed 4) |
| rqm_egress_reader | 4278b86 | 1,118 | 79 | 36 | 1,546 | 957 (816) | 169.00, 168.69, 169.55 MHz | 158.81, 164.50, 164.28 MHz |
| rqm_framer | 4278b86 | 283 | 22 | 0 | 337 | 325 (132) | 205.51, 199.52, 211.64 MHz | |
| rqm_egress, one output | a3402eb | 1,384 | 117 | 0 | 1,688 | 1,106 (753) | 159.69, 160.67, 159.82 MHz | 164.64, 166.72, 157.98 MHz |
| rqm_egress, one output | 4278b86 | 1,669 | 126 | 36 | 2,219 | 1,458 (1,101) | 169.12, 168.38, 164.85 MHz | 168.41, 152.30, 169.69 MHz |

The output's mean over six seeds rose from 161.59 to 165.46 MHz, and seeds 1 to 3 all improved, while seed 5 fell to 152.30 MHz. The reader alone fell by about 9 MHz on seeds 1 to 3, partly because its voter reports are now registered inside it, so the 175-bit compare of its control copies is timed out of context, where it used to end at a port. The worst path of the output on seed 1 stays inside the framer (out_free and the move logic, six LUT levels, 1.48 ns logic and 4.44 ns routing). The steps on the way, on seeds 1 to 3 of the output:

| Step | Fmax seeds 1, 2, 3 | Worst path |
|---|---|---|
| store with the compare on the RAM outputs | 152.11 MHz (seed 1) | read pointer through the RAM into the compare |
| compare after the read registers, in two cycles | 154.08, 154.01, 151.01 MHz | want flag or framer's take into the carry chain of the frame count |
| frame count selected from sums of the registered count | 161.00, 165.59, 149.95 MHz | head entry through the framer's start into the want flag (seeds 2, 3) |
| want judged on the registered full flag | 158.10, 161.97, 153.87 MHz | cell-list decode (seed 1), compare of the control copies (seed 2) |
| reader's reports registered | 159.77, 160.26, 159.06 MHz | |
| framer's take as the last select of the store pointers | 157.85, 171.97, 161.68 MHz | read pointer's increment into the flag of a stored entry (seeds 1, 3) |
| read pointer step in gates | 160.15, 167.20, 154.66 MHz | word count's carry chain into the state (seeds 1, 3) |
| registered flag for the last word of a cell | 155.26, 162.65, 171.82 MHz | head entry through the framer's start into the framer state (seed 1) |
| framer's bad flag registered | 160.95, 158.83, 155.52 MHz | framer state through the take into the flag of a stored entry (seeds 2, 3) |
| frame count follows the take a cycle late | 164.55, 163.16, 166.39 MHz | |
| write register per copy, merged by Yosys | 169.15, 169.43, 166.39 MHz | |
| write registers kept apart by `keep` | 166.25, 166.67, 165.48 MHz | compare of the control copies (reader alone) |
| compare of the control copies registered on its own, commit 4278b86 | 169.12, 168.38, 164.85 MHz | inside the framer |

Without `keep` on the write registers Yosys merged the three into one (720 instead of 816 triplicated flops in the reader), which the count check of `ooc.sh` catches. The whole design synthesized at commit 4278b86 (netlist key f01df2e235d47271) gives the egress line of the per-unit table 7,894 LUTs, 5,832 flops and 4 EBRs for four outputs, against 6,246 LUTs in the release table. The store alone synthesizes to 119 LUT4 for vote and compare and 36 DPR16X4 (144 LUTs in that table), about 263 a output.

### Checks

- `make lint` passes, and `make -C tb short` passes 18 of 18 on commit 4278b86.
- `make tmr` passes on the netlist of commit 4278b86, and `scripts/inject_targets.py` on it finds 1,296 targets in the new class `egress_store` (144 RAM blocks and 1,152 flops) and none unclassified. `make -C tb inject-verdict` passes.
- `make inject INJECT_CLASSES=egress_store INJECT_RUNS=60 INJECT_SEED=31 INJECT_JOBS=2` on that netlist: 60 runs, 0 misses, 0 counted. No run changed an output or raised a count. A flip of a read register is masked and not counted by design, and the 2 flips of RAM blocks and the flips of write registers fell on entries that were not written or not read afterwards, so this campaign shows no counted repair of a store entry. Live head entries are flipped in scenario 5 of the unit testbench, 42 of them on seed 1, each reported at its take.

```
class                  rule                 runs counted uncounted  misses
egress_store           at_most_one/40         60       0        60       0
PASS inject: 60 runs, 0 misses, seed 31
```

### Checks seen to fail

Each was run on a scratch copy of the tree outside the repository.

| Planted fault | Run | First error |
|---|---|---|
| reader of a3402eb (no store) | scenario 9, seed 2 | transmitter starved between frames of mixed sizes |
| framer offers the start word 20 cycles after entering WAIT | scenario 0, seed 1 | output idle while a complete frame waits |
| store compare tied to 0 | scenario 5, seed 1 | voter mismatch not reported for every upset |
| store report left out of the reader's report register | scenario 5, seed 1 | voter repair without a pulse of voter_mismatch |
| frame count full at 18 instead of 16 | scenario 11, seed 1 | undamaged frame dropped as uncorrectable |
| copies b and c of the store read from copy a | `ooc.sh` | 12 distributed RAM blocks after synthesis, expected 36 |

### Not run

- The top-level cases for mixed sizes are written separately and were not run here, so the top-level figures of the fault (70.7 % in turn, 90.6 and 94.5 % at random) have no after-figure in this record.
- Neither the full top-level set, the four-state run nor place and route of the whole design was run on these commits.

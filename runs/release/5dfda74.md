# Full-size run of commit 5dfda74

`make release` ran once from a fresh clone of commit 5dfda74 on 15 cores, started 09:48 UTC on 2026-12-23, with an empty HOME and an empty build folder, and with `PNR_TIMEOUT=3600` so that the floorplanned seeds, which do not route (runs/pnr/README.md, Run 11), stop after an hour instead of two. The commit holds the egress reader's read-ahead, the queue manager's per-class round-robin pointers and three-turn issue rotation, and the bubble for an expiry or cascade behind a live load of its own cursor. Netlist key f89c64a22493ee4a. Seeds 3 and 4 without the floorplan were routed by hand in the same clone afterwards (`make pnr SEED=n FLOORPLAN=0 CACHED_NETLIST=1 THREADS=1`).

## Steps

| Step | Result | Start, s | End, s | Time, s | Note |
|---|---|---|---|---|---|
| check (`make check`) | pass | 0 | 385 | 385 | 10 passed, 0 failed; short testbench 23 passed in 154 s, synthesis 368 s, planted bugs 1 to 6 caught |
| full-length (`make -C tb full`) | pass | 385 | 797 | 412 | 25 passed, 0 failed, 0 known failures |
| netlist-smoke | pass | 385 | 1333 | 948 | 2 passed, 0 failed |
| fourstate | pass | 1333 | 1799 | 466 | |
| coverage | pass | 797 | 1837 | 1040 | 96.8 % of 1,006 lines in 49 RTL files |
| models | pass | 1799 | 2018 | 219 | protocol 1,293,409 states in 44 s, pipeline 10,972,240 states in 144 s |
| model-mutants | pass | 2018 | 2220 | 202 | all eleven mutants fail |
| pnr-no-floorplan-1 and -2 | FAILED | 385 | 2150 | 1765 | routed; sys_clk and qm_clk miss, and the region check fails for want of a plan |
| pnr-seeds (floorplan, seeds 1 to 4) | FAILED | 385 | 3985 | 3600 | placed and legalised; 242,000 to 255,000 arcs still unrouted at the time-out |
| inject (5,000 runs, seed 11) | FAILED | 385 | 4117 | 3732 | no crash and no output difference; 3 misses of the count and log rules, see below |
| bitstream (`make bit SEED=1`) | FAILED | 3985 | 7585 | 3600 | the floorplanned seed 1 did not route; packed by hand from seed 1 without the floorplan (1,775,698 bytes, not committed) |

The script ended after 7,585 s with `7 passed, 5 failed`.

## Place and route

The netlist packs into 66,687 LUT and carry cells (79.7 % of 83,640), 50,552 flip-flops, 178 of 208 block RAMs, 193 I/O and both PLLs. `5dfda74_seed1_placement.png` is seed 1 without the floorplan.

| Seed, no floorplan | sys_clk | qm_clk | bx_clk | rgmii_rxc[0..3] | Hold | Crossings |
|---|---|---|---|---|---|---|
| 1 | 82.24 | 79.96 | 73.66 | 147.41, 154.13, 133.28, 137.04 | met | 150, 0 problems |
| 2 | 85.33 | 83.14 | 70.57 | 140.43, 143.00, 151.17, 133.76 | met | 150, 0 problems |
| 3 | 78.46 | 86.18 | 68.41 | 133.80, **112.70**, 139.37, 141.46 | met | 150, 0 problems |
| 4 | 86.13 | 84.88 | 67.49 | 137.40, 158.55, 138.87, 151.24 | met | 150, 0 problems |

Figures in MHz against 125, 90, 40.079 and 125.0125. Hold is met in every clock on every seed, worst 0.107 ns with the assumed 0.3 ns skew. Against the release of 77a5068 (sys_clk 87.70 and 85.76, qm_clk 80.66 and 85.77 on seeds 1 and 2) the figures are within the spread between seeds.

Worst paths, routing against the whole path in ns:

```
sys_clk  seed 1  clocks.receive[2].monitor.timer_copy[0].running -> core.lane[2].parser.out_marks_reg.copy_b   10.50 routing, 1.66 logic
sys_clk  seed 3  clocks.receive[3].monitor.timer_copy[2].running -> core.lane[3].parser.out_valid_reg.copy_a   11.09 of 12.75
sys_clk  seed 4  core.lane[3].mac_sys_reset_stage.copy_a -> core.lane[3].mac.transmitter.control_register.copy_b 10.13 of 11.61
qm_clk   seed 1  core.registers.copy[0].stable -> core.registers.route_register.copy_a                          10.31 routing, 2.20 logic
qm_clk   seed 4  core.registers.copy[0].stable -> core.registers.log_register.copy_b                            9.21 of 11.78
rxc[1]   seed 3  core.lane[1].mac.receiver.control_register.copy_b -> core.lane[1].mac.receiver.word             7.58 of 8.87
```

The sys_clk worst path is the receive monitor's verdict reaching each parser unregistered, the `port_abort` path of Run 12. The qm_clk worst path runs from the SPI synchronizer's stable flag into the configuration registers of the register bus. Both are routing across the die.

The floorplanned seeds legalised to 967,282 to 996,202 of wire length, as in the release, and router1 left 242,023 (seed 1), 253,274, 242,244 and 255,057 arcs to route after the hour.

## Per-unit table

`scripts/unit_utilization.py` on the netlist (key f89c64a22493ee4a), against the lines of the specification's resource table:

| Unit | LUTs | FFs | EBRs | Line LUTs |
|---|---|---|---|---|
| Gigabit MAC, FIFOs, counters | 6,919 | 10,902 | 12 | 9,200 |
| Header parser, deadline, sync check | 10,608 | 8,103 | 28 | 6,000 |
| SRAM controller, ECC, cell arbiter | 1,328 | 1,370 | 0 | 6,000 |
| Queue manager and timing wheel | 22,787 | 11,108 | 128 | 20,000 |
| Egress scheduler and framer | 7,955 | 5,832 | 4 | 5,600 |
| Scrubbers, register bus, upset log | 5,395 | 3,334 | 2 | 3,000 |
| Timing receiver and throttle | 928 | 1,018 | 0 | 1,400 |
| Crossings in `rqm_core` | 7,315 | 8,077 | 4 | |
| I/O cells, clocks and resets | 352 | 1,139 | 0 | |
| Total | 63,587 | 50,883 | 178 | 51,200 |

The egress line grew by 1,709 LUTs with the frame stores (about 263 LUTs an output, 144 of them distributed RAM) and the read-ahead control.

## Simulation

| Result | Figure |
|---|---|
| full_rate, minimum frames on four ports, output 3 stalled, a full wheel slot expiring | 11,876 frames in at 5.952 M/s; queue manager 12.80 M operations/s, 56.9 % of the slots in steady load, 90.9 % in the worst microsecond |
| full_jumbo | 83.08 M SRAM words/s, 66.5 % of the sys_clk cycles, 84 of 84 frames out |
| wheel_enqueue | 31,196 frames in at 5.952 M/s, no receive FIFO overflow, class-0 worst 2.441 us against 3.1 us, EXPIRED equal to the frames that must expire |
| r6_throttle, front ends stopped 4.5 us after the throttle pin | NO_CELL 0, USED_CELLS_PEAK 16,227, 157 free cells at the peak against the 162 of the derivation |
| rate_alternate, rate_mixed_fast, rate_mixed_slow, rate_uniform | no idle gap with a frame ready, every frame within 96 ns of the ideal server |
| class_round_robin | 58 and 58 class-1 services of inputs 1 and 2 |

## Injection

The plan drew 5,000 runs over 38 classes, 131 or 132 each, and hooked 3,654 cells. 5,001 runs, 0 crashed, and no run changed an output, the throttle, EXPIRED, UNCORRECTABLE or the cell count. Three runs broke a count or log rule:

```
MISS run 263 class qm_tables ... packet_links.bit_block[30] bit 6 row 290: late, log entry 81001226 first read after CORRECTED, count not judged
MISS run 1366 class rx_marks ... lane[0].mac.receive_fifo.memory.0.2 bit 6 row 169: log, log entry a8000013 for a repair that the class does not log
MISS run 3841 class qm_decoder_hold FF core.queue_manager.request_hold_b.q bit 0: count, CORRECTED rose by 1 in a class that the register map leaves uncounted
```

Runs 1366 and 3841 broke class rules, not the design: the receive FIFO's mark repairs are counted and logged with source 40, and a flipped held request entry of the queue manager reaches copy b's long-lived state, which its mismatch flag counts once. Commit 72ae36c makes both classes `at_most_one`/40 and the register map says so. Run 263's log entry (source 1, the flipped word) appeared after the run's only CORRECTED read, so the count cannot be judged from this run. Commit d7e13cb adds a final CORRECTED read, and run 263 repeated with it passes. Judged again under those commits, the 5,000 runs have 1 miss, run 263, undecided on the old logs, and 390 new runs of the three classes from seed 12 have none (runs/inject/README.md).

## What failed or went unchecked

- sys_clk and qm_clk miss on all four seeds, and rgmii_rxc[1] misses on seed 3.
- No floorplanned seed routed, so the region check has not run on a routed netlist and there is no bitstream of the floorplanned design.
- The injection step had three misses of its count and log rules. Judged again, run 263 stays undecided, and no full campaign has run with the final CORRECTED read.

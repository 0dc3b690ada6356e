# Place and route of the top level

Every run used nextpnr-ecp5 0.11.1 on the LFE5U-85F-8 in CABGA554 with the real LPF, `--placer static`, seed 1, two threads, `--report` and `--detailed-timing-report`, and no allow-fail or allow-unconstrained option (`make pnr SEED=1`). Run 7 adds the floorplan and tried a second placer and seed, as its table lists. Runs 1 and 2 placed only the I/O cells, PLLs, clock-stop detectors and reset synchronizers, before any unit had landed. Run 3 is the whole design, which does not fit the device. Runs 4 and 5 are the whole design less the queue manager, before and after fixes in the async FIFO and the register bus. Run 5 meets rgmii_rxc[0] and bx_clk and misses the rest. Run 6 is the whole design, routed.

## Run 1: I/O cells and clocks only

| Figure | Value |
|---|---|
| LUT4 and carry cells | 284 of 83,640 |
| flip-flops | 176 of 83,640 |
| block RAMs | 0 of 208 |
| I/O pins | 193 of 365 (196 package pins with the three LVDS complements) |
| I/O logic | 119 of 224 left and right, 38 of 141 top and bottom |
| PLLs | 2 of 4 |

| Clock | Fmax | Target |
|---|---|---|
| sys_clk | 196.39 MHz | 125 MHz |
| qm_clk | 347.10 MHz | 90 MHz |
| bx_clk | 754.15 MHz | 40.079 MHz |
| rgmii_rxc[0..3] | 643.09 MHz at worst | 125.0125 MHz |
| sram_rd_clk | no paths inside the clock | 125 MHz |

```
Info: Max frequency for clock                    '$glbnet$sys_clk': 196.39 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                     '$glbnet$qm_clk': 347.10 MHz (PASS at 90.00 MHz)
check_crossings: no routed posedge sram_rd_clk -> posedge sys_clk path in the report
check_crossings: no routed negedge sys_clk -> posedge sram_rd_clk path in the report
```

`make pnr` failed on the crossing check, as it should. Without the SRAM controller the read data is unused and the write data is constant, so synthesis removes both SRAM crossings and there is nothing to bound.

`seed_1_placement.png` is drawn from this run's routed netlist by `scripts/placement_png.py` (one pixel block per occupied tile, coloured by top-level instance: clocks green, data pins yellow, other top-level cells red).

## Run 2: SRAM crossings with a temporary load

To exercise the two SRAM crossings, we ran the same flow once on an uncommitted copy of the top level in which the read word fed the write word back through one sys_clk register and one read bit drove the drive enable. The first attempt broke the write-side limit.

```
negedge sys_clk -> posedge sram_rd_clk: 216 routed endpoints, routing 0.842 to 5.159 ns, limits 0.0 to 3.6 ns
check_crossings: setup limit broken by release_fall[0] -> data_pin[69].pad$IOL.TSDATA0, 5.759 ns > 3.6 ns
```

Synthesis had merged the 108 identical falling-edge release flops into one, whose net reached pads on three sides of the die within half a cycle. A keep attribute on the vector was not enough. The fix gives every data pin its own rising-edge and falling-edge registers for write data and drive enable, each in its own process with keep. The fan-out now crosses the die in a full cycle, and only the pin-local step takes half a cycle.

| Figure | Limit | Merged release flop | Per-pin falling-edge flop only | Per-pin rising and falling |
|---|---|---|---|---|
| sram_rd_clk to sys_clk, routing | 0.3 to 7.0 ns | 0.857 to 1.677 ns | not checked | 0.857 to 1.376 ns |
| sys_clk falling edge to sram_rd_clk, routing | 0.0 to 3.0 ns | 0.842 to 5.159 ns | worst path 3.41 ns with clock to output | 0.463 to 2.315 ns |
| sys_clk Fmax | 125 MHz | met | 69.10 MHz | 128.85 MHz |

The middle attempt kept the falling-edge flops apart but left one rising-edge drive flop feeding all 108 in half a cycle, so sys_clk failed and nextpnr stopped before the crossing check. With per-pin registers the crossing check passed (`check_crossings: 0 problems`). sys_clk then closed at 128.85 MHz with 3 % margin, and its critical path was the temporary drive flop reaching pin 69 from the opposite side of the die (7.19 ns of routing). The real SRAM controller should drive the enable from one flop per chip side to avoid that path.

## Run 3: whole design

The whole design (commit 38d8949, with the unit sources of commit 485a6d7) synthesizes in 22 minutes to 77,520 LUT4, 3,518 carry cells, 553 distributed RAMs, 53,213 flip-flops, 164 DP16KD and 7 MULT18X18D. The packer then needs more logic cells than the device has.

```
Info:           TRELLIS_FF:   52867/  83640    63%
Info:         TRELLIS_COMB:   89962/  83640   107%
pack: TRELLIS_COMB: needs 89962 of 83640
```

Global placement ran for four minutes with the cell overlap still above 95 %, and we stopped it, since no legal placement exists. Until this run `make pack` passed on a netlist larger than the device, because it only printed the utilisation. It now fails when any resource exceeds the device or when the log lacks one of the five utilisation lines, and this netlist is the case that showed it failing.

The queue manager was the cause. After its requests were decoded once ahead of the three copies (commit 4f9051e), the whole design with the unit sources of commit 00cdf6c and the `rqm_core` of commit 78f5e3c synthesizes in 18 minutes to 56,703 flip-flops and packs into 76,894 of 83,640 logic cells (91 %), so it can now be placed. That netlist has not been placed and routed yet. The figures below are from the first netlist. There, each of its three control copies (`rqm_qm_control`, kept as hierarchy) maps to 11,316 LUT4, 180 carry cells, 1,722 flip-flops and 2 multipliers, so the unit needs about 43,700 LUTs against 20,000 in the specification's budget for the queue manager and the timing wheel together. The per-unit figures are below.

## Per-unit utilization

`make units` (`scripts/unit_utilization.py`) sorts the cells of the synthesized netlist by instance path. Cells are named after the nets they drive, so a LUT on a unit boundary can land in the neighbouring unit. A carry cell counts as two LUTs and a distributed RAM as four. The budget is the resource table of the specification, where the queue manager row joins its two lines (13,000 + 7,000 LUTs, 92 + 36 EBRs). The figures are from the Run 3 netlist, with the LUTs of the later netlist beside them.

| Unit | Count | LUTs | LUTs at 00cdf6c | Budget LUTs | FFs | EBRs | Budget EBRs |
|---|---|---|---|---|---|---|---|
| Gigabit MAC, FIFOs, counters | 4 | 11,568 | 13,602 | 9,200 | 25,507 | 12 | 16 |
| Header parser, deadline, sync check | 4 | 12,211 | 10,751 | 6,000 | 7,137 | 16 | 16 |
| SRAM controller, ECC, cell arbiter | 1 | 1,117 | 1,137 | 6,000 | 1,018 | 0 | 12 |
| Queue manager and timing wheel | 1 | 43,713 | 29,161 | 20,000 | 5,167 | 128 | 128 |
| Egress scheduler and framer | 4 | 4,303 | 4,293 | 5,600 | 4,120 | 4 | 4 |
| Register bus, upset log | 1 | 6,907 | 7,482 | 3,000 | 1,834 | 0 | 2 |
| Timing receiver and throttle | 1 | 893 | 922 | 1,400 | 1,320 | 0 | 0 |
| Crossings and counters in `rqm_core` | | 5,580 | 6,104 | | 6,034 | 4 | |
| I/O cells, clocks and resets | | 476 | 332 | | 1,076 | 0 | |
| Total | | 86,768 | 73,784 | 51,200 | 53,213 | 164 | 178 |

- The queue manager was more than twice its budget in the first netlist and is still 46 % over it in the later one.
- The parser and register lines are twice their budgets. The register bus used a multiplier for its port counter select in this netlist, which its owner has since replaced.
- The counters weigh more than the table expects. Every counter of the register map is a triplicated 32-bit register with a triplicated gray crossing, about 400 flip-flops each, and the MACs hold 28 of them and `rqm_core` another 28. They make up most of the 25,507 flip-flops of the MAC line.
- The SRAM controller uses no EBR, so its 12 planned blocks are free.

## Run 4: whole design less the queue manager

To see the timing of everything else, we placed and routed commit 0e324bf, in which `rqm_core` leaves the queue manager idle, with the unit sources of commit 8b2f78d (the parser has changed since). The prefetch and cell-list FIFOs then carry nothing, so some ingress and egress logic is trimmed, but all units are placed. Placement took 10 minutes and routing 7.

| Figure | Value |
|---|---|
| LUT4 and carry cells | 42,083 of 83,640 (50.3 %) |
| flip-flops | 48,117 of 83,640 (57.5 %) |
| block RAMs | 32 of 208 |
| I/O pins | 193 of 365 |
| I/O logic | 120 of 224 left and right, 58 of 141 top and bottom |
| PLLs | 2 of 4 |

| Clock | Fmax | Target | Critical path |
|---|---|---|---|
| sys_clk | 54.76 MHz | 125 MHz | cell-list FIFO of output 1 in `rqm_core` through the egress reader's ready and back to the FIFO's read pointer, 22 logic cells, 13.94 of 18.26 ns in routing |
| qm_clk | 53.31 MHz | 90 MHz | register bus SPI shift register, 13 logic cells including a 3.07 ns multiplier, 12.99 of 18.76 ns in routing |
| rgmii_rxc[0..3] | 81.74 to 90.73 MHz | 125.0125 MHz | MAC receive FIFO write side, 28 to 32 logic cells |
| bx_clk | 58.84 MHz | 40.079 MHz | met, trigger history RAM read through the report FIFO state |
| sram_rd_clk | no paths inside the clock | 125 MHz | |

```
ERROR: Max frequency for clock                    '$glbnet$sys_clk': 54.76 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     '$glbnet$qm_clk': 53.31 MHz (FAIL at 90.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii_rxc[3]$TRELLIS_IO_IN': 81.74 MHz (FAIL at 125.02 MHz)
Info: Max frequency for clock       '$glbnet$bx_clk$TRELLIS_IO_IN': 58.84 MHz (PASS at 40.08 MHz)
```

The receive clocks and sys_clk fail in `rqm_async_fifo`. On its write side the synchronized gray read pointer is decoded, subtracted from the write pointer, compared for full and fed to the pointer increment in one cycle, which is 28 to 32 logic levels in the MACs' 512-word receive FIFOs. On the read side of the cell-list FIFO the same decode and compare feed `read_valid`, and the egress reader's `list_ready` closes the loop into the read pointer. The common library has since registered the decoded pointers and worked the flags out a cycle ahead (commit b2ec568), which its out-of-context run puts at 173 MHz. The qm_clk path is the register bus's port counter select, mapped to a multiplier, which its owner has since replaced (commit 6e3988f). In all three paths routing is two thirds of the delay, because the design spreads over the whole die.

The SRAM crossings pass `scripts/check_crossings.py`.

```
posedge sram_rd_clk -> posedge sys_clk: 108 routed endpoints, routing 0.906 to 1.581 ns, limits 0.3 to 7.0 ns
negedge sys_clk -> posedge sram_rd_clk: 212 routed endpoints, routing 0.463 to 1.726 ns, limits 0.0 to 3.6 ns
check_crossings: 0 problems
```

`make pnr` stops at `scripts/pnr_summary.py`, which fails on the missed clocks, so we ran the crossing check and the placement picture by hand on the same report. `seed_1_placement_without_queue_manager.png` is drawn from this run's routed netlist by `scripts/placement_png.py`, which now gives every unit inside `rqm_core` its own colour: MACs magenta, parsers yellow, cell writers orange, egress purple, register bus cyan, crossings and counters blue, trigger history pink.

## Run 5: the same after the async FIFO and register bus fixes

We repeated Run 4 with the unit sources of commit 0ba1ac3, which register the decoded pointers of `rqm_async_fifo` and drop the register bus multiplier, again with the `rqm_core` of commit 0e324bf. This run used one thread, and placement took 7.5 minutes and routing 5.5.

| Figure | Run 4 | Run 5 |
|---|---|---|
| LUT4 and carry cells | 42,083 | 43,460 (52.0 %) |
| flip-flops | 48,117 | 50,024 (59.8 %) |
| block RAMs | 32 | 32 |

| Clock | Target | Run 4 | Run 5 |
|---|---|---|---|
| sys_clk | 125 MHz | 54.76 MHz | 54.13 MHz |
| qm_clk | 90 MHz | 53.31 MHz | 58.93 MHz |
| rgmii_rxc[0] | 125.0125 MHz | 82.39 MHz | 135.15 MHz |
| rgmii_rxc[1] | 125.0125 MHz | 85.31 MHz | 121.11 MHz |
| rgmii_rxc[2] | 125.0125 MHz | 90.73 MHz | 110.01 MHz |
| rgmii_rxc[3] | 125.0125 MHz | 81.74 MHz | 121.71 MHz |
| bx_clk | 40.079 MHz | 58.84 MHz | 52.63 MHz |

```
ERROR: Max frequency for clock                    '$glbnet$sys_clk': 54.13 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     '$glbnet$qm_clk': 58.93 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 135.15 MHz (PASS at 125.02 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN': 110.01 MHz (FAIL at 125.02 MHz)
```

The receive FIFO paths shrank from about 30 logic cells to 7 to 12, and three receive clocks now miss by 3 to 12 %, in the FIFO's pointer and status logic with 5.7 to 7.4 ns of routing. The worst paths elsewhere are now these.

- sys_clk, in `rqm_core`. The summed count of corrected events takes 32 upset and voter flags from every unit, with the sys_clk reset, into one popcount and its pending register (`summed[0].pending_reg`). The path has 15 logic cells, and 15.04 of its 18.48 ns are routing across the die. The flags are now registered in a triplicated register before they are counted, which has not been placed and routed yet.
- qm_clk, in the register bus. The port counter select runs from the MACs' counter crossings to `port_word`, 19 logic cells with 13.15 of 16.97 ns in routing. Its first stage gathers 44 counters from the four MACs and needs another register stage or counters registered next to the bus.
- bx_clk still meets its target, on the trigger history RAM through the report FIFO.

The SRAM crossings pass again (`routing 0.906 to 1.442 ns` and `0.463 to 1.792 ns`, `check_crossings: 0 problems`).

## Run 6: whole design, routed

Commit e7c7208, synthesized and placed and routed from a clean worktree with `make synth` and `make pnr SEED=1` (and seed 2 beside it). Synthesis took about 17 minutes, placement about 30 and routing 2,596 s at two threads, because the router had to clear about 131,000 overused wires at 92 % of the logic cells. nextpnr ends with an error because four clocks miss, so `scripts/pnr_summary.py`, `scripts/check_crossings.py` and `scripts/placement_png.py` were run by hand on its report and routed netlist.

| Figure | Value |
|---|---|
| LUT4 and carry cells | 76,909 of 83,640 (92.0 %) |
| flip-flops | 58,163 of 83,640 (69.5 %) |
| block RAMs | 164 of 208 |
| I/O pins | 193 of 365 |
| PLLs | 2 of 4 |

| Clock | Fmax | Target | Critical path |
|---|---|---|---|
| sys_clk | 56.06 MHz | 125 MHz | framer of output 0 into the MAC transmitter and receiver control of port 0, 1.65 ns logic and 16.18 ns routing |
| qm_clk | 44.94 MHz | 90 MHz | cell-list FIFO state of output 2 through `list_room` into the egress scheduler of control copy b, 3.10 ns logic and 19.16 ns routing |
| rgmii_rxc[0..2] | 97.30, 111.12, 116.06 MHz | 125.0125 MHz | MAC receive side and its FIFO write |
| rgmii_rxc[3] | 135.98 MHz | 125.0125 MHz | met |
| bx_clk | 55.38 MHz | 40.079 MHz | met |

Seed 2 of the same netlist, routed beside it (router 2,961 s), gives sys_clk 53.84 MHz, qm_clk 43.96 MHz, rgmii_rxc[0..3] 85.05, 116.82, 118.95 and 110.46 MHz and bx_clk 54.40 MHz, so no clock but bx_clk meets its target on either seed.

```
ERROR: Max frequency for clock                    '$glbnet$sys_clk': 56.06 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     '$glbnet$qm_clk': 44.94 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock       '$glbnet$bx_clk$TRELLIS_IO_IN': 55.38 MHz (PASS at 40.08 MHz)
posedge sram_rd_clk -> posedge sys_clk: 108 routed endpoints, routing 0.906 to 1.687 ns, limits 0.3 to 7.0 ns
negedge sys_clk -> posedge sram_rd_clk: 212 routed endpoints, routing 0.843 to 1.794 ns, limits 0.0 to 3.6 ns
check_crossings: 0 problems
```

Routing makes up 85 to 90 % of both worst paths. At 92 % of the logic cells the placer spreads every unit over the whole die (`run6_seed1_placement.png`, one colour per unit), so handshakes between neighbouring units cross it. The units alone reach 167 MHz (SRAM controller, ingress, egress) or miss for reasons of their own (queue manager 72.8 MHz at this commit, MAC 132 to 136 MHz). The causes are therefore the design's size against the device and the missing floorplan, ahead of any single path. The fixes that follow from this run are a smaller design (the counters and the queue manager's copies, see the README), a floorplan that keeps each unit and each control copy in its own region, and registered handshakes between units.

## Run 7: whole design with the floorplan

The netlist is that of commit 5a74c09 (synthesis key 7a0f5d8079c66983). It packs into 77,545 of 83,640 LUT and carry cells (92.7 %), 58,316 flip-flops and 164 block RAMs, 636 cells more than Run 6. Every attempt ran `make pnr` with `scripts/preplace.py` at two threads, and two attempts ran side by side.

| Attempt | Plan | Placer, seed | Result |
|---|---|---|---|
| 1 | every region, lanes above Y46, side strips over the copy band (commit abd08b1) | static, 1 | 2,242 spreading iterations in 34 minutes, overlap stuck at 19 to 22 % from iteration 550, stopped before legalisation |
| 2 | the same | HeAP, 2 | nextpnr error after 14 minutes (below) |
| 3 | side strips first, copies between them, lanes in their columns at full height (commit a7e9b1c) | HeAP, 1 | first strict legalisation unfinished after 9 minutes, stopped |
| 4 | the same | static, 2 | 1,289 iterations in 22 minutes, overlap 21 to 23 %, stopped |
| 5 | attempt 3 with the lanes and side strips left out (`RQM_FLOORPLAN_DROP`), which commit 6939337 makes the default above 80 % of the logic cells | static, 1 | legalised at iteration 663, annealing 1,426 s, router stopped after 1,414 s (see below) |
| 6 | attempt 5 with copy_b left out as well, placement only (`make pnr-drop-region`) | static, 1 | the planted case of the region check |
| 7 | attempt 5 with the voter band left out as well | static, 2 | stopped at iteration 311 to free its cores for attempt 6 |

```
ERROR: Unable to find legal placement for cell 'core.lane[0].parser.holdover_LUT4_Z' of type 'TRELLIS_COMB' after 197237313 attempts, check constraints and utilisation.
```

HeAP failed in attempt 2 because the first plan asked too much of some tiles. The lanes were held above Y46, where they needed 3,352 of the 5,043 tiles by flip-flops alone, and the side strips lay over the copy regions, so that tiles at 64 % for the register bus were also at 64 % for copy_a. The second plan keeps the copies clear of the strips, and HeAP still spent more than 9 minutes in its first legalisation at 92.7 %, so we kept the static placer.

With the lanes and side strips held, the static placer's spreading did not converge on either seed, while without them (attempt 5) it legalised at iteration 663, close to the 582 of Run 6. The only regions its spreading sees are those of the block RAMs, so the 16 lane blocks held to their columns are the likely cause. Attempts 1 and 5 share seed 1, but three runs do not prove it.

### Cost of the copy regions

The copy regions cost wire length and timing at this density. Each voted bit takes its three inputs from three regions 31 columns apart and feeds its result back into all three, and the voters carry 1,942 state bits and 819 port bits.

| Figure | Run 6, no floorplan | Run 7, attempt 5 |
|---|---|---|
| logic cells | 76,909 (92.0 %) | 77,545 (92.7 %) |
| spreading iterations to legalisation | 582 | 663 |
| wire length after legalisation | 954,683 | 1,516,168 |
| wire length after annealing | 597,579 | 991,963 |
| annealing time | 1,303 s | 1,426 s |
| router, arcs left of all arcs | 270,780 of 321,434 after 111 s | 301,863 of 324,375 after 435 s, 295,971 after 1,414 s |
| sys_clk estimate after placement | 40.15 MHz | 33.01 MHz |
| qm_clk estimate after placement | 33.53 MHz | 25.38 MHz |
| rgmii_rxc[0..3] estimates after placement | 64.57, 81.14, 83.06, 118.44 MHz | 66.93, 69.23, 65.57, 58.89 MHz |
| bx_clk estimate after placement | 52.16 MHz | 44.59 MHz |

The estimates are nextpnr's figures after placement, before routing, and the two netlists differ, so the comparison is rough. Every clock but rgmii_rxc[0] is estimated lower than in Run 6.

The router of attempt 5 still had 295,971 of 324,375 arcs to route after 1,414 s, when Run 6 had 166,948 left after 437 s and finished in 2,596 s. We stopped it, so attempt 5 has no routed figures, no `scripts/pnr_summary.py` output, no routed region check and no routed crossing check. The floorplan has been placed on the whole design, but not routed.

### Region check

Attempt 6 leaves copy_b unconstrained on purpose and writes the placement without routing (`make pnr-drop-region SEED=1 RQM_FLOORPLAN_DROP=lane[0],lane[1],lane[2],lane[3],sram_controller,timing_and_registers` of commit 6939337, whose floorplan script gives the same regions as the one that ran). The check fails, as planted, on copy_b, and it fails on copy_a and copy_c as well, which were constrained.

```
copy_a: 10711 cells on 1470 tiles, X17..79 Y42..93, region X22..52 Y47..93, 452 outside
copy_b: 10711 cells on 2229 tiles, X11..122 Y30..93, region X54..84 Y47..93, 4776 outside
copy_c: 10711 cells on 1464 tiles, X46..117 Y41..93, region X86..116 Y47..93, 569 outside
check_regions: 706 shared tiles, some copies within 1 tile of another
check_regions: 5 problems
```

So the static placer does not honour the regions in full. Its legaliser places every constrained cell inside its region, but the annealing that refines the placement swaps two cells without testing the region of the one that is pushed out. We read this in `try_swap_position` of nextpnr's `common/place/placer1.cc`, where only chain moves test the region. An unconstrained cell that moves into a copy region pushes the copy cell to where it came from. Of the 1,021 copy_a and copy_c cells outside their regions, 656 lie one or two tiles outside and 46 more than ten. On the small test design no unconstrained cell stood near the regions, which is why every cell stayed inside there. HeAP could not place this design at all, so we could not see whether it keeps the regions, and no placer that we tried keeps the copies apart at 92.7 %. Attempt 5 ran the same placer on the same plan with copy_b held, so it would most likely fail the same check once routed.

`run7_attempt6_placement.png` is drawn from the placement of attempt 6 (`scripts/placement_png.py --floorplan`), with the copy regions outlined in white and the regions that only guide in grey. copy_a is pink, copy_b dark red and copy_c light green.

### Crossing check

The crossing check has run only on routed reports without the floorplan. On the Run 6 report it finds every expected crossing and passes.

```
receive event counts, port 0: 21 buses, 672 bits, routing to 2.889 ns, skew 2.191 ns, limit 7.399 ns with 0.6 ns clock to output
time T: 3 buses, 96 bits, routing to 1.353 ns, skew 0.655 ns, limit 7.400 ns with 0.6 ns clock to output
bunch time: 3 buses, 12 bits, routing to 1.329 ns, skew 0.607 ns, limit 10.511 ns with 0.6 ns clock to output
gray buses: 366 routed, closest to its limit core.lane[0].mac.oversize_counter.crossing.copy[1].gray (rgmii_rxc[0] -> qm_clk) at 3.489 of 7.399 ns
check_crossings: 0 problems
```

The report comes from `--detailed-timing-report`, whose `detailed_net_timings` section gives the routed delay of every clocked endpoint of every net with the launch and capture clock edges, so no script inside nextpnr is needed. The planted inputs fail as they should (`make pnr-cases`).

```
check_crossings: core.time_crossing.copy[1].gray (qm_clk -> sys_clk) reaches core.time_crossing.copy[1].meta_TRELLIS_FF_Q_30 in 7.500 ns > 7.400 ns
check_crossings: no routed gray bus for bunch time (bx_clk -> qm_clk) in the report
```

## Run 8: smaller design, registered boundaries, and the fenced floorplan

Between Run 7 and Run 8 the design lost 18,158 packed cells. The counter bank replaced the triplicated 32-bit counters, the queue manager kept its operation and write registers once per copy, the parsers moved their buffers into block RAM and shared one trigger history, and the units registered their outputs toward their neighbours. The whole-design netlist of commit 7926b88 (synthesis key 04c6ab059b4be745, 11 minutes) packs into 59,387 logic cells, 71.0 % of the device.

| Figure | Run 6 (e7c7208) | Run 8, seed 1 | Run 8, seed 2 |
|---|---|---|---|
| LUT4 and carry cells | 76,909 (92.0 %) | 59,387 (71.0 %) | the same |
| flip-flops | 58,163 | 45,779 | the same |
| block RAMs | 164 | 178 | the same |
| sys_clk, 125 MHz | 56.06 MHz | 65.64 MHz | 65.67 MHz |
| qm_clk, 90 MHz | 44.94 MHz | 63.67 MHz | 80.45 MHz |
| rgmii_rxc[0..3], 125.0125 MHz | 97.30, 111.12, 116.06, 135.98 MHz | 114.05, 122.80, 116.29, 113.03 MHz | 110.88, 113.33, 108.13, 119.37 MHz |
| bx_clk, 40.079 MHz | 55.38 MHz | 66.43 MHz | 67.02 MHz |
| hold | no violation reported | no violation reported | no violation reported |
| annealing, routing | 1,303 s, 2,596 s | 675 s, 773 s | 704 s, 806 s |

The per-unit table of this netlist (`make units`) against the lines of the specification:

| Unit | LUTs | FFs | EBRs | Line LUTs |
|---|---|---|---|---|
| Gigabit MAC, FIFOs, counters | 9,354 | 10,441 | 12 | 9,200 |
| Header parser, deadline, sync check | 9,115 | 7,477 | 28 | 6,000 |
| SRAM controller, ECC, cell arbiter | 1,195 | 1,345 | 0 | 6,000 |
| Queue manager and timing wheel | 22,148 | 10,864 | 128 | 20,000 |
| Egress scheduler and framer | 4,909 | 4,420 | 4 | 5,600 |
| Scrubbers, register bus, upset log, counter bank | 4,495 | 2,572 | 2 | 3,000 |
| Timing receiver and throttle | 750 | 1,011 | 0 | 1,400 |
| Crossings in `rqm_core` | 4,842 | 6,919 | 4 | |
| I/O cells, clocks and resets | 143 | 1,076 | 0 | |
| Total | 56,951 | 46,125 | 178 | 51,200 |

Both seeds ran side by side as `make pnr SEED=1 FLOORPLAN=0` and `make pnr SEED=2 FLOORPLAN=0` at two threads, without the floorplan, for the reason below. Every clock but bx_clk still misses. The region check fails on both, because there is no plan to check against.

The crossing check passes on both seeds. It now finds the delta counters' buses by their first synchronizer flop, because Yosys names the nets of a delta counter's copies after the logic they feed, and the first run of the check on this netlist missed all six event-count crossings for that reason.

```
posedge sram_rd_clk -> posedge sys_clk: 108 routed endpoints, routing 0.857 to 1.516 ns, limits 0.3 to 7.0 ns
negedge sys_clk -> posedge sram_rd_clk: 212 routed endpoints, routing 0.463 to 1.716 ns, limits 0.0 to 3.6 ns
gray buses: 366 routed, closest to its limit core.lane[0].mac.receive_counter[5].counter.crossing.copy[2].delta (rgmii_rxc[0] -> qm_clk) at 2.701 of 7.399 ns
check_crossings: 0 problems
```

### Critical paths

| Clock, seed | From | To | Logic, routing |
|---|---|---|---|
| sys_clk, 1 | `core.sys_bank_hold_sync.voted` | `core.lane[2].cell_writer.state_reg` | 2.02 ns, 13.22 ns |
| sys_clk, 2 | `clocks.receive[0].monitor.reference_reset` through the `sys_reset` LUT | `core.trigger_history.message_fifo` read pointer | 1.65 ns, 13.57 ns |
| qm_clk, 1 | `core.registers.route_register` | `core.config_crossing.held_b` | 2.38 ns, 13.33 ns |
| qm_clk, 2 | `core.registers.class0_max_register` | `core.config_crossing.held_b` | 3.38 ns, 9.05 ns |
| rgmii_rxc[0], 1 | a receive delta counter copy | the port's corrected-count delta counter | 2.56 ns, 6.21 ns |

```
Info: Max frequency for clock                    '$glbnet$sys_clk': 65.64 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                     '$glbnet$qm_clk': 63.67 MHz (FAIL at 90.00 MHz)
Info: 2.02 ns logic, 13.22 ns routing
Info: 2.38 ns logic, 13.33 ns routing
```

The worst paths are no longer inside the units. In sys_clk they are the resets, which leave the clock monitor as a LUT output (`sys_reset`) or from one voted synchronizer (the counter bank's hold) and reach every unit across the die in one cycle, where they join each unit's next-state logic. In qm_clk it is the configuration bus, which leaves the register bus's registers and reaches the configuration crossing, 13 ns away, without a register at either end. Both want registered copies near their loads (a reset tree of one flop per unit, and a register stage on the configuration bus at each end). In the receive clocks the delta counter of the port's corrected count is fed from several flags of the receiver, which are spread over the lane.

### Fenced floorplan

Run 7 showed that the annealer pushes copy cells out of their regions. The pre-place script now holds every other logic cell to the bels outside the copy boxes (`doc/pins_clocks_resets.rst`, Floorplan). On the netlist of commit efa1c57 (57,619 cells, 68.9 %) no placer legalised that plan.

| Attempt | Plan | Placer, seed | Result |
|---|---|---|---|
| 1 | fenced, lanes and side strips held | static, 1 | spreading converged at iteration 583, the strict legaliser ran for 33 minutes without a result, stopped |
| 2 | fenced, lanes and side strips in the plan only (`UNITS=guide`) | static, 1 | the same at iteration 614, stopped |
| 3 | as 2 | static, 2 | the same at iteration 633, stopped |
| 4 | as 1 | HeAP, 1 | `ERROR: Unable to find legal placement for cell 'core.time_base.state_LUT4_Z_9'` |
| 5 | as 2 | HeAP, 1 | the same error |
| 6 | no fence (`FENCE=0`), lanes in the plan only, netlist of 7926b88 | static, 1 | spreading converged at iteration 614, the strict legaliser ran for 23 minutes without a result, stopped |
| 7 | fenced, lanes in the plan only, copy boxes sized for 65 % fill (`COPY_FILL=0.65`), netlist of 7926b88 | static, 1 | the same at iteration 544, 12 minutes, stopped |
| 8 | as 7 without the fence | static, 1 | the same at iteration 530, 12 minutes, stopped |

The fence leaves the rest of the design 7,551 tiles for 39,043 LUT cells (65 %, with the copies at 80 % of their 968 tiles each), which is not dense. Attempts 6 to 8 show that the fence is not the whole cause: on this netlist the static legaliser stalls with the copy regions alone, at 80 % and at 65 % fill, where Run 7's attempt 5 legalised the same kind of plan at 92.7 %. We have not found why. The cell that HeAP could not place belongs to no copy. So Run 8 was routed without the floorplan, the copies are not in separate regions, and the region check has not passed on any routed design. `make pnr` now stops a run after `PNR_TIMEOUT` seconds (7,200 by default) and fails it, so that a stalled legaliser ends the release run instead of holding it.

`run8_seed1_placement.png` is drawn from the routed netlist of seed 1 (`scripts/placement_png.py`, no plan).

## Run 10: closure of the registered design

Run 10 places the whole design after the registered boundaries, the voter repair counts and the queue-manager changes, with three structural fixes taken from the worst paths of the run before it:

- the reset tree has a registered branch level between each sys_clk and qm_clk synchronizer and the unit stages, one branch per group of units that sit together, and each qm_clk side of a lane's crossing FIFOs has a stage of its own (`doc/pins_clocks_resets.rst`, Reset plan);
- the queue manager sends prefetch and cell-list entries on an accept flag registered beside each FIFO, so neither the FIFO state nor its reset returns to it through logic (`doc/interface.rst`, Registered links);
- the decoded sys_clk time is registered once after the crossing and again in each lane beside the framer, and the framer's deadline margin counts the two cycles (`doc/egress.rst`, Deadline rule).

Every attempt is seed 1, static placer, no floorplan, two threads (`make pnr SEED=1 FLOORPLAN=0 THREADS=2`), as in Run 8 and the reset-tree run. The region check fails on every attempt for want of a plan.

| Figure | Reset-tree run (24ac7e9) | Attempt A (4b6ac2f) | Attempt B (108154e) |
|---|---|---|---|
| synthesis key | 1f5aadceb7beedfa | 0954d128f45af64f | 89ed064f555fd3bf |
| LUTs, FFs (`make units`) | 57,189, 46,290 | 61,348, 48,610 | 61,522, 48,745 |
| logic cells (`make pack`) | 59,629 (71.3 %) | 64,120 (76.7 %) | 64,294 (76.9 %) |
| sys_clk, 125 MHz | 73.99 MHz | 78.28 MHz | 85.49 MHz |
| qm_clk, 90 MHz | 72.07 MHz | 79.84 MHz | 71.47 MHz |
| rgmii_rxc[0..3], 125.0125 MHz | 103.25, 109.42, 101.36, 113.83 MHz | 136.44, 125.96, 111.59, 130.86 MHz | 116.35, 137.84, 130.67, 140.73 MHz |
| bx_clk, 40.079 MHz | 60.14 MHz | 58.23 MHz | 61.65 MHz |
| clocks.filter_clk, 25 MHz | 188.89 MHz | 192.31 MHz | 202.14 MHz |
| worst hold slack (`scripts/pnr_summary.py`) | no violation reported | 0.107 ns in every clock | 0.107 ns in every clock |
| annealing, routing | 630 s, 937 s | 674 s, 1,045 s | 685 s, 1,273 s |

The netlist of main before these fixes (commit 01682bd, key 475154a051b5cd83) has 60,961 LUTs and 48,055 flip-flops and packs into 63,705 logic cells (76.2 %). The three fixes cost 387 LUTs, 555 flip-flops and 415 logic cells. Most of the growth since the reset-tree run is the voter repair counting and logging.

### Attempt A

```
ERROR: Max frequency for clock                    '$glbnet$sys_clk': 78.28 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     '$glbnet$qm_clk': 79.84 MHz (FAIL at 90.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN': 111.59 MHz (FAIL at 125.02 MHz)
```

| Clock | From | To | Logic, routing |
|---|---|---|---|
| sys_clk | `core.lane[2].egress.reader.control_register` (a list flag of lane 2) | `core.upset_fifo` write pointer, through the upset-log entry choice | 2.38 ns, 10.40 ns |
| qm_clk | `core.port_counter[0].corrected_counter.crossing` | `core.registers.pending_register`, through the voter-log delta compare | 2.56 ns, 9.97 ns |
| rgmii_rxc[2] | `core.lane[2].mac.receive_fifo` crossed read pointer | the same FIFO's write status, through a gray decode of 10 LUTs in a chain | 2.19 ns, 6.77 ns |
| bx_clk (met) | `core.trigger_history.bank_ram[1]` read port | the same RAM's write data | 6.26 ns, 10.92 ns |

The paths of the run before are gone. The reset tree's worst data-input arrival, read from the report's net timings, is now 4.27 ns at a sys_clk unit stage (`core.lane[3].parser_reset_stage`) and 5.80 ns at a sys_clk branch (`core.lane[2].sys_reset_branch`), against 8.80 ns at the farthest stage before. In qm_clk the worst is the queue manager's branch at 7.78 ns and its stage at 4.30 ns. The per-lane time register is reached within 3.33 ns.

The new worst paths are all structural:

- sys_clk. The list, prefetch and SRAM upset flags run from every lane straight into the upset log's entry choice and on into the crossing FIFO's push, 3.23 ns of it in one hop from (87,61) to (17,55). The next sys_clk path in the net timings is the 32-bit gray decode of the time crossing into `core.time_sys_reg`, 11.23 ns.
- qm_clk. The voter-log compare of the logged rx_clk and bx_clk deltas (an 8-bit gray decode and compare) chooses an entry and reaches the register bus's log waiting register in the same cycle, 3.63 ns of it in one hop from (59,5) to (10,36).
- rgmii_rxc[2]. Synthesis kept the running form of the FIFO's gray decode, `b[i] = b[i+1] ^ g[i]`, as one chain of LUTs, and the placer spread the chain over 21 columns.

What changed next (commit 108154e): the sys_clk upset flags are registered in three copies before the entry choice, one cycle late like the voter repairs that already come from the events register; the qm_clk voter entry is registered in three copies before the register bus; and every gray decode (`rqm_async_fifo`, `rqm_gray_sync`, the voter log's deltas) gives each bit its own XOR of the bits above it.

### Attempt B

```
ERROR: Max frequency for clock                    '$glbnet$sys_clk': 85.49 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 116.35 MHz (FAIL at 125.02 MHz)
ERROR: Max frequency for clock                     '$glbnet$qm_clk': 71.47 MHz (FAIL at 90.00 MHz)
```

The three paths of attempt A are gone. The upset log's crossing is now reached within 10.68 ns at its distributed RAM and the register bus's waiting register within 10.30 ns, the time register after the crossing within 8.11 ns (11.23 ns before), and the receive clocks of ports 1 to 3 meet. The reset tree stays within 4.39 ns at a sys_clk stage, 7.16 ns at a sys_clk branch, 3.63 ns at a qm_clk stage and 5.93 ns at a qm_clk branch.

| Clock | From | To | Logic, routing |
|---|---|---|---|
| sys_clk | `clocks.receive[1].monitor` verdict (`rx_present`, the lane's `port_abort`) | `core.lane[1].cell_writer.buffer` RAM address, through the parser's output marks | 1.68 ns, 10.02 ns |
| qm_clk | `core.counter_bank.index_register.copy_c` | `core.counter_bank.stage2_register`, 6.41 ns in one hop from (36,89) to (93,8) | 1.48 ns, 12.52 ns |
| rgmii_rxc[0] | `core.lane[0].mac_rx_reset_stage.copy_b` | the receive FIFO's RAM address, through the receiver's room flag and the push | 1.32 ns, 7.28 ns |

These are the next structural fixes, not yet made:

- sys_clk. The receive monitor's verdict leaves `rqm_clocks` unregistered toward each lane, where `port_abort` enters the parser's and cell writer's handshake logic in the same cycle. It wants a triplicated register in each lane.
- qm_clk. The counter bank's index register is read by logic that the placer spread across the die, because the bank's sources sit in every corner. This path is inside one unit, whose out-of-context figure is 145.07 MHz, so it is placement rather than structure. A region for the bank or a copy of the index beside each reader would keep it together.
- rgmii_rxc[0]. The receive FIFO's write side takes its reset into the room flag and the push, as the cell-list FIFO did in qm_clk, and the receive stage sits 22 columns from the MAC. The receiver wants a registered room flag, or the stage's vote wants a register beside the FIFO.

Attempt A's qm_clk figure came from the voter log; attempt B's is a different, placement-driven path in the counter bank, and one seed cannot tell how much of the drop from 79.84 to 71.47 MHz is placement noise.

The crossing check did not run to its end in either attempt. `scripts/check_crossings.py` stops on the first endpoint of `clocks.filter_clk`, which has no period in its table. With a period of 40 ns added in a scratch copy (not committed) it reports 109 problems on attempt A, all from the reset tree: the receive synchronizers' request copies reach the chains' LSR inputs through rows it does not know, and seven reset-synchronizer rows name flops that the tree renamed. Its gray-bus bound holds, the closest at 2.815 of 7.399 ns (receive event counts of port 2). The table must follow the reset tree before it can pass.

### Not done or not checked

- Only seed 1 was placed and routed, without the floorplan, so the region check has no plan and fails, and the queue manager's branch copies (`core.queue_manager_reset_branch.copy_a` to `copy_c`) are not yet in their control copies' regions.
- The crossing check fails for the reasons above on both attempts.
- The fixes named after attempt B were not made.
- `make -C tb short` (18 of 18) and six long cases passed on commits 4b6ac2f and 108154e only in a scratch copy with the testbench of commit ff6220b, because this branch's base testbench does not build. `rtl/qm/sim/run.sh`, the netlist smoke test, fault injection and `make check` as a whole were not run.

## Routed checks

We ran `scripts/pnr_summary.py` and `scripts/check_crossings.py` of commit 1ffce00 on the routed reports of Run 8 (`build/flow/pnr/seed_1_no_floorplan/report.json` and `seed_2_no_floorplan`, netlist of commit 7926b88), without placing or routing anything again. Both scripts read the `detailed_net_timings` section, whose delay for an endpoint is the arrival from the launching clock edge with nextpnr's clock to output and any logic included. The earlier crossing check took it for routing and added 0.6 ns of clock to output, which counted the clock to output twice, so the new check drops the addition.

Hold slack of every clock, with the Trellis speed-8 hold times and an assumed 0.3 ns of skew within a global network (0.5 ns between sys_clk and sram_rd_clk), as `doc/pins_clocks_resets.rst` (Routed checks) lists them:

| Clock | Seed 1 | Seed 2 | Endpoints, seed 1 |
|---|---|---|---|
| sys_clk | 0.107 ns | 0.107 ns | 32,495 |
| sram_rd_clk | 3.763 ns | 4.142 ns | 212 |
| qm_clk | 0.107 ns | 0.107 ns | 35,817 |
| bx_clk | 0.107 ns | 0.107 ns | 1,034 |
| rgmii_rxc[0..3] | 0.107 ns each | 0.107 ns each | 1,110 each |

```
  sys_clk         0.107 ns  met, 32495 endpoints, worst clocks.receive[0].monitor.timer_copy[2].sample_TRELLIS_FF_Q_2 -> clocks.receive[0].monitor.timer_copy[2].sample_TRELLIS_FF_Q_1.M
  sram_rd_clk     3.763 ns  met, 212 endpoints, worst data_pin[71].release_fall_TRELLIS_FF_Q -> data_pin[71].pad$IOL.TSDATA0
  3438 endpoints between asynchronous clocks (scripts/check_crossings.py), 39 at pins (pin budgets)
```

The worst slack is the same 0.107 ns in every clock. It is a flop feeding the M input of a flop beside it, 0.639 ns after the clock edge, less the 0.232 ns hold time and the assumed skew. So hold now has a figure for every clock, but the figure rests on the assumed skew.

The crossing check now finds every crossing of `doc/interface.rst` and of the crossing table in `doc/pins_clocks_resets.rst`, 149 once counted per port, and fails on a path between two clocks that none of them explains. Its first run on seed 1, with only the crossings that the two tables listed, failed with 55 problems. 54 endpoints belonged to the link flags, the holdover crossing to sys_clk and the upset FIFO, and `core.qm_reset` asserted 27 flops in bx_clk where the tables named one reset synchronizer. The RTL has all of them on purpose, so the crossing table of `doc/pins_clocks_resets.rst` now lists them (commit a852490). The row "bunch crossings, commands" of `doc/interface.rst` named an async FIFO for commands, which the RTL does not have, and no longer does.

| Figure | Old check, seed 1 | New check, seed 1 | New check, seed 2 |
|---|---|---|---|
| crossings found | 366 gray buses, 58 expected | 149 documented, every cross-clock endpoint explained | the same |
| worst gray bus or pointer | 2.701 of 7.399 ns (0.6 ns added) | 2.101 of 7.399 ns, receive event counts of port 0 | 3.324 of 7.399 ns, port 3 |
| held values (settle bound) | not checked | 1.375 of 18.511 ns, configuration | 1.483 of 18.511 ns |
| handshakes, synchronizers, reset synchronizers | not checked | all found, handshakes and synchronizers driven by a flop or a pin, nine flops per reset synchronizer | the same |
| problems | 0 | 0 | 0 |

```
gray buses and pointers: 58 crossings, closest to its limit receive event counts, port 0 (rgmii_rxc[0] -> qm_clk) at 2.101 of 7.399 ns
held values: 2 crossings, closest to its limit configuration (qm_clk -> sys_clk) at 1.375 of 18.511 ns
pin outputs, in the pin budgets: phy_mdc from qm_clk at 5.621 ns, phy_mdio from qm_clk at 5.838 ns, phy_reset_n from sys_clk at 7.306 ns, spi_miso from qm_clk at 5.487 ns, throttle from qm_clk at 2.969 ns
check_crossings: 149 documented crossings, 0 problems
```

`make pnr-cases` passes at commit 1ffce00 (about 6 s). The planted crossing cases fail for their own reasons, including the new missing handshake (`no routed handshake for configuration acknowledge`) and the unexplained path (`which no documented crossing explains`), and the three hold cases fail on a slack of -0.082 ns, on a clock without endpoints and on a port without a hold time. The routed crossing case is now an excerpt of seed 1 of Run 8.

What these checks leave open:

- The skew within a global network (0.3 ns) and the clock insertion delays are assumed, because nextpnr's ECP5 model gives the clock networks no delay. The ECP5 data sheet's figures were not found with the search tool.
- The report names one launch clock per net. An endpoint reached from a second clock is listed again without its clock, and the check explains it only through a row that names the request net, as for the receive reset requests.
- The PLL lock synchronizer is found only as a driver, because nextpnr does not time the PLL's lock output, and the trigger history's dual-clock block RAM has no bound of its own.
- The name patterns follow the RTL of Run 8. The reset tree and the registered configuration bus will rename flops, and the table at the top of `scripts/check_crossings.py` must follow them.
- Paths at pins are bounded only in the pin budgets of `doc/pins_clocks_resets.rst`, which rest on assumed figures, and the bunch command capture has 0.24 ns of hold margin there.
- Neither script has run on a new place-and-route result, and `make pnr-cases` is not part of `make check`.

## Run 9: floorplan legalisation

Run 8 left the floorplan unplaced: the static legaliser stalled on every floorplanned attempt, with the fence and without it, and HeAP stopped on a time-base LUT. Run 9 finds two causes, both placements that no legaliser can make, and a third fault that held the annealing once the plan legalised, and removes all three in the plan. Every attempt used the netlist of commit 7926b88 (synthesis key 04c6ab059b4be745, 59,387 logic cells, 71.0 %). The RTL of the working tree differs from 7926b88 only by the initial block of commit 3af892f in `rqm_egress.v`, so `make` was given `SYNTH_KEY=04c6ab059b4be745` to use that netlist. The bisecting attempts placed without routing (`--no-route`) at one thread, four to six side by side on a machine with a load of 10 to 13, and each was stopped once the strict legaliser had finished or after a time-out.

### Causes

nextpnr-ecp5 packs a flip-flop together with the LUT on its D input ("15942 FFs paired with LUTs" in the pack log) and places the pair as one cluster, as it does with carry and distributed-RAM chains. The pre-place script chose the region of every cell on its own, so 125 pairs had their LUT in one region and their flip-flop in another. Once the fence held every other cell off the copy boxes, these regions shared no tile.

| LUT | Flip-flop | Pairs |
|---|---|---|
| queue-manager voters, region `queue_manager` | `copy_b` (`voq_r_0` and others) | 61 |
| queue-manager voters, region `queue_manager` | `copy_c` (`upset_address_q` and others) | 32 |
| `core.time_base.state_LUT4_Z*`, fence | `copy_c.tick_q` | 16 |
| `core.lane[p].list_room_reg.q_LUT4_Z*`, fence | `copy_c.list_room_q` | 16 |

The cell on which HeAP stopped in Run 8, `core.time_base.state_LUT4_Z_9`, is the LUT of the pair with `core.queue_manager.copy_c.tick_q_TRELLIS_FF_Q_2`. The static legaliser (`legalise_placement_strict` in nextpnr's `common/place/placer_static.cc`) tries random sites for a cluster until one is legal, and its only limit on attempts is checked between cells, so a cluster without a legal site holds it for good.

The second cause is the SRAM data pad boxes, and it explains why the plan stalled without the fence as well. Every data pin has three rising-edge and two falling-edge sys_clk registers, held to a box of 4 by 7 tiles beside its pad. The eight flip-flops of a tile must share clock, set/reset and their inversion (`slices_compatible` in nextpnr's `ecp5/arch.cc`), and the boxes were open to the side strips, the lanes and every other unit. Once their flip-flops had put a rising-edge register into every tile of a box, the falling-edge registers of that pad had no legal site. The static legaliser places a single cell on a free bel only and rips up an occupant on 10 of 20,000 tries, so it searched without end here too. HeAP with a limit of 10,000 attempts a cell named the register.

```
ERROR: Unable to find legal placement for cell 'data_pin[99].release_fall_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The copy regions were not too small. A copy holds 3,114 flip-flops in 27 clock and set/reset groups with 67 clock enables, which need 411 tiles, against 390 by count alone, while its 6,192 LUTs need 774 of the region's 968 tiles. Sizing from the groups would not have changed the copy regions.

| Attempt | Plan | Scripts | Result |
|---|---|---|---|
| 1 | copy_a alone, no fence, no pad boxes | 0bb3ee1 | legalised at iteration 540, 842 s |
| 2 | copy_a and copy_b, no fence, no pad boxes | 0bb3ee1 | legalised at iteration 659, 963 s |
| 3 | three copies, no fence, no pad boxes | 0bb3ee1 | legalised at iteration 659, 953 s |
| 4 | three copies and the voter band, no fence, no pad boxes | 0bb3ee1 | legalised at iteration 659, 963 s |
| 5 | copy_a alone, fenced, no pad boxes | 0bb3ee1 | legalised at iteration 558, 833 s |
| 6 | copy_b alone, fenced, no pad boxes (61 split pairs) | 0bb3ee1 | strict legaliser without result after 16 minutes, stopped |
| 7 | every region, no fence (Run 8, attempt 6) | 0bb3ee1 | the same after 16 minutes, stopped |
| 8 | pad boxes alone, no fence | 0bb3ee1 | the same after 11 minutes, stopped |
| 9 | every region, fenced, pairs apart (`RQM_FLOORPLAN_PAIRS=0`) | 3ee3c61 | stopped by `scripts/region_groups.py` before placement, 125 clusters over regions that share no tile, 90 s |
| 10 | every region, fenced, pairs kept together, lanes held, `make pnr SEED=1` | 3ee3c61 | strict legaliser without result after 12 minutes, stopped |
| 11 | as 10, lanes in the plan only, `make pnr SEED=2 UNITS=guide` | 3ee3c61 | the same after 6 minutes, stopped |
| 12 | as 11, HeAP with 10,000 attempts a cell, placement only | 743ccf8 | the error above, 180 s |
| 13 | as 11 without the pad boxes, placement only | 743ccf8 | legalised at iteration 677, 772 s |

A third fault showed once the plan legalised. The regions that leave out the copy and pad boxes are built bel by bel, and the script started each of them with a box on tile X0/Y0, whose DDRDLL bel joined the region. The annealing that refines the placement looks for a new site within the bounding box of a cell's region (`random_bel_for_cell` in nextpnr's `common/place/placer1.cc`), and that box now reached X0/Y0. It also moves a cell without testing the region of the cell it pushes out, so a cell pushed far out of its region (a voter-band cell pushed into the lanes, for example) stays inside the stretched box and finds no site of its region near it, and the search for one has no end. Attempts 14 to 16 stopped in the annealing for 23 to 36 minutes, at iteration 1 or 15, and eight gdb samples of attempt 15 all found its main thread in one function, called from one place. nextpnr is built without symbols, so we did not name the function or the cell. A region now starts from an empty inverted box, and attempt 18 finished its annealing.

| Attempt | Plan | Scripts | Result |
|---|---|---|---|
| 14 | pad boxes kept apart, lanes held, `make pnr SEED=1` | 35698dd | legalised at iteration 583, annealing stuck at iteration 1 for 36 minutes, stopped |
| 15 | as 14, lanes in the plan only, `make pnr SEED=2 UNITS=guide` | 35698dd | legalised at iteration 643, annealing stuck at iteration 15 for 30 minutes, stopped |
| 16 | as 14, copy_b left out, `make pnr-drop-region` | 35698dd | annealing stuck at iteration 1 for 23 minutes, stopped |
| 17 | region bounds right, lanes held, `make pnr SEED=1` | 2bb6043 | spreading at 23 % overlap after 1,220 iterations, stopped |
| 18 | as 17, lanes in the plan only, `make pnr SEED=2 UNITS=guide` | 2bb6043 | legalised at iteration 582, annealing 749 s |

### Fix

- Every cluster is planned into one region. A LUT packed with a copy's flip-flop goes to that copy, one packed with a pad register to its pad, and any other cluster to the unit that most of its cells belong to (`scripts/preplace.py`). This moves 61 voter LUTs into copy_b and 64 LUTs into copy_c.
- The pad register boxes are kept apart like the copy boxes, two columns wide, and only pad registers may use them (192 tiles).
- A region built bel by bel starts empty, so its bounds stay around its box.
- Every region is sized in tiles from its clock and set/reset groups, with each clock enable in its own slices, and from its LUTs.
- `scripts/region_groups.py` checks every plan before placement and stops the run if a region needs more tiles than it has or a cluster is held to regions that share no tile. It stopped the plan of Run 8 in 90 s (attempt 9), and its three planted cases run in `make pnr-cases`.
- The lanes and side strips stay in the plan only, since with them held the spreading did not converge (attempt 17).

No cell is moved back after placement. With the fence in force only copy cells may enter a copy box, so a copy cell can only be pushed out by a cell of its own copy, into its own region.

`scripts/region_groups.py` counts the plan of attempt 18 as follows (the pad regions fit and are not listed).

```
region                  cells   LUTs    FFs groups  CEs   LUT  FF/8    FF  need tiles  fill
copy_a                   9306   6192   3114     27   67   774   390   411   774   968   80%
copy_b                   9367   6253   3114     27   67   782   390   411   782  1012   77%
copy_c                   9370   6256   3114     27   67   782   390   411   782  1012   77%
queue_manager            5852   4447   1561      3    3   556   196   197   556  2405   23%
outside_copies          71082  36928  34344    114  327  4616  4293  4372  4616  7271   63%
108 pad regions, each within its tiles unless listed above
outside the copy boxes: 77469 cells, 36437 FFs in 116 groups, 5173 of 7463 tiles (69 %)
15729 clusters, 0 over regions that share no tile
region_groups: 0 problems
```

## Run 11: floorplan on the integrated design

Run 11 places the floorplan of Run 9 on the netlist of commit 4ddd1e1 (synthesis key 475154a051b5cd83), which adds the reset tree, the registered boundaries, the voter-repair counts and the queue-manager changes. It packs into 63,705 LUT and carry cells (76.2 %). The queue manager's reset stage and root synchronizer copies join their control copies by name (commit 901fb11, `doc/pins_clocks_resets.rst`, Floorplan), which puts 3 stage and 9 synchronizer flip-flops and 3 LUTs into the copy regions. Every attempt ran `make pnr ROUTER=router2` with `CACHED_NETLIST=1`, because router1 had 129,195 of 256,248 arcs left after 2,890 s on attempt 18 of Run 9. Attempt 1 repeats that attempt on seed 1 with router2, from an export of commit 99465b4 into the build folder, so that its scripts stayed fixed while the branch took in main.

| Attempt | Netlist | Plan, command | Commit | Result |
|---|---|---|---|---|
| 1 | 04c6ab059b4be745 | Run 9, attempt 18, `SEED=1 THREADS=1` | 99465b4 | legalised and annealed, estimates qm_clk 36.76 MHz and sys_clk 39.96 MHz; router2 left 96,965 wires overused after iteration 1, 29,132 after 7 and 30,147 after 9 (41 minutes) |
| 2 | 475154a051b5cd83 | reset copies in their copies, `SEED=1` | 901fb11 | estimates qm_clk 40.17 MHz and sys_clk 48.39 MHz; router2 left 104,015 wires overused after iteration 1 and 39,939 after 6 (40 minutes) |
| 3 | 475154a051b5cd83 | as 2, `SEED=2` | 901fb11 | estimates qm_clk 28.62 MHz and sys_clk 48.25 MHz; stopped after router2 iteration 4 (45,281 wires overused) to free its cores for attempt 4 |
| 4 | 475154a051b5cd83 | as 2, copies in four interleaved stripes each (`STRIPES=4`), `SEED=1` | 7b2237b | wire length after annealing 564,463 against 667,190 for attempt 2, estimates qm_clk 36.35 MHz and sys_clk 46.78 MHz; router2 left 18,470 wires overused after iteration 6, 5 minutes into routing |

The estimates are nextpnr's after placement. Without the floorplan the netlist of 7926b88 routed at 63.67 and 80.45 MHz in qm_clk (Run 8), and the floorplan of attempt 1 halves that estimate. The queue manager's own worst paths run from one copy through a voter to another copy (`runs/qm/README.md`, run 21), and in the floorplan every voted bit spans up to two copy widths. The routers had not finished, so the critical path of a floorplanned run could not be read, and the stripes were started on this evidence alone.

### Striped copies

`STRIPES=n` (commit 5eb76ee) cuts each copy into n vertical stripes laid out as copy_a, copy_b, copy_c repeated, each stripe followed by one free column, and every copy's stripes form one region. We chose four stripes, which at the copies' 80 % sizing gives six columns a stripe, still wider than their longest carry chain (three tiles), and leaves the copies at 73 to 75 % of their tiles after rounding. Four repeats bring the three copies of a bit within 21 columns of one another, where the centres of the single boxes lie 46 columns apart. The one-column gap after every stripe keeps the separation of the single boxes, and the voters and other cells may use it. Commit 5eb76ee left the fence region without its stripe argument and stopped every floorplanned run in the pre-place script, which commit 7b2237b repairs.

### Outcome of the router2 runs

Attempts 1 and 2 were stopped at 01:26 with 30,147 and 39,939 wires still overused, to free their cores for the release run. Attempt 4 routed further but did not converge: router2 left 16,074 wires overused after iteration 12, then 16,769, 18,037 and 19,180 after iterations 13 to 15, and we stopped it there at 01:50.

```
Info:     iter=12 wires=1296030 overused=16074 overuse=16294 archfail=NA
Info:     iter=13 wires=1301413 overused=16769 overuse=17022 archfail=NA
Info:     iter=15 wires=1313370 overused=19180 overuse=19513 archfail=NA
```

So no floorplanned attempt of Run 11 routed, and the region check has not run on a routed floorplanned netlist. The stripes shortened the wire but did not raise the qm_clk estimate, which points away from the voters' feedback as the only limit. The release run routes the plain floorplan (`STRIPES=1`) with router1 on four seeds (runs/release/README.md).

## Run 12: closure round after the release

The release netlist (commit 77a5068, synthesis key 82eecaa4e16af22e) missed sys_clk and qm_clk on seeds 1 and 2 without the floorplan. Both worst paths were structural, so this round changes the RTL at each of them and routes the same two seeds again.

- sys_clk. The 40 flags of a summed count went from the event register through a 40-input adder into the pending count in one cycle (3.53 ns logic, 7.88 ns routing on seed 1). The count now adds groups of eight flags into a triplicated partial-sum register and the five partial sums into a triplicated total, which the pending count adds. Every event passes each stage once, two sys_clk cycles later (`doc/registers.rst`, Voter repairs).
- qm_clk. A control copy's phase flag formed the free and enqueue takes, which crossed the die to each lane's crossing FIFO and moved its read pointers in the same cycle (1.84 ns logic, 10.56 ns routing on seed 1). Each copy now registers its take ahead of the port voter, so the FIFO pops one cycle after the take. The copies' skip window grows from three to four cycles before an entry's arrival to cover the cycle in which the FIFO still shows the taken entry (`doc/queue_manager.rst`, Ports).

The netlist is that of commit 72ca970 (synthesis key 3435340333cf86a6). `make units` gives 61,713 LUTs and 49,447 flip-flops. Both seeds ran side by side without the floorplan, router1, one thread each (`make pnr SEED=1 FLOORPLAN=0 THREADS=1` and `SEED=2`), at a machine load of 10 to 12. Annealing took 569 s and 454 s and routing 938 s and 920 s.

| Figure | Release, seed 1 | Release, seed 2 | Run 12, seed 1 | Run 12, seed 2 |
|---|---|---|---|---|
| LUT and carry cells | 64,544 (77.2 %) | the same | 64,473 (77.1 %) | the same |
| flip-flops | 48,844 (58.4 %) | the same | 49,116 (58.7 %) | the same |
| block RAMs | 178 of 208 | the same | 178 of 208 | the same |
| sys_clk, 125 MHz | 87.70 MHz | 85.76 MHz | 76.38 MHz | 86.94 MHz |
| qm_clk, 90 MHz | 80.66 MHz | 85.77 MHz | 85.26 MHz | 81.82 MHz |
| rgmii_rxc[0], 125.0125 MHz | 150.67 MHz | 132.96 MHz | 135.01 MHz | 120.26 MHz (missed) |
| rgmii_rxc[1] | 143.27 MHz | 144.80 MHz | 127.73 MHz | 138.60 MHz |
| rgmii_rxc[2] | 151.38 MHz | 143.00 MHz | 134.28 MHz | 154.39 MHz |
| rgmii_rxc[3] | 155.84 MHz | 142.84 MHz | 136.22 MHz | 161.21 MHz |
| bx_clk, 40.079 MHz | 69.42 MHz | 56.74 MHz | 75.51 MHz | 59.30 MHz |
| clocks.filter_clk, 25 MHz | 188.68 MHz | 201.53 MHz | 188.29 MHz | 175.10 MHz |

The release figures are from the release's own place-and-route logs, which hold no hold or crossing summary. After packing, the changes save 71 LUT and carry cells and add 272 flip-flops.

### Both fixed paths

The worst data arrival at each endpoint, read from the `detailed_net_timings` section of each `report.json`, shows both paths gone. The sys_clk pending counts are reached within 6.91 ns (seed 1) and 6.97 ns (seed 2), against 11.40 ns on the release's seed 1, and the new partial-sum and total registers within 7.10 ns and 7.53 ns. The read sides of the lanes' free and enqueue FIFOs are reached within 8.58 ns and 9.98 ns in qm_clk. The worst of them, the free FIFO of lane 2 on seed 2, has about 1.1 ns of slack, so the pop behind the registered take is not yet comfortable.

Neither seed improved both clocks. Seed 2's sys_clk moved to 86.94 MHz on a path that was already known, and seed 1 lost 11 MHz to a new path behind the pending count.

### Critical paths

```
ERROR: Max frequency for clock                    '$glbnet$sys_clk': 76.38 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     '$glbnet$qm_clk': 85.26 MHz (FAIL at 90.00 MHz)
```

```
ERROR: Max frequency for clock                    '$glbnet$sys_clk': 86.94 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 120.26 MHz (FAIL at 125.02 MHz)
ERROR: Max frequency for clock                     '$glbnet$qm_clk': 81.82 MHz (FAIL at 90.00 MHz)
```

| Seed | Clock | From | To | Logic, routing |
|---|---|---|---|---|
| 1 | sys_clk | `core.summed[0].pending_reg` | `core.summed[0].counter`, through the release flag, 6.62 ns in one hop from (122,92) to (54,6) | 1.84 ns, 11.26 ns |
| 1 | qm_clk | `core.counter_bank.index_register.copy_c` | `core.counter_bank.stage2_register`, 3.36 ns in one hop from (85,6) to (9,6) | 1.65 ns, 10.07 ns |
| 2 | sys_clk | `clocks.receive[3].monitor` running flag (the lane's `port_abort`) | `core.lane[3].parser.event_reg`, through the parser's output marks and the cell writer's info register | 1.84 ns, 9.67 ns |
| 2 | qm_clk | `core.queue_manager.copy_a.free_count` | `core.throttle_driver.level_register`, through the state voter, the register bus's used-cell subtraction and the throttle compare, 2.88 ns in one hop from (16,83) to (12,33) | 2.52 ns, 9.70 ns |
| 2 | rgmii_rxc[0] | `core.lane[0].mac.receive_fifo` write status copy | the same FIFO's write status, through the free count and the room flag | 2.16 ns, 6.16 ns |

The next endpoints in the net timings are of the same kinds. In sys_clk on seed 1 the delta counters of summed counts 1, 2, 4 and 6 follow at 11.85 to 12.32 ns, then the parser registers of lanes 1 and 2 at 11.44 to 11.52 ns. In sys_clk on seed 2 the parser and cell-writer registers of lanes 0, 2 and 3 follow at 10.64 to 11.26 ns and the egress reader of lane 2 at 10.66 ns. In qm_clk the configuration crossing's held registers are reached at 11.32 ns (seed 1), the counter bank's third stage at 10.77 to 11.10 ns, the voter-log pending count at 10.92 ns and the queue manager's VOQ RAM writes at 10.85 ns (seed 2).

These are the next structural fixes, none of them made in this run:

- The release flag of each summed count (`pending != 0`) wants a triplicated register beside the pending count, so the delta counter steps a cycle later and the route to it starts at a flop. On seed 1 the pending count lies at (122,92) beside its sources and the delta counter at (35,6), beside the counter bank's registers.
- The receive monitor's verdict and the counter bank's index are the paths named after Run 10, attempt B, and they remain open.
- The throttle compare takes the queue manager's voted free count through the register bus's subtraction in one cycle. It wants the used-cell count registered at the register bus, or the throttle's own copy registered beside its compare.
- The receive FIFO's write side of lane 0 is spread inside one lane on seed 2 only, which points to placement.

### Checks

Hold from `scripts/pnr_summary.py` is met in every clock on both seeds, with 0.107 ns in every clock except `clocks.filter_clk` (0.181 ns on seed 2) and sram_rd_clk (4.142 and 4.143 ns), on 37,718 sys_clk and 37,438 qm_clk endpoints. The figure rests on the assumed skew of the routed checks below.

```
  sys_clk            0.107 ns  met, 37718 endpoints, worst core.lane[0].parser.arrival_TRELLIS_FF_Q_9 -> core.lane[0].cell_writer.info_word_TRELLIS_FF_Q_67.M
  qm_clk             0.107 ns  met, 37438 endpoints, worst clocks.bx_monitor.timer_copy[1].sample_TRELLIS_FF_Q_2 -> clocks.bx_monitor.timer_copy[1].sample_TRELLIS_FF_Q_1.M
```

`scripts/check_crossings.py` passes on both seeds with 150 documented crossings and no problem. The closest gray bus is the receive event count of port 3 at 2.374 of 7.399 ns (seed 1) and of port 2 at 2.416 ns (seed 2), and the configuration's held values reach 1.795 and 2.142 of 18.511 ns.

```
gray buses and pointers: 58 crossings, closest to its limit receive event counts, port 3 (rgmii_rxc[3] -> qm_clk) at 2.374 of 7.399 ns
check_crossings: 150 documented crossings, 0 problems
```

The RTL of commit 72ca970 passed `make lint`, `sh rtl/common/sim/run.sh`, the five runs of `rtl/qm/sim/run.sh` and `make -C tb short` (18 passed, 0 failed, run with `JOBS=1 PARALLEL=1`). The reference model of the testbench compares every count exactly, which is the check that no event of a summed count is lost or counted twice. The skip window was seen to fail once: with its fourth-cycle terms removed in a scratch copy, the plain self-test run ends with `FAIL 9161 errors`, the first a dequeued frame that is not queued.

### Not done or not checked

- `make pnr` exits with an error on both seeds, because the region check has no plan (`scripts/check_regions.py` finds no `floorplan.json`). No floorplanned run was made.
- sys_clk and qm_clk still miss on both seeds, and rgmii_rxc[0] misses on seed 2. Seeds 3 and 4 were not run, and two seeds cannot separate the effect of the fixes from placement noise.
- The fixes listed above were not made, because they showed only in the routed results of this run.
- The summed-count pipeline has no unit test of its own. It was checked only through the top-level short cases, and we did not look at whether they raise several flags of one count in the same cycle.
- The skip-window mutant was run by hand and is not a row of `make mutation-qm`. `make -C tb full`, the netlist smoke test, fault injection, `make tmr` and `make check` as a whole were not run.

## Run 13: the mended egress reader and schedulers

Commit 5dfda74 adds the egress frame stores, the per-class round-robin pointers, the three-turn issue rotation and the cursor bubble, and changes no timing path on purpose. `make release` placed and routed its netlist (key f89c64a22493ee4a, 66,687 LUT and carry cells, 79.7 %) on seeds 1 and 2 without the floorplan and on seeds 1 to 4 with it, and seeds 3 and 4 without the floorplan were routed by hand in the same clone. The record is runs/release/5dfda74.md.

| Seed, no floorplan | sys_clk | qm_clk | rgmii_rxc worst | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 82.24 | 79.96 | 133.28 | met | 0 problems |
| 2 | 85.33 | 83.14 | 133.76 | met | 0 problems |
| 3 | 78.46 | 86.18 | 112.70 (rxc[1]) | met | 0 problems |
| 4 | 86.13 | 84.88 | 137.40 | met | 0 problems |

The worst sys_clk path is still the receive monitor's verdict reaching the parsers unregistered, which Run 12 found, and the worst qm_clk path runs from the SPI synchronizer's stable flag into the register bus's configuration registers. The floorplanned seeds legalised to 967,000 to 996,000 of wire length and left 242,000 to 255,000 arcs unrouted when `PNR_TIMEOUT=3600` stopped them, as in Run 11.

## Triplication after synthesis

`make tmr` (`scripts/check_tmr.py`, now part of `make check`) reads the synthesized netlist and groups the flip-flops whose nets carry the names of the copies (`copy_a` to `copy_c` of `rqm_tmr_reg`, the `held` and `bus` copies of `rqm_config_sync`, `copy[0]` to `copy[2]` of `rqm_gray_sync`). Every register bit must keep three distinct flops. Copies kept as hierarchy must be three instances of one module with the same non-zero flop count. In the Run 3 netlist it finds 12,155 triplicated bits in 36,465 flops, and the three queue manager control copies.

```
core.queue_manager.copy_*            3 instances of $paramod$f02c...\rqm_qm_control, 1722 flops each
total 12155 triplicated bits in 36465 of 53213 flops
```

The check was seen to fail twice. `rqm_tmr_reg` synthesized with its keep attributes removed gives one flop for three copies (`copy_*[0]: 1 distinct flops for 3 copies`), and the Run 3 netlist with the `copy_c` instance deleted gives `instances [0, 1] ... with [1722] flops`. The check proves that the copies survive synthesis, not that the placer keeps them in separate regions, which no script does yet.

## What failed or went unchecked

- Run 6 routed the whole design on seeds 1 and 2 and misses sys_clk, qm_clk and three or four receive clocks on each. Seeds 3 and 4 were not run.
- Seeds 2 to 4 were not run. `make pnr-seeds` runs four nextpnr processes with two threads each, more cores than this machine gives one run, and with misses of up to 57 % a seed cannot decide anything.
- Hold is not confirmed. nextpnr printed no hold or minimum-delay violation, but it prints that section only when there is one. The SRAM read crossing's minimum delay is checked from the routed net delays.
- The gray-coded buses and FIFO pointers are bounded by the shorter period of their two clocks (`scripts/check_crossings.py`). The check has run on the Run 6 and Run 8 reports, neither of which has a floorplan.
- The floorplan (Run 7) places the copies in separate regions, but nextpnr's annealing moves some cells of constrained copies out of their regions (452 of copy_a and 569 of copy_c in attempt 6), and the region check fails on it. No placer we tried keeps the copies apart at 92.7 % of the logic cells. A fix would keep every other cell out of the copy regions, which the design cannot afford at this density, or move the stray cells back after placement.
- Run 7 was not routed. Its router was stopped with 295,971 of 324,375 arcs left after 1,414 s, so the floorplan has no routed Fmax, no routed region check and no routed crossing check.
- The lane and side-strip regions are not constrained above 80 % of the logic cells. Below it, held with the fence (Run 8, attempt 1), the static legaliser stalled as it did in every floorplanned attempt of Run 8.
- Run 8 is routed without the floorplan, so the copies are not in separate regions and the region check fails for want of a plan. No floorplanned attempt of Run 8 legalised, with the fence (static and HeAP) or without it (static, 80 % and 65 % copy fill), and the cause is not found.
- Run 8 did not run seeds 3 and 4. The worst paths (reset fan-out, the configuration bus) are structural, so more seeds would not decide anything until they are registered near their loads.
- The planted inputs of both routed checks run in `make pnr-cases` (about 2 s) and `make pnr-drop-region` (43 minutes at two threads), outside `make check`. No row was added to `tests/mutation/table.csv`, because `scripts/mutate.py` accepts only lint, pincheck, pack and sim as checks.
- The SRAM pin timing rests on assumed figures, because nextpnr does not time paths to and from pins.
- Run 2 used a temporary load and is not reproducible from the repository. Runs 4 and 5 pair the `rqm_core` of one commit with the units of another, which `git checkout 0e324bf -- rtl/top/rqm_core.v` on the named commit reproduces.

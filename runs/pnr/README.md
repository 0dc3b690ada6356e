# Place and route of the top level

No unit has landed in the top level yet, so these runs place the I/O cells, the two PLLs, the clock-stop detectors and the reset synchronizers of `rqm_top` with the real LPF. They show that the pin plan, the I/O cells and the clock networks are legal on the LFE5U-85F-8 in CABGA554. They say nothing yet about closure of the full design, which is the open item below.

Both runs used nextpnr-ecp5 0.11.1 with `--placer static`, seed 1, two threads, `--report` and `--detailed-timing-report`, and no allow-fail or allow-unconstrained option (`make pnr SEED=1`).

## Run 1: committed top level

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

## What failed or went unchecked

- The full design was not placed and routed, since no unit has landed in the top level. Utilization, Fmax and the 15 to 30 minute run time of the full design are still to be measured, on the committed seed and three others (`make pnr-seeds`).
- Hold is not confirmed. nextpnr printed no hold or minimum-delay violation, but it prints that section only when there is a violation, so the log cannot show that hold was analysed. The SRAM read crossing's minimum delay is checked by `scripts/check_crossings.py` from the routed net delays.
- The SRAM pin timing rests on assumed figures, because nextpnr does not time paths to and from pins.
- Run 2 used a temporary load and is not reproducible from the repository. It decided the per-pin write registers.

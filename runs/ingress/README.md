# Parser and cell writer, out of context

`rtl/ingress/ooc.sh` synthesizes `rqm_parser` and `rqm_cell_writer` each alone with `synth_ecp5 -nowidelut`, checks the netlist with `scripts/check_tmr.py`, and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 167`. The target of 167 MHz is a third above the 125 MHz of sys_clk. The budgets are about 1,500 LUTs per parser and a few hundred LUTs plus the triplicated registers per cell writer, with no block RAM in either.

## Result

Both units meet 167 MHz on seeds 1, 2 and 3, the parser with at least 5% to spare and the cell writer with at least 1.5%.

| Unit | Seed | Fmax | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| rqm_parser | 1 | 175.93 MHz | 1,589 | 1,009 | 26 | 0 |
| rqm_parser | 2 | 177.75 MHz | 1,589 | 1,009 | 26 | 0 |
| rqm_parser | 3 | 178.28 MHz | 1,589 | 1,009 | 26 | 0 |
| rqm_cell_writer | 1 | 169.55 MHz | 880 | 617 | 26 | 0 |
| rqm_cell_writer | 2 | 173.97 MHz | 880 | 617 | 26 | 0 |
| rqm_cell_writer | 3 | 178.44 MHz | 880 | 617 | 26 | 0 |

Yosys gives 965 LUT4, 187 CCU2C and 26 TRELLIS_DPR16X4 for the parser, and 664 LUT4, 17 CCU2C and 26 TRELLIS_DPR16X4 for the cell writer. The parser's 1,589 LUT cells are about 6% over its budget. Of the cell writer's 880, about 350 are the voters and next-state multiplexers of its 87 triplicated bits.

From the seed 1 logs:

```
Info: 	        TRELLIS_COMB:    1589/  83640     1%
Info: Max frequency for clock 'clk': 175.93 MHz (PASS at 167.00 MHz)
Info: 	        TRELLIS_COMB:     880/  83640     1%
Info: Max frequency for clock 'clk': 169.55 MHz (PASS at 167.00 MHz)
```

`check_tmr.py` finds every triplicated bit in three separate flops: 41 bits in 123 flops in the parser and 87 bits in 261 flops in the cell writer. The three copies of the frame marks in each buffer RAM also survive, as two of the 26 TRELLIS_DPR16X4 cells. With the `(* keep *)` attributes taken out of a copy of `rqm_tmr_reg`, the same check reports `83 register bits lost a copy` for the cell writer of the previous version and fails.

## How we got there

The first version reached 109.90 MHz for the parser, and the script stopped before the cell writer. Almost every critical path ran from the voter of a triplicated register through several levels of decision logic into another triplicated register, whose next-state multiplexer adds a level of its own. Routing was two thirds of each path. We took logic out of those loops step by step, all on seed 1.

| Change | Parser | Cell writer |
|---|---|---|
| first version | 109.90 MHz | not reached |
| buffer flags by comparison, event pulses a cycle later | 102.25 MHz | not reached |
| header checks reach the header state only through the registered fail flag | 124.73 MHz | 124.97 MHz |
| checksum patch in two cycles, prefetch register refilled after it is taken | 126.41 MHz | 140.37 MHz |
| registered buffer heads, UDP and fragment checks a cycle late | 147.30 MHz | 134.32 MHz |
| end-length check a cycle late, decoded last-word and full-chain flags | 142.07 MHz | 145.18 MHz |
| field decode from plain copies of the word index | 153.52 MHz | 147.28 MHz |
| head refilled only when empty (half rate) | 140.21 MHz | 154.06 MHz |
| registered full flag | 153.94 MHz | 165.95 MHz |
| VLAN flag decoded as the word is taken | 158.76 MHz | 165.95 MHz |
| header state and flags cleared when a frame finishes | 162.34 MHz | 165.95 MHz |
| route lookup from the stored nibble, write data following the buffer head | 154.63 MHz | 170.42 MHz |
| halfword mask decoded as the word is taken | 159.74 MHz | 170.42 MHz |
| end-around carry in its own cycle, armed flag set when counting starts | 152.28 MHz | 170.42 MHz |
| clamp in two stages | 173.73 MHz | 170.42 MHz |
| registered ready flag in the buffers | 169.69 MHz | 159.92 MHz |
| one-hot sequencer | not run | 163.32 MHz |
| enqueue register following the request, voter flags registered | 168.83 MHz | 155.62 MHz |
| request the cycle after its grant, frame total a word early | 174.34 MHz | 161.21 MHz |
| header state gated by the busy flag | 175.93 MHz | 161.21 MHz |
| cell and word steps registered as a command (final) | 175.93 MHz | 169.55 MHz |

Single-seed figures move by up to 8% from one netlist to the next, so the table shows trends. The cell writer's 170.42 MHz on seed 1 did not hold on seeds 2 and 3 (162.50 and 159.31 MHz), and the next four changes left its three-seed minimum at 157.51 MHz. Its path then ran from a flag copy through its voter and five levels of the sequencer into the chain register, 1.65 ns of logic and 4.69 ns of routing (seed 2):

```
clk-to-q 0.40 0.40 Source flags_reg.copy_c_TRELLIS_FF_Q_3.Q
logic 0.18 5.05 Source chain_reg.next_LUT4_Z_5_D_LUT4_Z.F
setup 0.00 6.35 Source flags_reg.copy_b_TRELLIS_FF_Q_1.M
```

The sequencer now registers its decision (new head, next cell, next word, raise the request) as a triplicated command, and the chain registers and the request take it a cycle later. The sequencer waits out that cycle, so it never acts on a chain that is about to change, and the request rises together with its new address. That cut the path in two and gave 169.55, 173.97 and 178.44 MHz. The critical path of seed 1 now runs from the buffer head through the request's check-bit encoder into the enqueue register, 1.48 ns of logic and 4.42 ns of routing.

Four of the steps above cost nothing in rate. The buffer heads refill every second cycle, which leaves half a word per cycle against one in twelve on the wire. The cell writer asks for its next word the cycle after a grant and a cycle after its decision, so a word takes at least three cycles against the rotation's guarantee of one in eight. The counter pulses come one cycle later. The step that cleared the header state at the end of a frame instead of at the next start word first released a frame unarmed after a failed one. The unit test caught it, and the final version gates the fail flag with the busy flag.

## Unit test and planted faults

`rtl/ingress/sim/run_tests.sh` passes on the final RTL. Of 2,138 frames sent, 1,454 are queued. The reference model expects 1,484, and the 30 others were dropped in the phases where the test allows it, for lack of a cell (8 `no_cell` pulses) or behind an uncorrectable prefetch entry (34). Every counter equals the reference model's, and the receive backlog at line rate stays at one word. Two of its runs decided something.

- After the header state was cleared at the end of a frame, four checks failed in the random phase with the slow SRAM slot (`descriptor status 0, expected 8`, `deadline 1041995, expected 1042121`). A failed frame's verdict had released the next frame before its header was checked. Clearing the fail flag there fixed that case, and the busy gate replaced it later, after a planted fault showed that an idle gap still let the old verdict through.
- The first run of `rtl/ingress/sim/mutants.sh` reported every planted fault as surviving, although each test log ended in `FAILED`. `run_tests.sh` piped the test through `tee`, so it always exited 0. It now returns the test's status. The same run showed that a patch result of zero, a UDP length of 20 hidden by padding, an oversize frame and a port left idle after an abort were not exercised, and the test gained a directed case for each.

With these changes the test catches all 17 planted faults, including a 4-word hold buffer (the parser stops, `input not drained`) and a cell writer that takes a word only when idle (`receive backlog reached 2 words at line rate`).

## Open and not covered

- The parser is about 6% over its LUT budget.
- Out of context the ports are not timed. In the design `frame_ready` of the cell writer feeds the parser's output logic combinationally. It comes from four voted flags through one gate.
- Only seeds 1 to 3 were run.

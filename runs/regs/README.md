# Register bus and counter bank

`rtl/regs/ooc.sh` synthesizes each unit alone with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`, seed 1. `rqm_registers` and `rqm_counter_bank` are timed at 120 MHz, a third above qm_clk. One `rqm_delta_counter` is timed at 167 MHz, a third above the 125 MHz of its fastest source domain. The whole-design figures come from `make synth units`.

## Out of context

The register bus and the delta counter were run on commit 94e827c, the bank on commit cb879bf.

| Unit | Target | LUT4 + CCU2C | DPR16X4 | FFs | DP16KD | Fmax (seed 1) |
|---|---|---|---|---|---|---|
| `rqm_registers` with the upset log | 3,000 LUTs, 120 MHz | 2,621 + 104 | 10 | 1,671 | 0 | 126.20 MHz |
| `rqm_counter_bank` | 2 EBRs, 120 MHz | 1,131 + 54 | 0 | 747 | 2 | 149.50 MHz |
| `rqm_delta_counter`, one source | 167 MHz | 51 + 0 | 0 | 72 | 0 | 252.97 MHz (source), 1,230 MHz (qm_clk side) |

Seed 2 on the same commits gave 125.77 MHz for the register bus and 153.54 MHz for the bank.

nextpnr packs the register bus into 2,959 logic cells, under the 3,000 of its line. Before this work `rqm_registers` alone synthesized to 4,474 LUT4 + 118 CCU2C and 1,731 FFs (same script settings, three upset sources, commit 5a74c09, not placed).

```
rqm_registers:    Info: Max frequency for clock 'qm_clk': 126.20 MHz (PASS at 120.00 MHz)
rqm_counter_bank: Info: Max frequency for clock 'clk': 149.50 MHz (PASS at 120.00 MHz)
rqm_delta_counter: Info: Max frequency for clock 'source_clk': 252.97 MHz (PASS at 167.00 MHz)
```

The register bus's worst path runs from the upset-log head pointer through the log's distributed RAM and decoder into the head copy (7.92 ns). The bank's worst path runs from the sample index through the 52-way delta multiplexer into the triplicated stage-2 register (6.69 ns).

## Counter bank

At commit 94e827c the bank took 1,267 LUT4 + 51 CCU2C and reached 136.56 MHz. Of its LUTs, 521 were the multiplexer that picks a word's delta, measured by tying that multiplexer to one input. It was indexed by the sparse word number, 128 entries of which 52 are used. The rotation now keeps the word's dense position beside its number (six more triplicated bits in the rotation and six in stage 1), and the multiplexer has 52 entries. That gave 1,131 LUT4 + 54 CCU2C and 149.50 MHz. The sums of the multi-source words take about 200 LUTs, mostly gray decoders and the voters of their triplicated registers.

## What changed in the register bus

- The 44-way port-counter multiplexer and the ten counter inputs are gone. A counter read is one 7-bit word number to the bank and one 32-bit total back.
- The waiting registers of the upset log hold reports in flight and are kept once instead of three times. They were 128 of the unit's triplicated bits, each with a voter and its share of the repair detection.
- `UPSET_LOG_LOST` moved into the bank, which removed a triplicated 32-bit counter.
- The SPI receive register holds 31 bits instead of 47, because the header can be taken from its low bits at the 16th edge.
- The status inputs and upset reports are registered on entry, and the MDIO pins leave from a triplicated register.

## Delta counter

The first version stepped the voted gray value through decode, add and encode. It reached 159.54 MHz against 167 MHz on the carry and the XOR chain of the decode:

```
ERROR: Max frequency for clock 'source_clk': 159.54 MHz (FAIL at 167.00 MHz)
```

The step is now found on the gray value itself. With even parity bit 0 flips, otherwise the bit above the lowest one that is set. That removed the carry chain (4 CCU2C) and gave 252.97 MHz at 51 LUT4. A 600-step simulation against a binary counter matched at every step.

## Whole design

`make synth units` on main (commit 5a74c09, before) and on this branch (commit cb879bf, after). LUTs count a CCU2C as two and a DPR16X4 as four, as `scripts/unit_utilization.py` does. The bank sits in the register-bus line, the delta counters in the lines of the units that hold them, and the qm_clk counter sources in the MAC and counters line.

| Unit | LUTs before | FFs before | LUTs after | FFs after | EBRs after | Budget LUTs |
|---|---|---|---|---|---|---|
| Gigabit MAC, FIFOs, counters | 13,613 | 27,262 | 8,943 | 9,997 | 12 | 9,200 |
| Scrubbers, register bus, upset log | 7,466 | 1,987 | 4,464 | 2,609 | 2 | 3,000 |
| Timing receiver and throttle | 916 | 1,320 | 754 | 1,011 | 0 | 1,400 |
| Crossings in `rqm_core` | 6,197 | 7,234 | 4,386 | 6,955 | 4 | |
| Other lines | 46,231 | 20,859 | 46,213 | 20,859 | 148 | |
| Total | 74,423 | 58,662 | 64,760 | 41,431 | 166 | 51,200 |

The design lost 9,663 LUTs (13 %) and 17,231 flip-flops (29 %). The MAC line fell below its budget, and its flip-flops fell from 27,262 to 9,997. The triplication check (`scripts/check_tmr.py` on the after netlist) passes with 7,032 triplicated bits in 21,096 of 41,431 flip-flops.

`make pack` on the after netlist places 67,690 of the 83,640 logic cells (81 %) and 41,085 flip-flops, against the 70 % that the whole design must reach.

```
Info: 	          TRELLIS_FF:   41085/  83640    49%
Info: 	        TRELLIS_COMB:   67690/  83640    80%
Info: 	              DP16KD:     166/    208    79%
```

The same run on commit e5d6939, before the bank's dense sample index, gave 64,744 LUTs and 4,382 for the register-bus line. The index saved 136 LUT4 in the bank alone but not in the flattened design, where the line came out 82 LUTs larger. We take that as the spread of the whole-design mapping and quote the later commit.

## Not met or not checked

- The register-bus line holds the bank as well, since the bank takes the line's two EBRs. With it the line is over its 3,000 LUTs. The register bus and upset log alone are within it.
- The delta counters' gray chains have no routed skew check against the 8 ns bound of the specification. Routed bounds exist only for the SRAM crossings.
- The status values are registered on entry to the register bus. Their source ends were not all checked to be registers.
- Seeds 1 and 2 were run for the register bus and the bank, seed 1 only for the delta counter.
- `make -C tb fourstate` passed on commit bde21ad before the dense sample index (2 passed, 794 s), and `make -C tb short` passed on cb879bf (18 passed). The four-state run was not repeated on cb879bf.

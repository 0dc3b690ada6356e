# Register bus and counter bank

`rtl/regs/ooc.sh` synthesizes each unit alone with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`, seed 1. `rqm_registers` and `rqm_counter_bank` are timed at 120 MHz, a third above qm_clk. One `rqm_delta_counter` is timed at 167 MHz, a third above the 125 MHz of its fastest source domain. The whole-design figures come from `make synth units`.

## Out of context

All three units were run on commit 94e827c.

| Unit | Target | LUT4 + CCU2C | DPR16X4 | FFs | DP16KD | Fmax (seed 1) |
|---|---|---|---|---|---|---|
| `rqm_registers` with the upset log | 3,000 LUTs, 120 MHz | 2,621 + 104 | 10 | 1,671 | 0 | 126.20 MHz |
| `rqm_counter_bank` | 2 EBRs, 120 MHz | 1,267 + 51 | 0 | 711 | 2 | 136.56 MHz |
| `rqm_delta_counter`, one source | 167 MHz | 51 + 0 | 0 | 72 | 0 | 252.97 MHz (source), 1,230 MHz (qm_clk side) |

nextpnr packs the register bus into 2,959 logic cells, under the 3,000 of its line. Before this work `rqm_registers` alone synthesized to 4,474 LUT4 + 118 CCU2C and 1,731 FFs (same script settings, three upset sources, commit 5a74c09, not placed).

```
rqm_registers:    Info: Max frequency for clock 'qm_clk': 126.20 MHz (PASS at 120.00 MHz)
rqm_counter_bank: Info: Max frequency for clock 'clk': 136.56 MHz (PASS at 120.00 MHz)
rqm_delta_counter: Info: Max frequency for clock 'source_clk': 252.97 MHz (PASS at 167.00 MHz)
```

The register bus's worst path runs from the upset-log head pointer through the log's distributed RAM and decoder into the head copy (7.92 ns). The bank's worst path runs from the registered bank word through the (39,32) decoder into the triplicated stage-3 register (7.32 ns).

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

`make synth units` on main (commit 5a74c09, before) and on this branch (commit e5d6939, after). LUTs count a CCU2C as two and a DPR16X4 as four, as `scripts/unit_utilization.py` does. The bank sits in the register-bus line, the delta counters in the lines of the units that hold them, and the qm_clk counter sources in the MAC and counters line.

| Unit | LUTs before | FFs before | LUTs after | FFs after | EBRs after | Budget LUTs |
|---|---|---|---|---|---|---|
| Gigabit MAC, FIFOs, counters | 13,613 | 27,262 | 9,060 | 9,997 | 12 | 9,200 |
| Scrubbers, register bus, upset log | 7,466 | 1,987 | 4,382 | 2,573 | 2 | 3,000 |
| Timing receiver and throttle | 916 | 1,320 | 747 | 1,011 | 0 | 1,400 |
| Crossings in `rqm_core` | 6,197 | 7,234 | 4,499 | 6,955 | 4 | |
| Other lines | 46,231 | 20,859 | 46,056 | 20,859 | 148 | |
| Total | 74,423 | 58,662 | 64,744 | 41,395 | 166 | 51,200 |

The design lost 9,679 LUTs (13 %) and 17,267 flip-flops (29 %). The MAC line fell below its budget, and its flip-flops fell from 27,262 to 9,997. The triplication check (`scripts/check_tmr.py` on the after netlist) passes with 7,020 triplicated bits in 21,060 of 41,395 flip-flops.

## Not met or not checked

- The register-bus line holds the bank as well, since the bank takes the line's two EBRs. With it the line is over its 3,000 LUTs. The register bus and upset log alone are within it.
- The delta counters' gray chains have no routed skew check against the 8 ns bound of the specification. Routed bounds exist only for the SRAM crossings.
- The status values are registered on entry to the register bus. Their source ends were not all checked to be registers.
- Only seed 1 was run for each unit.

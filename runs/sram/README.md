# SRAM controller, out of context

`rtl/sram/ooc.sh` synthesizes `rqm_sram_controller` alone with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 167`. The target of 167 MHz is a third above the 125 MHz of sys_clk. The controller includes the arbiter, the (108,100) encoder and decoder and all triplicated control. Its budget is 6,000 LUTs and 12 EBRs.

## Result

Both pad arrangements meet 167 MHz on seeds 1 and 2. The controller uses a quarter of its LUT budget and no EBR.

| IO_REGISTERS | Seed | Fmax sys_clk | TRELLIS_COMB | TRELLIS_FF | DP16KD | sram_rd_clk to sys_clk |
|---|---|---|---|---|---|---|
| 0 | 1 | 182.72 MHz | 1,535 | 1,406 | 0 | 1.62 ns |
| 0 | 2 | 186.08 MHz | 1,535 | 1,406 | 0 | 1.38 ns |
| 1 | 1 | 210.30 MHz | 1,523 | 1,126 | 0 | in the top |
| 1 | 2 | 198.77 MHz | 1,523 | 1,126 | 0 | in the top |

From the seed 1 log with `IO_REGISTERS` = 0:

```
Info: 	          TRELLIS_FF:    1406/  83640     1%
Info: 	        TRELLIS_COMB:    1535/  83640     1%
Info: Max frequency for clock 'sys_clk': 182.72 MHz (PASS at 167.00 MHz)
Info: Max delay posedge sram_rd_clk -> posedge sys_clk: 1.62 ns
```

## Runs that failed

The first version corrected the read word in one stage after the syndrome register. It reached 151.52 MHz. The critical path ran from a syndrome copy through the voter, the column compare and a deep OR of the 100 compares into the error flags, seven LUT levels and 4.95 ns of routing. We gave the flip mask and the error class their own register stage, which adds one cycle of read latency, and derived the flags from a table over the 256 syndromes instead of the OR. That version reached 194.10 MHz with `IO_REGISTERS` = 0.

With `IO_REGISTERS` = 1 the same logic then failed at 166.83 MHz and, after a small change, at 157.26 MHz. The path was the arbiter's loop, from a grant copy through its voter and the request mask into the subtraction that finds the next requester. The voted grant also selected the 115 bits of the command multiplexer, and that fan-out stretched the placement. We took reset out of the mask (the grant register is reset anyway) and gave the multiplexer its own triplicated copy of the grant register. Both arrangements then met the target with 9 to 26% to spare.

| Change | IO_REGISTERS | Fmax, seed 1 |
|---|---|---|
| single correction stage | 0 | 151.52 MHz |
| flip mask and class stage | 0 | 194.10 MHz |
| same | 1 | 166.83 MHz |
| reset out of the request mask | 1 | 157.26 MHz |
| own grant copy for the multiplexer | 1 | 210.30 MHz |
| same | 0 | 182.72 MHz |

## Not covered

- Out of context there are no pads, so the pad to capture register path of `IO_REGISTERS` = 0 and the top's I/O cells are not timed here. nextpnr gives no I/O timing for the ECP5.
- The requester inputs come from top-level ports, which nextpnr does not time. In the design the request path starts in the requesters' registers and adds their logic in front of the arbiter.
- Only seeds 1 and 2 were run.

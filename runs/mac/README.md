# Gigabit MAC out of context

`rtl/mac/ooc.sh` synthesizes one `rqm_mac` with Yosys 0.69 (`synth_ecp5 -nowidelut`), checks with `scripts/check_tmr.py` that every copy of every triplicated register survives, and places and routes it with nextpnr-ecp5 0.11 (`--out-of-context --85k --package CABGA554 --speed 8 --placer static --freq 167 --seed 1 --threads 2`). Every clock is timed at 167 MHz, qm_clk included. Outputs go to `build/mac/ooc/`.

## Final run, seed 1

| | LUT4 | CCU2C | TRELLIS_COMB | Flops | Triplicated flops | DP16KD | rx_clk | sys_clk | qm_clk |
|---|---|---|---|---|---|---|---|---|---|
| rqm_mac | 2,028 | 162 | 2,418 | 3,907 | 3,126 (3 x 1,042) | 3 | 119.66 MHz | 104.53 MHz | 1,041 MHz |
| budget | about 2,300 LUTs | | | | | 4 | 167 MHz | 167 MHz | |

```
ERROR: Max frequency for clock 'sys_clk': 104.53 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock  'qm_clk': 1041.67 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock  'rx_clk': 119.66 MHz (FAIL at 167.00 MHz)
total 1042 triplicated bits in 3126 of 3907 flops
```

The target is not met, and neither clock reaches its own 125 MHz. Both worst paths lie entirely inside `rqm_async_fifo`:

```
sys_clk: receive_fifo.write_pointer_crossing.copy[1].stable -> ... -> receive_fifo.memory.0.1.ADB10   9.57 ns, 6.27 ns routing
rx_clk:  receive_fifo.read_pointer_crossing.copy[0].stable -> ... -> receive_fifo.triple.write_pointer_reg.copy_a   8.36 ns, 4.89 ns routing
```

On the read side the crossed write pointer is voted, turned from gray to binary, subtracted from the read pointer and tested for zero to give `read_valid`. The pop then increments the read pointer, and the incremented value addresses the RAM, all in one cycle. The write side has the same chain into `write_ready` and the write pointer. The fix belongs in the FIFO, for example a registered binary copy of each crossed pointer, and is outside this unit.

A synthesis that keeps the hierarchy puts about 1,600 of the 2,350 LUTs (LUT4 plus two per CCU2C) into the seven 32-bit event counters, about 110 into the FIFO and about 650 into the MAC logic. Each counter is a triplicated count with a triplicated gray crossing.

## MAC logic behind a registered FIFO

To time the MAC's own logic, `rqm_async_fifo` was replaced in a throwaway run by a stand-in with the same ports and every output registered. The stand-in is not part of the repository. The committed RTL gave:

```
Info: Max frequency for clock 'sys_clk': 173.07 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'qm_clk': 801.92 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'rx_clk': 175.50 MHz (PASS at 167.00 MHz)
```

## How it got there

The first version kept a binary-coded receive and transmit state, decoded the FIFO marks between the FIFO output and `read_ready`, and compared `write_free` against 2 on the way into the FIFO's write data.

| Change | rx_clk | sys_clk | Stand-in rx_clk | Stand-in sys_clk |
|---|---|---|---|---|
| first version (0e1d31a) | 90.03 MHz | 80.78 MHz | not run | not run |
| entry register before the mark decoder, registered room and space flags, loss told by `write_held` | 98.07 MHz | 96.26 MHz | 130.09 MHz | 119.12 MHz |
| frame verdict written in the first idle cycle, SFD and preamble compares in the input register, decoded-mark stage, paused flag beside the timer | not run | not run | 143.76 MHz | 128.16 MHz |
| one-hot receive state, full flag | not run | not run | 160.67 MHz | 113.24 MHz |
| one-hot transmit state without the word bypass | not run | not run | 176.77 MHz | 152.74 MHz |
| registered transmit ready, CRC fed only from the shift register, events one cycle later | 104.17 MHz | 93.95 MHz | 203.87 MHz | 164.64 MHz |
| output register's data enable from its free flag alone | not run | not run | 167.64 MHz | 164.85 MHz |
| transmit ready set in reset | 101.29 MHz | 98.80 MHz | 183.59 MHz | 162.31 MHz |
| read side outcome worked out before the free flag picks it (committed) | 119.66 MHz | 104.53 MHz | 175.50 MHz | 173.07 MHz |

Placement noise moves a figure by several MHz from run to run.

## Not run

- Seeds other than 1.
- Hold timing was not looked at in this out-of-context run.
- The MAC has not been timed with the top level's IDDRX1F and ODDRX1F cells.

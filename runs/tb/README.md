# Top-level testbench runs

## Issue rotation and voter repairs outside sys_clk and qm_clk

Two short cases were added for faults that passed every other case of the CI set. Each was run in Verilator 5.046 on the RTL of 2b2513a (unchanged since 5dfda74), then with its fault planted by hand in a scratch copy and through `scripts/mutate.py` (rows 13 and 14 of `tests/mutation/table.csv`).

| Case | Seed | Testbench | Wall time | Unchanged RTL | Fault planted |
|---|---|---|---|---|---|
| `wheel_turn` | 331 | 863f80d | 17 s | pass, EXPIRED 8, WHEEL_EXPIRED 8, FRAMER_EXPIRED 0, 24 frames out on output 2, USED_CELLS 136 at the start and the end | fail, WHEEL_EXPIRED 3 and FRAMER_EXPIRED 5 |
| `upset_voter_domains` | 251 | d16dc6b | 17 s | pass, CORRECTED 7, entries a8000040, a8000080, a80000a0, a80000c0, a80000e0, a8000080, a8000080 in order, UPSET_LOG_LOST 0 | fail, every entry reads 0 and UPSET_LOG_COUNT is 0 against 7 |

In `wheel_turn` the fault (row 13) leaves the wheel out of the turn order while `rr_kind` is 1. An enqueue sets `rr_kind` to 1 and only an issued operation moves it, so after the last enqueue the walk stops until a dequeue issues. Output 2 is disabled and its frame store and frame credits are taken by 24 class-1 frames, so the eight class-0 frames behind them wait for the walk. With the fault, three of them were expired by the walk and five by the framer once output 2 was enabled at 150 us. `r2_wheel` still passed with the fault planted. The rest of the short set was not run with it.

In `upset_voter_domains` the testbench inverts bit 0 of `copy_a` of the timing receiver's state register (bx_clk) and of each receiver's control register (rx_clk of ports 0 to 3), then twice more in rx_clk of port 0. The fault (row 14) inverts the reset test of the voter log in `rqm_core`, so outside reset the logged deltas follow the crossed counts in every cycle and no step makes an entry:

```
  FAIL: UPSET_LOG_ENTRY read 00000000 at 1068.8 us, expected a8000040
  FAIL: UPSET_LOG_ENTRY read 00000000 at 1078.7 us, expected a8000080
  ...
  FAIL: UPSET_LOG_COUNT at 1049 us is 0, expected 7
FAIL upset_voter_domains
```

The new testbench code was seen to fail on bad input. Scenarios with a voter upset in domain 0, in domain 3 and in domain 4 at position 3 each ended with `E 375500000 no voter upset in domain D at position P` and FAIL. On the netlist testbench (synthesis key f89c64a22493ee4a) the case fails with `upsets need the RTL hierarchy` and `0 upsets planted, 7 in the scenario`, as the other upset cases do there. `upset_log` and `upset_fifos` passed on the changed testbench, and `make -C tb fourstate` passed on commit 176da38 (`2 passed, 0 failed`, 344 s for the four-state case).

## Line rate, class shares, wheel load and the throttle response

Six cases were added and `r6_throttle` changed, all run on the testbench of commit d5f5ac5 with the RTL of a3402eb in Verilator 5.046. `make -C tb short JOBS=3 PARALLEL=3` ended with `19 passed, 0 failed` and `4 known failures` in 2 min 55 s with the build cached, `make -C tb full JOBS=3 PARALLEL=3` with `22 passed, 0 failed` and `1 known failures` in 7 min 1 s, and `make -C tb planted-checks` passed in 4 min 4 s. The five misses are in `tests/known_failures.txt` and run alone with `make -C tb run NAMES="rate_alternate rate_mixed_fast rate_mixed_slow class_round_robin wheel_enqueue"`.

| Case | Seed | Set | Wall time | Result | Figures |
|---|---|---|---|---|---|
| `rate_uniform` | 304 | short | 21 s | pass | 166 frames, no idle gap with a frame ready, latency 2.018 us (64 bytes) and 18.346 us (1,518 bytes) |
| `rate_alternate` | 301 | short | 24 s | miss | busy 72.0 %, 30 idle gaps with a frame ready, worst 4.704 us, latency 158.730 us at the end of 400 us |
| `rate_mixed_fast` | 302 | short | 22 s | miss | `+osc_ppm=100`, busy 94.1 %, 9 idle gaps, latency 36.015 us at the end |
| `rate_mixed_slow` | 303 | short | 23 s | miss | `+osc_ppm=-100`, busy 92.4 %, 12 idle gaps, latency 38.166 us at the end |
| `class_round_robin` | 311 | short | 23 s | miss | class-1 services from 10 to 155 us: input 1 108, input 2 0 |
| `wheel_enqueue` | 321 | full | 123 s | miss | overflows 16, 20, 18, 20; 54 class-0 frames lost; class-0 latency up to 86.444 us (7,920 frames over 3.1 us); expiries counted twice and cells freed twice |
| `r6_throttle` | 161 | full | 145 s | pass | throttle 11 ns after the count, USED_CELLS_PEAK 16,227, 157 free cells at the peak against 162 |

```
  note: output 2: 62 frames, busy 72.0 % of the time from 372.580 to 931.436 us, latency 2.034 to 158.730 us (last 158.730 us), 30 idle gaps with a frame ready (136.330 us in all, worst 4.704 us), 59 frames later than the frames ahead allow
  FAIL: output 2 idled 0.618 us before starting frame 4 (port 1, good, 1518 bytes, class 1) at 407.212 us, with a frame ready since 406.594 us and the output free since 402.508 us (30 such gaps)
FAIL rate_alternate
  FAIL: class-1 services on output 0 from 10 to 155 us: input 1 108, input 2 0, spread 108 against at most 1
FAIL class_round_robin
  note: 13100 frames with the level-1 deadline, 7.6 to 9.3 crossings into the slot that starts at T = 163840 (tick 2560, level-1 slot 10), the last 1240.0 us after its last byte
  note: class-0 latency, last byte in to last byte out: 13518 frames, worst 86.444 us, bound 3.100 us, 7920 over it, 54 never left
  FAIL: port 0 overflow count is 16, expected 0
  FAIL: FREE_CELLS + USED_CELLS is 49176, expected 16384
FAIL wheel_enqueue
  note: USED_CELLS_PEAK 16227, 157 free cells at the peak; the threshold derivation leaves 162 (140 prefetched cells and a margin of 22)
PASS r6_throttle
```

In `rate_alternate` the output idles about 4.8 us after every 64-byte frame. The egress reader starts a frame only when the framer takes the one before it (`doc/egress.rst`, Reader), so the 1,518-byte frame behind a 64-byte frame is read, at about 37 ns a word, while the output waits, and the output falls behind the input for good. `rate_uniform` passes with the same rule, because a frame of one size is always read while the one before it is on the wire. In `class_round_robin` each output has one round-robin turn for both classes (`rr_input` in `rtl/qm/rqm_qm_control.v`), and every class-0 service of input 3 sets it to input 0, so the next class-1 service goes to input 1.

`wheel_enqueue` keeps the class-0 latency at 2.2 to 2.6 us until the level-1 deadline. From there, while the walk expires the 13,100 packets, the latency grows by about 5.5 us every 100 us, the receive FIFOs overflow and the queue manager uses 100 % of its slots in its worst microsecond. A second fault shows in the same run. WHEEL_EXPIRED (14,366) and FRAMER_EXPIRED (5,318) add up to 19,684 expiries against 17,604 frames queued and not sent, and with `+probe_trace` the used-cell count falls through its 136 prefetched cells and wraps past zero at 6,293.4 us, 5,646 us after go, and keeps falling to 30,688, that is 2,080 below zero. FREE_CELLS reads 18,424 at the end, 2,176 above its value before traffic. An earlier form of the case disabled output 3 through an SPI write after go, so 4 frames left before it took effect. That run had the same overflow, loss and latency misses, but EXPIRED (17,600) equalled WHEEL_EXPIRED plus FRAMER_EXPIRED (14,361 and 3,239) and every cell came back. The double count so far appears only with output 3 disabled from the configuration on. We have not traced it further.

`r6_throttle` now sends minimum frames until 4.5 us after the throttle reaches its pin, as `doc/timing.rst` (Threshold) assumes: 0.4 us from the count to the pin at most, then 3.6 us of response and 0.9 us of transmission, 4.9 us of line rate in minimum frames, followed by the 16 derandomizer fragments and one in flight per port. The first run of the new form showed a fault of the testbench. The receive model waited for the time of every fill frame that the throttle had cut off, up to 4 ms, so the jumbo frames arrived only after egress was enabled, 1.5 ms after the throttle, and the buffer never held them at once. The earlier form with a 1 us response had the same fault. A cut-off frame is now dropped at once.

| `r6_throttle` | Response | USED_CELLS_PEAK | Free at the peak | NO_CELL |
|---|---|---|---|---|
| receive model waiting for cut-off frames | 4.5 us | 14,595 | 1,789 | 0 |
| cut-off frames dropped at once | 4.5 us | 16,227 | 157 | 0 |
| the same with `+plant=4` (THROTTLE_ON 14,624 at the throttle) | 4.5 us | 16,291 | 93, caught | 0 |

The derivation leaves 16,384 - 14,560 - 1,662 = 162 free cells, of which 140 are the prefetched cells of other ports. The run leaves 157 although it sends minimum frames for only 4.5 us after the pin. We take it that the difference is the frames in the receive path when the count passes the threshold, about 0.9 us of line rate that counts only when its cells are taken. This was not traced.

The line-rate rule takes a frame as ready 2 us after its last byte plus 64 ns per read for the descriptor and up to 128 words. Lone frames in `rate_uniform` started 1.442 us (64 bytes) and 6.138 us (1,518 bytes) after their last byte came in, against 2.384 and 10.192 us. The bound of 3.1 us in `wheel_enqueue` is that readiness for 64 bytes, the frame on the wire and one 12-byte word, derived in `doc/verification.rst` (Tests).

Checks seen to fail on bad inputs, besides the misses above:

- the share check with inputs 1 and 3 named on the logs of `class_round_robin`: `input 3 had no class-1 frame waiting at 375.924 us, so the window is not backlogged`;
- the level-1 deadline check on the logs of the earlier `wheel_enqueue` run with T at go raised by 57 in `ctl.log`: `the deadlines do not all fall in the first tick of one slot` (64.6 to 66.3 crossings in), and with the deadline moved to 2,400 us: `3708 frames arrive less than 512 ticks ahead of it`;
- the free-cell bound under `+plant=4`: `FREE_CELLS_AT_PEAK is 93, expected >= 140`.

Not checked:

- the line-rate rule's 2 us and the tolerance of one 12-byte word are chosen above the lone-frame figures and have not been tried on a mended reader;
- the idle and latency checks judge delivered frames only, and a frame that never leaves is caught by the other checks;
- `wheel_enqueue` and the alignment to T need the RTL hierarchy and cannot run on a netlist;
- the share bound assumes both inputs backlogged throughout, which the check confirms, and says nothing about a window in which one input runs dry.

## Integrated RTL: four-state run, coverage and full-length rates

The runs below are on the RTL of commit df3e696, which is main at ff6220b (reset tree, registered boundaries, counted voter repairs, inverted SRAM check bits, the wider queue-manager mismatch) with the parser fix described here. They used Verilator 5.046 and Icarus 13.0 on up to four cores, at a machine load of 9 to 20.

### Four-state run

`make -C tb fourstate` failed on main with CORRECTED and UNCORRECTABLE reading unknown. We added a probe module to a copy of the Icarus build, outside the repository, that printed the parser's registered disagreement flags four sys_clk cycles after the sys_clk reset ended:

```
PROBE 5156000 p0 seen=xx000000000 ctl=xx0000000 hold=0 in=0 vm=x
```

Bits 8 and 7 of `control_mismatch` belong to `check_fields_reg` (bunch and event number, 36 bits) and `event_high_reg` (8 bits), the triplicated check fields that came in with commit 7b10c9b, after the last passing four-state run at 3af892f. Their reset was tied low and they load only on header words 3 and 4, so the three copies hold unknown values from time zero until the port's first frame, and their mismatch with them. The input buffer and the hold buffer gave known flags.

Both registers now take zero on the parser's clear (sys_clk reset or port abort), a synchronous reset value. On the FPGA the flops already configure to zero, so the copies agreed there before the first frame as well. The reset makes simulation start from the same state and clears the fields after a port abort, which drops the frame in flight anyway. The fields are loaded again before the next frame's check.

| Run | Parser flags after reset | CORRECTED, UNCORRECTABLE | Frames out | Result |
|---|---|---|---|---|
| probe, RTL of ff6220b | `xx000000000`, `voter_mismatch` unknown | not read (probe stops at 25 us) | | |
| probe, RTL of df3e696 | `00000000000`, `voter_mismatch` 0 | not read | | |
| `make -C tb fourstate`, df3e696, `fourstate` still listed | | 00000000, 00000000 | 26 of 26 | PASS, then `FAIL fourstate: passes but is listed`, 839 s |
| `make -C tb fourstate`, df3e696, list empty | | 00000000, 00000000 | 26 of 26 | `2 passed, 0 failed`, 865 s, 14 min 26 s with the self-test |

```
R 494300000 0041 00000000
R 504200000 0042 00000000
  note: SRAM words written 769, read 723
  note: 26 frames out, 26 must deliver, 0 must expire, 0 with an open sync verdict
PASS fourstate
```

`fourstate` has left `tests/known_failures.txt`, which is empty again. On df3e696 `make -C tb short PARALLEL=3` ends with `18 passed, 0 failed` in 3 min 16 s with the build cached, `make lint` passes and the ingress unit test (`rtl/ingress/sim/run_tests.sh`) ends with `PASSED: 0 failures`. The parser alone in `synth_ecp5 -nowidelut` went from 1,109 to 1,111 LUT4 with 1,301 TRELLIS_FF before and after, and `scripts/check_tmr.py` still finds all 44 check-field bits in three copies. The parser was not placed and routed again.

The same `check_tmr.py` run exits 1 on the parser alone, before the fix and after it, with `reset tree: no copies found`. Since commit 4d32e87 the script fails any netlist without reset-tree copies, and a unit synthesized out of context has none, so `rtl/ingress/ooc.sh` now stops at that step for the parser, before place and route. The MAC and timing scripts call the check the same way and were not run.

The other 19 instances of `rqm_tmr_reg` in `rtl/` whose reset is tied low, found with grep, all load on every cycle (`enable` high), so each takes a known value on the first clock edge with a known input.

### Line coverage

`make -C tb coverage PARALLEL=3` on df3e696 ran the self-test and the 33 short and long cases on a line-coverage build in 22 min 48 s (`34 passed, 0 failed`, `0 known failures`). Both broken inputs of `coverage-rule` failed as they must, and the summary passed:

```
PASS coverage: 96.7 % of 980 lines in 47 RTL files, target 90 %
```

| Commit | Lines counted | RTL files | Covered |
|---|---|---|---|
| 776c29a | 921 | 43 | 96.6 % |
| df3e696 | 980 | 47 | 96.7 % |

The four files new since 776c29a (`rqm_reset_filter`, `rqm_reset_root`, `rqm_reset_stage` and `rqm_repair_flag`, 29 lines) are covered in full. Of the 32 lines missed, 13 are in the constant functions of `rqm_secded_correct` and `rqm_secded_encode`, which only run at elaboration. The other 19 are in `rqm_qm_control` (6), `rqm_egress_reader` (5), `rqm_cell_writer` (3) and one each in `rqm_async_fifo`, `rqm_framer`, `rqm_counter_bank`, `rqm_trigger_history` and `rqm_core`. We did not look into which lines these are. The parser and the ingress FIFO are covered in full.

### Full-length rates

`make -C tb full PARALLEL=3` on df3e696 ended with `22 passed, 0 failed` and `0 known failures` in 13 min 4 s. Since commit 2d2b8fb the SRAM grant is registered in the controller and again at each requester, so a lone requester is granted at most every third cycle and a cell writer or egress reader alone every fifth. The earlier figures below come from 9d1317e, before that change.

| Figure | Specification | 9d1317e | df3e696 |
|---|---|---|---|
| `full_jumbo` SRAM word rate, steady window of 1,350 us | 83.3 M words/s for eight streams, 87.5 M at 70 % of the bus | 83.07 M words/s, 66.5 % of the cycles | 83.09 M words/s, 66.5 % of the cycles |
| `full_jumbo` busiest microsecond | | 125 words | 125 words |
| `full_jumbo` frames | none dropped or expired | 84 of 84 | 84 of 84, EXPIRED 0 |
| `full_rate` queue-manager slots, steady window | 79 % for minimum frames on four ports, at most 80 % in the case | 56.9 % (12.80 M/s) | 56.8 % (12.78 M/s) |
| `full_rate` worst microsecond | | 90.9 % | 90.9 % |
| `full_rate` SRAM word rate, steady window of 1,973 us | | | 65.62 M words/s, 52.5 % of the cycles |
| `full_rate` frames in, out, EXPIRED (wheel, framer) | | 11,876, 11,034, 842 (834, 8) on 44a5a56 | 11,876, 11,033, 843 (834, 9) |

```
  note: SRAM: 83.09 M words/s over 1350 us of steady load, 66.5 % of the sys_clk cycles granted, busiest 1 us 125 words
PASS full_jumbo
  note: queue manager: 12.78 M operations/s in the same window, 56.8 % of the slots, worst 1 us 90.9 %; over the whole run 39.2 %, worst 1 us 90.9 %
PASS full_rate
```

The grant spacing left the jumbo rate where it was. Each of the eight streams needs a word every 12 sys_clk cycles. We take it that with all of them queued the round reaches each requester less often than its spacing allows, so the spacing does not come into play, but the run does not show this directly. The worst microsecond of `full_rate` (90.9 %) lies above the specification's 79 %, which is a mean over the minimum-frame load. The specification sets no limit for a single microsecond, and the case checks only the steady window. A framer discarded one frame more than on 44a5a56 (9 against 8), and the checker predicted all 834 wheel expiries and matched every counter.

Other full cases on df3e696: `r6_throttle` raised the throttle 11 ns after the used-cell count passed THROTTLE_ON (limit 399 ns, 14,517 frames out of 14,517), `scrub_after_pop` planted its upsets in cells 110 and 111 with no link write at the write-back, and in `scrub_race` a link write fell between the scrub read and the write-back of cell 14.

## Reset pulses, cell-list room and undriven SRAM reads

Four cases were added at commit d2ac764 and three reset cases extended, all on the RTL of main at ae5952b. Each result below is from that commit in Verilator 5.046 at a machine load of about 18.

| Case | Set | Result | Figures from the run |
|---|---|---|---|
| `reset_pulse_pin` | full | pass | 1 ns pulse at 465.5 us and 3 ns pulse at 930.0 us on reset_n, both domains reset by each (sys_clk released after 24 and 19 ns, qm_clk after 31 and 30 ns), 3 events pending before each lost, 4 after each release counted, 82 frames out |
| `reset_pulse_lock` | full | pass | PLL A lock low for 1 ns and PLL B lock low for 3 ns, both domains reset by each, 93 frames out |
| `list_room_full` | full | pass | output 2 down to 1 free entry and without room for 49,999 qm_clk cycles, the walker never held, 62 frames out, 53 of 53 that had to be delivered |
| `sram_undriven` | short | known failure | the all-one read of word 00688 counted, logged as e0000688 and its frame discarded; the all-zero read of word 00420 passed as good data |
| `reset_rx` | short | pass | good-frame events of port 1 at 445.40 us (pending) and 472.27 us (first rx_clk cycle after link up at 472.22 us), of port 3 at 515.40 and 523.54 us, all counted |
| `reset_bx` | short | pass | command errors at 465.31 us (pending) and 485.66 us (first bx_clk cycle after release), COMMAND_ERRORS 2 |
| `reset_board` | short | pass | good frame and wheel expiry 0.1 us before reset_n fell lost, the four kinds after release (469.05 to 470.05 us) counted |

`make -C tb short JOBS=3 PARALLEL=3` on d2ac764 ended with `17 passed, 0 failed` and `1 known failures` (`sram_undriven`) in 7 min 37 s. `make -C tb full JOBS=3 PARALLEL=3` ended with `22 passed, 0 failed` in 25 min 14 s. In the full run `full_rate` used 56.9 % of the queue manager's slots (12.80 M/s) in the steady window and 90.9 % in its worst microsecond, and `full_jumbo` moved 83.07 M SRAM words/s (66.5 % of the cycles), the figures of 9d1317e. Each new full case took 98 to 112 s of wall time.

The specification asserts every reset asynchronously and gives no filter, so the reference model takes every pulse as a reset (reject and accept widths of zero in `tb/model/check.cpp`). The RTL of ae5952b sets all three synchronizer chains of both domains at once, so both pulse cases pass. When a filter enters the specification, its widths go into those two constants, and a pulse below the reject width must then leave both domains alone.

`sram_undriven` fails on this RTL, as expected, because data and check bits that all read zero form a valid codeword:

```
  FAIL: tx0 frame ending at 430.196000 us: frame 13 (port 1, good, 517 bytes, class 0) differs from its expected content at byte 372 (517 bytes, 517 expected)
  FAIL: UNCORRECTABLE is 1, expected 2
  FAIL: UPSET_LOG_ENTRY read e0000688 at 1208.8 us, expected e0000420
```

With the check bits stored inverted, the Hsiao rule of `doc/interface.rst` gives syndrome ff for an all-zero read and 06 for an all-one read. Neither is a column, so both count as uncorrectable. This was worked out by hand from the rule and has not been run.

`make -C tb planted-checks` on commit 270b4cb (the testbench of d2ac764 with the second planted fault below) ran the new checks on a spoiled design in 2 min 28 s. Each case failed with the report it must give:

| Case | Planted fault | First matching report |
|---|---|---|
| `reset_pulse_pin` | `+plant=1`, the qm_clk domain reset held low across each pulse | `partial reset: a 1.000 ns pulse on reset_n at 465.500 us reset only the sys_clk domain` |
| `reset_pulse_lock` | `+plant=2`, the pulses never driven | `a 1.000 ns pulse on the PLL A lock at 465.500 us reset neither domain, ...` |
| `list_room_full` | `+plant=3`, every cell-list FIFO shows room | `output 2: the walker was held by a full cell-list FIFO for 36357 qm_clk cycles` |

A first form of `+plant=2` held only the reset inputs of `rqm_core` low. The clock monitors in `rqm_clocks` still saw the pulse, so the receive and bunch-clock domains reset alone and the run also reported lost frames and fragments flagged "not done". The planted fault now leaves the pulse undriven, which is what a filter that rejects it would do. The two reports above are then the run's only failures, so the segments on both sides of a pulse that is not taken were judged as one, with all 14 forced events counted. A copy of the model outside the repository, with reject and accept widths of 5 and 10 ns, passed that run and failed the unplanted one with `a 1.000 ns pulse on the PLL A lock reset the card, below the filter's reject width of 5.0 ns`. The undriven-read checks were seen to fail on the unchanged RTL above.

Not checked:

- RTL simulation sets every flop of a synchronizer at once, so a runt pulse that sets some chains and not others on silicon cannot show here. The all-or-nothing check sees only the RTL's behaviour.
- The domain watch reads the two reset inputs of `rqm_core`. A unit stage that ignored a pulse would show only through the counts, cells and frames at the pins.
- The undriven read takes whichever SRAM read comes next, so which frame it spoils follows the traffic. The checker excuses one frame that had to be delivered, was in the buffer at the time of the read and is missing, and it does not know which frame that was.

## Queue-manager rework, review fixes and counter bank together

With every unit branch merged, `make -C tb short JOBS=3 PARALLEL=3` on commit 9d1317e ended with `17 passed, 0 failed`, and `make -C tb full JOBS=3 PARALLEL=3` with `19 passed, 0 failed`. The reference model of that commit has the short-epoch rule of finding D2 (an event counter reset within 1,024 accepts of the one before, or of a loss, makes a check that matches no bank read "not done").

| Figure | Value | Commit |
|---|---|---|
| `full_jumbo` SRAM word rate, share of cycles | 83.07 M words/s, 66.5 % | 9d1317e |
| `full_rate` queue-manager slots, steady window | 56.9 % (12.80 M/s) | 9d1317e |
| `full_rate` worst microsecond | 90.9 % | 9d1317e |
| `qm_bubble` dequeue bubbles, ticks at a lead of 510 to 513 | 10, 6 | 1e9fa1e |
| `make -C tb fourstate` | pass, 686 s | 3af892f |
| `make -C tb coverage` | 96.6 % of 921 lines in 43 RTL files, 30 cases passed | 776c29a |
| `make -C tb netlist-verilator` on netlist 04c6ab059b4be745 (RTL of 7926b88) | `netlist_smoke` passes, 288 s of simulation, 17 min 43 s with the build | 7926b88 |

The four-state run had failed on commit 1e9fa1e with CORRECTED and UNCORRECTABLE reading x. The egress unit's raw cell-list register got its zero from a declaration value, which gives Icarus no event at time zero, so the encoder behind it never ran and its flags stayed unknown until the first push. An `initial` assignment gives the same init attribute in synthesis and fixes the run. Other registers take their zero the same way (for example `free_word` in the egress reader and `sram_read_word` in `rqm_top`), and none of them fails a run today.

## Main merged

Commit 0adbf52 merges main (the MAC, ingress, units and fault-injection branches and the bank) into this branch. `make -C tb short JOBS=3 PARALLEL=3` ended with `17 passed, 0 failed` in 3 min 16 s at a machine load of 15. `make -C tb full JOBS=3 PARALLEL=3` passed every case except `scrub_after_pop`:

```
  FAIL: ctl: E 2568200000 upset 18 never planted
  FAIL: 1 upsets planted, 2 in the scenario
```

The upset on port 2 waits for the scrubber to step onto that port's last popped cell, and with the merged units that never happened within the 1.5 ms of traffic. The case now plants its two upsets on the first two ports whose last cell the scrubber reaches (`port=any`), and on 41c1653 it passed with cells 62 (port 0) and 103 (port 3) and CORRECTED 2. The coincidence still depends on timing, so a later change of the units can move it out of the run again, and the testbench then fails the case rather than passing it unplanted.

`make -C tb short JOBS=2 PARALLEL=2` on 41c1653 ended with `17 passed, 0 failed` in 4 min 14 s at a machine load of about 15.

| Figure on 0adbf52 | Value | On af20a10 |
|---|---|---|
| `full_jumbo` SRAM word rate, share of cycles | 83.07 M words/s, 66.5 % | the same |
| `full_rate` queue-manager slots, steady window | 57.2 % (12.86 M/s) | 57.3 % |
| `full_rate` worst microsecond | 87.0 % | 86.4 % |
| `qm_bubble` dequeue bubbles, ticks at a lead of 510 to 513 | 36, 3 | 62, 3 |


## Counter bank merged

Commit af20a10 carries this branch with the counter bank of branch `bank` (up to cb879bf) and main (d13eae8) merged. `make -C tb short JOBS=2 PARALLEL=2` at a machine load of 15:

```
17 passed, 0 failed
0 known failures

real	4m46.177s
```

The sixteen cases took 529 s on two processes at that load, against 366 s at the lower load of the run of a573f2e. With the bank the upset cases count one per upset (`upset_requests` reads CORRECTED 3 for 3 upsets, `upset_fifos` 4 for 4), so `upset_requests`, `scrub_after_pop` and `scrub_race` left the known-failure list. The fault above is therefore in main's `rqm_core` until the bank lands there.

Four cases test the bank with counter events forced by test hook (`doc/verification.rst`, Test hooks). Each forced event is held on the delta counter's increment for one source cycle. The first version released the force after one cycle and every event counted twice, because Verilator does not re-evaluate the counter's next state on a release alone. A forced zero now precedes the release, and a case with one forced wheel expiry and one parse error read exactly 1 and 1.

| Case | Forced events | Result |
|---|---|---|
| `bank_reset_rx` | good frame of port 1 at 79.9 us, the clock stopped at 80 us (`D 445505000`), and one in the first rx_clk cycle after release (453.56 us) | pass, port 1 good count exact with both |
| `bank_reset_bx` | command error 0.2 us before the bunch clock stopped and one in the first bx_clk cycle after release, beside a command with a parity fault | pass, COMMAND_ERRORS 3 |
| `bank_reset_board` | good frame of port 2, parse error of port 0 and wheel expiry 0.1 us before reset_n fell, and all four kinds in the first cycle after each domain left reset | pass, the first three lost with the totals, the other four counted |
| `bank_read_collision` | none, four reads placed on the cycle of a visit's write of their word (ports 0 and 1, CORRECTED, port 3 counter 9) | pass, each read held a cycle and returned the total that visit wrote |

The reads of `bank_read_collision` met the visit of their word on the first try with a delay of 63 qm_clk cycles from the read stage of the word's visit to the 16th SPI edge. Without that start the first read took 64 tries. In the other cases the final counter reads met a visit by chance 16 times, and each returned the total that the visit wrote.

`make -C tb full JOBS=3 PARALLEL=3` on af20a10 ended with `19 passed, 0 failed` in 10 min 12 s. `scrub_after_pop` read CORRECTED 2, and in `scrub_race` the upset waited 8.8 ms for a pop of port 1 in the slot of the scrub read of cell 77, the write-back was dropped (`V 8840131000 77`) and CORRECTED read 1. `full_jumbo` gave the same figures as on 44a5a56. `full_rate` gave 12.90 M operations/s, 57.3 % of the slots in the steady window and 86.4 % in its worst microsecond (57.1 % and 82.6 % on 44a5a56), with the same frames in, out and expired. `r6_throttle` passed with the throttle 11 ns after the count.

The testbench's own probes into the queue manager were then moved to names that the queue-manager rework keeps (`y_kind` and `y_dl` in place of their voted copies, and the cell-link table's ports in place of the scrubber's drop flags). The first version of the new link probe watched eight cycles and counted the scrubber's own write-back in the sixth, so it reported a collision after every upset. It now watches the five cycles between the scrub read and the write-back. Rerun on the new probe: `qm_bubble` 62 bubbles and 3 ticks at a lead of 510 to 513 as before, `scrub_after_pop` no link write between read and write-back for cells 2 and 108, `scrub_race` one for cell 77 (`V 8840131000 77`, 34 ns after the upset), all three pass.

Whether a pending count was still unvisited when the reset began was not checked by a probe. The events were forced 0.1 to 0.2 us before the reset, against a visit every 0.71 us.


## Exact counters, planted upsets and the cases from the specification

Commit 44a5a56 (testbench and model of commit a573f2e, with the short set cut to sixteen cases). Every case now reads every counter of the register map at its end, and the model compares each one exactly or within a stated bound (`doc/verification.rst`, Checks). Upsets are planted through the RTL hierarchy (`flip` in a scenario), and the testbench logs SRAM grants, queue-manager issues, dequeue bubbles and ticks met by an enqueue.

`make -C tb short JOBS=2 PARALLEL=2` on 44a5a56, with the Verilator build cached and a machine load of about 12:

```
KNOWN FAILURE upset_requests: CORRECTED counts each corrected enqueue or free request 4 times (3 upsets read as 12): ...
16 passed, 0 failed
1 known failures

real	3m52.675s
```

The cases took 23 to 34 s each (446 s in all on two processes). The same sixteen cases took 16 to 35 s each (366 s in all) in the run of a573f2e at a lower load, so the short set runs in about 3 minutes on two cores on a quiet machine and in 3.9 minutes at load 12. The build adds about 2 minutes on two jobs. Each case spends about 0.9 ms of its simulated time on SPI (ready poll, configuration, 60 to 92 final reads), 12 to 16 s of wall time, which is why nine directed cases moved to `make -C tb full`.

### A design fault in CORRECTED

The first runs of the upset cases read CORRECTED as 10 for 6 planted upsets, and as 8 for 2 upsets in cell links. A temporary probe on `dut.core.corrected_events_qm` and the sys_clk flags showed one event per upset, as the upset log did:

```
U 406292000 1 1 5 2
DBGQ 406408000 1 0 0 0 000 0      queue_corrected, one cycle
R 2399900000 0041 00000008         two cell-link upsets
```

In `rqm_core` the queue manager's flag sits at bit 2 of a 4-bit term, `{1'b0, queue_corrected, history_upset_valid & ~history_upset_entry[30], 1'b0}`, so each corrected scrub read or request counts 4, and by the same term a corrected trigger-history entry counts 2 (read in the source, not run). Corrections in the sys_clk units count 1. The RTL is not changed here. `upset_requests` (3 upsets read as 12), `scrub_after_pop` (2 as 8) and `scrub_race` (1 as 4) are listed in `tests/known_failures.txt`. Each of them passes every other check: no output difference, every cell back, and the upset log holds exactly one entry per upset with its source and address.

The counter bank of branch `bank` replaces these counters. With it merged (below), the three cases count one per upset and pass.

### Cases and figures

| Case | Set | Result | Figures |
|---|---|---|---|
| `qm_bubble` | full | pass | 69 dequeue bubbles behind an expiry of their head, 7 ticks met by an enqueue, 4 of them at a lead of 510 to 513 ticks; 180 out, 120 expired as predicted |
| `upset_fifos` | short | pass | 4 upsets (prefetch and cell-list entries), CORRECTED 4, entries 0x90, 0x9f, 0x91, 0x9c in order; 116 out |
| `upset_requests` | short | listed miss | 3 upsets in enqueue and free entries, CORRECTED 12 against 3; log and outputs correct |
| `upset_log` | short | pass | 17 upsets, 16 entries in order, UPSET_LOG_LOST 1, count 16 then 0 |
| `scrub_after_pop` | full | listed miss | 2 cell-link upsets (cells 2 and 108), CORRECTED 8 against 2; frames intact |
| `scrub_race` | full | listed miss | the upset waited 5.9 ms for a pop of port 1 in the slot of the scrub read of cell 136; the write-back was dropped (`V 5931142000 136`), frames intact, CORRECTED 4 against 1 |
| `ingress_pause` | short | pass | 59 out, 3 frames met an enable change at their start word, bad-FCS PAUSE frames counted as FCS errors and stalled nothing |
| `collisions` | short | pass | throttle 11 ns after a THROTTLE_ON write of 0, COMMAND_ERRORS 2, counter writes without effect; entry B planted at 509.7 us, between the sample (about 508.6 us) and the end (515.4 us) of the read that returned A, and read next |
| `holdover_slow` | full | pass | `+osc_ppm=-100`, 50 out, 48 had to be delivered, none late, NO_CELL 0 |
| `osc_loss` | full | pass | 69 out, no stale frame, the cut frames left broken when the clock returned |
| `full_jumbo` | full | pass | see below |
| `full_rate` | full | pass | see below |

In `collisions` the second entry was planted at 521.8 us in the first run, after the read had ended, so that run did not test the collision. A stream of minimum frames to output 1 was added around the read.

### Full-length rates

`make -C tb full JOBS=3 PARALLEL=3` on 44a5a56 ended with `13 passed, 0 failed` and the two known failures `scrub_after_pop` and `scrub_race`, in 6 min 44 s. `r6_throttle` passed again (14,520 frames out, throttle 12 ns after the count). The probe counts SRAM grants at the controller and issued operations in control copy A. The steady window starts two of the longest frames after the first frame and ends with the last frame in.

| Figure | `full_jumbo` (9,000 bytes) | `full_rate` (64 bytes, output 3 stalled 1.2 ms) |
|---|---|---|
| frames in, out | 84, 84, none dropped or expired | 11,876, 11,034, 842 expired (834 wheel, 8 framer) |
| SRAM words written, read | 63,084, 63,084 | 71,256, 66,252 |
| SRAM word rate, steady window | 83.07 M words/s over 1,350 us | 65.63 M words/s over 1,973 us |
| share of sys_clk cycles granted | 66.5 % | 52.5 % |
| busiest microsecond | 125 words | 89 words |
| queue-manager operations, steady window | 1.98 M/s, 8.8 % of slots | 12.85 M/s, 57.1 % of slots |
| queue-manager worst 1 us window | 43.5 % | 82.6 % |

Eight streams of 9,000-byte frames need 8 x 125e6 x 751 / 9,020 = 83.26 M words/s, and the controller granted 83.07 M words/s, 66.5 % of the bus, against the specification's 83.3 M words/s for the longest frames and the 87.5 M words/s that 70 % allows. In the busiest microsecond every cycle was granted, when the four readers and writers queued at once. In `full_rate` the queue manager issued 57.1 % of its slots on average in the steady window and 82.6 % in its worst microsecond, below the 79 % that the specification derives for minimum frames on four ports, because output 3 made no dequeues for 1.2 ms and half the frames are class 0 and need no cascade. Walk and cascade loads are included in the count.

### Checks seen to fail

Each new check was run on the logs of a passing run with one fault planted by hand:

| Check | Planted fault | Report |
|---|---|---|
| throttle follows the count | throttle rise removed from `collisions` | `count passed THROTTLE_ON at 455.031 us and the throttle did not follow within 399 ns` |
| COMMAND_ERRORS | read value 2 changed to 1 | `COMMAND_ERRORS is 1, expected 2` |
| log order | two entries of `upset_fifos` swapped | `UPSET_LOG_ENTRY read 9f000000 at 1178.8 us, expected 90000000` |
| UPSET_LOG_LOST | 1 changed to 0 in `upset_log` | `UPSET_LOG_LOST is 0, expected 1` |
| UPSET_LOG_COUNT | 16 changed to 15 | `UPSET_LOG_COUNT at 1109 us is 15, expected 16` |
| planted upsets | one `U` line removed | `3 upsets planted, 4 in the scenario`, `CORRECTED is 4, expected 3` |
| ingress enable | first CONTROL write moved to the start | `frame 36 ... arrived while its ingress was disabled` |
| PAUSE with a bad FCS | PAUSE count 0 changed to 1 | `port 2 PAUSE count is 1, expected 0` |
| FCS error count | count raised by one | `port 2 FCS error count is 2, expected 1` |
| dequeue bubbles, tick probe | probe lines removed from `qm_bubble` | `QM_BUBBLES is 0, expected >= 1`, `QM_TICK_ENQUEUES is 0, expected >= 1` |
| SRAM word rate | the first window rule, which took only the bursts | `SRAM_WORDS_PER_US is 123.375000, expected <= 87` |

The CORRECTED check failed on the RTL itself (above), and the count of planted upsets failed on the first `upset_log` run, where arming an upset again before the last was planted overwrote it (the testbench now fails such a run).

### Not done

- The counter-bank cases were written after the bank was merged (section above).
- The planted missing forwarding paths in `rtl/qm` were added after the queue-manager rework landed, as rows 7 to 12 of `tests/mutation/table.csv`, run by `make mutation-qm` against the queue manager's self-test (runs/qm/README.md, "Planted forwarding faults"). Four of six are caught. F2a and the t3 bubble are not, because the self-test never hits them.
- `make -C tb coverage` on 47f6a12 ran the 29 short and long cases on a coverage build (30 passed with the self-test, 20 minutes on three processes) and fails its own rule, although the share is above the target:

```
FAIL coverage: 96.3 % of 885 lines in 43 RTL files, target 90 %, rtl/common/rqm_event_counter.v not in the build
```

  The counter bank replaced every use of `rqm_event_counter` in the design, so the file is only read by its unit test in `rtl/common/sim`. The file or the rule has to change, which is outside the testbench.
- `fourstate` still reads no counter at its end (`port_counters=0`), because a read costs about 10 us of simulated time and the Icarus run already takes 13 to 15 minutes.
- The write-back collision of the scrubber with a pipeline write to a pointer table (packet links, packet info, timer links, slot table) is not covered at top level; only the cell-link collision with a pop is.


## Full-length rate run

`make -C tb full` ran `full_rate` against the integrated design in Verilator 5.046: 64-byte frames at line rate on all four ports for 2 ms, spread over the four outputs and both classes, with output 3 disabled from the start until 1.2 ms so that whole wheel slots of its class-0 fragments (lifetime 4,000 crossings, 100 us) come due together. Simulated time was 3.6 ms in 61 s of wall time (60 us a second).

| Figure | Value |
|---|---|
| frames in | 11,876 over 1,995 us, 5.95 M/s (line rate on four ports) |
| frames out | 11,034 over 2,657 us, 4.15 M/s |
| frames queued per port | 2,969 on each |
| frames transmitted, outputs 0 to 3 | 2,972, 2,892, 3,005, 2,165 |
| EXPIRED (wheel, framer) | 842 (834, 8) |
| NO_CELL, UNCORRECTABLE | 0, 0 |
| SRAM words written, read | 71,256, 66,252 |
| pointer operations (estimate) | 29,758, 11.2 M/s over the run, 50 % of the 22.5 M/s schedule |

The pointer operations are counted from the registers and the logs, not from the queue manager: one enqueue per queued frame, one dequeue per frame sent or discarded by a framer, one unlink per wheel expiry, and one cascade per frame filed 512 ticks or more ahead. The peak load while all four ports deliver minimum frames is not measured.

Every frame out was checked for content, checksums, routing, VOQ order and deadline, and the counters add up: 11,876 queued = 11,034 sent + 842 expired. Free and used cells returned to their values before the traffic (16,248 and 136, the 136 being prefetched).

## Throttle run

`r6_throttle` filled the buffer with all outputs disabled: 64-byte class-1 frames at line rate on all four ports, each port stopping 1 us after the throttle rose (the assumed response), then 17 frames of 9,022 bytes per port (16 in the derandomizers and one in flight), then the outputs enabled 1.5 ms later. It simulated 8.7 ms in 130 s on the -Os build and in 110 s on the -O1 build.

The check is now made against the used-cell count, which the testbench reads through the hierarchy as a test hook. The pin-to-pin time is reported beside it.

| Figure | Value |
|---|---|
| THROTTLE_ON, THROTTLE_OFF (reset values) | 14,560, 13,024 |
| used cells before traffic | 136 |
| frames in, frames out | 14,524, 14,524 |
| NO_CELL | 0 |
| throttle rise after the count passed THROTTLE_ON (14,561 cells) | 12 ns, limit 399 ns |
| throttle rise after the 14,425th cell reached its input pin | 3,617 ns (4,194 ns in the run before the latest RTL) |

```
  note: throttle asserted 12 ns after the used-cell count passed THROTTLE_ON
  note: the 14425-th cell reached the pin 3605 ns before the count passed, 3617 ns before the throttle
PASS r6_throttle
```

The throttle passes with a wide margin. It rises one qm_clk cycle after the count register, as `doc/timing.rst` gives. A second run with `+probe_trace` logged every prefetch take and refill and every count change, which splits the 3.6 us as follows:

- the cell writer takes a cell 780 to 785 ns after the frame's first preamble bit reaches the pin, the same on every port and steady over the whole fill, so the receive path holds no backlog;
- the prefetch FIFO is refilled 42 to 55 ns after each take, and the count follows about 40 ns later;
- the rest, about 2.8 us, is a counting offset of the stimulus. The outputs are disabled by an SPI write that completes 9.9 us after the traffic starts, and 19 cells are freed before that (the count falls 15 times in those 10 us). 14 one-cell frames leave at once. We take the other 5 to be frames already read out of the buffer and held in the egress path until the outputs are enabled again, which the logs do not show directly. The pin-side count still includes these 19 cells, so the count passes the threshold only at the 14,444th take, 2.8 us after the pin-side estimate at 5.95 cells a microsecond.

Neither the receive path nor the prefetch refill delays the throttle beyond the figures above.

## Line coverage

The coverage summary failed with 95.3 % of 769 lines because six files carried no coverage point. None of them holds code that Verilator counts: `rqm_secded_decode`, `rqm_vote`, `rqm_egress`, `rqm_mac`, `rqm_qm_table` and `rqm_history_close_node` only instantiate other modules or hold plain continuous assignments. The summary now takes the build's own dependency list (`Vtb_rqm__ver.d`) as the proof that a file is elaborated, and it fails a file that is not in the build, a file with counted code (always, initial, function, task or a conditional operator) but no point, and a total below 90 %.

On the coverage data of the last short run:

```
  rtl/common/rqm_vote.v                    built, no counted code
  rtl/timing/rqm_throttle.v                    2 of     2 lines  100.0 %
PASS coverage: 95.3 % of 769 lines in 41 RTL files, target 90 %
```

`make -C tb coverage-rule`, which `make -C tb coverage` runs first, fed the summary two broken inputs, and both failed for the right reason:

```
FAIL coverage: 95.3 % of 769 lines in 41 RTL files, target 90 %, rtl/common/rqm_vote.v not in the build
FAIL coverage: 95.3 % of 767 lines in 41 RTL files, target 90 %, rtl/timing/rqm_throttle.v has counted code but no coverage points
```

The second one first passed. `rqm_throttle` has no always block, and its two points sit on conditional operators in continuous assignments, so a rule on procedural code alone would have let a file lose its points unseen. The rule now counts conditional operators too.

The 769 lines are the lines of `rtl/` outside `sim/` folders that carry at least one point: statements and branches in always and initial blocks, functions and tasks, and both arms of each conditional operator. Declarations, plain continuous assignments, instances and generate loops are not counted. 13 of the 36 uncovered lines are in the constant functions of `rqm_secded_encode` and `rqm_secded_correct`, which only run at elaboration, so no simulation can cover them. Without them the short cases cover 733 of 756 lines (97.0 %). The summary was run on the coverage data of the last full coverage run; `make -C tb coverage` was not run again on a new build.

## Known failures

The runners now read `tests/known_failures.txt`. With a simulator that always fails, in place of the testbench:

| List | Output | Exit |
|---|---|---|
| empty, two cases | `FAIL registers`, `FAIL qm_walk`, `1 passed, 2 failed`, `0 known failures` | 1 |
| both cases listed | `KNOWN FAILURE registers: ...`, `1 passed, 0 failed`, `2 known failures` | 0 |
| the passing self-test listed | `FAIL selftest: passes but is listed ...`, `0 passed, 2 failed` | 1 |
| a line without a reason, a name that is no test | `FAIL known failures: 'registers' has no reason`, `... 'no_such_case' is no test` | 1 |
| no list | `FAIL known failures: no list at ...` | 1 |

The logs of the failed `fourstate` run, judged again through the runner with `fourstate` on the list, gave `KNOWN FAILURE fourstate: ...`, `1 passed, 0 failed` and `1 known failures`, exit 0. The list then held `netlist_smoke` only, which has since left it (see the netlist smoke run below). `r6_throttle` passes with the new check and is not on it.

## Netlist smoke run in Verilator

`make -C tb netlist-verilator` writes the synthesized JSON out with `write_verilog -noattr`, reads it with the installed yosys cell library (`cells_sim.v`, and `simcells.v` for the one `$_TBUF_` left on `phy_mdio`) and the testbench's own EHXPLLL, IDDRX1F and ODDRX1F models, and runs `netlist_smoke`: eight 128-byte frames from port 0 to output 1. The used-cell probe is left out (`TB_NETLIST`). No netlist matched the RTL of any commit, so we used the newest one each time and name it by its flow key.

| Netlist | Verilator build | Run | Result |
|---|---|---|---|
| `17c8112b5072c60a` (34,064 LUT4, 50,370 TRELLIS_FF, 32 DP16KD) | 912 s on 2 threads (Verilator 300 s, C++ at -O1 574 s), 4 GB | 1.5 ms simulated in 195 s (7.8 us/s) | fail, buffer never ready |
| `86a4fab6104de71f`, newer | 2,194 s on 1 thread (Verilator 465 s, C++ at -O1 1,683 s), 4.9 GB | 558 us simulated in 127 s (4.4 us/s) | fail, no frame out | |

```
  FAIL: ctl: E 1512300000 buffer not ready, STATUS 00000f27
  FAIL: run did not finish: timeout
```

```
  note: SRAM words written 0, read 0
  note: 0 frames out, 8 must deliver, 0 must expire, 0 with an open sync verdict
FAIL netlist_smoke
```

On the newer netlist the card comes up as it should. Both PLLs lock, the buffer is ready after 108 us, every register reads back as written, and USED_CELLS (136) and FREE_CELLS (16,248) show the free list and the prefetch built. The testbench sent all eight frames, but the SRAM was never written, USED_CELLS stayed at 136 and NO_CELL and EXPIRED read 0, so the frames were lost before the cell writer without a count in the registers that the case read. The same frames pass on the RTL. The case now reads every port counter, and a second run (994 us in 228 s) placed the loss after the MAC:

```
R 439400000 0100 00000008
R 518600000 0108 00000000
  FAIL: queued frames is 0, expected 8
```

Port 0 counts eight frames with a good FCS and no error, parse error or unrouted frame, and queues none, so the frames were lost between the MAC and the cell writer with no counter showing it.

### Cause: DP16KD has no simulation model

The fault was in the simulation, not in the design. The installed yosys library declares `DP16KD` as an empty black box (`(* blackbox *)` in `cells_sim.v`), and Verilator builds it as a module whose outputs are never driven, so every block RAM of the netlist reads zero. The MAC receive FIFO (`rqm_async_fifo`, 512 x 108 in three 36-bit DP16KD per port) then hands the parser words without a start mark, and the parser ignores them without a count. The queue manager's tables, the slot table, the cell-list FIFOs, the transmit FIFOs and the trigger history read zero too, which the smoke case did not get far enough to show. The generated C++ of the failing build has no logic for `DP16KD` at all, only the reset of its port variables.

We ruled out the other candidates first. Parser, ingress FIFO and cell writer synthesized alone (`synth_ecp5 -nowidelut` on `tb_ingress`, 12.8 s) and simulated with the yosys library pass their own unit test (`rtl/ingress/sim/test_ingress.cpp`, `PASSED: 0 failures`, 2,138 frames), so the RTL between the MAC and the cell writer elaborates the same in Yosys and Verilator. That netlist has no DP16KD, as its FIFOs sit in distributed RAM.

`tb/models/ecp5_dp16kd.v` is now read in place of the black box by both netlist targets. It covers the configurations that yosys's memory mapping produces (widths 1, 2, 4, 9 and 18 on both ports, 36 bits as a write port A and read port B, byte enables on ADA[3:0], NORMAL, WRITETHROUGH and READBEFOREWRITE, synchronous and asynchronous output reset) and stops the simulation on output registers or mixed widths, which it does not model. `tb/models/ecp5_cells.sv` now reads the library's parts without its `cells_sim.v`, which holds the black box.

`make -C tb dp16kd` is the model's own test. It synthesizes the design's `rqm_qm_bit_ram` (16384 x 1, two read-write ports), `rqm_qm_slot_ram` (1024 x 50) and `rqm_history_ram` (1024 x 36 on two clocks) and a 512 x 108 two-clock memory like the receive FIFO, which gives 1-, 18- and 36-bit DP16KD, and runs the netlist beside the RTL for 200 us on clocks of 8 and 11 ns with random reads and writes:

| Build | Comparisons | Mismatches | Result |
|---|---|---|---|
| library black box, Verilator | 43,160 | 43,124 | FAIL, as it must |
| `ecp5_dp16kd.v`, Verilator | 43,160 | 0 | PASS |
| `ecp5_dp16kd.v`, Icarus | 43,160 | 0 | PASS |

The model's first version failed this test with 1,805 mismatches on the 1-bit table alone: it wrote a whole 18-bit row for a one-bit write, so two ports writing different bits of one row on the same edge lost one of the writes. Each write now stores only its own lane.

With the model, `netlist_smoke` passes on netlist `7a0f5d8079c66983`, which the flow synthesized from the RTL of commit 5a74c09 (the RTL is unchanged up to d13eae8):

| Netlist | Verilator build | Run | Result |
|---|---|---|---|
| `86a4fab6104de71f`, library black box | 2,194 s on 1 thread | 994 us in 228 s | fail, 8 good frames received, 0 queued |
| `7a0f5d8079c66983`, `ecp5_dp16kd.v` | 1,229 s on 2 threads (Verilator 426 s, C++ at -O1 772 s), 4.9 GB, load about 19 on 15 cores | 994 us in 266 s (3.8 us/s) | pass, 8 of 8 frames out |

```
  note: SRAM words written 96, read 96
  note: 8 frames out, 8 must deliver, 0 must expire, 0 with an open sync verdict
PASS netlist_smoke
```

Every port counter read as expected (eight frames received and queued on port 0, eight transmitted on output 1). `netlist_smoke` has left `tests/known_failures.txt`, which is now empty.

The first netlist never shows the buffer ready: in its Verilog `\core.buffer_ready_qm` is assigned the constant 0, and the ready timer of `rqm_core` is absent, while the later netlist contains it. The RTL this netlist came from is not in the history, so the cause cannot be traced further. Neither netlist comes from a commit, so neither result stands for the committed design.

At 4.4 us of simulated time a second the smoke case takes about 4 minutes, against hours for the gate-level Icarus run, but the Verilator build of the netlist takes 15 to 37 minutes. Most of the simulated time is SPI: the ready poll, the configuration and the counter reads.

## CI time of the short run

`make -C tb short` spent nearly all its build time compiling the generated C++ at -Os in one translation unit per build job. Two changes cut the time without dropping any case or check:

- the C++ is compiled at -O1 (`CXX_OPT`). The simulation runs as fast as before: `short_mixed` ran at 51 to 53 us a second with either build, run twice each in turn;
- the cases run in up to 4 processes (`PARALLEL`, 4 unless given).

| Figure | Before | After |
|---|---|---|
| Verilator build, one job, load 4.6 | 342 s (13 s Verilator, 328 s C++ at -Os) | 128 s (12 s Verilator, 114 s C++ at -O1) |
| Verilator build, one job, load 11 | | 209 s |
| 17 cases, one process | about 6 minutes, 13 to 27 s a case (earlier record) | 405 s at load 11, 19 to 31 s a case, 18 passed, 0 failed |
| 17 cases, two processes, load 11 | | 206 s, 18 passed, 0 failed |
| whole `make -C tb short` | about 12 minutes (6 building, 6 running) | about 6 to 7 minutes on two cores, the sum of the rows above, not run as one command |

The machine is shared, so the figures carry the load in which they were taken. Four processes, as CI runs them, were not measured here because this run was held to two cores.

SPI time was not cut. Every case makes 47 to 111 SPI transfers of about 10 us each at the 5 MHz the card must follow, 0.5 to 1.1 ms of its 0.9 to 2 ms, in the ready poll, the configuration, the read-back after it and the final counter reads. Each of them is checked, so none was dropped.

## Causes and fixes

The first runs against the integrated design sent no frame. The SRAM model clocked on the forwarded clock with no board delay, so the read word had left the bus before the capture edge, and every packet's descriptor read came back wrong. The model now carries the budget's delays (3.75 ns from the FPGA to the chips, 2.6 ns back), and reads land at the capture edge.

The checker first expected "mismatch" for fragments with a wrong bunch number and "match" right after a bunch-clock loss. `doc/timing.rst` specifies "not done" for both (an untrusted entry in the previous bank, and a 51 us clear of the history after every loss or board reset), and the checker now follows it. It also counted frames that could not make their deadline with egress windows that ended 12 us late, which predicted 845 forced expiries where 842 happened; forced expiries now use the earliest end of every window.

| Run | Before | After |
|---|---|---|
| `make -C tb short` (17 cases and the self-test) | 1 passed, 17 failed (no frame out) | 18 passed, 0 failed |
| `full_rate` | fail, 845 predicted expiries against 842 | pass |
| `r6_throttle` | fail, throttle 4.2 us after the threshold cell reached the pin | pass, throttle 12 ns after the count passed THROTTLE_ON |

## Not run or not passed

- `make -C tb fourstate` passes once `go_level` is declared with its zero value in `tb/tb_rqm.v` (902 s for the whole target, and the runner first reported `FAIL fourstate: passes but is listed`), so it has left `tests/known_failures.txt`. Before the RTL fixes and that line, a run on the working tree of 12:53 took 727 s and showed: in four-state simulation every frame is dropped for lack of a cell (NO_CELL 28 of 28), CORRECTED reads as unknown and `spi_miso` shifts out unknown bits. The same stimulus passes in Verilator. The Icarus run takes about a microsecond of simulated time a second.
- `netlist_smoke` failed on both netlists first tried, because the DP16KD black box reads zero. With the DP16KD model it passes on netlist `7a0f5d8079c66983` (commit 5a74c09).
- `make -C tb netlist` (Icarus) was not run; the Verilator netlist run above replaces it for the smoke test.
- `make -C tb coverage` was not run again after the rule changed. Its summary was run on the data of the last coverage run (95.3 %, pass).

## Four-state run

We traced the unknowns of `make -C tb fourstate` (Icarus 13) with snapshots of every signal in `rqm_top` at 120 us, after reset and before traffic, and with a monitor on the sources of the summed event counters over the whole case. Three causes were found. Two are in the RTL and are fixed, and one is in the testbench.

**Every frame sent before configuration (testbench).** The receive PHY model waits for the go level with `while (go_level < level)`. In Icarus its initial block can run before the testbench sets `go_level` to zero, so the comparison is unknown and the loop ends at once. All 28 frames then left the PHY models between 5 and 41 us, long before the buffer was ready (93.7 us) and before any route was written, and each was dropped for lack of a cell. Verilator starts `go_level` at zero, which hides the race. Declaring `reg [7:0] go_level = 8'd0;` in `tb/tb_rqm.v` removes it. That line is not in the repository yet, and the runs below that name it had it applied locally.

**Floating SRAM bus in the syndrome register.** `rqm_sram_controller` registered the syndrome of every word on the bus, read or not. Between reads the bus floats, the three copies of `syndrome_reg` held the same unknown value, and its mismatch flag was unknown from the first cycle after reset. The flag is one of the sources of CORRECTED, and the pending count of those sources feeds its own mismatch back, so the count stayed unknown. The read of CORRECTED then shifted out 32 unknown bits on `spi_miso`. The syndrome is now kept only for words that carry a read tag. The unit test passes, and the controller alone reaches 189.83 MHz on seed 1 with 1,512 LUT4 (182.72 MHz and 1,535 before).

**Unwritten marks in the ingress FIFO.** When a pop emptied the head of `rqm_ingress_fifo`, the head register took the marks of the next RAM entry, which had not been written yet. With the marks unknown in all three copies, the mismatch of the parser's hold buffer and of the cell writer's buffer was unknown from the first frame on (371.3 us), and CORRECTED with it. The head now clears its marks unless it loads an entry. No reader looks at the marks of an empty head, so two-state behaviour is unchanged, and the ingress unit test passes.

What we checked and found clean:

- at 120 us every copy of every triplicated register, gray crossing and reset synchronizer held a known value, apart from the two causes above. `rqm_tmr_reg` and `rqm_gray_sync` have no initial values, but every instance is reset or loaded on a running clock, and all clocks run from time zero, so each reset synchronizer is set on its first edge;
- the remaining unknowns after reset are data words: FIFO and RAM read words of empty or unwritten entries, the decoders behind them, and parser fields that are loaded per frame. Their valid flags are known, and no counter or output took them in;
- the queue manager decodes its enqueue and free requests from the FIFO words while the FIFOs are empty, so its decoder flags are unknown between requests. Every use is gated by the request valid. No control state of the queue manager was unknown in the snapshots, and none of its flags reached a counter in the passing run;
- `history_mismatch_sys` is unknown for a moment at 2.956 us and at 365.916 us, between clock edges, and no register took it in.

| Run | NO_CELL | CORRECTED | unknown `spi_miso` bits | frames out | result |
|---|---|---|---|---|---|
| before | 28 | xxxxxxxx | 32 | 0 of 26 | fail |
| go level initialized, syndrome fix | 0 | xxxxxxxx | 32 | 26 of 26 | fail |
| both fixes, testbench as committed | 28 | 00000000 | 0 | 0 of 26 | fail on NO_CELL only |
| go level initialized, both fixes | 0 | 00000000 | 0 | 26 of 26 | pass |

The last row ran on the design with both fixes and the current queue manager in 773 s of wall time for 603 us of simulated time. Its closing lines:

```
  note: SRAM words written 769, read 723
  note: 26 frames out, 26 must deliver, 0 must expire, 0 with an open sync verdict
PASS fourstate
FAIL fourstate: passes but is listed in ../tests/known_failures.txt, remove it from the list
```

After both fixes `make lint` passes, `make -C tb short` ends with `18 passed, 0 failed` (one case at a time, 9.6 minutes with the build), and the SRAM controller and ingress unit tests pass.

Still open:

- `make -C tb fourstate` as committed keeps failing on the go-level race until the testbench line above is in. `tests/known_failures.txt` must then lose its `fourstate` entry, because a listed case that passes fails the run.
- The gated syndrome was placed and routed with the SRAM controller alone on seed 1 only, and the whole design was not synthesized again.

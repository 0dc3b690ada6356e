# CI stage times

`make check` runs `scripts/check.sh`, which starts every stage as soon as the stages it needs have passed. A stage whose prerequisite failed is counted as failed with the note "not run". Each stage leaves its status, tagged with a content key of the tracked files, in `build/ci/status`, its log and start and end times in `build/ci/logs`, and the closing table in `build/ci/times.txt`.

| Stage | Starts after | Work |
|---|---|---|
| synth | | `synth_ecp5 -nowidelut` on the whole design, one Yosys process |
| sim | | `make -C tb short`: reference model, Verilator build, checker self-test, 17 short cases |
| lint, docs, pincheck | | as before |
| tmr, pack | synth | the netlist of the synth stage (`CACHED_NETLIST=1`), never a synthesis of their own |
| mutation-rtl | lint, sim | planted bugs in RTL |
| mutation-flow | pincheck, pack | planted bugs in constraints and flow settings |

Verilator builds get (cores − 3) / 2 jobs, which is 6 on the 15-core CI machine and 2 on two cores, and the short cases run as many at a time.

## Planted bugs

Every row of `tests/mutation/table.csv` names the checks that must catch it, cheapest first, and only those are run in its copy. The LPF rows run pincheck and then pack, the device row runs pack, and the RTL rows run lint and then the `short_mixed` case of the top-level testbench. Copies share `build/flow` with the main run, so a flow row packs the main netlist and never synthesizes.

The unchanged copy is not rebuilt where the main run already shows it passing. A stage that passed in the main run under the same content key stands for it. The cases of an RTL row are still run in an unchanged copy, on the testbench build of the main run (about 40 s), so that a row is never counted as caught when only the way its cases are called is wrong.

Rows 5 and 6 were drawn and committed before any run with

```
python3 scripts/mutate.py draw --table tests/mutation/table.csv --seed 5 --count 2 \
    --checks "lint sim:short_mixed" --files rtl/mac/rqm_mac_rx.v rtl/mac/rqm_mac_tx.v \
    --operators invert_condition,flip_equality,swap_logic,constant_by_one,flip_bit
```

| Row | Fault | Caught by | Evidence |
|---|---|---|---|
| 1 | LOCATE of `rgmii_txd[10]` deleted | pincheck | `locate: rgmii_txd[10] has no LOCATE` |
| 2 | `rgmii_rxd[4]` at LVCMOS33 | pincheck | `vccio: bank 0 needs 2.5 V (rgmii_rx_ctl[0] and 22 more), 3.3 V (rgmii_rxd[4] and 0 more)` |
| 3 | qm_clk at 91 MHz | pincheck | `frequency: clock net qm_clk is constrained to 91.0 MHz, not 90 MHz` |
| 4 | package CABGA381 | pack | `IO pin 'data_pin[107].pad' constrained to pin 'K25', which does not exist for package 'CABGA381'` |
| 5 | `full ? k != 0` in the receive word packer | short_mixed | `frame 2 (port 0, good, 1311 bytes, class 1) was never sent although its deadline allowed it` |
| 6 | `in_ready = !reset \|\| ready` in the transmitter | short_mixed | `tx0 frame ending at 383.276000 us: unknown frame id 1073758225` |

Lint passed both RTL faults, so each needed its case.

The first clean-clone run reported rows 5 and 6 as caught, but both had failed on `cannot open short_mixed/short_mixed.scn`. The case list was passed as `CASES`, which the testbench makefile also uses for its case folder, and the command-line value reached it through the recursive make. The rows now pass `SHORT_CASES`, and the unchanged copy runs the same call, which would have failed at once on that fault.

Rows 7 to 12 remove the forwarding paths of the queue manager and are caught by its self-test (`qm-selftest`, `doc/verification.rst`, Planted bugs). CI does not run them. `make mutation` runs rows 1 to 6, 13 and 14, and `make mutation-qm` runs rows 7 to 12. Each self-test run takes about 11 minutes, because the four Icarus runs go to their end whether a check has failed or not. In the first `make mutation-qm` run the unchanged copy took 657 s (18:39:42 to 18:50:39 UTC, at a machine load of 7 to 8) before any row could start. On 15 cores with 6 jobs, the baseline and one round of six rows would add about 22 minutes after sim, so CI would end near 31 minutes instead of about 22. This is an estimate from the two-job run and was not measured on 15 cores.

The whole `make mutation-qm` run on commit b290001 took 43 minutes on two jobs and ended with `4 caught, 2 escaped, 0 errors`, so the target fails until rows 10 and 11 are caught (`doc/verification.rst`, Planted bugs). The `qm-selftest` check was seen to fail on two bad inputs. With `iverilog` and `vvp` left off `PATH`, the unchanged copy failed with `qm-selftest cannot run: iverilog vvp not found` and no row was judged. A copy of row 9 with the fault `y_vq_hit <= ;` gave `ERROR the self-test does not build with this fault` and was not counted as caught.

## Measured in a clean clone

Both runs were `git clone /work/main /tmp/ciclone && cd /tmp/ciclone && HOME=$(mktemp -d) CI=true bash .ci/run`, pinned to two cores with `taskset` because the machine is shared. Times are in seconds from the start of `make check`.

Run 1 is commit b6f6234 and run 2 is commit 667a4f1, which has the fix for the RTL rows above. Both passed every stage (`9 passed, 0 failed`).

| Stage | Run 1 start | Run 1 end | Run 1 time | Run 2 start | Run 2 end | Run 2 time |
|---|---|---|---|---|---|---|
| synth | 0 | 1316 | 1316 | 0 | 1263 | 1263 |
| sim | 0 | 527 | 527 | 0 | 527 | 527 |
| lint | 0 | 21 | 21 | 0 | 18 | 18 |
| docs | 0 | 5 | 5 | 0 | 6 | 6 |
| pincheck | 0 | 7 | 7 | 0 | 5 | 5 |
| tmr | 1317 | 1330 | 13 | 1265 | 1278 | 13 |
| pack | 1317 | 1352 | 35 | 1265 | 1295 | 30 |
| mutation-rtl | 528 | 878 | 350 | 528 | 946 | 418 |
| mutation-flow | 1353 | 1370 | 17 | 1297 | 1313 | 16 |
| wall time | | | 1370 | | | 1313 |

Synthesis is the critical path. In run 2 it took 1,263 s of wall time for 811 s of user time, because for its first 950 s it shared the two cores with the Verilator builds of sim (148 s) and of the two RTL rows. Everything else ends before it, so CI time is synthesis plus pack plus the flow rows. The netlist of commit 667a4f1 packs at 77,545 of 83,640 logic cells (92 %).

We did not run the old flow end to end. Its figures below are sums of the stage times above, with synthesis taken at the 822 s it needs alone and sim at its 527 s. The old flow ran the stages one after another, and its planted-bug baseline synthesized again in a cache of its own and ran the full short run. Every row then ran lint, pincheck, the full short run and pack, in that order.

| Figure | Before, from stage times | After, run 2 |
|---|---|---|
| main stages | about 1,420 s in sequence | 1,295 s to the end of pack |
| planted bugs, rows 1 to 4 | about 1,900 s | 16 s after pack |
| planted bugs, rows 5 and 6 | not run, each would add a testbench build, 17 cases and a synthesis (about 1,300 s) | 418 s, under synthesis |
| total on two cores | about 3,300 s | 1,313 s |

On the 15 cores of CI the builds no longer share a core with synthesis. We expect about 822 + 30 + 16 s, so about 15 minutes, but we have not run it there.

## Synthesis

We ran the committed synthesis of commit e7c7208 once with `yosys -t -d`, alone on one core. It took 822 s (739 s user) and gave 64,689 LUT4, 3,449 CCU2C, 58,509 flip-flops and 164 DP16KD.

| Pass | Time | Share |
|---|---|---|
| memory_libmap (179 memories, 134 to DP16KD) | 234 s | 28 % |
| abc9 (abc9_exe 159 s of it) | 254 s | 31 % |
| memory (memory_dff 43 s, memory_share 37 s) | 98 s | 12 % |
| opt and opt_clean before abc9 | about 150 s | 18 % |
| read, proc, flatten, fsm, techmap and the rest | about 85 s | 10 % |

```
   25%     1 calls  233.641 sec memory_libmap
   17%     3 calls  158.530 sec abc9_exe
   12%    41 calls  109.547 sec opt_clean
```

memory_libmap spends about 1.3 s on each memory of the flattened design. The two large passes are the memory mapping and the LUT mapping, and each sets what the pack check judges at 91 % of the logic cells.

Yosys 0.69 runs `synth_ecp5` as a wrapper of `synth_lattice`, which always maps LUTs with abc9. It accepts `-noabc9` without a warning and still runs abc9 (our run with it was at the same pass at the same time when we stopped it), so that setting does not exist here.

The nearest setting is plain `abc -lut 4 -dress` in place of the abc9 step, as the older `-noabc9` did. We ran it on the same commit with the script below, on a loaded core.

```
synth_ecp5 -nowidelut -top rqm_top -run begin:map_luts
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc -lut 4 -dress
clean
synth_ecp5 -nowidelut -top rqm_top -run map_cells:
```

| Figure | abc9, committed | abc -lut 4 |
|---|---|---|
| LUT mapping step | 254 s | 119 s |
| whole run, wall and user | 822 s and 739 s, alone | 832 s and 758 s, on a loaded core |
| LUT4 | 64,689 | 63,829 |
| CCU2C | 3,449 | 3,564 |
| logic cells after pack | 76,909 (91 %) | 76,299 (91 %) |

The LUT mapping step is about 135 s shorter and the netlist 0.8 % smaller after pack. Timing was not compared, since neither netlist was placed and routed, and plain abc maps without the carry and RAM delays that abc9 sees.

We keep the committed synthesis in CI. The saving is about 2 of the 14 minutes, and it would make CI pack a netlist that the release never places. At 91 to 92 % of the logic cells, a mapping a few percent larger or smaller can fail or pass the pack check on a design that the release would not see. No setting cuts memory mapping without changing its result either, because `-nobram` and `-nolutram` change the memories and `-noflatten` changes what is optimized across unit boundaries. Synthesis time is hidden instead, since every other stage runs beside it.

## What failed or went unchecked

- No run used the 15 cores of CI. The 15-minute figure is an estimate.
- The old flow was not run end to end, so its figures are sums of stage times.
- The abc netlist was packed but not placed and routed, so its timing against abc9 is unknown. Its run shared a loaded core, so its whole-run time is not comparable to the 822 s.
- A row whose fault stops the testbench build is reported as an error, not a catch, but no row has done so yet.
- The content key is taken once when check.sh starts. In a work tree that is edited during a run, a stage may have read files newer than its key says. A CI clone is not edited.
- The synthesis key does not contain the Yosys version, nor the pack key the nextpnr version. A cache kept across a tool update can give an old netlist. CI builds inside its clone and is not affected.
- `make mutation` run alone, without the main run's records, runs its baseline in full, which is a synthesis if the shared cache has no netlist and a testbench build.

## Seen to fail

- check.sh on a clone with a broken `endmodule` in `rtl/mac/rqm_mac_crc.v` failed synth and lint, counted pack and tmr as failed with "not run, because synth failed", and closed with `1 passed, 4 failed` and exit code 1.
- mutate.py on a table with a row that changes only a comment and lint as its check reported `ESCAPED lint` and exited 1.
- A lint record with a wrong content key was not reused, and the baseline ran lint in the unchanged copy.
- `make pack CACHED_NETLIST=1` in a fresh clone stopped with `synth: no cached netlist` and exit code 2.

## Clean clone on 15 cores

Commit 29af31d, `git clone /work/main /tmp/ciclone && cd /tmp/ciclone && HOME=$(mktemp -d) CI=true bash .ci/run` with the whole machine, passed every stage in 987 s.

| Stage | Start | End | Time |
|---|---|---|---|
| synth | 0 | 945 | 945 |
| sim | 0 | 152 | 152 |
| lint | 0 | 13 | 13 |
| docs | 0 | 2 | 2 |
| pincheck | 0 | 3 | 3 |
| tmr | 946 | 952 | 6 |
| pack | 946 | 970 | 24 |
| mutation-rtl | 154 | 334 | 180 |
| mutation-flow | 972 | 987 | 15 |

```
wall time 987 s on 15 cores
9 passed, 0 failed
```

Synthesis is the critical path. The short testbench ran its 17 cases and the checker self-test in 152 s, with cases in parallel.

## Clean clone after the counter bank and the queue-manager rework

Commit eb0c369, cloned to a fresh folder and run as `CI=true HOME=$(mktemp -d) bash .ci/run`, while two place-and-route runs used four of the 15 cores. Every stage passed in 679 s (11 min 19 s with the install check). Synthesis of the smaller design takes 654 s against 945 s at 29af31d.

| Stage | Start | End | Time |
|---|---|---|---|
| synth | 0 | 654 | 654 |
| sim | 0 | 177 | 177 |
| lint | 0 | 10 | 10 |
| docs | 0 | 3 | 3 |
| pincheck | 0 | 3 | 3 |
| tmr | 655 | 659 | 4 |
| pack | 655 | 668 | 13 |
| mutation-rtl | 179 | 358 | 179 |
| mutation-flow | 669 | 679 | 10 |

```
wall time 679 s on 15 cores
9 passed, 0 failed
```

The run before it, on commit f438e5a, failed at the document check on a misaligned table in doc/timing.rst, which commit 776c29a fixed. CI runs planted-bug rows 1 to 6. Rows 7 to 12 (the queue manager's forwarding paths) run only in `make mutation-qm`.

Commit 6be20b9, with the place-and-route time limit and the records of Run 8, passed the same way in 723 s (synthesis 692 s, the short testbench 186 s, mutation-rtl 182 s), with no other run on the machine.

## Clean clone at release 1.0

`.ci/run` ran in a fresh clone of commit fd0bba8 with an empty HOME, under `nice -n 19` beside the release run, which had most of the cores. The stages are now ten: `tmr-cases` joined them with the reset tree. The short testbench has 18 cases.

| Stage | Start, s | End, s | Time, s |
|---|---|---|---|
| synth | 0 | 810 | 810 |
| sim | 0 | 293 | 293 |
| lint | 0 | 14 | 14 |
| docs | 0 | 4 | 4 |
| pincheck | 0 | 5 | 5 |
| tmr | 810 | 816 | 6 |
| tmr-cases | 0 | 6 | 6 |
| pack | 810 | 828 | 18 |
| mutation-rtl | 295 | 530 | 235 |
| mutation-flow | 829 | 839 | 10 |

```
wall time 839 s on 15 cores
10 passed, 0 failed
```

Inside `make release` the same stages on commit 77a5068 took 682 s with synthesis at 658 s (runs/release/README.md).

Commit 318a7bd, which adds the RTL of Run 12 (commit 72ca970) after the release, passed `.ci/run` the same way in a fresh clone with an empty HOME: 10 passed, 0 failed, 626 s on 15 cores, synthesis 600 s.

## Clean clone of 618a816

Commit 618a816 carries the RTL of 5dfda74: the egress frame stores, the per-class round-robin pointers, the three-turn issue rotation and the cursor bubble, with five more short cases. `.ci/run` passed in a fresh clone with an empty HOME on 15 cores while nothing else ran:

```
wall time 411 s on 15 cores
10 passed, 0 failed
```

Inside the release run of 5dfda74 the same stages took 385 s, with synthesis at 368 s and the short testbench (23 cases) at 154 s (runs/release/5dfda74.md).

## Clean clone of 541075c

Commit 541075c adds `wheel_turn` and `upset_voter_domains` to the short set and rows 13 and 14 to the planted bugs, with the RTL of 5dfda74 unchanged. `.ci/run` passed in a fresh clone with an empty HOME on 15 cores while nothing else ran:

```
synth          pass          0     411     411
sim            pass          0     148     148
mutation-rtl   pass        148     377     229
mutate: row 13 (flip_equality in rtl/qm/rqm_qm_control.v): caught by sim:wheel_turn
mutate: row 14 (invert_condition in rtl/top/rqm_core.v): caught by sim:upset_voter_domains
mutate: 4 caught, 0 escaped, 0 errors, 0 listed as equivalent
wall time 425 s on 15 cores
10 passed, 0 failed
```

The short testbench ended with `25 passed, 0 failed`. The two new rows each build a testbench of their own beside those of rows 5 and 6, and the RTL rows now end 43 s before synthesis.

# Fault-injection runs

`make inject` flips one bit of protected state per run of the synthesized netlist and compares every run with a fault-free run from the same warm state. `doc/verification.rst` ("Fault injection") gives the classes, the flip and the verdict.

## Campaign 1: seed 1, 500 runs, netlist 7a0f5d8079c66983

The netlist is the flow's synthesis of the RTL of commit 5a74c09. The campaign ran on commit 0483f42 as `make inject INJECT_RUNS=500 INJECT_SEED=1 INJECT_JOBS=4`, and its logs were judged again with the verdict of commit e6ad336, which expects no log entry for a voter repair. The target list had 46,616 targets in 25 classes. The counter bank is not in the design yet, so its class was allowed to be empty. The plan hooked 429 cells.

| Step | Figure |
|---|---|
| injection build (Verilator 5.046, C++ at -O1, 2 jobs, load about 18 on 15 cores) | 1,196 s: Verilator 481 s, C++ 674 s, 5.4 GB |
| warm start to 10 us after the go level (375.5 us simulated) | about 60 s |
| one run, 173 us simulated from the fork to the last register read | 18.4 s of one core (9.4 us/s) |
| 500 runs in 4 processes | 38 min |

The stimulus (`tests/cases/inject.scn`) queued 180 minimum frames. After the fork, the fault-free run sent 111 frames on outputs 0 to 2, output 3 sent none and all 55 of its frames expired, and FREE_CELLS and USED_CELLS read 16,248 and 136. The throttle stayed low.

| Class | Runs | Counted | Uncounted | Misses |
|---|---|---|---|---|
| clock_monitor | 20 | 0 | 20 | 0 |
| config_routing | 20 | 0 | 17 | 3 |
| core_control | 20 | 20 | 0 | 0 |
| counter | 18 | 2 | 16 | 0 |
| egress_control | 20 | 20 | 0 | 0 |
| fifo_entries | 20 | 3 | 17 | 0 |
| fifo_pointer | 20 | 0 | 20 | 0 |
| history_control | 18 | 18 | 0 | 0 |
| ingress_marks | 20 | 1 | 19 | 0 |
| mac | 21 | 21 | 0 | 0 |
| parser | 20 | 17 | 3 | 0 |
| qm_control | 20 | 0 | 20 | 0 |
| qm_slot_voq | 20 | 0 | 14 | 6 |
| qm_tables | 20 | 0 | 20 | 1 |
| reader_state | 20 | 20 | 0 | 0 |
| register_bus | 22 | 0 | 0 | 22 |
| reset_sync | 20 | 0 | 20 | 0 |
| sram | 20 | 17 | 3 | 0 |
| sram_controller | 21 | 21 | 0 | 0 |
| sync_chain | 20 | 0 | 20 | 0 |
| throttle | 20 | 0 | 0 | 20 |
| time_base | 20 | 20 | 0 | 0 |
| timing_receiver | 20 | 6 | 14 | 0 |
| trigger_history | 20 | 0 | 16 | 4 |
| writer_state | 20 | 20 | 0 | 0 |
| all | 500 | 206 | 239 | 56 |

The plan was drawn with an earlier version of the flop rules, which looked at net names before the cell path, so each class had 20 runs. The table is tallied under the committed rules (`compare.py` takes the class from the target list), which move 2 runs of `counter` and 2 of `history_control` to `register_bus`, `mac` and `sram_controller`.

No run changed a frame, a frame time, the throttle, EXPIRED, UNCORRECTABLE, NO_CELL or the cell counts. Every miss is in the count or the log:

```
FAIL inject: 500 runs, 56 misses, seed 1
     29 count, CORRECTED rose by 2
     26 count, CORRECTED rose by 4
      1 log, log entry 820012f4 without a count
```

### Cause: flags summed as a binary number

`rtl/top/rqm_core.v` (lines 935 to 939 of commit 5a74c09) built `corrected_events_qm` from concatenations such as `{1'b0, throttle_mismatch, registers_mismatch, |done_mismatch_qm | ready_mismatch}`. Each concatenation is a binary number, so a flag in its bit 2 counted 4 and a flag in bit 1 counted 2. One upset therefore raised CORRECTED by 4 for the throttle level register and the queue manager's voters and table corrections, and by 2 for the register bus, the trigger-history scrubber and the history voters in qm_clk. The misses fit these weights exactly:

```
MISS run 18 class throttle FF core.throttle_driver.level_register.copy_c bit 0 row 0 flip at 392.987 us: count, CORRECTED rose by 4
MISS run 17 class register_bus FF core.registers.peak_register.copy_b bit 0 row 0 flip at 390.231 us: count, CORRECTED rose by 2
MISS run 32 class config_routing FF core.registers.throttle_on_register.copy_b bit 0 row 0 flip at 377.864 us: count, CORRECTED rose by 2
MISS run 172 class qm_slot_voq DPR core.queue_manager.voqs.memory.1.50 bit 3 row 10 flip at 378.864 us: count, CORRECTED rose by 4
MISS run 149 class trigger_history EBR core.trigger_history.parser[3].bank_ram[0].ram.memory.0.0 bit 5 row 553 flip at 377.979 us: count, CORRECTED rose by 2
```

The 55 count misses are all 20 throttle runs, all 22 register-bus runs, the 3 configuration runs that flipped a register of `core.registers`, the 6 VOQ-table runs whose entry the scrubber corrected, and the 4 trigger-history runs whose entry the scrubber corrected. The fix (commit 38bb8cf) widens each flag on its own before the sum. Campaign 2 reruns these classes on the fixed netlist.

### Run 273: scrub between two reads

```
MISS run 273 class qm_tables EBR core.queue_manager.packet_info.bit_block[7].block.memory.0.0 bit 4 row 303 flip at 384.109 us: log, log entry 820012f4 without a count
```

The entry names source 2 (packet info) and address 0x12F4, which is row 303 x 16 + bit 4, the flipped entry. CORRECTED was read at 499.2 us and UPSET_LOG_ENTRY at 548.7 us. The scrubber passes the 16K tables in about 1.46 ms, 11 addresses a microsecond, so it meets a given address in that 49.5 us window in about one flip in thirty. We take this run to be a scrub that fell between the two reads, not a design fault. It is still counted as a miss, because the harness cannot tell it apart from a correction that is logged and not counted.

### Uncounted repairs

A rise of 0 is allowed by the verdict, and 239 runs ended that way. They fall into four groups:

- RAM flips that no read or scrub reached within the run (`qm_tables`, `qm_slot_voq`, `trigger_history`, `fifo_entries`, `ingress_marks`). The scrub passes take 1.46 ms and 0.41 ms, and a run lasts 173 us;
- the queue-manager control copies. Only 106 long-lived registers raise `voter_mismatch`, and none of the 20 flips raised a count;
- voters whose mismatch output is left open: every `rqm_event_counter` (`counter`), the gray-code synchronizer chains (`sync_chain`), the crossing FIFO pointers (`fifo_pointer`), the reset synchronizers and the clock monitors;
- 14 of 20 timing-receiver flips and 3 of 20 parser flips, which we have not traced.

The interface counts "voter repairs of long-lived registers" in CORRECTED. The event counters, synchronizers and FIFO pointers are long-lived, so their repairs are not counted as the register map says. We list this as a weakness and did not change it.

The design logs no entry for a voter repair. No source drives source 40 of the upset log, and the triplicated frame marks are not logged either. For these classes the harness checks that the log stays empty.

## Campaign 2: seed 2, 120 runs in the classes of the count misses, netlist 47317104ace4a5f0

The netlist is the flow's synthesis of commit 38bb8cf, which holds the fix (14.5 minutes of synthesis). The campaign drew 15 runs in each of eight classes:

```
make -C tb inject INJECT=../build/tb/inject_fix NETLIST_JSON=.../47317104ace4a5f0/rqm_top.json INJECT_RUNS=120 INJECT_SEED=2 \
    INJECT_JOBS=4 JOBS=4 INJECT_CLASSES=throttle,register_bus,config_routing,qm_slot_voq,trigger_history,qm_control,counter,history_control
```

The build took 913 s on 4 jobs (Verilator 470 s, C++ 413 s), and the 120 runs took about 8 minutes in 4 processes. The fault-free run read the same counts and cells as in campaign 1.

| Class | Runs | Counted | Uncounted | Misses |
|---|---|---|---|---|
| config_routing | 15 | 3 | 12 | 0 |
| counter | 15 | 1 | 14 | 0 |
| history_control | 15 | 11 | 4 | 0 |
| qm_control | 15 | 1 | 14 | 0 |
| qm_slot_voq | 15 | 4 | 11 | 0 |
| register_bus | 15 | 15 | 0 | 0 |
| throttle | 15 | 15 | 0 | 0 |
| trigger_history | 15 | 3 | 12 | 3 |
| all | 120 | 53 | 67 | 3 |

Every throttle and register-bus flip now counts exactly one, and so do the VOQ-table and trigger-history corrections that the scrubbers found before CORRECTED was read. The three misses are of the kind seen in run 273:

```
MISS run 21 class trigger_history EBR core.trigger_history.parser[0].bank_ram[0].ram.memory.0.1 bit 7 row 559 flip at 379.077 us: log, log entry a100022f without a count
MISS run 29 class trigger_history EBR core.trigger_history.parser[0].bank_ram[0].ram.memory.0.1 bit 4 row 507 flip at 376.731 us: log, log entry a10001fb without a count
MISS run 45 class trigger_history EBR core.trigger_history.parser[0].bank_ram[0].ram.memory.0.1 bit 13 row 787 flip at 380.898 us: log, log entry a1000313 without a count
```

Each entry names source 33 (history of parser 0) and the flipped row (0x22F = 559, 0x1FB = 507, 0x313 = 787). The history scrubber walks 8,192 entries in 0.41 ms, about 20 a microsecond, so in the 49.5 us between the CORRECTED and UPSET_LOG_ENTRY reads it covers about 1,000 entries, nearly a whole bank. All three flips lie in the same bank, which the scrubber reached in that window. We take them to be counted after the read, as in run 273. The harness should read CORRECTED a second time after the log entry and judge the later value, so that such a run passes or fails on its own evidence. That change was not made or run.

## Campaign 3: seed 3, 500 runs, netlist 6d454c9a3f0580cf

The netlist is the flow's synthesis of the RTL of commit efa1c57, with the counter bank and the reworked queue manager. The RTL is unchanged on this branch, and `make -pn synth` in the worktree gives `SYNTH_KEY := 6d454c9a3f0580cf`. The campaign ran with the harness of commit 3451d73 as

```
make inject INJECT_RUNS=500 INJECT_SEED=3 INJECT_JOBS=4 JOBS=4
```

Commit cbd1550 only relabels the queue-manager flops in the target list, and it draws the same plan and prints the same summary from the same runs.

Three things changed in the harness before this campaign:

- the target rules find the counter bank (words, rotation and busy registers, visit pipeline), the delta counters and their crossing chains, the queue manager's decoder holds and its long-lived, operation and write registers. The last three are read from the register sections of `rtl/qm/rqm_qm_control.v`;
- no class may be empty. `INJECT_ALLOW_MISSING` is gone, and `core_control` is dropped, because its only register (`ready_timer_reg`) left the design with commit efa1c57;
- UPSET_LOG_ENTRY is read before and after CORRECTED. Campaigns 1 and 2 read CORRECTED 49.5 us ahead of the log, so a scrub in between showed as a log entry without a count.

The target list has 32,399 targets in 33 classes, and the plan hooked 435 cells.

| Step | Figure |
|---|---|
| target list, plan and hooked netlist | 66 s |
| injection build (Verilator 5.046, 4 jobs, load 7 to 11 on 15 cores) | 641 s: conversion 334 s, C++ 276 s, 4.6 GB |
| warm start to 10 us after the go level (375.5 us simulated) | about 30 s |
| one run, 183 us simulated from the fork to the last register read | 11.8 s of one core (15.5 us/s) |
| 500 runs in 4 processes | 24.7 min |

After the fork, the fault-free run sent 111 frames on outputs 0 to 2 (35, 46 and 30). Output 3 sent none, EXPIRED read 55, and FREE_CELLS and USED_CELLS read 16,244 and 140. CORRECTED read 0 and both log reads were empty.

| Class | Runs | Counted | Uncounted | Misses |
|---|---|---|---|---|
| clock_monitor | 16 | 0 | 16 | 0 |
| config_routing | 15 | 5 | 10 | 0 |
| counter | 15 | 15 | 0 | 0 |
| counter_bank | 15 | 5 | 10 | 0 |
| counter_bank_control | 15 | 15 | 0 | 0 |
| counter_bank_pipeline | 15 | 0 | 15 | 0 |
| delta_counter | 15 | 15 | 0 | 0 |
| delta_sync | 16 | 0 | 16 | 0 |
| egress_control | 15 | 15 | 0 | 0 |
| fifo_entries | 15 | 2 | 13 | 0 |
| fifo_pointer | 15 | 3 | 12 | 0 |
| history_control | 15 | 15 | 0 | 0 |
| ingress_marks | 15 | 1 | 14 | 0 |
| mac | 15 | 15 | 0 | 0 |
| parser | 15 | 15 | 0 | 0 |
| qm_control | 16 | 0 | 16 | 0 |
| qm_decoder_hold | 16 | 0 | 16 | 0 |
| qm_long_lived | 15 | 4 | 11 | 0 |
| qm_operation | 15 | 0 | 15 | 0 |
| qm_slot_voq | 15 | 4 | 11 | 0 |
| qm_tables | 15 | 4 | 11 | 0 |
| qm_write | 15 | 0 | 15 | 0 |
| reader_state | 15 | 15 | 0 | 0 |
| register_bus | 15 | 15 | 0 | 0 |
| reset_sync | 16 | 0 | 16 | 0 |
| sram | 15 | 13 | 2 | 0 |
| sram_controller | 15 | 15 | 0 | 0 |
| sync_chain | 15 | 0 | 15 | 0 |
| throttle | 15 | 15 | 0 | 0 |
| time_base | 15 | 15 | 0 | 0 |
| timing_receiver | 15 | 7 | 8 | 0 |
| trigger_history | 15 | 15 | 0 | 0 |
| writer_state | 15 | 15 | 0 | 0 |
| all | 500 | 258 | 242 | 0 |

```
PASS inject: 500 runs, 0 misses, seed 3
```

No run changed a frame, a frame time, the throttle or a register other than CORRECTED and the log, and every count rose by exactly 0 or 1. Every one of the 43 log entries was in the first log read, so no correction fell between the log read and the count in this campaign, and the second log read was not put to the test. The window that remains is the 10 us between CORRECTED and the second log read. An entry that first shows there after no count is reported as a `late` miss. None occurred.

### Counter bank

All 15 flips of the rotation register were counted once and logged nothing, as a voter repair should be. Five bank-word flips were counted and logged with source 37 and the flipped word (row 174 bit 4 gave entry a5000057, word 87). The other ten hit no stored bit. Six fell in rows of words that the bank does not use (words 15, 16, 26, 29 and 77), and four in odd rows of the second block, which only connects DIA0 to DIA15 and so holds 16 bits of each word in the even row. The 15 pipeline flips were repaired without a count, as `rtl/regs/rqm_counter_bank.v` states for registers rewritten every cycle.

All 15 delta-counter source flips were counted, including those of the MAC receive counters, the summed counters and the port counters. None of the 16 chain flips was counted, because the destination vote of `rqm_delta_counter` leaves `dest_mismatch` open.

### Uncounted repairs

The 242 uncounted runs fall into these groups:

- RAM flips that no read or scrub reached within the run (`qm_tables`, `qm_slot_voq`, `fifo_entries`, `ingress_marks`, 2 SRAM words), and the ten bank flips above. We traced only the bank flips run by run;
- registers whose voter mismatch feeds no counter: the bank pipeline, the delta-counter chains, the other synchronizer chains, the FIFO pointer crossings, the reset synchronizers and the clock monitors. `rqm_config_sync` also leaves every mismatch open, so its `bus_x`, `held_x` and `copy_reg` flops go uncounted both in the configuration crossing (10 runs of `config_routing`) and in the timing receiver's count copy (all 8 uncounted runs of `timing_receiver`);
- the queue manager's operation, write, port, boundary and RAM output registers and the decoder holds, which are outvoted at the ports and never compared by the mismatch flag;
- 11 of 15 `qm_long_lived` flips.

The last group is a weakness. The long-lived section of `rqm_qm_control.v` gives 508 flops per copy in this netlist, but the mismatch flag compares only the 104 bits of `watch`. The four counted runs flipped `free_count`, `free_head`, `scrub_address` and `walk_loaded`, which are in `watch`. The eleven uncounted ones flipped `prefetch_cell` (3), `list_data` (3), `job_data` (2), `last_cell` (2) and `init_address` (1), which are not. Each repair was correct and the outputs did not change. The interface counts voter repairs of long-lived registers in CORRECTED and exempts only pipeline registers rewritten within a slot, so these eleven repairs should have been counted. The configuration copy `copy_reg` of `rqm_config_sync` also holds its value until the next load and is repaired uncounted. The RTL was left unchanged.

### Not checked in campaign 3

- The 12 flops of `phase` are named `ph0` to `ph3` after a wire alias in the netlist, so the rules put them in `qm_control` rather than `qm_long_lived`.
- The upset-log, history message and history report FIFO entries, the bank's write data register and the cells with generated names are not targets.
- The stimulus does not reach the throttle threshold, and no reset falls in the injection window.
- No run of the campaign had an entry in the second log read, so that path of the verdict and the `late` verdict were only checked on the hand-made folders of `make -C tb inject-verdict` (11 of 11 judged as expected, and 4 of 11 misjudged by the verdict of commit 1e9fa1e).

## Planted fault

`make -C tb inject-planted` removed the voter of `core.throttle_driver.level_register` from a copy of the same netlist and flipped its `copy_a` four times. The campaign reported all four as misses, and the target passed:

```
MISS run 1 class throttle FF core.throttle_driver.level_register.copy_a bit 0 row 0 flip at 379.464 us: output, throttle T 379464000 1
...
FAIL inject: 4 runs, 4 misses, seed 1
PASS inject-planted: the campaign reports the missing voter
```

Its build took 1,568 s (Verilator 573 s, C++ 959 s) with the yosys LUT4. The campaign build reads `tb/inject/lut4_2state.v` ahead of the library, which indexes INIT instead of selecting it through three intermediate vectors. On the ingress netlist alone (`tb_ingress`, 8,146 LUT4) this cut the Verilator build from 71.7 to 55.5 s and the unit test from 17.6 to 9.0 s, and the test still passed. The smoke target `netlist-verilator` still uses the library LUT4, because it has not been run again with the two-state one.

We ran the target again on the netlist of campaign 3, with the harness of commit cbd1550 and the two log reads:

```
make -C tb inject-planted NETLIST_JSON=.../6d454c9a3f0580cf/rqm_top.json JOBS=2
```

All four flips of `copy_a` were again reported as throttle misses at the flip time (first `output, throttle T 379464000 1`), and the target passed. Its build took 746 s on 2 jobs (Verilator 281 s, C++ 442 s).

With the harness of the release (chained forks, class rules, cycle numbers) it ran again on netlist 04c6ab059b4be745 as `make -C tb inject-planted NETLIST_JSON=.../04c6ab059b4be745/rqm_top.json JOBS=3`. All four flips were reported as output misses, and the target passed in 11.5 minutes with the build:

```
MISS run 1 class throttle FF core.throttle_driver.level_register.copy_a bit 0 row 0 cycle 34132 flip at 379.464 us: output, throttle T 379464000 1
FAIL inject: 4 runs, 4 misses, seed 1
PASS inject-planted: the campaign reports the missing voter
```

A netlist-level plant for the count rule (the voter kept, its mismatch flag tied low) was not possible, because synthesis folds the mismatch into the LUTs of the count and leaves no net of it. The count rule is shown failing by the hand-made folders of `make -C tb inject-verdict` and by the 21 uncounted repairs of the dry run.

## Build time

Three things made the first injection builds slow, and two of them are fixed:

- a hook in all 58,000 flops (hierarchical name looked up through DPI in every instance) kept the Verilator conversion running for over 24 minutes before we stopped it. Only the planned cells carry the hook now, and the conversion takes 8 minutes, against 7 for the plain netlist;
- the library LUT4 gave each of the 44,000 LUTs three intermediate variables. The two-state LUT4 removes them;
- half of the 250 MB of generated C++ is the settle and initial code, compiled at -O0. It was not changed.

We did not try other optimization levels, `--x-assign` or `--output-split` settings. For the release campaign of 5,000 runs, the figures above give 26 core-hours of runs (18.4 s each) plus a build of about 20 minutes, for example about 2.5 hours on 12 cores.

On the netlist of campaign 3 a run took 11.8 s of one core, against 18.4 s in campaign 1. The target list fell from 46,616 to 32,399 entries and the machine load differed, but we did not look further into the cause. At that rate the 5,000 runs take 16.4 core-hours, or about 1.6 hours on 12 cores with the 11-minute build.

## Release harness and dry run: seed 5, 100 of 5,000 planned runs, netlist 04c6ab059b4be745

The netlist is the flow's synthesis of the RTL of commit 7926b88 (Run 8). The RTL of this branch differs from it only by an initial value in `rtl/egress/rqm_egress.v` (commit 3af892f), which synthesis does not keep, so the netlist was taken from the flow's cache rather than synthesized again. All figures below were taken on 15 cores with a load of 13 to 20 from other work, so single times vary by about 20 %.

### Where a run's time goes

We sampled one fault-free run with `perf` (harness of campaign 3, C++ at -O1, 95 hooked cells). Nearly all of it is the Verilator model's evaluation. Log output, stimulus reading and the harness stay under 1 %.

| Part of the model | Share |
|---|---|
| flop updates (`nba_sequent`) | 27.3 % |
| copies of flop values ahead of their updates (`act_sequent`) | 26.5 % |
| active-region evaluation and trigger computation | 20.1 % |
| LUT logic (`nba_comb`) | 9.9 % |
| timing scheduler and coroutines of the testbench models | 5.8 % |
| other Verilator runtime | 4.6 % |

A run's cost is thus close to proportional to the simulated time, and we cut the time that every run simulates:

- the last trigger accept of `tests/cases/inject.scn` came at 110 us after the go level, because the generator runs accepts 50 us past the last control operation. The quiet point waits for the timing source, so it fell at 479.4 us. With `accepts every=40 until=60` it falls at 440.4 us and the last read at 519.6 instead of 558.6 us. The last fragment arrives at 35 us, and the frame stimulus files are unchanged. Run 0 reads the same eight values (EXPIRED 55, USED_CELLS 140, FREE_CELLS 16,244, CORRECTED 0, both log reads empty) and its eight output logs are byte for byte the same;
- every run was forked at the warm state and simulated the fault-free stretch up to its flip, 10 us on average. The parent now simulates on and forks each run 200 ns before its flip. On 13 runs of the plan, `+inject_chain=0` (all forks at the warm state) and the default gave byte-identical run folders.

The reads themselves take 79 us of the 144 us from the warm state to the end. Each is a full SPI transfer with the testbench's 100 ns clock phases, and every one is compared, so they stay.

| Step | Campaign 3 harness | This harness |
|---|---|---|
| simulated from the warm state to the last read | 183.1 us | 144.1 us, less 10 us on average before the flip |
| one run, one core (pairs run side by side, load about 17) | 12.3 and 14.7 s | 9.6 and 10.0 s (shorter stimulus alone) |
| 13 runs in 2 processes, warm start included | 131.7 s of CPU (forks at the warm state) | 119.6 s of CPU |
| 100 runs of the dry run in 2 processes | | 9.18 s a run on average, 11.9 s at most |

### Optimization level

The C++ of the fast path was compiled at -O1 since campaign 1. We built the same 5,000-run plan at -O2 (3 jobs). The conversion took 6.5 minutes as before, and the C++ 49 minutes against 5.3 minutes at -O1, 57.5 minutes in all. Both builds were then run side by side on the same runs of the plan, one process each:

| Runs | -O1 | -O2 |
|---|---|---|
| warm start | 35.8 and 37.4 s | 20.4 and 28.2 s |
| runs 0 to 12, mean | 13.01 s | 12.53 s |
| runs 0 to 6, mean | 10.24 s | 9.93 s |

The run folders of the two builds are byte-identical. The runs gain 3 to 4 %, within the spread of the load, and the warm start is shorter but happens once. For 5,000 runs on 12 processes that saves a few minutes against 44 more minutes of build, so we keep -O1 (`INJECT_CXX_OPT`). The hardware counters that would have given a measure free of the load are not available on this machine.

Verilator 5.046 warns that `--no-sched-zero-delay` may speed up designs with computed delays, such as the PHY and oscillator models. We built the plan with it (10.5 minutes), but the first run stopped at once with `%Error-ZERODLY: ... #0 delay executed at runtime`, so the testbench does execute a zero delay and the option cannot be used without changing its models.

### Build

| Build (3 jobs, Verilator 5.046) | Targets, plan and hooked netlist | Conversion | C++ | Total |
|---|---|---|---|---|
| 100-run plan, 95 hooked cells, -O1 | 0.2 min | 6.1 min | 5.8 min | 12.5 min |
| 5,000-run plan, 3,530 hooked cells, -O1 | 1.8 min | 6.5 min | 5.3 min | 13.75 min |
| 5,000-run plan, 3,530 hooked cells, -O2 | 1.8 min | 6.5 min | 49 min | 57.5 min |

The 5,000-run plan costs 1.6 more minutes in the target script, and its conversion and C++ stay within half a minute of the small plan's. The release build can use more jobs, since the C++ is split into one part per job. Every hooked flop now also counts the edges of its own clock, so that a miss can give its cycle.

### Estimate for the release campaign

At the dry run's 9.2 s a run, 5,000 runs take 12.8 core-hours, 64 minutes on 12 processes, and with the build and the warm start about 1.3 hours. The release netlist will add the reset tree and the mismatch wiring, which adds flops to every run, so this estimate has to be checked against the first minutes of the campaign.

### Classes and shares

The target script now has 36 classes. New are `reset_tree` (cells of the reset tree's modules, none in this netlist), `routing_table` (split from `config_routing`, 144 flops) and `rx_marks` (the coded marks and byte count of the MAC receive FIFOs, bits 6 to 17 of the odd rows of the third block of each FIFO, 4 blocks). Every row of the specification's protected-state table is named with its classes, and a row without one stops the script.

The classes take turns, so 5,000 runs give 138 or 139 runs to each of 36 classes. `INJECT_MIN_PER_CLASS=50` makes the plan fail below 50. On this netlist `reset_tree` has no target and was left out with `INJECT_WITHOUT=reset_tree`, so the 35 other classes got 142 or 143 runs each, out of 33,866 targets.

### Verdict

The count and log rule of each class is in `tb/inject/class_rules.txt`, set from the register map (CORRECTED counts voter repairs of long-lived registers, source 40 logs voters, pipeline registers rewritten within a queue-manager slot are repaired uncounted). `doc/verification.rst` gives the rules and the three readings of ours. `make -C tb inject-verdict` judges 22 run folders as expected and stops on 4 broken tables. With the class rule ignored, 8 of the 22 folders are misjudged and the target fails.

### Dry run

```
make -C tb inject INJECT=../build/tb/inject_c NETLIST_JSON=.../04c6ab059b4be745/rqm_top.json INJECT_RUNS=5000 INJECT_SEED=5 \
    INJECT_WITHOUT=reset_tree INJECT_MIN_PER_CLASS=50 INJECT_LIMIT=100 INJECT_JOBS=2 JOBS=3
```

The plan is the full 5,000-run plan and its build, and `INJECT_LIMIT` runs its first 100 runs, about three in every class. The make took 9 min 46 s, of which 1.8 min for the targets, 29 s for the warm start and the rest for the runs in 2 processes.

No run changed a frame, a frame time, the throttle, EXPIRED, UNCORRECTABLE, NO_CELL or the cell counts. Against the register map the campaign fails with 67 misses, all in the count or the log:

```
MISS run 94 class throttle FF core.throttle_driver.level_register.copy_a bit 0 row 0 cycle 35083 flip at 390.031 us: log, CORRECTED rose but the log is empty
MISS run 95 class qm_long_lived FF core.queue_manager.copy_c.last_cell_TRELLIS_FF_Q_15 bit 0 row 0 cycle 34715 flip at 385.942 us: count, CORRECTED did not rise for a repair of a counted class
FAIL inject: 100 runs, 67 misses, seed 5, class reset_tree left out of the plan
```

| Miss | Runs | Classes |
|---|---|---|
| CORRECTED rose but the log is empty | 46 | every counted run of a flop class (45) and the counted `ingress_marks` run |
| CORRECTED did not rise for a repair of a counted class | 21 | `clock_monitor`, `delta_sync`, `fifo_pointer`, `reset_sync`, `sync_chain`, `qm_long_lived` (3 each), `config_routing` (2), `timing_receiver` (1) |

Both are the known weaknesses of this netlist: no register drives upset-log source 40, and the mismatch outputs of the clock monitors, synchronizers, FIFO pointers, `rqm_config_sync` and most long-lived queue-manager flops are not counted. The same runs judged with a table that expects no log entry for voters and allows 0 or 1 count in those eight classes pass with no miss (49 counted, 51 uncounted). That table was made for this check only and is not committed.

| Class | Rule | Runs | Counted | Uncounted | Misses |
|---|---|---|---|---|---|
| clock_monitor | one/40 | 3 | 0 | 3 | 3 |
| config_routing | one/40 | 3 | 1 | 2 | 3 |
| counter | one/40 | 3 | 3 | 0 | 3 |
| counter_bank | at_most_one/target | 3 | 0 | 3 | 0 |
| counter_bank_control | one/40 | 3 | 3 | 0 | 3 |
| counter_bank_pipeline | none/none | 3 | 0 | 3 | 0 |
| delta_counter | one/40 | 3 | 3 | 0 | 3 |
| delta_sync | one/40 | 3 | 0 | 3 | 3 |
| egress_control | one/40 | 3 | 3 | 0 | 3 |
| fifo_entries | at_most_one/target | 3 | 0 | 3 | 0 |
| fifo_pointer | one/40 | 3 | 0 | 3 | 3 |
| history_control | one/40 | 3 | 3 | 0 | 3 |
| ingress_marks | at_most_one/40 | 3 | 1 | 2 | 1 |
| mac | one/40 | 3 | 3 | 0 | 3 |
| parser | one/40 | 3 | 3 | 0 | 3 |
| qm_control | none/none | 3 | 0 | 3 | 0 |
| qm_decoder_hold | none/none | 3 | 0 | 3 | 0 |
| qm_long_lived | one/40 | 3 | 0 | 3 | 3 |
| qm_operation | none/none | 3 | 0 | 3 | 0 |
| qm_slot_voq | at_most_one/target | 2 | 0 | 2 | 0 |
| qm_tables | at_most_one/target | 2 | 0 | 2 | 0 |
| qm_write | none/none | 3 | 0 | 3 | 0 |
| reader_state | one/40 | 3 | 3 | 0 | 3 |
| register_bus | one/40 | 3 | 3 | 0 | 3 |
| reset_sync | one/40 | 3 | 0 | 3 | 3 |
| routing_table | one/40 | 3 | 3 | 0 | 3 |
| rx_marks | at_most_one/none | 2 | 0 | 2 | 0 |
| sram | at_most_one/target | 2 | 1 | 1 | 0 |
| sram_controller | one/40 | 3 | 3 | 0 | 3 |
| sync_chain | one/40 | 3 | 0 | 3 | 3 |
| throttle | one/40 | 3 | 3 | 0 | 3 |
| time_base | one/40 | 3 | 3 | 0 | 3 |
| timing_receiver | one/40 | 3 | 2 | 1 | 3 |
| trigger_history | at_most_one/target | 2 | 2 | 0 | 0 |
| writer_state | one/40 | 3 | 3 | 0 | 3 |
| all | | 100 | 49 | 51 | 67 |

### Not checked in the dry run

- `reset_tree` has no target in this netlist, so its rule was only checked for failing when empty. Its filter runs in an on-chip oscillator clock, and the testbench has no model of that oscillator yet.
- The rules of `reset_tree`, `qm_control`, `qm_decoder_hold`, `counter_bank_pipeline` and `rx_marks` are our reading of the register map, to be set again when the mismatch wiring and its register-map entries land.
- No RAM flip of `rx_marks`, `qm_tables`, `qm_slot_voq`, `counter_bank` or `fifo_entries` was read or scrubbed within its run, so their count and log rules were not put to the test.

## Campaign 4: seed 21, 1,000 runs, netlist 475154a051b5cd83

The netlist is the flow's synthesis of the RTL of commit ff6220b, with the reset tree, the registered boundaries, the voter repairs counted in CORRECTED and logged as source 40, the SRAM check bits stored inverted and the queue manager's mismatch flag over all its long-lived state. `make -pn synth` on commit ff6220b gives `SYNTH_KEY := 475154a051b5cd83`, so the netlist was taken from the flow's cache. The campaign ran with the harness of commit c47b7e8 as

```
make inject INJECT_RUNS=1000 INJECT_SEED=21 INJECT_MIN_PER_CLASS=20 INJECT_JOBS=10 JOBS=10
```

Before the run, every class rule was set again from `doc/registers.rst` (Voter repairs), and the classes were split where one class held counted and uncounted registers:

- `sync_chain` now also holds the FIFO crossing chains, the bus copies of every `rqm_config_sync` and the SPI and MDIO pin chains of the register bus, and `rewritten` holds the registers that are rewritten every cycle without voted feedback and whose mismatch is left open (gray and handshake sources of the FIFOs, the status-word bits outside each FIFO pointer, the configuration source register, `throttle_config`, `enqueue_room_reg`, `bound_stage`, `mdio_pins`). Both count none;
- `reset_tree` counts none. The RTL gives no repair output to the filter, the roots or the unit stages, the register map exempts the reset synchronizers of `rqm_clocks`, and the stages are rewritten every cycle from the root vote. The register map says nothing of the filter and the stages, so this part of the rule is our reading;
- `clock_monitor` and `delta_sync` count none, as the register map leaves them out;
- the pulse and edge flops of the repair flags left `reset_sync`, because they are plain single flops. The voter log's logged values (`logged_reg`) joined `counter`, and the queue manager's request turn and mismatch hold joined `qm_long_lived`.

The reset tree was found on this netlist with 213 targets: every `*_reset_stage.copy_a/b/c`, the `copy_*` chains of `clocks.sys_root`, `qm_root`, `bx_root` and `receive[n].root`, and `remaining`, `asserted`, `meta` and `sample` of `clocks.core_filter.copy[n]`. The target list had 35,202 targets in 37 classes, every class got 27 or 28 runs, and the plan hooked 835 cells.

| Step | Figure |
|---|---|
| target list, plan and hooked netlist | 56 s |
| injection build (Verilator 5.046, 10 jobs, load 10 to 23 on 15 cores) | 770 s: conversion 352 s, C++ 352 s, 4.9 GB |
| warm start to 10 us after the go level (375.5 us simulated) | 32.5 s |
| one run | 9.7 s on average, 13.4 s at most |
| 1,000 runs in 10 processes, warm start included | 27.7 min |
| whole make | 42.1 min |

The fault-free run read EXPIRED 55, USED_CELLS 140 and FREE_CELLS 16,244, CORRECTED 0 and both log reads empty, as in campaign 3. No run crashed.

```
FAIL inject: 1000 runs, 11 misses, seed 21
```

### Misses

| Runs | Class as run | Flop | Cause | Fix |
|---|---|---|---|---|
| 168, 427, 723 | `mac` | `mac.reader.ready_register` | rewritten every cycle, mismatch left open on purpose | harness, class `rewritten` (commit 18fed6c) |
| 53, 608 | `writer_state` | `cell_writer.grant_reg`, `room_reg` | the same | the same |
| 204, 241 | `parser` | `parser.r_data` (frame data) | a data flop drove a net that yosys named `pause_reg.copy_c_LUT4_D_Z`, which read as a copy suffix | harness, generated names are not read (commit e8e7f96) |
| 393 | `history_control` | `trigger_history.report_fifo.read_word` | the same, a FIFO data word | the same |
| 705 | `qm_control` | `queue_manager.copy_b.port_phase` | the port phase register is compared by the mismatch flag but sits in no register section | harness, class `qm_long_lived` (commit e8e7f96) |
| 787, 824 | `sync_chain` | `registers.copy[n].meta` | the register bus counted the votes of its pin chains | RTL, commit c96f2ce |

```
MISS run 427 class mac FF core.lane[2].mac.reader.ready_register.copy_c bit 0 row 0 cycle 46982 flip at 376.076 us: count, CORRECTED did not rise for a repair of a counted class
MISS run 204 class parser FF core.lane[0].parser.pause_reg.copy_c_LUT4_D_Z_LUT4_Z_2_D bit 0 row 0 cycle 48209 flip at 385.892 us: output, register 0040 reads 00000036 against 00000037
MISS run 705 class qm_control FF core.queue_manager.copy_b.port_phase.q_TRELLIS_FF_Q_4 bit 0 row 0 cycle 34663 flip at 385.364 us: count, CORRECTED rose by 1 in a class that the register map leaves uncounted
MISS run 824 class sync_chain FF core.registers.copy[1].meta bit 0 row 0 cycle 34383 flip at 382.253 us: count, CORRECTED rose by 1 in a class that the register map leaves uncounted
```

The ready register of the MAC reader and the grant and room registers of the cell writer are `rqm_tmr_reg` instances with `.mismatch()` open and the comment that they are rewritten every cycle. The RTL and the register map agree here, and our class rule was wrong.

Run 204 is the only output difference. The flop is bit 35 of the parser's word register, which the specification leaves unprotected. One frame to output 3 was spoiled and dropped before the buffer, so the SRAM writes of chip 0 fell from 1,080 to 1,079, its reads stayed at 990 and EXPIRED fell from 55 to 54. The transmit logs were unchanged. This is the frame in flight that the specification allows, and the flop is no target any more. The fix removes 55 such flops from `parser` (29), `history_control` (19) and `writer_state` (7).

The port phase register is the case where the two documents differ. `doc/queue_manager.rst` counts it among the 518 compared long-lived bits, and the RTL counts its repair. The register map's rule for registers rewritten every cycle without voted feedback would leave it uncounted. We follow the queue manager's note, because the register's next value comes from the voted state and a copy that holds a wrong phase loads wrong port registers for a cycle. The register map should name the port phase register with the queue manager's counted state.

The register bus voted its three pin chains (`spi_sclk`, `spi_cs_n`, `spi_mosi`, `mdio_in`) and added their mismatch to `voter_mismatch`. The register map leaves synchronizer chains uncounted, because chains that sample an asynchronous pin on different edges differ for a cycle without any upset. On the board every SPI edge could therefore raise CORRECTED. The RTL was wrong, and commit c96f2ce drops the pin vote from the flag. The unit test (`rtl/regs/sim/run.sh`) now flips each pin chain bit and requires no count. It failed with 8 counts on the old flag and passes with the fix.

### Judged again

The same run folders were judged again with the target rules and class table of commit e8e7f96. Target numbers are unchanged, because the fixes only move flops between classes or drop them. The three runs on flops that are no longer targets are shown apart, and runs 787 and 824 remain, because their netlist still has the old register bus.

| Class | Rule | Runs | Counted | Uncounted | Misses | Runs and misses as run |
|---|---|---|---|---|---|---|
| clock_monitor | none/none | 27 | 0 | 27 | 0 | 27, 0 |
| config_routing | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| counter | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| counter_bank | at_most_one/target | 27 | 7 | 20 | 0 | 27, 0 |
| counter_bank_control | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| counter_bank_pipeline | none/none | 27 | 0 | 27 | 0 | 27, 0 |
| delta_counter | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| delta_sync | none/none | 27 | 0 | 27 | 0 | 27, 0 |
| egress_control | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| fifo_entries | at_most_one/target | 27 | 5 | 22 | 0 | 27, 0 |
| fifo_pointer | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| history_control | one/40 | 26 | 26 | 0 | 0 | 27, 1 |
| ingress_marks | at_most_one/40 | 27 | 1 | 26 | 0 | 27, 0 |
| mac | one/40 | 24 | 24 | 0 | 0 | 27, 3 |
| parser | one/40 | 25 | 25 | 0 | 0 | 27, 2 |
| qm_control | none/none | 26 | 0 | 26 | 0 | 27, 1 |
| qm_decoder_hold | none/none | 27 | 0 | 27 | 0 | 27, 0 |
| qm_long_lived | one/40 | 28 | 28 | 0 | 0 | 27, 0 |
| qm_operation | none/none | 27 | 0 | 27 | 0 | 27, 0 |
| qm_slot_voq | at_most_one/target | 27 | 9 | 18 | 0 | 27, 0 |
| qm_tables | at_most_one/target | 27 | 4 | 23 | 0 | 27, 0 |
| qm_write | none/none | 27 | 0 | 27 | 0 | 27, 0 |
| reader_state | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| register_bus | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| reset_sync | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| reset_tree | none/none | 28 | 0 | 28 | 0 | 28, 0 |
| rewritten | none/none | 32 | 0 | 32 | 0 | 27, 0 |
| routing_table | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| rx_marks | at_most_one/none | 27 | 0 | 27 | 0 | 27, 0 |
| sram | at_most_one/target | 27 | 26 | 1 | 0 | 27, 0 |
| sram_controller | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| sync_chain | none/none | 27 | 2 | 25 | 2 | 27, 2 |
| throttle | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| time_base | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| timing_receiver | one/40 | 27 | 27 | 0 | 0 | 27, 0 |
| trigger_history | at_most_one/target | 27 | 27 | 0 | 0 | 27, 0 |
| writer_state | one/40 | 25 | 25 | 0 | 0 | 27, 2 |
| not protected (runs 204, 241, 393) | | 3 | 0 | 2 | 1 | |
| all | | 1,000 | 587 | 412 | 3 | 1,000, 11 |

All other 997 runs passed. No run changed a frame, a frame time, the throttle or a register other than CORRECTED and the log, and every count rose by exactly 0 or 1 and came with its log entry. The 412 uncounted runs are the classes that count none and RAM flips that no read or scrub reached (`counter_bank`, `fifo_entries`, `ingress_marks`, `qm_slot_voq`, `qm_tables`, `rx_marks`, 1 SRAM word).

### Rerun of the register bus on netlist 9afbec76c9920e31

The netlist is the flow's synthesis of commit c96f2ce, which holds the register-bus fix (`make synth`, 19.3 minutes at a load of about 20; 54,427 LUT4, 48,070 flip-flops and 2,325 CCU2C against 54,335, 48,070 and 2,325 before). Before it, `rtl/regs/sim/run.sh` passed and `make -C tb short JOBS=2` gave 18 passed, 0 failed (4.8 minutes with the build). We drew 20 runs in each class that holds a register of the register bus, with the harness of commit e8e7f96:

```
make -C tb inject INJECT=../build/tb/inject_fix NETLIST_JSON=.../9afbec76c9920e31/rqm_top.json INJECT_RUNS=60 INJECT_SEED=22 \
    INJECT_CLASSES=register_bus,sync_chain,rewritten INJECT_MATCH='^core\.registers\.' INJECT_MIN_PER_CLASS=20 INJECT_JOBS=8 JOBS=8
```

The plan hooked 53 cells, and the make took 11.3 minutes, of which 529 s for the Verilator build on 8 jobs. The `sync_chain` runs flipped 15 different pin-chain flops (9 `meta`, 6 `stable`), and the `rewritten` runs 18 different flops of `bound_stage` (16) and `mdio_pins` (2).

| Class | Rule | Runs | Counted | Uncounted | Misses |
|---|---|---|---|---|---|
| register_bus | one/40 | 20 | 20 | 0 | 0 |
| rewritten | none/none | 20 | 0 | 20 | 0 |
| sync_chain | none/none | 20 | 0 | 20 | 0 |

```
PASS inject: 60 runs, 0 misses, seed 22
```

### Rerun of the reclassed classes on netlist 9afbec76c9920e31

The classes that campaign 4 had judged wrongly were drawn again on the same netlist, 20 runs each, with the harness of commit e8e7f96:

```
make -C tb inject INJECT=../build/tb/inject_fix2 NETLIST_JSON=.../9afbec76c9920e31/rqm_top.json INJECT_RUNS=140 INJECT_SEED=23 \
    INJECT_CLASSES=mac,writer_state,parser,history_control,qm_long_lived,qm_control,rewritten INJECT_MIN_PER_CLASS=20 INJECT_JOBS=10 JOBS=10
```

The plan hooked 140 cells, the Verilator build took 501 s on 10 jobs, a run 9.9 s on average, and the make 12.0 minutes. It found one more class fault:

```
MISS run 139 class qm_control FF core.queue_manager.copy_c.ph0_TRELLIS_FF_Q bit 0 row 0 cycle 35300 flip at 392.442 us: count, CORRECTED rose by 1 in a class that the register map leaves uncounted
FAIL inject: 140 runs, 1 misses, seed 23
```

The flop is bit 0 of the copy's `phase` register, in the long-lived section, but yosys named it after the wire `ph0` that the phase decode reads. The target script looked only at that name, which is no register, so the four phase bits of each copy fell to `qm_control`. Commit c0bd666 takes the section of any of the flop's net names, which moves the 12 phase flops to `qm_long_lived` and no other flop. The verdict test checks `ph0` and fails on the old rule. Judged again with commit c0bd666, the 140 runs pass, and campaign 4 gives the same table as above.

| Class | Rule | Runs | Counted | Uncounted | Misses |
|---|---|---|---|---|---|
| history_control | one/40 | 20 | 20 | 0 | 0 |
| mac | one/40 | 20 | 20 | 0 | 0 |
| parser | one/40 | 20 | 20 | 0 | 0 |
| qm_control | none/none | 19 | 0 | 19 | 0 |
| qm_long_lived | one/40 | 21 | 21 | 0 | 0 |
| rewritten | none/none | 20 | 0 | 20 | 0 |
| writer_state | one/40 | 20 | 20 | 0 | 0 |

### Open after campaign 4

- No campaign of all classes has run on a netlist with the register-bus fix. The release campaign of 5,000 runs (`make release`) is the next one.
- The register map does not name the reset filter and the unit reset stages, nor the queue manager's port phase register. Its sentence that the `repaired` outputs of the `rqm_clocks` synchronizers are left open until the reset tree brings them to `rqm_core` no longer fits the RTL, whose reset roots have no repair output. The rules of `reset_tree` and of the port phase register are therefore our reading.
- All 28 `reset_tree` flips were repaired with no output difference and no count. No reset fell in the injection window, so a flip during a reset or its release was not tried.
- Only 26 of the 162 RAM flips in `counter_bank`, `fifo_entries`, `ingress_marks`, `qm_slot_voq`, `qm_tables` and `rx_marks` were corrected within their run, against 27 of 27 in `trigger_history` and 26 of 27 SRAM words. No `rx_marks` flip was corrected, so its count rule is still untested.

## Not checked

- In campaigns 1 and 2 the counter bank did not exist, so neither it nor its delta counters were targets.
- Entries of the upset-log FIFO and the history message and report FIFOs, and cells with generated names, are not targets.
- RAM rows are drawn at random, so most RAM flips hit words that the run never reads. SRAM flips hit the first word written after the planned time, and 17 of 20 were read and corrected within the run.
- The stimulus sends no frame that fills the buffer to the throttle threshold, so the throttle only shows that it does not move.
- Flips that land in a clock domain while it is in reset are held until the reset ends. No reset happens in the injection window.

## Release campaign: seed 11, 5,000 runs, netlist 82eecaa4e16af22e

The release campaign ran on the release netlist (commit 77a5068) with the harness of commit 2f267db, 135 or 136 runs in each of 37 classes. It changed no output, and its 20 count misses came from class rules that held four classes uncounted although the queue manager's mismatch flag rightly counts a flip there once. Commit fba7b5a corrects the rules and the same runs then judge 0 misses. The per-class table, the misses and the times are in runs/release/README.md.

## Release campaign on 5dfda74: three misses judged

`make release` ran the campaign from a clean clone of commit 5dfda74 (netlist f89c64a22493ee4a, seed 11, 5,000 runs over 38 classes, harness and rules of that commit). No output changed. Three runs missed in the count or the log:

```
MISS run 263 class qm_tables EBR core.queue_manager.packet_links.bit_block[30].block.memory.0.0 bit 6 row 290 cycle 35334 flip at 392.820 us: late, log entry 81001226 first read after CORRECTED, count not judged
MISS run 1366 class rx_marks EBR core.lane[0].mac.receive_fifo.memory.0.2 bit 6 row 169 cycle 47736 flip at 381.890 us: log, log entry a8000013 for a repair that the class does not log
MISS run 3841 class qm_decoder_hold FF core.queue_manager.request_hold_b.q_TRELLIS_FF_Q_68 bit 0 row 0 cycle 35211 flip at 391.453 us: count, CORRECTED rose by 1 in a class that the register map leaves uncounted
FAIL inject: 5000 runs, 3 misses, seed 11
```

### Causes

Run 263 is a fault of the verdict. The first log read (499.8 us) was empty, CORRECTED read 0 at 509.7 us, and the second log read at 519.6 us returned 81001226, which is source 1 (packet links) at table address 0x1226, row 290 bit 6 of the flipped block. The scrubber reached the word during or after the CORRECTED read, so the stream had no read that could show the count. The control stream now reads CORRECTED once more after the second log read, and `compare.py` requires that read to rise by 1 for such an entry (commit d7e13cb). Run 263 was repeated with the clone's harness, the same plan line and the new final read, and passed:

```
R 499800000 0051 00000000
R 509700000 0041 00000000
R 519600000 0051 81001226
R 529500000 0041 00000001
PASS inject: 1 runs, 0 misses, seed 11
```

Run 1366 is a fault of the class rule. Entry a8000013 is source 40, domain 0, position 19, the sys_clk flag of the MAC of port 0. `rqm_mac_rx_read` registers a corrected mark of a taken entry into its `corrected` output, which feeds that flag. The register map already listed the reader's frame marks under that position, but the rule said `at_most_one`/`none`. No earlier campaign corrected an `rx_marks` flip within its run, so the rule had never been tested.

Run 3841 is a fault of the class rule as well. Entry a8000028 is source 40, domain 1, position 8, the queue manager. Bit 0 of the request hold is bit 0 of the free-list word. Since commit 91c6711 a copy reloads its held request entries from its own hold at every turn of a valid port, and a spoiled held entry of copy B reaches its long-lived state when the entry is taken. The mismatch flag then counts one repair. `doc/queue_manager.rst` (Protected state) already counts upsets of the decoder holds when they reach a long-lived next value, so the design behaves as documented and the count is once at most. Commit 72ae36c makes both classes `at_most_one`/40 and adds the decoder holds and the receive FIFO marks to the register map's voter repairs.

### Judged again

The same 5,000 runs were judged with `compare.py` and `class_rules.txt` of commit 72ae36c. The old runs have no final CORRECTED read, so run 263 is still reported as `late`. It is undecided on those logs and is settled only by the repeated run above.

| Class | Rule before | Rule after | Runs | Counted | Uncounted | Misses before | Misses after |
|---|---|---|---|---|---|---|---|
| qm_decoder_hold | none/none | at_most_one/40 | 132 | 1 | 131 | 1 | 0 |
| qm_tables | at_most_one/target | at_most_one/target | 131 | 9 | 122 | 1 | 1 (late) |
| rx_marks | at_most_one/none | at_most_one/40 | 131 | 1 | 130 | 1 | 0 |
| all 38 classes | | | 5,000 | 2,884 | 2,116 | 3 | 1 |

### Seed 12 in the three classes

The plan was drawn with `inject_targets.py` of commit 72ae36c from the release netlist, 390 runs with `--classes qm_tables,rx_marks,qm_decoder_hold --seed 12 --window-us 20`. The clone's harness hooks only the cells of its own plan, so `--match` limited the draw to the 207 cells that the seed-11 plan hooked in these classes. Seed 12 therefore drew new rows, bits and times, but the flops are a subset of the 876 decoder-hold flops (74 of them, 39 request and 91 scrub holds by run). The case was the clone's with `0041` added at the end of the control stream. The harness ran with `+inject_jobs=4` and took about 10 minutes.

| Class | Rule | Runs | Counted | Uncounted | Misses |
|---|---|---|---|---|---|
| qm_decoder_hold | at_most_one/40 | 130 | 1 | 129 | 0 |
| qm_tables | at_most_one/target | 130 | 17 | 113 | 0 |
| rx_marks | at_most_one/40 | 130 | 0 | 130 | 0 |
| all | | 390 | 18 | 372 | 0 |

```
PASS inject: 390 runs, 0 misses, seed 12
```

The counted decoder-hold run is run 48 (`request_hold_b.q_TRELLIS_FF_Q_29`), again with entry a8000028.

### Open

- No seed-12 `rx_marks` flip was corrected within its run, so the count and log of a corrected mark rest on run 1366 alone. Rows are drawn over all 1,024 rows of a block, and the FIFO only passes a few entries in the window.
- The log rule 40 checks the source only. The position of an `rx_marks` entry (19 plus the lane) is not compared with the flipped lane.
- No full campaign has run with the final CORRECTED read. The seed-11 runs still hold run 263 as undecided.

## Campaign of seed 13 on 5dfda74 with the final CORRECTED read

`make inject INJECT_RUNS=2000 INJECT_SEED=13 INJECT_JOBS=14 JOBS=14 INJECT_MIN_PER_CLASS=50` ran in a fresh clone of commit 5581ac6 (the RTL and netlist of 5dfda74, key f89c64a22493ee4a, with the rules of 72ae36c and the final read of d7e13cb) in 1,663 s, synthesis and the Verilator build included. 2,001 runs, 0 crashed, and no output, throttle, EXPIRED, UNCORRECTABLE or cell-count difference:

```
all                                         2000    1154       846       0
PASS inject: 2000 runs, 0 misses, seed 13
```

No `late` verdict remained. The campaign was cut to 2,000 runs to fit the time left; a 5,000-run campaign with the final read has not run.

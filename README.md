# juja-rqm

A radiation-tolerant receive queue manager for detector readout crates, in Verilog for one LFE5U-85F-8 in the CABGA554 package. Four RGMII gigabit ports carry UDP event fragments in and out at line rate. Fragments wait in a 6 MiB cell buffer held in three 18-Mbit x36 synchronous SRAMs, in per-input, per-output, per-class queues whose deadlines are kept by a hierarchical timing wheel. A timing receiver follows the 40 MHz bunch clock and its command line, checks every fragment's event and bunch numbers, and drives a throttle. An SPI register bus gives configuration and counts. Every single upset in protected state is masked by triple modular redundancy or SEC-DED codes.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design, derived sizes and margins, protected state |
| doc/interface.rst | ports, formats, register map, collisions, resets |
| doc/pins_clocks_resets.rst | pin and bank plan, clock plan, SRAM timing budget, reset plan, crossings |
| doc/design_review.rst | review findings, fixes and covering tests |
| doc/queue_manager.rst | queue manager pipeline, wheel, protocol models and their counterexamples |
| doc/mac.rst, doc/ingress.rst, doc/sram.rst, doc/egress.rst, doc/timing.rst, doc/registers.rst | the units |
| doc/verification.rst | testbench, reference model and test plan |
| runs/ | run records: place and route, out-of-context timing per unit, models, testbench, CI |

## Build and test

The tools are Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11 with ecppack, Verilator 5.046, Icarus Verilog 13 and rumur (Debian's package). `.ci/run` installs what `make check` uses and is missing on Debian 13, including the Python docutils module from PyPI when the interpreter lacks it. `make model` and `make release` also need rumur (`apt-get install rumur`), which CI does not use.

| Command | What it does |
|---|---|
| `make check` | the test command: lint, documents, short top-level testbench, pin check, synthesis, packing, triplication check and its planted reset-tree case, planted bugs 1 to 6, 13 and 14 |
| `make -C tb short` | the short top-level testbench alone |
| `make tmr-cases` | the triplication check on a two-unit reset tree as written (passes) and without its keep attributes (must fail) |
| `make -C tb full` | the long directed cases and the full-length rate and throttle runs |
| `make -C tb fourstate`, `make -C tb coverage`, `make -C tb netlist-verilator` | four-state run, line coverage, netlist smoke test |
| `make inject` | fault-injection campaign on the synthesized netlist (`INJECT_RUNS`, `INJECT_SEED`, `INJECT_JOBS`, `INJECT_MIN_PER_CLASS`, `INJECT_LIMIT`) |
| `make mutation-qm` | planted forwarding faults of the queue manager against its self-test |
| `make model` | the Murphi models of the queue manager |
| `make pnr SEED=n`, `make pnr-seeds` | place and route with the floorplan on one seed, or on the committed seed and three others, with the summary, hold, region and crossing checks; `FLOORPLAN=0`, `FENCE=0`, `UNITS=hold`, `COPY_FILL=f`, `STRIPES=n`, `PLACER=heap`, `ROUTER=router2` and `PNR_TIMEOUT=s` select the variants of `runs/pnr/README.md` |
| `make bit` | pack the bitstream of the routed design of `SEED` (not committed) |
| `make pnr-cases`, `make pnr-drop-region` | the routed checks on planted inputs, and a placement with one copy's region left out |
| `make release` | every full-size result from a clean checkout, each step's result and time in `build/release/times.txt` (runs/release/README.md) |

Build outputs go to `build/`, keyed by the content of their inputs, so a stage is redone when its inputs change. `build/` may be a link to a cache folder.

## Status

This is release 1.0 with the mends of commit 5dfda74: the egress reader reads ahead, so mixed frame sizes keep line rate, the queue manager has a round-robin pointer per output and class and gives enqueue and dequeue one issue slot in three each, and an expiry or cascade behind a live load of its own cursor is a bubble. Unless a line names another commit and run, the figures come from `make release` run once from a clean clone of commit 5dfda74 (runs/release/5dfda74.md, netlist key f89c64a22493ee4a), with seeds 3 and 4 without the floorplan routed afterwards in the same clone. The record of release 1.0 itself, `make release` of commit 77a5068, is runs/release/README.md.

### Met

- Every unit exists at full size: four MACs, parsers, cell writers and egress paths, the SRAM controller with the (108,100) code, the queue manager with all 16,384-entry tables in one-bit-wide EBRs and three control copies, the timing wheel with cascade and expiry unlink, the timing receiver, time base, shared two-bank trigger history, throttle, register bus, the counter bank that holds every register-map count, and the reset tree.
- Reset tree in every clock domain (doc/pins_clocks_resets.rst, runs/reset/README.md): the sys_clk and qm_clk request filtered and stretched once in the on-chip oscillator's clock, a three-copy synchronizer per domain set copy by copy, a registered branch per group of units in sys_clk and qm_clk, and a three-flop stage per unit voted beside it; the queue manager's control copy k takes stage copy k unvoted. Every copy survives synthesis and `make tmr` counts it (fails on a planted merged stage, `make tmr-cases`). The release latency of each domain is stated in doc/specification.rst.
- Registered boundaries: the configuration bus at both ends with its settle rule asserted in the unit test, rx_ready, sram_grant and the enqueue, prefetch and cell-list handshakes with registered room or accept flags, the time bus to the framers, each lane's corrected-count flags, the upset-log gathering and the crossing FIFOs' write-side held flag.
- Every voter repair of a long-lived register is counted once in CORRECTED and logged as upset-log source 40, except the classes that doc/registers.rst ("Voter repairs") leaves out with their reasons. The queue manager's mismatch flag covers all its long-lived state, its request turn counter is triplicated, and the upset log's input and waiting registers are triplicated with voted feedback. SRAM check bits are stored inverted, so an undriven bus reads as uncorrectable (`sram_undriven`).
- Tests on 5dfda74: short testbench 23 passed, 0 failed (in `make check`; 25 passed, 0 failed with `wheel_turn` and `upset_voter_domains` in the CI run of commit 541075c, runs/ci/README.md); full set 25 passed, 0 failed; the four-state Icarus run passes; the netlist smoke test passes on the netlist of 5dfda74; line coverage 96.8 % of 1,006 counted lines in 49 RTL files against 90 %; tests/known_failures.txt is empty.
- Full-length runs on 5dfda74: `full_jumbo` (9,000-byte frames at line rate on four ports) moves 83.08 M SRAM words/s, 66.5 % of the cycles, against the specification's 83.3 M, with no frame dropped; `full_rate` (minimum frames on four ports, output 3 stalled, a full wheel slot expiring) takes 11,876 frames at 5.952 M/s and uses 56.9 % of the queue manager's slots in steady load and 90.9 % in its worst microsecond.
- Line rate with mixed sizes: `rate_alternate` (64 and 1,518 bytes in turn), `rate_mixed_fast` and `rate_mixed_slow` (random 64 to 1,518 bytes, oscillator 100 ppm fast and slow) and `rate_uniform` leave no output idle while a frame for it is ready, and every frame ends within 96 ns of an ideal server's end. On the reader of a3402eb the alternating case reached 72.0 % busy and 158.7 us of latency (runs/tb/README.md). The egress unit testbench reaches 100.00 % of line rate in turn and at random on three seeds (runs/egress/README.md).
- Round robin within class 1 between class-0 frames: `class_round_robin` gives inputs 1 and 2 58 and 58 class-1 services (108 and 0 on a3402eb).
- Enqueue while the wheel is busy: `wheel_enqueue` (13,100 class-1 packets in one level-1 slot for a disabled output, then class-0 line rate on every port) has no receive FIFO overflow, no class-0 loss and a class-0 worst latency of 2.441 us against 3.1 us, and EXPIRED equals the frames that must expire. On a3402eb it overflowed 16 to 20 times a port, lost 54 frames, waited 86.4 us and freed 2,176 cells twice.
- Throttle response: `r6_throttle` stops the front ends 4.5 us after the throttle reaches its pin, the response of doc/timing.rst, then sends the derandomizer loads and one jumbo frame a port. NO_CELL stays 0 and 157 cells are free at the peak, against the 162 that the derivation leaves; with THROTTLE_ON planted 64 cells higher it fails (`make -C tb planted-checks`).
- bx_clk closes on all four seeds without the floorplan (67.49 to 73.66 MHz against 40.079 MHz), and the receive clocks on seeds 1, 2 and 4 (133.28 to 158.55 MHz against 125.0125 MHz; run of 5dfda74). Hold is met in every clock on every seed (worst 0.107 ns with an assumed 0.3 ns skew). The crossing check finds all 150 documented crossings with their kind and no unexplained cross-clock path on all four seeds, every gray bus within the shorter period of its clocks (`scripts/check_crossings.py`); its planted cases fail as they must (`make pnr-cases`).
- Floorplan legalisation (runs/pnr/README.md, Run 9): the cause of the stalls was LUT and flip-flop pairs planned into regions without a common tile and pad boxes filled by other units' flip-flops. Regions are now sized in tiles from their clock and set/reset groups, clusters stay in one region, and `scripts/region_groups.py` stops a plan that cannot legalise before placement. The floorplanned design legalises and anneals on every seed of the release run, and on seed 1 the region check passes on the placed netlist with no copy cell outside its region (runs/release/seed1_floorplan_placement.png).
- The bitstream packs (`ecppack`, 1,775,698 bytes) from the routed design of seed 1 without the floorplan (run of 5dfda74); not committed.
- Fault injection on the netlist of 5dfda74 (runs/release/5dfda74.md): 5,000 runs from seed 11 over 38 classes, the new frame store among them, changed no output, throttle, EXPIRED, UNCORRECTABLE or cell count, and every run ended with all cells free; three runs broke a count or log rule (known issues). On the release 1.0 netlist (77a5068, runs/release/README.md) 5,000 runs from seed 11 over 37 classes had no output difference and, under the class rules of fba7b5a, no miss, with 400 more runs of four classes from seed 12. Campaign 4, 1,000 runs from seed 21 on the netlist of commit ff6220b, found one RTL fault (the register bus counted its pin synchronizers, fixed in c96f2ce) and eight faults of the class rules, all fixed (runs/inject/README.md).
- Planted bugs: CI's eight rows (three in the constraints, one in the flow settings, four in the RTL) are caught in every `make check` (CI run of 541075c). Row 13 leaves the wheel out of the turn order while the dequeue turn is current and is caught by `wheel_turn`, and row 14 inverts the voter log's reset test so that no repair in rx_clk or bx_clk is logged and is caught by `upset_voter_domains` (runs/tb/README.md); the six planted forwarding faults of the queue manager (rows 7 to 12) are caught by its self-test (`make mutation-qm` on commit 91c6711); the testbench's planted partial reset, missed reset, held walker and raised throttle threshold are caught (`make -C tb planted-checks` on commit 5dfda74).
- Murphi models on 5dfda74: message protocol 1,293,409 states in 44 s, pointer pipeline (the walk lagging up to two ticks, with the cursor bubble) 10,972,240 states in 144 s, no error; every one of the eleven mutants fails (runs/model/README.md, runs/release/5dfda74.md).
- Review findings R1 to R8, S1 to S6, C1 to C4, D1 to D3 and E1 to E4 are in doc/design_review.rst with their fixes and covering tests.
- Pin plan: all 196 pins placed and checked against the device database, eight planted bad LPFs rejected. Every external interface has a timing budget with its assumed figures marked: RGMII, SRAM, SPI, bunch clock and command, throttle, MDIO and the PHY reset (doc/pins_clocks_resets.rst).
- Out of context, a third above the clock: every unit but the queue manager and one egress output (runs/<unit>/README.md).
- CI: `.ci/run` passed in a clean clone of commit 618a816 (the RTL of 5dfda74) with an empty HOME in 411 s on 15 cores, 10 passed, 0 failed, and `make check` took 385 s inside the release run of 5dfda74 (runs/ci/README.md).

### Known issues

Missed targets and failing or unbuilt parts come first, then the weaknesses by unit.

| Target or part | Best figure | Cause |
|---|---|---|
| sys_clk 125 MHz in the whole design | 87.70 MHz (release 1.0, 77a5068, seed 1, no floorplan); 82.24, 85.33, 78.46 and 86.13 MHz on seeds 1 to 4 of 5dfda74 | routing across the die on every worst path. Attempts: reset tree (73.99 MHz), branch level, registered time bus and log paths (85.49 MHz, Run 10), release 1.0 (87.70 MHz, where the one-cycle sum of the event flags, `core.summed[0]`, had 7.9 ns of routing), Run 12 (commit 72ca970, that sum registered in two stages, 76.38 and 86.94 MHz). On 5dfda74 the worst path is the receive monitor's verdict reaching each parser unregistered (10.1 to 11.1 ns of routing), and on seed 4 a MAC's reset stage reaching its transmitter (10.1 ns) |
| qm_clk 90 MHz in the whole design | 86.18 MHz (5dfda74, seed 3, no floorplan; 79.96, 83.14 and 84.88 MHz on seeds 1, 2 and 4); 85.77 MHz in release 1.0 | routing across the die. Attempts: registered configuration bus (79.84 MHz, Run 10), registered log paths (71.47 MHz, Run 10), release 1.0 (85.77 MHz, a control copy's phase flag popping the lanes' free FIFOs), Run 12 (the take registered, 85.26 and 81.82 MHz). On 5dfda74 the worst path runs from the SPI synchronizer's stable flag into the register bus's configuration and log registers (9.2 to 10.3 ns of routing) |
| Every clock met with hold on the committed seed and one of three others, all four reported | all four seeds routed without the floorplan (5dfda74), hold met on all | sys_clk and qm_clk miss on every seed, and rgmii_rxc[1] misses on seed 3 at 112.70 MHz (the receiver's control register copy to its word register, 7.6 ns of routing); the floorplanned seeds do not route |
| Three control copies in separate regions, with the region check passing on a routed design | the floorplan legalises and anneals, and the region check passes on the placed netlist of release seed 1 (runs/release/README.md); no floorplanned run has routed (Run 11, release 1.0, and the run of 5dfda74, where router1 left 242,000 to 255,000 arcs after an hour on each seed) | the fence that keeps every other cell out of the copy regions doubles the wire length after legalisation (957,000 to 990,000 against 486,000 to 503,000) and halves the qm_clk estimate; router1 cleared about 7,000 of 267,000 arcs in 15 minutes on each release seed, and router2 did not converge on single or striped copy regions. Three different attempts (single regions with router2, four interleaved stripes with router2, the release's four seeds with router1) missed |
| Bitstream of the closed design | packed from seed 1 of 5dfda74 without the floorplan | the design is not closed |
| Design at no more than 58,548 logic cells (70 %) with room for the third class | 66,687 LUT and carry cells, 79.7 % (5dfda74); 64,544, 77.2 % in release 1.0 | counting and logging every voter repair, the registered boundaries, the reset tree and the registered log paths added about 4,800 LUTs to Run 8's 56,951, and the egress frame stores about 1,700; density is an aid to closure, and nothing was cut to reach it |
| Queue manager alone at 120 MHz | 104.77 MHz (runs/qm/README.md, commit 91c6711, seed 1; 103.27 and 103.18 on seeds 2 and 3) | 76 to 85 % of every worst path is routing, from one copy through a voter to another copy or a RAM |
| Queue manager and wheel at 20,000 LUTs | 22,787 in the per-unit table of 5dfda74 (21,108 LUT4 + 554 CCU2C out of context, commit 91c6711) | ten read decoders, the forwarding multiplexers and the port-register inputs in each of three copies, and the 527-bit mismatch compare (about 700) |
| Parser line at 6,000 LUTs | 10,608 (per-unit table of 5dfda74) | lifetime compares, clamp and deadline, the cell writers' triplicated registers, checksum adder, header checks, the D3 triplication and the input buffer for the registered rx_ready |
| Register bus line at 3,000 LUTs | 5,395 with the counter bank (per-unit table of 5dfda74) | the counter bank, the voter log and the triplicated log input registers sit in this line |
| Egress line at 5,600 LUTs | 7,955 (per-unit table of 5dfda74; 6,246 in release 1.0) | the triplicated reader, framer and cell-list stages, and since 5dfda74 the frame store of each output (about 263 LUTs, 144 of them distributed RAM) and its read-ahead control |
| Block RAMs at 130 EBRs | 178 of 208 (release 1.0 and 5dfda74 per-unit tables) | the queue manager and wheel keep every 16K-entry table one bit per block with its code bits, 128 against 88. The parser line holds the shared trigger history and the parser and cell writer buffers, which moved from distributed RAM to save LUTs, 28 against 8. The four cell-list crossing FIFOs in `rqm_core` take 4 that no line holds. The MAC line (12 of 16) and the SRAM controller (0 of 12) are under |
| Egress, one output alone at 167 MHz | 169.12 and 168.38 MHz on seeds 1 and 2 (commit 4278b86), but 164.85 on seed 3 and 152.30 on seed 5, mean of six seeds 165.46 MHz (runs/egress/README.md) | the framer's internal and take paths, with about 4.4 ns of routing |
| Injection on the netlist of 5dfda74 without a miss | 5,000 runs from seed 11, no output difference; judged again under the rules and verdict of commit 72ae36c and d7e13cb, 1 miss undecided (run 263); 390 new runs of the three classes from seed 12, 0 misses (runs/inject/README.md) | runs 1366 and 3841 broke class rules that held receive-FIFO mark repairs unlogged and the queue manager's decoder holds uncounted, while the design counts and logs both once, as the register map now says. Run 263's log entry came after the only CORRECTED read of the run, so its count cannot be judged from that run; the harness now reads CORRECTED once more at the end, and run 263 repeated with that read passes. A 2,000-run campaign from seed 13 with the final read (commit 5581ac6, the netlist of 5dfda74) has no miss; no 5,000-run campaign has run with it |

#### Weaknesses by unit

*Flow and whole design*

- The third traffic class is a later release and is not built.
- Hold slack is computed from the routed report with an assumed 0.3 ns of clock skew within a global network, because nextpnr models none, so the worst slack of 0.107 ns is set by that assumption.
- nextpnr does not time the release of an asynchronous set (the reset tree's stages and the crossing FIFOs' held flags), only the data inputs that carry the same release.
- The synthesis cache key does not include the Yosys version, so a cache kept across a tool update can serve an old netlist (CI and `make release` build in their own clone and are not affected).
- CI runs planted-bug rows 1 to 6, 13 and 14. Rows 7 to 12 (queue-manager forwarding) take 11 to 14 minutes each and run only in `make mutation-qm`, and the netlist smoke test and the injection build take 15 to 20 minutes of Verilator, so none of them is in CI.
- The routed checks' planted cases run in `make pnr-cases` (seconds) and `make pnr-drop-region` (about 45 minutes), outside `make check`.
- Lint: the SYNCASYNCNET waivers in scripts/lint.vlt match any net whose name contains qm_reset, sys_reset or egress_reset.
- Place-and-route run 2 (SRAM crossings with a temporary load) is not reproducible from the repository.

*Pins and external timing*

- The bunch command capture has 0.24 ns of hold margin on an assumed clock insertion delay and no DELAYG.
- The FPGA does not stretch the PHY reset pulse or delay the first MDIO access, and `spi_miso` stays driven up to 53 ns after chip select rises.
- The SRAM pin timing and the bus overlap at a read-to-write boundary rest on assumed SRAM and board figures.
- The on-chip oscillator's 310 MHz / DIV and its ±15 % tolerance are assumed, not taken from the data sheet.

*Reset tree and clock monitors*

- An upset copy stays set for up to four cycles as it passes a branch and a stage, so two single upsets in one domain's tree less than four cycles apart can reset the domain.
- The units take their stage's vote in their next-state logic, and their own extra reset conditions make more set/reset nets than one per unit.
- An upset of more than one clock-monitor copy at once is outside the single-upset model.
- `rqm_reset_sync` misses, in simulation, a reset that is high from time zero (its asynchronous input asserts on an edge). It serves only the count holds and the bank's hold.

*MAC and ingress*

- MAC: a numeric DEL_VALUE on the DELAYG silently replaces the 39 taps (the RTL leaves it unset and only port 0 is checked for taps); the extra entry of FIFO margin is never exercised; the receive read side has an unprotected entry-valid flag (one frame at risk); an SFD with no preamble right after a frame drops that frame; frames received while the FIFO is held by its reset handshake count as overflows; a frame whose last word is still on its way into the receive FIFO when the receive reset starts is counted by its verdict, good included, and lost; RX_ER counts as an FCS error.
- Parser: header state, stage and PAUSE flags live for one frame but stay triplicated (about 45 LUTs a port); `got_mismatch` and `got_not_done` are single registers; holdover is sampled only when the first word arrives; no maximum frame length check (the cell writer drops anything over 24 cells); the UDP checksum and event bits 31 to 24 are not checked.
- A port abort also loses complete frames still buffered in the parser's input buffer, the parser or the cell writer.
- Cell writer: an uncorrectable prefetch entry (two wrong bits) is skipped and its cell stays used until reset; each cell writer holds two prefetched cells (the throttle threshold counts them, doc/timing.rst).

*SRAM controller*

- The grant is registered in the controller and again at each requester, so a lone requester is granted at most every third cycle, and a cell writer or egress reader alone every fifth (a word at least every 12 cycles, and a gap above 8 cycles only after a grant of a passed slot, so a stream still averages one word in 8 cycles or better against one in 12 needed).

*Queue manager*

- A transient in the shared scrub or request decoder is not masked, and an upset operation or write register spreads through its own copy's forwarding for up to 6 cycles (still outvoted, but a second upset in that window is not).
- The mismatch flag counts two upsets less than 64 cycles apart once, and its own 20 registers are kept once, so an upset there adds or hides one count. A request held in a copy until it is taken can outlive a slot, and an upset there is outvoted but not counted.
- One walker serves every output and the expiry walk, so a cell-list stream that holds list_ready low after showing room stalls every dequeue and the walk.
- The wheel gets the slots that enqueue and dequeue leave, at least one in three. A full level-1 slot's cells come back up to about 4 ms after their deadline (`qm_sched_wheel`: 2.2 ms), a cascade more than 1,455 ticks behind its slot moves long-lived packets to level 0 early, where they cost walk visits but never expire early, and no general bound on the wheel's lag is proved. The dequeue share holds in slots, but a dequeue also needs the walker entry that the expiry walk shares.
- An expiry or cascade right behind a live load of its own cursor is a bubble. `make model` checks the walk form; the cascade form passes only with `CASCADE_LAG` 1, run by hand in 349 s on three threads, over the five-minute limit, and no self-test trial reaches it.

*Egress*

- A double error in a cell-list entry leaves the cell number unknown; a lost last mark would make the reader take the next packet's entries; voter_mismatch ORs several units together; an upset in the transmit FIFO's lane error mark can end one frame with a bad FCS.
- The frame store of each output (16 entries in three copies of distributed RAM, voted on read) is not scrubbed, so two upsets of one bit in two copies of a waiting entry are not masked. A copy difference is counted only when the entry is taken at least three cycles after the upset, and a store report in the same cycle as another repair counts once.
- Frames behind a paused or disabled output are read into the transmit FIFO and their cells freed, up to 16 frames or until the FIFO is full, so they no longer wait in their VOQs, and a frame reaching an idle output waits three cycles in the store before it is offered.

*Timing receiver and trigger history*

- The four parsers share one check engine, so a sync result comes 6 to 9 cycles after the request.
- With two event counter resets less than 1,024 accepts apart, a wrong fragment reads "not done" during that window (D2), and after any loss and resync a non-matching fragment reads "not done" until 1,024 accepts have followed the event counter reset.
- A double upset in a history entry reads as a mismatch until the scrubber rewrites it, and any bunch-clock glitch clears the history until the next event counter reset.

*Register bus, counters and upset log*

- The rx_clk and bx_clk delta counters keep counting through their own domain's reset (a link-down pulse arrives in the reset's first cycle), and the bank's stage registers are triplicated but share their next-state logic.
- In rx_clk and bx_clk two repairs in one cycle count once, and a flag that rises while it is already high from an earlier upset is not counted again.
- A voter entry that finds the fifth log input's waiting register full is lost and counted in UPSET_LOG_LOST; a sys_clk voter entry gives way to any SRAM or FIFO entry of the same cycle and is dropped; sys_clk entries that collide in one cycle are dropped without raising UPSET_LOG_LOST; entries from a source pulsing faster than one per cycle are lost and counted; prefetch and cell-list sources carry address 0; the log itself is not scrubbed.
- The stage registers of the log paths and the register bus's log input registers are triplicated but rewritten every cycle, so their repairs are not counted.

*Common modules*

- `rqm_tmr_reg`: the three copies share one next-state multiplexer, so a transient in that logic is not masked.
- `rqm_async_fifo`: removing the "crossed read pointer is zero" guard, the "acknowledge waits for the cleared pointer" rule or the crossed read request in the write side's held flag is not caught by the unit test; write_free and read_count may under-report by design.

*Verification*

- Verilator is two-state, so the unknown-value and drive-conflict checks are fully effective only in Icarus, and the four-state run reads no counters.
- `scrub_after_pop` and `scrub_race` rely on timing coincidences (the testbench fails them if the coincidence moves out of the run), and the scrub write-back collision on the pointer tables other than the cell links is covered only by the queue manager's self-test.
- RTL simulation cannot show a runt reset pulse that sets some synchronizer chains and not others.
- Specification gaps found while writing the reference model, where the model bounds a count instead of predicting it: how EXPIRED splits between WHEEL_EXPIRED and FRAMER_EXPIRED, and the order of upset-log entries for prefetch upsets.
- The pipeline model is cut to enqueue leads of 0 and 2 ticks and single-cell packets, leaves out the scrubber, walker and free list at cycle level and has no liveness property; the message model stops at three cells.
- Neither Murphi model has the issue rotation, the per-class pointers or a lagging cascade; the pipeline model lets the walk lag two ticks.
- The line-rate check takes a frame as ready 2 us after its last byte plus 64 ns a word up to 128 words, an allowance set above the measured times of a lone frame, not derived from the design.
- `r6_throttle` leaves 157 free cells at the peak, 5 fewer than the 162 that the threshold derivation of doc/timing.rst leaves. Frames already in the receive path when the count passes the threshold are the likely cause, which the derivation does not list; this was not traced. The case requires at least 140, the prefetched cells.
- The reference model allows a frame cut by a receive reset to count once as an error or not at all, while doc/interface.rst (Resets) also allows its own verdict, good included; no case stops a receive clock at that point.
- `wheel_enqueue` and the level-1 alignment of its deadlines read the RTL hierarchy, so they cannot run on a netlist.
- Injection: no reset fell inside an injection window, so a flip during a reset or its release has not been tried.
- The count and log of a corrected receive-FIFO mark were seen in one injection run only (run 1366, seed 11, on 5dfda74), and the log rule for source 40 checks the source, not the position of the repair.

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

The tools are Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11 with ecppack, Verilator 5.046, Icarus Verilog 13 and rumur (Debian's package). `.ci/run` installs what is missing on Debian 13, including the Python docutils module from PyPI when the interpreter lacks it.

| Command | What it does |
|---|---|
| `make check` | the test command: lint, documents, short top-level testbench, pin check, synthesis, packing, triplication check, planted bugs |
| `make -C tb short` | the short top-level testbench alone |
| `make -C tb full` | full-length rate and throttle runs |
| `make -C tb fourstate`, `make -C tb coverage`, `make -C tb netlist` | four-state run, line coverage, netlist smoke test |
| `make model` | the Murphi models of the queue manager |
| `make pnr SEED=n`, `make pnr-seeds` | place and route on one seed, or on the committed seed and three others |
| `make release` | every full-size result from a clean checkout |

Build outputs go to `build/`, keyed by the content of their inputs, so a stage is redone when its inputs change. `build/` may be a link to a cache folder.

## Status

Figures come from commit e7c7208 for place and route (runs/pnr/README.md, Run 6) and from the commits named in each run record for the rest. The queue manager has changed once since e7c7208 (commit 8630487, 82.0 MHz out of context against 72.8 MHz); that version has not been placed and routed in the whole design.

### Met

- Every unit exists at full size: four MACs, parsers, cell writers and egress paths, the SRAM controller with the (108,100) code, the queue manager with all 16,384-entry tables in one-bit-wide EBRs and three voted control copies, the timing wheel with cascade and expiry unlink, the timing receiver, time base, two-bank trigger history, throttle and register bus.
- The short top-level testbench passes against the reference model in Verilator: 18 passed, 0 failed (`make -C tb short`, runs/tb/README.md), with drifting receive clocks, PAUSE, bad FCS, runts, oversize, resets of each domain alone in mid-traffic, the review cases R1, R2, R4, R5, R7, R8 and S3 to S6, and the queue-manager model cases. Every run ends with every cell back.
- Full-length rate run (`full_rate`): 64-byte frames at line rate on all four ports, 11,876 frames in at 5.95 M/s, 11,034 out, 842 expired while output 3 was stalled for 1.2 ms, every frame checked, the pointer load about 50 % of the 22.5 M operations a second.
- Throttle (`r6_throttle`): no frame dropped for lack of a cell with the assumed worst-case arrivals, and the pin follows the used-cell count 12 ns after it passes THROTTLE_ON, against 399 ns.
- Four-state run in Icarus (`fourstate`): no unknown control output after reset.
- Line coverage of the short cases: 95.3 % of 769 counted RTL lines, against 90 %.
- Murphi models: message protocol 1,293,409 states in 98 s, pointer pipeline 4,433,131 states in 158 s, and each of the ten mutants fails (runs/model/README.md).
- Pin plan: all 196 pins placed and checked against the device database; eight planted bad LPFs rejected. The SRAM read-data crossing stays within its routed limits on both seeds (0.906 to 1.846 ns against 0.3 to 7.0 ns).
- Triplicated registers and the three control copies survive synthesis (`make tmr`).
- CI (`make check`) passed in a clean clone of commit 29af31d in 987 s on 15 cores, under the twenty-minute aim (runs/ci/README.md), and each of its six planted bugs (three in the constraints, one in the flow settings, two in the RTL) is caught.
- The whole design synthesizes, packs at 92 % of the logic cells and routes on the device (seeds 1 and 2).

### Known issues

Targets missed, tests that fail and parts not built come first, then the weaknesses found in the units.

| Target | Best figure | Cause |
|---|---|---|
| sys_clk 125 MHz in the whole design | 56.06 MHz (Run 6, seed 1) | 85 to 90 % of the worst path is routing: at 92 % of the logic cells every unit spreads over the die, and there is no floorplan |
| qm_clk 90 MHz in the whole design | 44.94 MHz (Run 6, seed 1) | the same, on the cell-list room signal into the egress scheduler |
| rgmii_rxc 125 MHz | 97.30 to 135.98 MHz (Run 6, seed 1), three of four ports missing | MAC receive side and FIFO write at 92 % utilization |
| Queue manager alone at 120 MHz | 82.3 MHz (runs/qm/README.md, three attempts) | the second-read address at t5 through the forwarding multiplexer and port voter, then about 3 ns of routing to the block |
| Queue manager and wheel at 20,000 LUTs | 28,830 LUTs | each control copy is 7,989 LUT4, of which about 1,700 are its decoders and 2,000 the hold multiplexers of its voted registers |
| Whole design at about 51,200 LUTs | 76,909 LUT and carry cells (Run 6) | the queue manager, the 56 triplicated 32-bit counters with triplicated crossings (about 22,000 flip-flops), the parser line (10.8k against 6k) and the register bus (7.5k against 3k) |
| Netlist smoke test | fails | on the synthesized netlist the frames are lost between the MAC and the cell writer, while the RTL passes (listed in tests/known_failures.txt) |
| Fault injection, 5,000 runs | not built | |
| Four seeds with every clock met | not met | seeds 1 and 2 run, seeds 3 and 4 not run |

- Place and route of the whole design misses sys_clk, qm_clk and three receive clocks (see the table); no floorplan or region constraints exist yet, so the three queue-manager control copies are not placed in separate regions.
- The netlist smoke test fails (frames lost between the MAC and the cell writer on the synthesized netlist, 8 good frames received, none queued); the cause is not yet found and a fault in the simulation models is not ruled out.
- The fault-injection campaign on the synthesized netlist (5,000 runs, one flipped protected bit each) is not built; the masking is shown only by the units' own upset tests.
- The third traffic class is a later release and is not built.
- CI's margin to the twenty-minute aim is small (987 s), because whole-design synthesis alone takes about 16 minutes; on two cores CI took 1,313 s.
- The synthesis cache key does not include the Yosys version, nor the pack key the nextpnr version, so a cache kept across a tool update can serve an old netlist (CI builds in its own clone and is not affected).
- The Verilator build of the netlist takes 15 to 37 minutes, so the netlist smoke test is not in CI.
- SRAM arbiter: grant registered, so a lone requester gets at most every other cycle; one slot in eight holds on average, with up to 9 cycles between grants of a continuously requesting requester (doc/sram.rst).
- SRAM bus overlap at a read-to-write boundary depends on the chips' high-impedance times and is not analysed.
- rqm_tmr_reg: the three copies share one next-state multiplexer, so a transient in that logic is not masked; copies are not yet placed in separate regions.
- rqm_event_counter: a source reset alone makes the destination count jump.
- Hold: nextpnr prints a hold section only when something violates; a clean log is not proof that hold was analysed.
- SRAM pin timing rests on assumed SRAM and board figures; the shared address bus spans three sides of the board, against the budget's 1 ns per trace.
- Clock monitors: an upset of more than one copy at once is not covered (outside the single-upset model).
- Async FIFO: the "acknowledge waits for the cleared pointer" rule guards against synchronizer skew that zero-delay simulation cannot show; a mutant removing it was not caught.
- MAC: receive read side has an unprotected entry-valid flag (kept off the FIFO read-address path); a flip repeats or loses one word, spoiling one frame.
- MAC: an SFD with no preamble in the idle cycle right after a frame drops that frame (receiver needs one idle cycle between frames).
- MAC: frames received while the FIFO is held by its reset handshake count as overflows.
- MAC: if rx_clk stops, the FIFO handshake cannot finish; the top level closes the partial frame through port_abort instead.
- MAC: RX_ER counts as an FCS error (no separate counter in the register map).
- rqm_reset_sync: in simulation a reset high from time zero is missed (asynchronous input asserts on an edge).
- Egress: LUT budget 1,566 cells per output against about 1,400 (221 voted bits at about 2.5 LUTs each).
- Egress: a double error in a cell-list entry leaves the cell number unknown; the free request carries the decoded value.
- Egress: a lost last mark would make the reader take the next packet's entries.
- Egress: voter_mismatch ORs three units together, so two corrections in one cycle count once; the upset log gets no address for cell-list entries.
- Egress: upsets in the transmit FIFO's lane error mark (frame data, unprotected) can end one frame with a bad FCS.
- rqm_async_fifo: removing the "crossed read pointer is zero" guard from the write side's release exit is not caught by the unit test (the acknowledge always drops later, so the condition is only a guard).
- rqm_async_fifo: write_free and read_count may under-report by design (never over-report).
- rqm_tmr_reg and rqm_gray_sync have no initial values, so four-state simulation depends on reset length in the units that use them.
- Queue manager: only the scrubber and the request decoders report upsets; reads by the pipeline, free-list engine and walker correct silently.
- Queue manager: one walker serves every output and the expiry walk; a cell-list stream that holds list_ready low after showing room stalls all dequeues and the walk.
- Queue manager: reset in mid-traffic, Verilator run and requests with uncorrectable check bits not tested at unit level.
- Parser: 1,589 LUT cells, about 6 % over its 1,500 budget.
- Ingress: port_abort also loses complete frames still buffered in the parser or cell writer, as the receive FIFO's reset does.
- Parser: holdover is sampled only when the first word arrives; no maximum frame length check (relies on the MAC; the cell writer drops anything over 24 cells); UDP checksum and event bits 31 to 24 are not checked.
- Parser: counter pulses are triplicated, but the frame flags that feed them are not; a flip there can miscount the frame in flight.
- Cell writer: an uncorrectable prefetch entry (two wrong bits) is skipped and its cell stays used until reset.
- Trigger history: sys_clk 150.6 / 155.5 MHz out of context (seeds 1 and 2) against 167 MHz; RAM clock-to-output and the compare tree.
- Register bus: 4,636 LUT4 against its 3,000 share (port-counter read multiplexer about 1,570, repair detection about 950); 120 MHz out of context met by 3 to 6 % only.
- Timing: after any loss and resync a non-matching fragment reports "not done" rather than "mismatch" until 1,024 accepts have followed the event counter reset; a check within about 0.2 us of an event counter reset can see the old bank state.
- Timing: a double upset in a history entry reads as a mismatch until the scrubber rewrites it (up to 0.41 ms); any single bunch-clock glitch clears the history until the next event counter reset; a bunch clock faster than about 45 MHz would look present.
- Timing: the history's check pipeline and the register read path are not triplicated (treated like frame data in flight: one verdict or one SPI read at risk).
- Upset log: entries from a source pulsing faster than one per cycle are lost and counted; the log itself is not scrubbed.
- scrub_after_pop needs an injected upset and is left to the fault-injection campaign, which is not built.
- Testbench limits: Verilator is two-state, so the unknown-value and drive-conflict checks are fully effective only in Icarus; the SRAM output window collapses to one switch point in two-state runs; PLL lock time is short; ingress-disable bits, PAUSE frames with a bad FCS and loss of the PLL input are not tested.
- Timing rule: a genuinely wrong-bunch fragment reports "not done" during the first 1,024 accepts after synchronization; a board reset needs fresh counter resets from the timing system before fragments match again.
- Counters: each register-map counter is a triplicated 32-bit register with a triplicated gray crossing (about 400 flip-flops); 56 of them make up about 22,000 flip-flops. Counting small deltas per domain into one SEC-DED counter RAM in qm_clk would save most of that.
- SRAM: an all-zero word is a valid codeword, so an undriven bus or a mistimed read returns "good" data; storing the check bits inverted would catch it.
- Upset log: sys_clk entries that collide in one cycle, or find the crossing full, are dropped without raising UPSET_LOG_LOST; prefetch and cell-list sources carry address 0.
- rqm_core: the registered counter totals are plain registers rebuilt every cycle, not triplicated.
- rqm_core: STATUS bit 6 (buffer ready) comes from an 8,192-cycle timer, not from the queue manager; the queue manager has no ready output yet.
- rqm_core: port_abort comes from the clock monitor's stopped verdict; link-down resets rely on the receive FIFO's handshake.
- Framer "frame dropped as bad" pulses have no counter in the register map.
- Lint: the SYNCASYNCNET waiver in scripts/lint.vlt matches any net whose name contains qm_reset.
- Queue manager copies are kept apart through synthesis, but not placed in separate regions: there is no pre-place script yet.
- Routed bounds exist only for the two SRAM crossings; the other crossings are listed and synchronized but not bounded from routed delays.
- Place-and-route run 2 (SRAM crossings with a temporary load) is not reproducible from the repository.
- Queue manager: upsets in pipeline registers are repaired but not flagged; a request upset in the same cycle as a scrub report is not reported; list_room is sampled up to three cycles before a dequeue issues.
- Queue manager: no directed top-level case covers the dequeue bubble behind an expiry of its head, nor an enqueue whose level choice meets a tick (a bug of that kind was fixed without a test); no planted missing forwarding path in the RTL was run against the self-test (only the model mutants show each path is needed).
- Pipeline model: cut to enqueue leads of 0 and 2 ticks and single-cell packets; it leaves out the scrubber, walker and free list at cycle level and has no liveness property.

# Top-level testbench runs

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

`r6_throttle` filled the buffer with all outputs disabled: 64-byte class-1 frames at line rate on all four ports, each port stopping 1 us after the throttle rose (the assumed response), then 17 frames of 9,022 bytes per port (16 in the derandomizers and one in flight), then the outputs enabled 1.5 ms later. It simulated 8.7 ms in 146 s.

| Figure | Value |
|---|---|
| THROTTLE_ON, THROTTLE_OFF (reset values) | 14,560, 13,024 |
| used cells before traffic | 136 |
| frames in, frames out | 14,524, 14,524 |
| NO_CELL | 0 |
| throttle rise after the 14,425th cell reached its input pin | 4,194 ns |

No frame was dropped for lack of a cell, and every frame left once the outputs were enabled. The throttle check fails. The limit is 16 crossings (399 ns) after the used-cell count passes the threshold, and the check allows 600 ns more for the receive path, counting each cell from the moment its first data word reaches the pin. The pin rose 4.2 us after that. The count itself cannot be seen at the pins, so the run cannot tell whether the throttle path is slow or the frames waited about 3.6 us in the receive path at line rate of minimum frames. A register snapshot of USED_CELLS at the rising edge, or a test hook, would decide it.

## Causes and fixes

The first runs against the integrated design sent no frame. The SRAM model clocked on the forwarded clock with no board delay, so the read word had left the bus before the capture edge, and every packet's descriptor read came back wrong. The model now carries the budget's delays (3.75 ns from the FPGA to the chips, 2.6 ns back), and reads land at the capture edge.

The checker first expected "mismatch" for fragments with a wrong bunch number and "match" right after a bunch-clock loss. `doc/timing.rst` specifies "not done" for both (an untrusted entry in the previous bank, and a 51 us clear of the history after every loss or board reset), and the checker now follows it. It also counted frames that could not make their deadline with egress windows that ended 12 us late, which predicted 845 forced expiries where 842 happened; forced expiries now use the earliest end of every window.

| Run | Before | After |
|---|---|---|
| `make -C tb short` (17 cases and the self-test) | 1 passed, 17 failed (no frame out) | 18 passed, 0 failed |
| `full_rate` | fail, 845 predicted expiries against 842 | pass |
| `r6_throttle` | | fail, throttle 4.2 us after the threshold cell reached the pin |

## Not run or not passed

- `make -C tb fourstate` fails on the integrated design: in four-state simulation every frame is dropped for lack of a cell (NO_CELL 28 of 28), CORRECTED reads as unknown and `spi_miso` shifts out unknown bits. The same stimulus passes in Verilator. The Icarus run takes about a microsecond of simulated time a second.
- `make -C tb netlist` was not run on the integrated design, whose packing fails on LUT cells.
- `make -C tb coverage`: 95.3 % of 769 line-coverage points in 35 RTL files, above the 90 % target, but the target script fails because six files have no coverage point (wrappers and continuous assignments that Verilator does not count).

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

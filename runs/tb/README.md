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

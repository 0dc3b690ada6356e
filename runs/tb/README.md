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

## Causes and fixes

The first runs against the integrated design sent no frame. The SRAM model clocked on the forwarded clock with no board delay, so the read word had left the bus before the capture edge, and every packet's descriptor read came back wrong. The model now carries the budget's delays (3.75 ns from the FPGA to the chips, 2.6 ns back), and reads land at the capture edge.

The checker first expected "mismatch" for fragments with a wrong bunch number and "match" right after a bunch-clock loss. `doc/timing.rst` specifies "not done" for both (an untrusted entry in the previous bank, and a 51 us clear of the history after every loss or board reset), and the checker now follows it. It also counted frames that could not make their deadline with egress windows that ended 12 us late, which predicted 845 forced expiries where 842 happened; forced expiries now use the earliest end of every window.

| Run | Before | After |
|---|---|---|
| `make -C tb short` (17 cases and the self-test) | 1 passed, 17 failed (no frame out) | 18 passed, 0 failed, judged by the final checker |
| `full_rate` | fail, 845 predicted expiries against 842 | pass |

## Not run or not passed

- `r6_throttle` (`make -C tb full`) was still running when this record was written.
- `make -C tb fourstate` and `make -C tb netlist` have not finished on the integrated design. The Icarus runs take about a microsecond of simulated time a second.
- `make -C tb coverage` has not been run on the integrated design.

# Protocol model runs

Both models were run with rumur v2025.02.02 (`make -C model`, two verifier threads, C compiled with `gcc -O2 -mcx16`). Times are the verifier's own run, without generation and compilation, which take about a minute for the two models together.

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| qm_protocol.m | 3 cells, 2 ports, frames of 1 or 2 cells, 2 + 3 slots | 1,293,409 | 7,493,827 | 94 s | no error, liveness proved |
| qm_pipeline.m | 3 single-cell packets, 2 VOQs, 2 + 3 slots | 1,477,248 | 12,166,319 | 66 s | no error |

The message model at 4 cells passed 8.4 million states in 289 s with 1.8 million still queued and was stopped, so it was cut to 3 cells. Relative ticks and symmetric cells and ports brought the pipeline model from more than 6.8 million states to the figure above. Its liveness property was dropped because the proof ran past five minutes after the state search had ended.

`make -C model mutants` switches off one rule at a time, and every copy must fail.

| Mutant | Trace length | First failure |
|---|---|---|
| qm_protocol LAST_INVALIDATE | 8 rules | free list holds a used cell |
| qm_protocol SCRUB_DROP | 7 rules | frame cells not linked |
| qm_protocol CURSOR_FIXUP | 10 rules | read of undefined packet info in the expiry walk |
| qm_pipeline FORWARD_VOQ | 3 slots | VOQ count differs from the reference |
| qm_pipeline FORWARD_ENTRY | 2 slots | packet info of a packet that is not queued |
| qm_pipeline CURSOR_FIXUP | 6 slots and a tick | packet missing from its queue |

With `LIMIT=1` the pass target fails on the time limit (exit 124), which is how a model that runs too long shows up.

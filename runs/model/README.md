# Protocol model runs

Both models were run with rumur v2025.02.02 (`make -C model`, two verifier threads, C compiled with `gcc -O2 -mcx16`). Times are the verifier's own run, without generation and compilation, which take about a minute for the two models together.

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| qm_protocol.m | 3 cells, 2 ports, frames of 1 or 2 cells, 2 + 3 slots | 1,293,409 | 7,493,827 | 94 s, 98 s again with the new pipeline model | no error, liveness proved |
| qm_pipeline.m, four-cycle schedule of two ops | 3 single-cell packets, 2 VOQs, 2 + 3 slots | 1,477,248 | 12,166,319 | 66 s | no error |
| qm_pipeline.m, twelve-cycle schedule of three ops | 3 single-cell packets, 2 VOQs, 2 + 3 slots, enqueue leads 0 and 2 | 4,433,131 | 22,350,421 | 158 s | no error |

The message model at 4 cells passed 8.4 million states in 289 s with 1.8 million still queued and was stopped, so it was cut to 3 cells. Relative ticks and symmetric cells and ports brought the pipeline model from more than 6.8 million states to the figure above. Its liveness property was dropped because the proof ran past five minutes after the state search had ended.

The pipeline model was written again for the twelve-cycle schedule, with three operations in flight and the write registers held between them. Its first runs were over the limit: 9,880,687 states in 330 s with enqueue leads of 0, 1 and 2 ticks and ticks down to -4, then 9,791,438 states in 301 s with ticks down to -3 and the idle fields of the two carried operations dropped. A third run with every field that no later stage reads dropped per kind was stopped at 6.85 million states after 225 s with 0.3 million still queued. The model was then cut to enqueue leads of 0 and 2 ticks, one for each level, which the table gives. A lead of 1 tick files a packet in the other level-0 slot, which the ticks also reach from a lead of 0.

`make -C model mutants` switches off one rule at a time, and every copy must fail.

| Mutant | Trace length | First failure |
|---|---|---|
| qm_protocol LAST_INVALIDATE | 8 rules | free list holds a used cell |
| qm_protocol SCRUB_DROP | 7 rules | free list holds a used cell |
| qm_protocol CURSOR_FIXUP | 12 rules | read of undefined packet info in the expiry walk |
| qm_pipeline FORWARD_VOQ_T1 | 5 slots | VOQ count differs from the reference |
| qm_pipeline FORWARD_VOQ_T5 | 4 slots | VOQ count differs from the reference |
| qm_pipeline FORWARD_ENTRY_T4 | 4 slots | packet info of a packet that is not queued |
| qm_pipeline FORWARD_ENTRY_T5 | 4 slots | read of an undefined next link in the dequeue's VOQ write |
| qm_pipeline FORWARD_SECOND | 5 slots | read of an undefined packet link in the consistency check |
| qm_pipeline CANCEL_DEQUEUE | 8 slots and a tick | dequeue out of VOQ order |
| qm_pipeline CURSOR_FIXUP | 7 slots and a tick | packet missing from its queue |

The mutant runs above are those of the cut pipeline model, with two verifier threads. Before the cut, with leads of 0, 1 and 2 ticks and one thread, each pipeline mutant also failed, in 38 to 61 s. The protocol mutants give other first failures than in the first record, because two threads reach another trace first. Each failure is a broken list, count or order, or a read of a field that was never written, which the RTL would take as a wrong cell number.


With `LIMIT=1` the pass target fails on the time limit (exit 124), which is how a model that runs too long shows up.

## Queue manager rework

The rework of the control copies (`runs/qm/README.md`, runs 8 to 18) left the models as they were, and `make model` was not run again. The forwarding paths F1a, F1b, F2a, F2b and F3 and the dequeue bubble choose the same words as before. Only the cycle in which their candidates and compares are worked out moved ahead, which the model already abstracts ("the compares are made at the cycle of use"). The deadline compares of an expiry and a cascade still use the tick of t4, and model ticks fall between slots. The splices now load in phases 0 and 1 only, the scrub results reach the copies a cycle later, and a scrub write-back is also dropped for a write in the cycle of the scrub read. None of these is in the pipeline model, which leaves out the free-list engine and the scrubber, and the message model checks the scrub rule (`SCRUB_DROP`) one table operation at a time, where no write can fall in the cycle of a read. The figures above therefore still stand for the models in the repository.

## Rerun on the current schedule

We ran `make model` and `make -C model mutants` again on commit ae5952b, whose queue manager is the reworked one of `runs/qm/README.md` (run 18). The models are the same files as above, for the reasons given in the previous section, and both pass with the same state counts. Times are the verifier's own, two threads, on a machine shared with other jobs.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| qm_protocol.m | 1,293,409 | 7,493,827 | 85 s | no error, liveness proved |
| qm_pipeline.m, twelve-cycle schedule | 4,433,131 | 22,350,421 | 145 s | no error |

All ten mutants failed again, with the same first failures as in the table above except `qm_protocol SCRUB_DROP`, which now stops at "frame cells not linked", a different assertion reached by another interleaving of the two threads. Generation, compilation and both runs took 4 min 55 s, and the ten mutants 6 min 6 s.

What the pipeline model leaves out is unchanged: the free-list engine, the scrubber and the walker at cycle level, packets of more than one cell, enqueue leads other than 0 and 2 ticks, and any liveness property. The message model stops at three cells.

## Rerun on the three-turn issue rotation

The schedulers now keep one input pointer per output and class and give the slots in rotation to enqueue, dequeue and the wheel (`runs/qm/README.md`, Scheduler runs). Neither model encodes the rotation or a scheduler pointer. Every rule may take any slot, so the models already cover each order of operations that the new rotation can give, and each output has one VOQ, so there is no class pointer to model. The files are unchanged. We ran `make model` and `make -C model mutants` again on commit 91c6711 with rumur v2025.02.02-1 from Debian, two verifier threads, on a machine shared with other jobs.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| qm_protocol.m | 1,293,409 | 7,493,827 | 56 s | no error, liveness proved |
| qm_pipeline.m, twelve-cycle schedule | 4,433,131 | 22,350,421 | 99 s | no error |

Generation, compilation and both runs took 3 min 2 s. All ten mutants failed again in 2 min 37 s, with the first failures of the table above except `qm_pipeline FORWARD_SECOND`, which now stops at "wheel and VOQs hold different packets", another assertion reached by another interleaving of the two threads.

What the models leave out, besides the list of the previous section:

- the share of the slots that each source gets, since any rule may fire in any slot;
- the input pointers of the two classes of an output, since each output has one VOQ;
- a lagging wheel. Both models let a tick pass only while the cascade is ahead of it and the walk at most one tick behind (`MAX_LAG`), so a cascade behind its slot and the early cascade that it allows are not in the models. The self-test's lag run and the share and class rotation rules of the self-test build cover them (`doc/queue_manager.rst`, Unit self-test).

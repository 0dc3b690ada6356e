# juja-rqm

A radiation-tolerant receive queue manager for detector readout crates, in Verilog for one LFE5U-85F-8 in the CABGA554 package. Four RGMII gigabit ports carry UDP event fragments in and out at line rate. Fragments wait in a 6 MiB cell buffer held in three 18-Mbit x36 synchronous SRAMs, in per-input, per-output, per-class queues whose deadlines are kept by a hierarchical timing wheel. A timing receiver follows the 40 MHz bunch clock and its command line, checks every fragment's event and bunch numbers, and drives a throttle. An SPI register bus gives configuration and counts. Every single upset in protected state is masked by triple modular redundancy or SEC-DED codes.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design, derived sizes and margins, protected state |
| doc/interface.rst | ports, formats, register map, collisions, resets |
| doc/pins_clocks_resets.rst | pin and bank plan, clock plan, reset plan, crossings |
| doc/design_review.rst | review findings, fixes and covering tests |
| doc/queue_manager.rst | queue manager pipeline, wheel, protocol models |
| doc/verification.rst | test plan |

## Build and test

The tools are Yosys (with read_slang), nextpnr-ecp5 with ecppack, Verilator, Icarus Verilog and rumur. `.ci/run` installs what is missing on Debian.

| Command | What it does |
|---|---|
| `make check` | the test command: lint, short top-level testbench, pin check, synthesis, packing, planted bugs |
| `make model` | the Murphi models of the queue manager |
| `make pnr-seeds` | place and route on the committed seed and three others |
| `make release` | every full-size result from a clean checkout |

Build outputs go to `build/`, which may be a link to a cache folder.

## Status

Figures below name the run that made them. Nothing has been placed and routed yet.

### Met

- The interface, formats and register map are fixed in doc/interface.rst.

### Known issues

| Item | Status | Reason |
|---|---|---|
| Every unit | not built | the units are being written |
| Place and route, four seeds | not run | needs the whole design |
| Fault-injection campaign, 5,000 runs | not built | needs the synthesized netlist and the testbench |
| Line coverage of 90 % | not run | needs the testbench |
| Third traffic class | not built | a later release |

// ECP5 cell library of the installed yosys, read as SystemVerilog because it uses $error.

// The library includes its flip-flop and pad files twice; take them once.
`define NO_INCLUDES
`include "cells_sim.v"
`undef NO_INCLUDES
`include "cells_ff.vh"
`include "cells_io.vh"

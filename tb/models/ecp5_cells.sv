// ECP5 cell library of the installed yosys, read as SystemVerilog because it uses $error.

// The library includes its flip-flop and pad files twice, and cells_sim.v
// declares DP16KD as an empty black box. Its parts are taken once each here,
// and ecp5_dp16kd.v supplies DP16KD.
`define NO_INCLUDES
`include "common_sim.vh"
`undef NO_INCLUDES
`include "ccu2c_sim.vh"
`include "cells_ff.vh"
`include "cells_io.vh"

// ECP5 cell library of the installed yosys, read as SystemVerilog because it uses $error.
`include "cells_sim.v"

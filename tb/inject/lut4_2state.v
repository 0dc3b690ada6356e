// LUT4 for two-state netlist runs, read ahead of the yosys library.

`timescale 1ns/1ps

// The library's LUT4 selects INIT through a tree of three intermediate
// vectors, which Verilator keeps as variables of every instance. An index
// gives the same value in a two-state simulator.
module LUT4 (
    input  A,
    input  B,
    input  C,
    input  D,
    output Z
);
    parameter [15:0] INIT = 16'h0000;

    assign Z = INIT[{D, C, B, A}];
endmodule

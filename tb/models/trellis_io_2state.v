// I/O pad for two-state simulators, read ahead of the yosys cell library.

`timescale 1ns/1ps

// The library's TRELLIS_IO tests its tristate control against z, which a
// two-state simulator cannot build. An open control reads as 0 there anyway.
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);
    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule

// Behavioural ECP5 input delay cell for simulation, read as SystemVerilog because it uses $fatal.

`timescale 1ns/1ps

// SCLK_CENTERED sets the factory delay that offsets the insertion delay of a
// primary clock from a PCLK pin. The testbench clocks reach the IDDRX1F with no
// insertion delay, so the mode passes A straight through. Any other mode is not
// modelled and stops the run.
module DELAYG (
    input  A,
    output Z
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    generate
        if (DEL_MODE == "SCLK_CENTERED") begin : centered
            assign Z = A;
        end else begin : unmodelled
            assign Z = 1'bx;
            initial $fatal(1, "DELAYG %m: DEL_MODE %0s (DEL_VALUE %0d) is not modelled", DEL_MODE, DEL_VALUE);
        end
    endgenerate
endmodule

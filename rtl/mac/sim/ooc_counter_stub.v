// Stand-in for rqm_delta_counter in the MAC's out-of-context run without counters.
module rqm_delta_counter #(
    parameter WIDTH = 8,
    parameter CROSS = 1
) (
    input              source_clk,
    input              hold,
    input              increment,
    output             mismatch,
    /* verilator lint_off UNUSEDSIGNAL */
    input              dest_clk,
    /* verilator lint_on UNUSEDSIGNAL */
    output [WIDTH-1:0] count_gray
);

    // One toggle flop keeps every event pulse, and the logic that makes it, in the netlist.
    reg toggle = 1'b0;

    always @(posedge source_clk)
        toggle <= hold ? toggle : toggle ^ increment;

    assign mismatch = 1'b0;
    assign count_gray = {{(WIDTH - 1){1'b0}}, toggle};

endmodule

// Stand-in for rqm_event_counter in the MAC's out-of-context run without counters.
module rqm_event_counter #(
    parameter WIDTH = 32
) (
    input              source_clk,
    input              source_reset,
    input              increment,
    /* verilator lint_off UNUSEDSIGNAL */
    input              dest_clk,
    input              dest_reset,
    /* verilator lint_on UNUSEDSIGNAL */
    output [WIDTH-1:0] count
);

    // One toggle flop keeps every event pulse, and the logic that makes it, in the netlist.
    reg toggle = 1'b0;

    always @(posedge source_clk)
        toggle <= source_reset ? 1'b0 : toggle ^ increment;

    assign count = {{(WIDTH - 1){1'b0}}, toggle};

endmodule

// Triplicated event counter read through a gray crossing.
module rqm_event_counter #(
    parameter WIDTH = 32
) (
    input              source_clk,
    input              source_reset,
    input              increment,
    input              dest_clk,
    input              dest_reset,
    output [WIDTH-1:0] count
);

    wire [WIDTH-1:0] value;
    /* verilator lint_off UNUSEDSIGNAL */
    wire             mismatch;
    /* verilator lint_on UNUSEDSIGNAL */

    rqm_tmr_reg #(.WIDTH(WIDTH)) counter (
        .clk      (source_clk),
        .reset    (source_reset),
        .enable   (increment),
        .d        (value + 1'b1),
        .q        (value),
        .mismatch (mismatch)
    );

    // A source reset clears the count in one step, which the gray code cannot
    // carry cleanly. The count reads zero while the destination is in reset, so
    // both sides must be reset together.
    wire [WIDTH-1:0] synced;

    rqm_gray_sync #(.WIDTH(WIDTH), .TRIPLE(1)) crossing (
        .source_clk   (source_clk),
        .source_reset (source_reset),
        .source_value (value),
        .dest_clk     (dest_clk),
        .dest_reset   (dest_reset),
        .dest_value   (synced)
    );

    assign count = dest_reset ? {WIDTH{1'b0}} : synced;

endmodule

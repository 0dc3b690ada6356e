// Throttle level from the used-cell count, with hysteresis.
module rqm_throttle (
    input         qm_clk,
    input         qm_reset,
    input  [14:0] used_cells,           // prefetched cells included
    input  [14:0] throttle_on,
    input  [14:0] throttle_off,
    output        throttle,
    output        voter_mismatch
);

    // Assertion wins when the two thresholds overlap, so a bad pair of
    // register values errs toward throttling.
    wire level;
    wire level_next = (used_cells > throttle_on)   ? 1'b1 :
                      (used_cells <= throttle_off) ? 1'b0 : level;

    rqm_tmr_reg #(.WIDTH(1)) level_register (
        .clk(qm_clk), .reset(qm_reset), .enable(1'b1),
        .d(level_next), .q(level), .mismatch(voter_mismatch));

    assign throttle = level;

endmodule

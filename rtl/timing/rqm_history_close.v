// Distance test of a stored history word against the expected codeword.
module rqm_history_close #(
    parameter PAIRS = 18
) (
    input  [PAIRS-1:0] pair_zero,       // both bits of the pair equal
    input  [PAIRS-1:0] pair_close,      // at most one bit of the pair differs
    output             zero,            // no bit differs
    output             close            // at most one bit differs
);

    // A balanced tree of kept nodes, built over the pairs alone so that no
    // node is spent on a constant. Without the hierarchy the mapper folds the
    // tree into a chain twice as deep.
    wire [2*PAIRS-2:0] zero_node;
    wire [2*PAIRS-2:0] close_node;

    genvar i;
    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : leaf
            assign zero_node[PAIRS-1+i]  = pair_zero[i];
            assign close_node[PAIRS-1+i] = pair_close[i];
        end

        for (i = 0; i < PAIRS - 1; i = i + 1) begin : node
            rqm_history_close_node merge (
                .zero_a(zero_node[2*i+1]), .close_a(close_node[2*i+1]),
                .zero_b(zero_node[2*i+2]), .close_b(close_node[2*i+2]),
                .zero(zero_node[i]), .close(close_node[i]));
        end
    endgenerate

    assign zero  = zero_node[0];
    assign close = close_node[0];

endmodule

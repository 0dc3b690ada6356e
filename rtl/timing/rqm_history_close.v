// Distance test of a stored history word against the expected codeword.
module rqm_history_close #(
    parameter PAIRS = 18
) (
    input  [PAIRS-1:0] pair_zero,       // both bits of the pair equal
    input  [PAIRS-1:0] pair_close,      // at most one bit of the pair differs
    output             close            // at most one bit of the word differs
);

    // A balanced tree of kept nodes. Without the hierarchy the mapper folds
    // the tree into a chain twice as deep.
    localparam LEAVES = 32;

    wire [2*LEAVES-2:0] zero_node;
    wire [2*LEAVES-2:0] close_node;

    genvar i;
    generate
        for (i = 0; i < LEAVES; i = i + 1) begin : leaf
            assign zero_node[LEAVES-1+i]  = (i < PAIRS) ? pair_zero[i % PAIRS] : 1'b1;
            assign close_node[LEAVES-1+i] = (i < PAIRS) ? pair_close[i % PAIRS] : 1'b1;
        end

        for (i = 0; i < LEAVES - 1; i = i + 1) begin : node
            rqm_history_close_node merge (
                .zero_a(zero_node[2*i+1]), .close_a(close_node[2*i+1]),
                .zero_b(zero_node[2*i+2]), .close_b(close_node[2*i+2]),
                .zero(zero_node[i]), .close(close_node[i]));
        end
    endgenerate

    assign close = close_node[0];

    wire unused_zero = zero_node[0];

endmodule

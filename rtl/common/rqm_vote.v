// Bitwise majority of three copies.
module rqm_vote #(
    parameter WIDTH = 1
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] y,
    output             mismatch
);

    assign y        = (a & b) | (a & c) | (b & c);
    assign mismatch = |((a ^ b) | (a ^ c));

endmodule

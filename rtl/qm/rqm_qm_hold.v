// One copy's register of a shared decoder result, kept apart so that synthesis cannot merge the copies.
module rqm_qm_hold #(
    parameter WIDTH = 1
) (
    input                  clk,
    input      [WIDTH-1:0] d,
    output reg [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule

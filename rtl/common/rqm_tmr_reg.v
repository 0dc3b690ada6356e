// Triplicated register with voted feedback.
module rqm_tmr_reg #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = 0
) (
    input              clk,
    input              reset,
    input              enable,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q,
    output             mismatch
);

    reg [WIDTH-1:0] copy_a;
    reg [WIDTH-1:0] copy_b;
    reg [WIDTH-1:0] copy_c;

    wire [WIDTH-1:0] voted;

    rqm_vote #(.WIDTH(WIDTH)) vote (
        .a        (copy_a),
        .b        (copy_b),
        .c        (copy_c),
        .y        (voted),
        .mismatch (mismatch)
    );

    // COPIES
    // Each copy has its own always block marked keep. Yosys copies the attribute
    // onto the flops, and opt_merge then leaves the three copies apart.
    wire [WIDTH-1:0] next = reset ? INIT : (enable ? d : voted);

    (* keep *) always @(posedge clk) copy_a <= next;
    (* keep *) always @(posedge clk) copy_b <= next;
    (* keep *) always @(posedge clk) copy_c <= next;

    assign q = voted;

endmodule

// A 16K-entry pointer table, one block per codeword bit.
module rqm_qm_table #(
    parameter WIDTH = 35
) (
    input              clk,

    input  [13:0]      address_a,
    input              write_a,
    input  [WIDTH-1:0] data_a,
    output [WIDTH-1:0] q_a,

    input  [13:0]      address_b,
    input              write_b,
    input  [WIDTH-1:0] data_b,
    output [WIDTH-1:0] q_b
);

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bit_block
            rqm_qm_bit_ram block (
                .clk       (clk),
                .address_a (address_a),
                .write_a   (write_a),
                .data_a    (data_a[i]),
                .q_a       (q_a[i]),
                .address_b (address_b),
                .write_b   (write_b),
                .data_b    (data_b[i]),
                .q_b       (q_b[i])
            );
        end
    endgenerate

endmodule

// One 16384 x 1 pointer-table block with two read-write ports.
module rqm_qm_bit_ram (
    input         clk,

    input  [13:0] address_a,
    input         write_a,
    input         data_a,
    output reg    q_a,

    input  [13:0] address_b,
    input         write_b,
    input         data_b,
    output reg    q_b
);

    (* no_rw_check *)
    reg memory [0:16383];

    always @(posedge clk) begin
        if (write_a)
            memory[address_a] <= data_a;
        q_a <= memory[address_a];
    end

    always @(posedge clk) begin
        if (write_b)
            memory[address_b] <= data_b;
        q_b <= memory[address_b];
    end

endmodule

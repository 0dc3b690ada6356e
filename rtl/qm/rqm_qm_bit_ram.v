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

    // An all-zero word is a valid codeword. The blocks come up that way after configuration,
    // and only the simulation needs telling.
`ifndef SYNTHESIS
    integer i;
    initial for (i = 0; i < 16384; i = i + 1) memory[i] = 1'b0;
`endif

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

// VOQ table in distributed RAM, one write port and three read ports.
module rqm_qm_voq_ram (
    input         clk,

    input  [5:0]  write_address,
    input         write,
    input  [49:0] write_data,

    input  [5:0]  address_0,
    output [49:0] q_0,
    input  [5:0]  address_1,
    output [49:0] q_1,
    input  [5:0]  address_2,
    output [49:0] q_2
);

    reg [49:0] memory [0:63];

    always @(posedge clk)
        if (write)
            memory[write_address] <= write_data;

    assign q_0 = memory[address_0];
    assign q_1 = memory[address_1];
    assign q_2 = memory[address_2];

endmodule

// Slot table of the timing wheel, 1024 x 50 with two read-write ports.
module rqm_qm_slot_ram (
    input             clk,

    input      [9:0]  address_a,
    input             write_a,
    input      [49:0] data_a,
    output reg [49:0] q_a,

    input      [9:0]  address_b,
    input             write_b,
    input      [49:0] data_b,
    output reg [49:0] q_b
);

    (* no_rw_check *)
    reg [49:0] memory [0:1023];

    // An all-zero word is a valid codeword. The blocks come up that way after configuration,
    // and only the simulation needs telling.
`ifndef SYNTHESIS
    integer i;
    initial for (i = 0; i < 1024; i = i + 1) memory[i] = 50'd0;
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

// One trigger history bank, written in bx_clk and read in sys_clk.
module rqm_history_ram (
    input             write_clk,
    input             write_enable,
    input      [9:0]  write_address,    // also the scrub read address
    input      [35:0] write_data,
    output reg [35:0] scrub_data,
    input             read_clk,
    input      [9:0]  read_address,
    output reg [35:0] read_data
);

    reg [35:0] memory [0:1023];

    // an all-zero word is a valid codeword of an untrusted entry
    integer i;
    initial for (i = 0; i < 1024; i = i + 1) memory[i] = 36'd0;

    always @(posedge write_clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        scrub_data <= memory[write_address];
    end

    always @(posedge read_clk)
        read_data <= memory[read_address];

endmodule

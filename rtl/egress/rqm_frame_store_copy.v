// One copy of the frame store: write register, RAM and read register.
module rqm_frame_store_copy #(
    parameter WIDTH = 48
) (
    input              clk,
    input              write,
    input  [3:0]       write_address,
    input  [WIDTH-1:0] write_data,
    input  [3:0]       read_address,
    output [WIDTH-1:0] read_data
);

    (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:15];
    reg [WIDTH-1:0] write_word;
    reg [WIDTH-1:0] read_word;

    // Zero as the configuration loads them, so that no unknown value reaches the framer's
    // compare in simulation before the first write.
    integer entry;
    initial begin
        for (entry = 0; entry < 16; entry = entry + 1)
            memory[entry] = {WIDTH{1'b0}};
        write_word = {WIDTH{1'b0}};
        read_word  = {WIDTH{1'b0}};
    end

    // The write registers of the three copies take the same data, so they are marked
    // keep, which stops Yosys from merging them into one.
    (* keep *) always @(posedge clk)
        write_word <= write_data;

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_word;
        read_word <= memory[read_address];
    end

    assign read_data = read_word;

endmodule

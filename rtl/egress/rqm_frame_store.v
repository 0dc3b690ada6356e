// Frame information of the frames waiting in the transmit FIFO, three copies in distributed RAM.
module rqm_frame_store #(
    parameter WIDTH = 48
) (
    input              clk,

    input              write,            // writes the data of the cycle before
    input  [3:0]       write_address,
    input  [WIDTH-1:0] write_data,

    input  [3:0]       read_address,
    output [WIDTH-1:0] read_data,        // entry at the read address of the cycle before, voted
    output             mismatch          // the copies differed in the entry read two and three cycles before
);

    // COPIES
    // Each copy registers the write data on its own, so the voted data that feed the
    // store drive three flops and not 36 RAM blocks, and registers its read data on its
    // own, which keeps the RAM read out of the framer's time compare.
    wire [WIDTH-1:0] read_a;
    wire [WIDTH-1:0] read_b;
    wire [WIDTH-1:0] read_c;

    rqm_frame_store_copy #(.WIDTH(WIDTH)) copy_a (
        .clk(clk), .write(write), .write_address(write_address), .write_data(write_data),
        .read_address(read_address), .read_data(read_a)
    );

    rqm_frame_store_copy #(.WIDTH(WIDTH)) copy_b (
        .clk(clk), .write(write), .write_address(write_address), .write_data(write_data),
        .read_address(read_address), .read_data(read_b)
    );

    rqm_frame_store_copy #(.WIDTH(WIDTH)) copy_c (
        .clk(clk), .write(write), .write_address(write_address), .write_data(write_data),
        .read_address(read_address), .read_data(read_c)
    );

    assign read_data = (read_a & read_b) | (read_a & read_c) | (read_b & read_c);

    // MISMATCH
    // An entry is never rewritten in place, so an upset copy stays wrong until the entry
    // is written again. It differs for as long as the entry is read, an upset read
    // register for one cycle only, so only a difference seen in two cycles in a row is
    // reported, and the read registers never raise a count.
    reg differ_once;
    reg differ_twice;

    initial begin
        differ_once  = 1'b0;
        differ_twice = 1'b0;
    end

    always @(posedge clk) begin
        differ_once  <= |((read_a ^ read_b) | (read_a ^ read_c));
        differ_twice <= differ_once;
    end

    assign mismatch = differ_once && differ_twice;

endmodule

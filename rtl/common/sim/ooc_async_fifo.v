// Out-of-context frame for rqm_async_fifo with every port registered in its own clock.
module ooc_async_fifo #(
    parameter WIDTH      = 20,
    parameter DEPTH_LOG2 = 5,
    parameter TRIPLE     = 1
) (
    input                      write_clk,
    input                      write_reset,
    input                      write_valid,
    output reg                 write_ready,
    input      [WIDTH-1:0]     write_data,
    output reg [DEPTH_LOG2:0]  write_free,
    output reg                 write_held,
    input                      read_clk,
    input                      read_reset,
    output reg                 read_valid,
    input                      read_ready,
    output reg [WIDTH-1:0]     read_data,
    output reg [DEPTH_LOG2:0]  read_count,
    output reg                 read_held
);

    // INPUT REGISTERS
    reg             write_reset_in;
    reg             write_valid_in;
    reg [WIDTH-1:0] write_data_in;
    reg             read_reset_in;
    reg             read_ready_in;

    always @(posedge write_clk) begin
        write_reset_in <= write_reset;
        write_valid_in <= write_valid;
        write_data_in  <= write_data;
    end

    always @(posedge read_clk) begin
        read_reset_in <= read_reset;
        read_ready_in <= read_ready;
    end

    // FIFO
    wire                  fifo_write_ready;
    wire [DEPTH_LOG2:0]   fifo_write_free;
    wire                  fifo_write_held;
    wire                  fifo_read_valid;
    wire [WIDTH-1:0]      fifo_read_data;
    wire [DEPTH_LOG2:0]   fifo_read_count;
    wire                  fifo_read_held;

    rqm_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .TRIPLE(TRIPLE)) fifo (
        .write_clk   (write_clk),
        .write_reset (write_reset_in),
        .write_valid (write_valid_in),
        .write_ready (fifo_write_ready),
        .write_data  (write_data_in),
        .write_free  (fifo_write_free),
        .write_held  (fifo_write_held),
        .read_clk    (read_clk),
        .read_reset  (read_reset_in),
        .read_valid  (fifo_read_valid),
        .read_ready  (read_ready_in),
        .read_data   (fifo_read_data),
        .read_count  (fifo_read_count),
        .read_held   (fifo_read_held)
    );

    // OUTPUT REGISTERS
    always @(posedge write_clk) begin
        write_ready <= fifo_write_ready;
        write_free  <= fifo_write_free;
        write_held  <= fifo_write_held;
    end

    always @(posedge read_clk) begin
        read_valid <= fifo_read_valid;
        read_data  <= fifo_read_data;
        read_count <= fifo_read_count;
        read_held  <= fifo_read_held;
    end

endmodule

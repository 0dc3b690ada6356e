// Memories of every kind that the design maps onto DP16KD, for the model's test.
module dp16kd_memories (
    input          clk_a,
    input          clk_b,
    input  [13:0]  address_a,
    input  [13:0]  address_b,
    input          write_a,
    input          write_b,
    input  [107:0] data_a,
    input  [107:0] data_b,
    output [279:0] q
);

    // 16384 x 1, two read-write ports
    wire bit_a;
    wire bit_b;

    rqm_qm_bit_ram bits (
        .clk(clk_a),
        .address_a(address_a), .write_a(write_a), .data_a(data_a[0]), .q_a(bit_a),
        .address_b(address_b), .write_b(write_b), .data_b(data_b[0]), .q_b(bit_b));

    // 1024 x 50, two read-write ports
    wire [49:0] slot_a;
    wire [49:0] slot_b;

    rqm_qm_slot_ram slots (
        .clk(clk_a),
        .address_a(address_a[9:0]), .write_a(write_a), .data_a(data_a[49:0]), .q_a(slot_a),
        .address_b(address_b[9:0]), .write_b(write_b), .data_b(data_b[49:0]), .q_b(slot_b));

    // 1024 x 36, read-write port and a read port on another clock
    wire [35:0] history_scrub;
    wire [35:0] history_read;

    rqm_history_ram history (
        .write_clk(clk_a), .write_enable(write_a), .write_address(address_a[9:0]),
        .write_data(data_a[35:0]), .scrub_data(history_scrub),
        .read_clk(clk_b), .read_address(address_b[9:0]), .read_data(history_read));

    // 512 x 108, written on one clock and read on the other, as in the receive FIFO
    reg [107:0] wide [0:511];
    reg [107:0] wide_read;

`ifndef SYNTHESIS
    integer i;
    initial begin
        for (i = 0; i < 512; i = i + 1) wide[i] = 108'd0;
        wide_read = 108'd0;
    end
`endif

    always @(posedge clk_a)
        if (write_a)
            wide[address_a[8:0]] <= data_a;

    always @(posedge clk_b)
        wide_read <= wide[address_b[8:0]];

    assign q = {wide_read, history_read, history_scrub, slot_b, slot_a, bit_b, bit_a};

endmodule

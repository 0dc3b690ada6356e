// Egress path of one output: reader, transmit FIFO and framer.
module rqm_egress #(
    parameter START_WORDS = 128,
    parameter TX_LATENCY  = 3,
    parameter TIME_LAG    = 5
) (
    input         clk,
    input         reset,
    input         egress_enable,
    input  [31:0] time_now,

    input         list_valid,
    output        list_ready,
    input  [21:0] list_entry,
    output        list_corrected,
    output        list_uncorrectable,

    output        sram_request,
    output        sram_write,
    output [18:0] sram_address,
    output [95:0] sram_write_data,
    input         sram_grant,
    input         sram_read_valid,
    input  [95:0] sram_read_data,
    input         sram_read_uncorrectable,

    output        free_valid,
    input         free_ready,
    output [39:0] free_request,
    output        frame_done,

    output        tx_valid,
    input         tx_ready,
    output [95:0] tx_data,
    output        tx_start,
    output        tx_end,
    output [3:0]  tx_bytes,
    output        tx_error,

    output        frame_sent,
    output        frame_expired,
    output        frame_uncorrectable,
    output        voter_mismatch
);

    // CELL-LIST BUFFER
    // Two entries between the crossing FIFO and the reader, so that list_ready comes from
    // a register and the reader's take stays inside this unit. The spare entry catches the
    // word that arrives while ready is still high. Entries keep their check bits.
    wire        head_full;
    wire        spare_full;
    wire        buffer_mismatch;
    wire        reader_valid = head_full;
    wire        reader_take;
    reg  [21:0] head_entry  = 22'd0;
    reg  [21:0] spare_entry = 22'd0;

    wire push = list_valid && list_ready;
    wire pop  = head_full && reader_take;

    rqm_tmr_reg #(.WIDTH(2)) buffer_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({spare_full || push || (head_full && !pop), head_full && !pop && (spare_full || push)}),
        .q({head_full, spare_full}),
        .mismatch(buffer_mismatch)
    );

    always @(posedge clk) begin
        if (!head_full || pop)
            head_entry <= spare_full ? spare_entry : list_entry;
        if (push)
            spare_entry <= list_entry;
    end

    assign list_ready = !reset && !spare_full;

    // CONNECTIONS
    wire        fifo_write;
    wire [32:0] fifo_write_entry;
    wire        fifo_space;
    wire        fifo_valid;
    wire        fifo_ready;
    wire [32:0] fifo_entry;
    wire        info_valid;
    wire        info_ready;
    wire [31:0] info_latest_start;
    wire [13:0] info_length;
    wire        info_bad;
    wire        reader_mismatch;
    wire        fifo_mismatch;
    wire        framer_mismatch;

    rqm_egress_reader #(.START_WORDS(START_WORDS), .TX_LATENCY(TX_LATENCY), .TIME_LAG(TIME_LAG)) reader (
        .clk(clk), .reset(reset),
        .list_valid(reader_valid), .list_ready(reader_take), .list_entry(head_entry),
        .list_corrected(list_corrected), .list_uncorrectable(list_uncorrectable),
        .sram_request(sram_request), .sram_write(sram_write), .sram_address(sram_address),
        .sram_write_data(sram_write_data), .sram_grant(sram_grant), .sram_read_valid(sram_read_valid),
        .sram_read_data(sram_read_data), .sram_read_uncorrectable(sram_read_uncorrectable),
        .fifo_write(fifo_write), .fifo_write_entry(fifo_write_entry), .fifo_space(fifo_space),
        .info_valid(info_valid), .info_ready(info_ready), .info_latest_start(info_latest_start),
        .info_length(info_length), .info_bad(info_bad),
        .free_valid(free_valid), .free_ready(free_ready), .free_request(free_request),
        .frame_done(frame_done), .voter_mismatch(reader_mismatch)
    );

    rqm_transmit_fifo fifo (
        .clk(clk), .reset(reset),
        .write(fifo_write), .write_entry(fifo_write_entry), .space(fifo_space),
        .read_valid(fifo_valid), .read_ready(fifo_ready), .read_entry(fifo_entry),
        .voter_mismatch(fifo_mismatch)
    );

    rqm_framer framer (
        .clk(clk), .reset(reset), .egress_enable(egress_enable), .time_now(time_now),
        .info_valid(info_valid), .info_ready(info_ready), .info_latest_start(info_latest_start),
        .info_length(info_length), .info_bad(info_bad),
        .data_valid(fifo_valid), .data_ready(fifo_ready), .data_entry(fifo_entry),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_start(tx_start),
        .tx_end(tx_end), .tx_bytes(tx_bytes), .tx_error(tx_error),
        .frame_sent(frame_sent), .frame_expired(frame_expired),
        .frame_uncorrectable(frame_uncorrectable), .voter_mismatch(framer_mismatch)
    );

    assign voter_mismatch = buffer_mismatch || reader_mismatch || fifo_mismatch || framer_mismatch;

endmodule

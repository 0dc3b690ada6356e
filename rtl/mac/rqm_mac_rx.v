// RGMII receive in rx_clk, from DDR nibbles to marked words for the receive FIFO.
`include "rqm_defs.vh"

module rqm_mac_rx (
    input          clk,
    input          reset,
    input          count_reset,

    input  [3:0]   rxd_rise,
    input  [3:0]   rxd_fall,
    input          rx_ctl_rise,
    input          rx_ctl_fall,

    output         fifo_valid,
    input          fifo_ready,
    input  [9:0]   fifo_free,
    output [107:0] fifo_data,

    output         link_up,
    output reg     event_good,
    output reg     event_fcs_error,
    output reg     event_runt,
    output reg     event_oversize,
    output reg     event_overflow,
    output reg     event_link_down,
    output         corrected
);

    localparam SKIP     = 2'd0;
    localparam IDLE     = 2'd1;
    localparam PREAMBLE = 2'd2;
    localparam DATA     = 2'd3;

    localparam [7:0]  PREAMBLE_BYTE = 8'h55;
    localparam [7:0]  SFD_BYTE      = 8'hD5;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;

    // INPUT REGISTERS
    reg [7:0] rx_byte;
    reg       rx_dv;
    reg       rx_er;
    reg       status_valid;
    reg       status_up;

    always @(posedge clk) begin
        rx_byte      <= {rxd_fall, rxd_rise};
        rx_dv        <= rx_ctl_rise;
        rx_er        <= rx_ctl_rise ^ rx_ctl_fall;
        status_valid <= !rx_ctl_rise && !rx_ctl_fall && rxd_rise == rxd_fall;
        status_up    <= rxd_rise[0] && rxd_rise[2:1] == 2'b10 && rxd_rise[3];
    end

    // IN-BAND LINK STATUS
    // The link register follows the counter reset, not the receive reset, because the
    // receive reset is derived from link_up at the top level.
    wire link_mismatch;

    rqm_tmr_reg #(.WIDTH(1)) link_register (
        .clk(clk), .reset(count_reset), .enable(status_valid), .d(status_up),
        .q(link_up), .mismatch(link_mismatch)
    );

    always @(posedge clk)
        if (count_reset)
            event_link_down <= 1'b0;
        else
            event_link_down <= status_valid && link_up && !status_up;

    // FRAME STATE
    wire [1:0] state;
    wire       first;                    // no word of this frame written yet
    reg  [1:0] state_next;
    reg        first_next;
    wire       control_mismatch;

    rqm_tmr_reg #(.WIDTH(3), .INIT({SKIP, 1'b1})) control_register (
        .clk(clk), .reset(reset), .enable(1'b1), .d({state_next, first_next}),
        .q({state, first}), .mismatch(control_mismatch)
    );

    // FRAME DATA
    reg [13:0] count;                    // bytes after the SFD, FCS included
    reg [31:0] crc;
    reg [31:0] delay;                    // last four bytes, held back until known not to be FCS
    reg [95:0] word;
    reg [3:0]  lane;                     // bytes in word, 12 means full
    reg        error_seen;

    wire [31:0] crc_next;

    rqm_mac_crc crc_update (.crc(crc), .data(rx_byte), .next(crc_next));

    wire sfd_now    = rx_dv && rx_byte == SFD_BYTE && (state == IDLE || state == PREAMBLE);
    wire in_data    = state == DATA && rx_dv;
    wire frame_end  = state == DATA && !rx_dv;
    wire push       = in_data && count >= 14'd4;
    wire full       = lane == 4'd12;
    wire oversize   = in_data && count == `RQM_MAX_FRAME;
    wire runt       = count < `RQM_MIN_FRAME;
    wire fcs_bad    = crc != CRC_RESIDUE;
    wire room       = fifo_free >= 10'd2;

    // FIFO WRITE
    // A word is never held back, because the line does not wait. A word that the FIFO does
    // not take is an overflow. The last free entry is kept for the word that closes the frame.
    reg       write;
    reg       write_end;
    reg       write_error;
    reg [3:0] write_bytes;

    always @(*) begin
        write       = 1'b0;
        write_end   = 1'b0;
        write_error = 1'b0;
        write_bytes = lane;

        if (oversize) begin
            write       = 1'b1;
            write_end   = 1'b1;
            write_error = 1'b1;
        end else if (frame_end) begin
            write       = lane != 4'd0;
            write_end   = 1'b1;
            write_error = runt || fcs_bad || error_seen;
        end else if (push && full) begin
            write       = 1'b1;
            write_end   = !room;
            write_error = !room;
        end
    end

    wire [6:0] marks = {write_error, write_end, first, write_bytes};
    wire [4:0] check;

    rqm_secded_encode #(.K(7), .R(5)) mark_code (.data(marks), .check(check));

    assign fifo_valid = write;
    assign fifo_data  = {check, marks, word};

    wire lost = write && !fifo_ready;

    // STATE UPDATE
    always @(*) begin
        state_next = state;
        first_next = first;

        case (state)
            SKIP:
                if (!rx_dv)
                    state_next = IDLE;
            IDLE:
                if (rx_dv)
                    state_next = rx_byte == SFD_BYTE ? DATA :
                                 rx_byte == PREAMBLE_BYTE ? PREAMBLE : SKIP;
            PREAMBLE:
                if (!rx_dv)
                    state_next = IDLE;
                else if (rx_byte == SFD_BYTE)
                    state_next = DATA;
                else if (rx_byte != PREAMBLE_BYTE)
                    state_next = SKIP;
            default:
                if (frame_end)
                    state_next = IDLE;
                else if (oversize || (write && (write_end || lost)))
                    state_next = SKIP;
        endcase

        if (sfd_now)
            first_next = 1'b1;
        else if (write && fifo_ready)
            first_next = 1'b0;
    end

    // DATA PATH
    always @(posedge clk) begin
        if (sfd_now) begin
            count <= 14'd0;
            crc   <= 32'hFFFFFFFF;
            lane  <= 4'd0;
        end else if (in_data) begin
            count <= count + 14'd1;
            crc   <= crc_next;
            delay <= {rx_byte, delay[31:8]};
            if (push)
                lane <= full ? 4'd1 : lane + 4'd1;
        end

        if (state == IDLE)
            error_seen <= rx_dv && rx_er;
        else if (rx_dv && rx_er)
            error_seen <= 1'b1;
    end

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : pack
            always @(posedge clk)
                if (push && (full ? k == 0 : lane == k))
                    word[8*k+7:8*k] <= delay[7:0];
        end
    endgenerate

    // EVENTS
    always @(posedge clk) begin
        if (count_reset) begin
            event_good      <= 1'b0;
            event_fcs_error <= 1'b0;
            event_runt      <= 1'b0;
            event_oversize  <= 1'b0;
            event_overflow  <= 1'b0;
        end else begin
            event_good      <= frame_end && !lost && !runt && !fcs_bad && !error_seen;
            event_fcs_error <= frame_end && !lost && !runt && (fcs_bad || error_seen);
            event_runt      <= frame_end && !lost && runt;
            event_oversize  <= oversize;
            event_overflow  <= !oversize && (lost || (push && full && !room));
        end
    end

    assign corrected = link_mismatch || control_mismatch;

endmodule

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
    input          fifo_held,
    input  [9:0]   fifo_free,
    output [107:0] fifo_data,

    output         link_up,
    output reg     event_good,
    output reg     event_fcs_error,
    output reg     event_runt,
    output reg     event_oversize,
    output reg     event_overflow,
    output reg     event_link_down,
    output reg     corrected = 1'b0
);

    localparam [7:0]  PREAMBLE_BYTE = 8'h55;
    localparam [7:0]  SFD_BYTE      = 8'hD5;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;

    // INPUT REGISTERS
    reg [7:0] rx_byte;
    reg       rx_dv;
    reg       rx_er;
    reg       is_preamble;
    reg       is_sfd;
    reg       status_valid;
    reg       status_up;

    always @(posedge clk) begin
        rx_byte      <= {rxd_fall, rxd_rise};
        rx_dv        <= rx_ctl_rise;
        rx_er        <= rx_ctl_rise ^ rx_ctl_fall;
        is_preamble  <= {rxd_fall, rxd_rise} == PREAMBLE_BYTE;
        is_sfd       <= {rxd_fall, rxd_rise} == SFD_BYTE;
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
    // One-hot, so each state bit is a single vote away from the logic it gates.
    wire skip;                           // wait for the line to go idle
    wire idle;
    wire preamble;
    wire data;
    wire close;                          // first idle byte after a frame, last word written
    wire first;                          // no word of this frame written yet
    reg  skip_next;
    reg  idle_next;
    reg  preamble_next;
    reg  data_next;
    reg  close_next;
    reg  first_next;
    wire control_mismatch;

    rqm_tmr_reg #(.WIDTH(6), .INIT(6'b100001)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({skip_next, idle_next, preamble_next, data_next, close_next, first_next}),
        .q({skip, idle, preamble, data, close, first}), .mismatch(control_mismatch)
    );

    // FRAME DATA
    reg [13:0] count;                    // bytes after the SFD, FCS included
    reg        past_fcs;                 // count is 4 or more
    reg        at_limit;                 // count is the largest allowed frame
    reg [31:0] crc;
    reg [31:0] delay;                    // last four bytes, held back until known not to be FCS
    reg [95:0] word;
    reg [3:0]  lane;                     // bytes in word, 12 means full
    reg        full;
    reg        error_seen;

    wire [31:0] crc_next;

    rqm_mac_crc crc_update (.crc(crc), .data(rx_byte), .next(crc_next));

    wire sfd_now    = rx_dv && is_sfd && (idle || preamble);
    wire in_data    = data && rx_dv;
    wire push       = in_data && past_fcs;
    wire oversize   = in_data && at_limit;

    // FIFO WRITE
    // A word is never held back, because the line does not wait, and a word that the
    // FIFO does not take is an overflow. The last free entry is kept for the word that
    // closes the frame. Words reach the FIFO through one register, and the free count is
    // registered as well, so the count can miss the two words before the one decided on.
    // Each threshold is therefore two entries above the need, and the FIFO can refuse a
    // word only while held.
    reg room;                            // two entries free when the word arrives
    reg space;                           // one entry free when the word arrives

    always @(posedge clk) begin
        room  <= |fifo_free[9:2];
        space <= |fifo_free[9:2] || fifo_free[1:0] == 2'd3;
    end

    // The verdict of a frame is registered in its first idle cycle and written with the
    // last word one cycle later, which keeps the 32-bit compare off the FIFO write path.
    reg runt;
    reg bad;

    always @(posedge clk) begin
        runt <= count < `RQM_MIN_FRAME;
        bad  <= error_seen || crc != CRC_RESIDUE;
    end

    // A full word implies four bytes past the SFD, so push is not needed here.
    wire normal      = in_data && full;
    wire cut         = in_data && (at_limit || (full && !room));
    wire write       = normal || oversize || (close && lane != 4'd0);
    wire write_end   = cut || close;
    wire write_error = cut || (close && (runt || bad));

    wire [6:0] marks = {write_error, write_end, first, lane};
    wire [4:0] check;

    rqm_secded_encode #(.K(7), .R(5)) mark_code (.data(marks), .check(check));

    reg         write_valid = 1'b0;
    reg [107:0] write_data;

    // A word counted as lost because the FIFO is held must not slip in a cycle later,
    // after the handshake has let go.
    always @(posedge clk) begin
        write_valid <= write && space && !fifo_held;
        write_data  <= {check, marks, word};
    end

    assign fifo_valid = write_valid;
    assign fifo_data  = write_data;

    wire lost = write && (!space || fifo_held);

    // STATE UPDATE
    wire stop = cut || (normal && fifo_held);

    always @(*) begin
        skip_next     = rx_dv && (skip || ((idle || preamble) && !is_sfd && !is_preamble) ||
                                  (close && !is_preamble) || (data && stop));
        idle_next     = !rx_dv && !data;
        preamble_next = rx_dv && is_preamble && (idle || preamble || close);
        data_next     = rx_dv && ((is_sfd && (idle || preamble)) || (data && !stop));
        close_next    = data && !rx_dv;
        first_next    = sfd_now || (first && !(write && !lost));
    end

    // DATA PATH
    always @(posedge clk) begin
        if (sfd_now) begin
            count    <= 14'd0;
            past_fcs <= 1'b0;
            at_limit <= 1'b0;
            crc      <= 32'hFFFFFFFF;
            lane     <= 4'd0;
            full     <= 1'b0;
        end else if (in_data) begin
            count    <= count + 14'd1;
            past_fcs <= past_fcs || count == 14'd3;
            at_limit <= count == `RQM_MAX_FRAME - 1;
            crc      <= crc_next;
            delay    <= {rx_byte, delay[31:8]};
            if (push) begin
                lane <= full ? 4'd1 : lane + 4'd1;
                full <= !full && lane == 4'd11;
            end
        end

        if (idle || close)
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
    // The frame's outcome is registered first and sorted into one counter a cycle later.
    reg closed;
    reg closed_runt;
    reg closed_bad;
    reg overflowed;
    reg too_long;

    always @(posedge clk) begin
        closed      <= close && !lost;
        closed_runt <= runt;
        closed_bad  <= bad;
        overflowed  <= !oversize && (lost || (normal && !room));
        too_long    <= oversize;

        if (count_reset) begin
            event_good      <= 1'b0;
            event_fcs_error <= 1'b0;
            event_runt      <= 1'b0;
            event_oversize  <= 1'b0;
            event_overflow  <= 1'b0;
        end else begin
            event_good      <= closed && !closed_runt && !closed_bad;
            event_fcs_error <= closed && !closed_runt && closed_bad;
            event_runt      <= closed && closed_runt;
            event_oversize  <= too_long;
            event_overflow  <= overflowed;
        end
    end

    always @(posedge clk)
        corrected <= link_mismatch || control_mismatch;

endmodule

// RGMII transmit in sys_clk, one byte a cycle, with padding, FCS, gap and PAUSE.
module rqm_mac_tx (
    input             clk,
    input             reset,

    input             in_valid,
    output            in_ready,
    input      [95:0] in_data,
    input             in_start,
    input             in_end,
    input      [3:0]  in_bytes,
    input             in_error,

    input             pause_valid,
    input      [15:0] pause_quanta,
    output            start_ready,
    output            paused,

    output reg [3:0]  txd_rise,
    output reg [3:0]  txd_fall,
    output reg        tx_ctl_rise,
    output reg        tx_ctl_fall,

    output reg        event_transmitted,
    output            corrected
);

    localparam [5:0] MIN_DATA = 6'd60;
    // The gap state lasts one cycle less than the 12-byte gap because the cycle in IDLE
    // that takes the next start word is idle on the wire as well.
    localparam [3:0] GAP_LAST = 4'd10;

    // CONTROL STATE
    // One-hot, so that ready and the next state are a few LUTs from the voters.
    wire       idle;
    wire       preamble;
    wire       data;
    wire       pad;
    wire       fcs;
    wire       gap;
    wire [3:0] step;                     // byte within preamble, FCS or gap
    wire       wanted;                   // words of the current frame still to come
    wire       buffered;
    wire       ready;
    reg        idle_next;
    reg        preamble_next;
    reg        data_next;
    reg        pad_next;
    reg        fcs_next;
    reg        gap_next;
    reg  [3:0] step_next;
    reg        wanted_next;
    reg        buffered_next;
    reg        ready_next;
    wire       control_mismatch;

    rqm_tmr_reg #(.WIDTH(13), .INIT(13'b100000_0000_001)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({idle_next, preamble_next, data_next, pad_next, fcs_next, gap_next, step_next,
            wanted_next, buffered_next, ready_next}),
        .q({idle, preamble, data, pad, fcs, gap, step, wanted, buffered, ready}), .mismatch(control_mismatch)
    );

    // PAUSE TIMER
    // The paused flag is kept beside the count, so start_ready does not wait for a
    // 22-bit zero test. It is set exactly when the next count is not zero.
    wire [21:0] pause_time;
    wire        pause_mismatch;
    wire [21:0] pause_next = pause_valid ? {pause_quanta, 6'd0} :
                             paused ? pause_time - 22'd1 : 22'd0;
    wire        paused_next = pause_valid ? pause_quanta != 16'd0 : |pause_time[21:1];

    rqm_tmr_reg #(.WIDTH(23)) pause_register (
        .clk(clk), .reset(reset), .enable(1'b1), .d({paused_next, pause_next}),
        .q({paused, pause_time}), .mismatch(pause_mismatch)
    );

    // INPUT
    // Ready is registered and worked out for the next cycle from this cycle's state, so it
    // can only be late. A cycle that takes a word is followed by one that does not, a word
    // waits a cycle after the buffer drains, and a start waits one cycle after a pause ends.
    // None of this costs rate, as the buffer is refilled ten cycles before it is due.
    assign in_ready    = !reset && ready;
    assign start_ready = !reset && ready && idle && !wanted;

    wire take        = in_valid && in_ready;
    wire begin_frame = take && idle && !wanted && in_start;
    wire store       = take && (preamble || data);

    // FRAME DATA
    reg [95:0] buffer_data;
    reg [3:0]  buffer_bytes;
    reg [95:0] shift;
    reg [3:0]  remaining;
    reg [5:0]  length;                   // saturates at the padded minimum
    reg [31:0] crc;
    reg        frame_error;

    wire       last_byte   = data && remaining <= 4'd1;
    wire       drain       = (preamble && step == 4'd7) || (last_byte && buffered);
    wire       finish      = last_byte && !buffered;
    wire [5:0] length_next = length == MIN_DATA ? MIN_DATA : length + 6'd1;
    wire       padded      = length_next == MIN_DATA;

    // BYTE SELECTION
    wire [31:0] crc_next;
    wire [7:0]  tx_byte = preamble ? (step == 4'd7 ? 8'hD5 : 8'h55) :
                          data     ? shift[7:0] :
                          fcs      ? (frame_error ? crc[7:0] : ~crc[7:0]) : 8'h00;
    wire        tx_en   = preamble || data || pad || fcs;
    wire        tx_er   = fcs && frame_error;

    rqm_mac_crc crc_update (.crc(crc), .data(shift[7:0] & {8{data}}), .next(crc_next));

    // STATE UPDATE
    // A word that comes too late for its byte ends the frame as an underrun. The frame
    // then leaves with a bad FCS and its remaining words are taken and dropped.
    always @(*) begin
        idle_next     = (idle && !begin_frame) || (gap && step == GAP_LAST);
        preamble_next = begin_frame || (preamble && step != 4'd7);
        data_next     = (preamble && step == 4'd7) || (data && !finish);
        pad_next      = (finish && !wanted && !padded) || (pad && !padded);
        fcs_next      = (finish && (wanted || padded)) || (pad && padded) || (fcs && step != 4'd3);
        gap_next      = (fcs && step == 4'd3) || (gap && step != GAP_LAST);
        step_next     = (idle || data || pad || (fcs && step == 4'd3)) ? 4'd0 : step + 4'd1;
        wanted_next   = take ? (begin_frame || wanted) && !in_end : wanted;
        buffered_next = begin_frame || store || (buffered && !drain);
        ready_next    = !take && ((wanted && (idle || pad || fcs || gap || ((preamble || data) && !buffered))) ||
                                  ((idle || (gap && step == GAP_LAST)) && !paused && !pause_valid));
    end

    // DATA PATH
    always @(posedge clk) begin
        if (begin_frame || store) begin
            buffer_data  <= in_data;
            buffer_bytes <= in_bytes;
        end

        if (drain) begin
            shift     <= buffer_data;
            remaining <= buffer_bytes;
        end else if (data) begin
            shift     <= shift >> 8;
            remaining <= remaining - 4'd1;
        end

        if (begin_frame) begin
            length      <= 6'd0;
            crc         <= 32'hFFFFFFFF;
            frame_error <= in_end && in_error;
        end else begin
            if (data || pad) begin
                length <= length_next;
                crc    <= crc_next;
            end else if (fcs)
                crc <= crc >> 8;

            if ((store && (in_start || (in_end && in_error))) || (finish && wanted))
                frame_error <= 1'b1;
        end
    end

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        txd_rise <= tx_byte[3:0];
        txd_fall <= tx_byte[7:4];
        if (reset) begin
            tx_ctl_rise       <= 1'b0;
            tx_ctl_fall       <= 1'b0;
            event_transmitted <= 1'b0;
        end else begin
            tx_ctl_rise       <= tx_en;
            tx_ctl_fall       <= tx_en ^ tx_er;
            event_transmitted <= fcs && step == 4'd3 && !frame_error;
        end
    end

    assign corrected = control_mismatch || pause_mismatch;

endmodule

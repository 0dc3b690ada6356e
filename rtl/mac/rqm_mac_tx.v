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
    output reg        corrected = 1'b0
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
    wire       arrived;                  // a word was taken into the buffer last cycle
    wire       word_start;
    wire       word_end;
    wire       pause_pending;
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

    wire take = in_valid && in_ready;

    rqm_tmr_reg #(.WIDTH(17), .INIT(17'b100000_0000_001_0000)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({idle_next, preamble_next, data_next, pad_next, fcs_next, gap_next, step_next,
            wanted_next, buffered_next, ready_next, take, take ? in_start : word_start,
            take ? in_end : word_end, pause_valid}),
        .q({idle, preamble, data, pad, fcs, gap, step, wanted, buffered, ready, arrived, word_start,
            word_end, pause_pending}),
        .mismatch(control_mismatch)
    );

    // PAUSE TIMER
    // The paused flag is kept beside the count, so start_ready does not wait for a
    // 22-bit zero test. It is set exactly when the next count is not zero.
    reg  [15:0] quanta;
    wire [21:0] pause_time;
    wire        pause_mismatch;
    wire [21:0] pause_next = pause_pending ? {quanta, 6'd0} :
                             paused ? pause_time - 22'd1 : 22'd0;
    wire        paused_next = pause_pending ? quanta != 16'd0 : |pause_time[21:1];

    always @(posedge clk)
        quanta <= pause_quanta;

    rqm_tmr_reg #(.WIDTH(23)) pause_register (
        .clk(clk), .reset(reset), .enable(1'b1), .d({paused_next, pause_next}),
        .q({paused, pause_time}), .mismatch(pause_mismatch)
    );

    // INPUT
    // The framer's word goes straight into the buffer, and the state machine sees it one
    // cycle later through arrived, so no framer signal reaches past the input registers.
    // Ready is registered and low for the two cycles after a take, which is the room the
    // single buffer needs. A start word is sent from the cycle it arrives in, so the start
    // keeps its latency to the pin.
    assign in_ready    = !reset && ready;
    assign start_ready = !reset && ready && idle && !wanted;

    wire begin_frame = arrived && idle && !wanted && word_start;
    wire store       = arrived && (preamble || data);

    // FRAME DATA
    reg [95:0] buffer_data;
    reg [3:0]  buffer_bytes;
    reg        buffer_error;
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
    wire [7:0]  tx_byte = preamble    ? (step == 4'd7 ? 8'hD5 : 8'h55) :
                          begin_frame ? 8'h55 :
                          data        ? shift[7:0] :
                          fcs         ? (frame_error ? crc[7:0] : ~crc[7:0]) : 8'h00;
    wire        tx_en   = begin_frame || preamble || data || pad || fcs;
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
        step_next     = (idle || data || pad || (fcs && step == 4'd3)) ? {3'd0, begin_frame} : step + 4'd1;
        wanted_next   = arrived ? (begin_frame || wanted) && !word_end : wanted;
        buffered_next = begin_frame || store || (buffered && !drain);
        ready_next    = !take && !arrived &&
                        ((wanted && (idle || pad || fcs || gap || ((preamble || data) && !buffered))) ||
                         ((idle || (gap && step == GAP_LAST)) && !paused && !pause_pending));
    end

    // DATA PATH
    always @(posedge clk) begin
        if (take) begin
            buffer_data  <= in_data;
            buffer_bytes <= in_bytes;
            buffer_error <= in_error;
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
            frame_error <= word_end && buffer_error;
        end else begin
            if (data || pad) begin
                length <= length_next;
                crc    <= crc_next;
            end else if (fcs)
                crc <= crc >> 8;

            if ((store && (word_start || (word_end && buffer_error))) || (finish && wanted))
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

    always @(posedge clk)
        corrected <= control_mismatch || pause_mismatch;

endmodule

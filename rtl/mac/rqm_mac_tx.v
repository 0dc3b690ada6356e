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

    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam DATA     = 3'd2;
    localparam PAD      = 3'd3;
    localparam FCS      = 3'd4;
    localparam GAP      = 3'd5;

    localparam [5:0] MIN_DATA  = 6'd60;
    // The gap state lasts one cycle less than the 12-byte gap because the cycle in IDLE
    // that takes the next start word is idle on the wire as well.
    localparam [3:0] GAP_LAST  = 4'd10;

    // CONTROL STATE
    wire [2:0] state;
    wire [3:0] step;                     // byte within preamble, FCS or gap
    wire       wanted;                   // words of the current frame still to come
    wire       buffered;
    reg  [2:0] state_next;
    reg  [3:0] step_next;
    reg        wanted_next;
    reg        buffered_next;
    wire       control_mismatch;

    rqm_tmr_reg #(.WIDTH(9)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({state_next, step_next, wanted_next, buffered_next}),
        .q({state, step, wanted, buffered}), .mismatch(control_mismatch)
    );

    // PAUSE TIMER
    wire [21:0] pause_time;
    wire        pause_mismatch;
    wire [21:0] pause_next = pause_valid ? {pause_quanta, 6'd0} :
                             paused ? pause_time - 22'd1 : 22'd0;

    rqm_tmr_reg #(.WIDTH(22)) pause_register (
        .clk(clk), .reset(reset), .enable(1'b1), .d(pause_next),
        .q(pause_time), .mismatch(pause_mismatch)
    );

    assign paused = pause_time != 22'd0;

    // INPUT
    assign start_ready = !reset && state == IDLE && !wanted && !paused;

    assign in_ready = !reset && (state == IDLE     ? wanted || start_ready :
                                 state == PREAMBLE ? wanted && !buffered :
                                 state == DATA     ? wanted && !buffered : wanted);

    wire take  = in_valid && in_ready;
    wire begin_frame = take && state == IDLE && !wanted && in_start;
    wire store = take && (state == PREAMBLE || state == DATA);

    // FRAME DATA
    reg [95:0] buffer_data;
    reg [3:0]  buffer_bytes;
    reg [95:0] shift;
    reg [3:0]  remaining;
    reg [5:0]  length;                   // saturates at the padded minimum
    reg [31:0] crc;
    reg        frame_error;

    wire word_done = remaining <= 4'd1;
    wire bypass    = store && state == DATA && word_done;         // straight into the shift register
    wire underrun  = state == DATA && word_done && !buffered && !store && wanted;
    wire [5:0] length_next = length == MIN_DATA ? MIN_DATA : length + 6'd1;

    // BYTE SELECTION
    reg  [7:0] tx_byte;
    reg        tx_en;
    reg        tx_er;

    always @(*) begin
        tx_byte = 8'h00;
        tx_en   = 1'b0;
        tx_er   = 1'b0;
        case (state)
            PREAMBLE: begin
                tx_byte = step == 4'd7 ? 8'hD5 : 8'h55;
                tx_en   = 1'b1;
            end
            DATA: begin
                tx_byte = shift[7:0];
                tx_en   = 1'b1;
            end
            PAD:
                tx_en   = 1'b1;
            FCS: begin
                tx_byte = frame_error ? crc[7:0] : ~crc[7:0];
                tx_en   = 1'b1;
                tx_er   = frame_error;
            end
            default: ;
        endcase
    end

    wire [31:0] crc_next;

    rqm_mac_crc crc_update (.crc(crc), .data(tx_byte), .next(crc_next));

    // STATE UPDATE
    always @(*) begin
        state_next    = state;
        step_next     = step;
        wanted_next   = wanted;
        buffered_next = buffered;

        if (take)
            wanted_next = begin_frame ? !in_end : wanted && !in_end;

        case (state)
            IDLE:
                if (begin_frame) begin
                    state_next    = PREAMBLE;
                    step_next     = 4'd0;
                    buffered_next = 1'b1;
                end
            PREAMBLE: begin
                step_next = step + 4'd1;
                if (step == 4'd7) begin
                    state_next    = DATA;
                    buffered_next = 1'b0;
                end
            end
            DATA:
                if (word_done) begin
                    if (buffered)
                        buffered_next = 1'b0;
                    else if (!bypass) begin
                        state_next = wanted || length_next == MIN_DATA ? FCS : PAD;
                        step_next  = 4'd0;
                    end
                end else if (store)
                    buffered_next = 1'b1;
            PAD:
                if (length_next == MIN_DATA) begin
                    state_next = FCS;
                    step_next  = 4'd0;
                end
            FCS: begin
                step_next = step + 4'd1;
                if (step == 4'd3) begin
                    state_next = GAP;
                    step_next  = 4'd0;
                end
            end
            GAP: begin
                step_next = step + 4'd1;
                if (step == GAP_LAST)
                    state_next = IDLE;
            end
            default:
                state_next = IDLE;
        endcase
    end

    // DATA PATH
    always @(posedge clk) begin
        if (begin_frame || (store && !bypass)) begin
            buffer_data  <= in_data;
            buffer_bytes <= in_bytes;
        end

        if (state == PREAMBLE || (state == DATA && word_done)) begin
            if (buffered) begin
                shift     <= buffer_data;
                remaining <= buffer_bytes;
            end else if (bypass) begin
                shift     <= in_data;
                remaining <= in_bytes;
            end
        end else if (state == DATA) begin
            shift     <= shift >> 8;
            remaining <= remaining - 4'd1;
        end

        if (begin_frame) begin
            length      <= 6'd0;
            crc         <= 32'hFFFFFFFF;
            frame_error <= in_end && in_error;
        end else begin
            if (state == DATA || state == PAD) begin
                length <= length_next;
                crc    <= crc_next;
            end else if (state == FCS)
                crc <= crc >> 8;

            if (store && (in_start || (in_end && in_error)))
                frame_error <= 1'b1;
            else if (underrun)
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
            event_transmitted <= state == FCS && step == 4'd3 && !frame_error;
        end
    end

    assign corrected = control_mismatch || pause_mismatch;

endmodule

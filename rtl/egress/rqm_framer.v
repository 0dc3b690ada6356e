// Framer, checks each frame's deadline before it starts and hands its words to the MAC.
module rqm_framer (
    input         clk,
    input         reset,
    input         egress_enable,
    input  [31:0] time_now,

    input         info_valid,
    output        info_ready,
    input  [31:0] info_latest_start,
    input  [13:0] info_length,
    input         info_bad,

    input         data_valid,
    output        data_ready,
    input  [32:0] data_entry,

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

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] SETTLE = 3'd1;
    localparam [2:0] WAIT   = 3'd2;
    localparam [2:0] SEND   = 3'd3;
    localparam [2:0] DROP   = 3'd4;

    // CONTROL STATE
    wire [2:0]  state;
    wire [13:0] remaining;               // frame bytes not yet taken from the FIFO
    wire        pending;                 // remaining is not zero
    wire        ready;                   // an entry can be taken from the FIFO
    wire        in_time;
    wire        enabled;                 // egress_enable, registered at the input
    wire [1:0]  lane;
    wire        word_full;
    wire        word_last;
    wire [3:0]  word_bytes;
    wire        out_valid;
    wire        out_start;
    wire        out_end;
    wire [3:0]  out_bytes;
    wire        out_error;
    wire        start_pending;           // the first word waits in the output register
    wire        sent_pulse;
    wire        expired_pulse;
    wire        uncorrectable_pulse;

    reg  [2:0]  state_next;
    reg  [13:0] remaining_next;
    reg         pending_next;
    reg  [1:0]  lane_next;
    reg         word_full_next;
    reg         word_last_next;
    reg  [3:0]  word_bytes_next;
    reg         out_valid_next;
    reg         out_start_next;
    reg         out_end_next;
    reg  [3:0]  out_bytes_next;
    reg         out_error_next;
    reg         start_pending_next;
    reg         sent_next;
    reg         expired_next;
    reg         uncorrectable_next;
    wire        ready_next;

    wire late = $signed(info_latest_start - time_now) < 32'sd0;

    rqm_tmr_reg #(.WIDTH(41)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({state_next, remaining_next, pending_next, ready_next, !late, egress_enable, lane_next, word_full_next, word_last_next,
            word_bytes_next, out_valid_next, out_start_next, out_end_next,
            out_bytes_next, out_error_next, start_pending_next, sent_next, expired_next,
            uncorrectable_next}),
        .q({state, remaining, pending, ready, in_time, enabled, lane, word_full, word_last,
            word_bytes, out_valid, out_start, out_end,
            out_bytes, out_error, start_pending, sent_pulse, expired_pulse,
            uncorrectable_pulse}),
        .mismatch(voter_mismatch)
    );

    // FRAME DATA
    // The error mark comes straight from the EBR, which is slow, so it is kept with the
    // frame data rather than in the voted registers.
    reg [95:0] word_data;
    reg        word_error;
    reg [95:0] out_data;

    // FIFO SIDE
    // Ready is decided a cycle ahead from the next state, which keeps the framer's logic
    // out of the FIFO's read path.
    assign data_ready = !reset && ready;

    wire take           = data_valid && data_ready;
    wire word_complete  = take && lane == 2'd2;
    wire last_word      = remaining[13:4] == 10'd0 && (remaining[3:2] != 2'b11 || remaining[1:0] == 2'b00);

    // MAC SIDE
    // The start word is offered from registers alone and may wait for the MAC's ready. It is
    // withdrawn in the cycle in which the frame is found late, so a start still follows an
    // in-time check of the cycle before. The MAC holds ready low while paused.
    wire start_offer = start_pending && state == WAIT && in_time && !info_bad && enabled;
    wire start       = start_offer && tx_ready;
    wire transfer    = (out_valid || start_offer) && tx_ready;
    wire move_first  = (state == SETTLE || state == WAIT) && word_full && !start_pending && !out_valid;
    wire move        = state == SEND && word_full && (!out_valid || tx_ready);
    // A discard waits while an error end is still in the output register, so that the
    // two uncorrectable counts never fall into one pulse.
    wire discard     = state == WAIT && (info_bad || !in_time) && !(out_valid && out_error);

    assign info_ready = !reset && (start || discard);

    // STATE UPDATE
    always @(*) begin
        state_next         = state;
        remaining_next     = remaining;
        pending_next       = pending;
        lane_next          = lane;
        word_full_next     = word_full;
        word_last_next     = word_last;
        word_bytes_next    = word_bytes;
        out_valid_next     = out_valid && !tx_ready;
        out_start_next     = out_start;
        out_end_next       = out_end;
        out_bytes_next     = out_bytes;
        out_error_next     = out_error;
        start_pending_next = start_pending && !start;
        sent_next          = transfer && out_end && !out_error;
        expired_next       = discard && !info_bad;
        uncorrectable_next = (transfer && out_end && out_error) || (discard && info_bad);

        // word assembly
        if (take)
            lane_next = lane == 2'd2 ? 2'd0 : lane + 2'd1;
        if (word_complete) begin
            remaining_next = last_word ? 14'd0 : remaining - 14'd12;
            pending_next   = !last_word;
            if (state != DROP) begin
                word_full_next  = 1'b1;
                word_last_next  = last_word;
                word_bytes_next = last_word ? remaining[3:0] : 4'd12;
            end
        end

        // first word into the output register, held there until the start
        if (move_first) begin
            word_full_next     = 1'b0;
            start_pending_next = 1'b1;
            out_start_next     = 1'b1;
            out_end_next       = word_last;
            out_bytes_next     = word_bytes;
            out_error_next     = word_error;
        end

        // later words, a damaged one ending the frame with error
        if (move) begin
            word_full_next = 1'b0;
            out_valid_next = 1'b1;
            out_start_next = 1'b0;
            out_end_next   = word_last || word_error;
            out_bytes_next = word_bytes;
            out_error_next = word_error;
        end

        case (state)
            IDLE:
                if (info_valid) begin
                    remaining_next = info_length;
                    pending_next   = info_length != 14'd0;
                    state_next     = SETTLE;
                end
            SETTLE:
                state_next = WAIT;
            WAIT:
                if (discard) begin
                    start_pending_next = 1'b0;
                    word_full_next     = 1'b0;
                    state_next         = DROP;
                end else if (start)
                    state_next = SEND;
            SEND:
                if (move && word_error && !word_last)
                    state_next = DROP;
                else if (!pending && !word_full)
                    state_next = IDLE;
            DROP:
                if (!pending)
                    state_next = IDLE;
            default:
                state_next = IDLE;
        endcase
    end

    assign ready_next = pending_next && (state_next == DROP ||
                        ((state_next == SETTLE || state_next == WAIT || state_next == SEND) && !word_full_next));

    // DATA PATH
    always @(posedge clk) begin
        if (take)
            word_error <= (lane != 2'd0 && word_error) || data_entry[32];
        if (take)
            case (lane)
                2'd0:    word_data[31:0]  <= data_entry[31:0];
                2'd1:    word_data[63:32] <= data_entry[31:0];
                default: word_data[95:64] <= data_entry[31:0];
            endcase
        if (move_first || move)
            out_data <= word_data;
    end

    assign tx_valid = !reset && (out_valid || start_offer);
    assign tx_data  = out_data;
    assign tx_start = out_start;
    assign tx_end   = out_end;
    assign tx_bytes = out_bytes;
    assign tx_error = out_error;

    assign frame_sent          = sent_pulse;
    assign frame_expired       = expired_pulse;
    assign frame_uncorrectable = uncorrectable_pulse;

endmodule

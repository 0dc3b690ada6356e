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
    input         info_empty,            // info_length is zero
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

    // One-hot, so that each state test is a voter and no decode.
    localparam [4:0] IDLE   = 5'b00001;
    localparam [4:0] SETTLE = 5'b00010;
    localparam [4:0] WAIT   = 5'b00100;
    localparam [4:0] SEND   = 5'b01000;
    localparam [4:0] DROP   = 5'b10000;

    // CONTROL STATE
    wire [4:0]  state;
    wire [13:0] remaining;               // frame bytes not yet taken from the FIFO
    wire        pending;                 // remaining is not zero
    wire        ready;                   // an entry can be taken from the FIFO
    wire        in_time;
    wire        bad;                     // info_bad of the cycle before
    wire        offer;                   // start word waiting in WAIT, output enabled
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

    reg  [4:0]  state_next;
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
    reg         offer_next;
    reg         sent_next;
    reg         expired_next;
    reg         uncorrectable_next;
    wire        ready_next;

    // The carry of the subtraction is left out, which takes the last crossing of the
    // reader's margin here at no cost: late while latest_start - 1 - time_now < 0. The
    // time check and the bad flag are registered, and SETTLE gives them the cycle in which
    // they take up a newly loaded frame.
    wire late = $signed(info_latest_start + ~time_now) < 32'sd0;

    wire [1:0] mismatch;

    rqm_tmr_reg #(.WIDTH(5), .INIT(IDLE)) state_register (
        .clk(clk), .reset(reset), .enable(1'b1), .d(state_next), .q(state), .mismatch(mismatch[0])
    );

    wire in_idle   = state[0];
    wire in_settle = state[1];
    wire in_wait   = state[2];
    wire in_send   = state[3];
    wire in_drop   = state[4];

    rqm_tmr_reg #(.WIDTH(39)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({remaining_next, pending_next, ready_next, !late, info_bad, offer_next, lane_next, word_full_next, word_last_next,
            word_bytes_next, out_valid_next, out_start_next, out_end_next,
            out_bytes_next, out_error_next, start_pending_next, sent_next, expired_next,
            uncorrectable_next}),
        .q({remaining, pending, ready, in_time, bad, offer, lane, word_full, word_last,
            word_bytes, out_valid, out_start, out_end,
            out_bytes, out_error, start_pending, sent_pulse, expired_pulse,
            uncorrectable_pulse}),
        .mismatch(mismatch[1])
    );

    assign voter_mismatch = |mismatch;

    // FRAME DATA
    // The error mark comes straight from the EBR, which is slow, so it is kept with the
    // frame data rather than in the voted registers.
    reg [95:0] word_data;
    reg        word_error;
    reg [95:0] out_data;

    // FIFO SIDE
    // Ready is decided a cycle ahead from the next state, which keeps the framer's logic
    // out of the FIFO's read path. The handshake is not gated by reset, which the FIFO's
    // load and every register here apply anyway.
    assign data_ready = ready;

    wire take           = data_valid && data_ready;
    wire word_complete  = take && lane == 2'd2;
    wire last_word      = remaining[13:4] == 10'd0 && (remaining[3:2] != 2'b11 || remaining[1:0] == 2'b00);

    // MAC SIDE
    // The start word is offered from registers alone and may wait for the MAC's ready. It is
    // withdrawn in the cycle in which the frame is found late, so a start still follows an
    // in-time check of the cycle before. The MAC holds ready low while paused.
    wire start_offer = offer && in_time && !bad;
    wire start       = start_offer && tx_ready;
    wire transfer    = (out_valid || start_offer) && tx_ready;
    wire move_first  = (in_settle || in_wait) && word_full && !start_pending && !out_valid;
    wire move        = in_send && word_full && (!out_valid || tx_ready);
    // A discard waits while an error end is still in the output register, so that the
    // two uncorrectable counts never fall into one pulse.
    wire discard     = in_wait && (bad || !in_time) && !(out_valid && out_error);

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
        offer_next         = (in_settle || (in_wait && !start && !discard)) &&
                             (start_pending || move_first) && egress_enable;
        sent_next          = transfer && out_end && !out_error;
        expired_next       = discard && !bad;
        uncorrectable_next = (transfer && out_end && out_error) || (discard && bad);

        // word assembly
        if (take)
            lane_next = lane == 2'd2 ? 2'd0 : lane + 2'd1;
        if (word_complete) begin
            remaining_next = last_word ? 14'd0 : remaining - 14'd12;
            pending_next   = !last_word;
            if (!in_drop) begin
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

        if (in_idle) begin
            if (info_valid) begin
                remaining_next = info_length;
                pending_next   = !info_empty;
                state_next     = SETTLE;
            end
        end else if (in_settle)
            state_next = WAIT;
        else if (in_wait) begin
            if (discard) begin
                start_pending_next = 1'b0;
                word_full_next     = 1'b0;
                state_next         = DROP;
            end else if (start)
                state_next = SEND;
        end else if (in_send) begin
            if (move && word_error && !word_last)
                state_next = DROP;
            else if (!pending && !word_full)
                state_next = IDLE;
        end else if (in_drop) begin
            if (!pending)
                state_next = IDLE;
        end else
            state_next = IDLE;
    end

    // Pending bytes imply a state other than IDLE, and the word flag is never set in DROP,
    // so ready needs neither the next state nor the drop case.
    assign ready_next = pending_next && !word_full_next;

    // DATA PATH
    // The data registers load whenever they hold nothing that is still wanted, rather than
    // on the takes and moves. A lane is loaded again at its take, and no lane is taken
    // while a complete word waits. Their enables then do not wait for the handshakes, and
    // the placer keeps the take and move logic beside the control register.
    wire out_free  = (!out_valid && !start_pending) || (out_valid && tx_ready);
    wire lane_free = !word_full;

    always @(posedge clk) begin
        if (take)
            word_error <= (lane != 2'd0 && word_error) || data_entry[32];
        if (lane_free)
            case (lane)
                2'd0:    word_data[31:0]  <= data_entry[31:0];
                2'd1:    word_data[63:32] <= data_entry[31:0];
                default: word_data[95:64] <= data_entry[31:0];
            endcase
        if (out_free)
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

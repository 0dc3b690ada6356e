// Egress reader, moves each dequeued frame from the cell buffer into the transmit FIFO.
`include "rqm_defs.vh"

module rqm_egress_reader #(
    parameter START_WORDS = 128,         // words of a long frame written before the framer may start it
    parameter TX_LATENCY  = 3,           // sys_clk cycles from a start word's transfer to its first preamble byte at the pin
    parameter TIME_LAG    = 7            // sys_clk cycles by which time_now trails T in qm_clk
) (
    input         clk,
    input         reset,

    input         list_valid,
    output        list_ready,
    input  [15:0] list_data,             // {last, first, cell[13:0]}, decoded
    input         list_error_corrected,
    input         list_error_uncorrectable,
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

    output        fifo_write,
    output [32:0] fifo_write_entry,      // {error, four bytes}
    input         fifo_space,            // at least 32 lanes free

    output        info_valid,
    input         info_ready,
    output [31:0] info_latest_start,
    output [13:0] info_length,
    output        info_empty,            // info_length is zero, from its own register
    output        info_bad,

    output        free_valid,
    input         free_ready,
    output [39:0] free_request,          // {check[6:0], cells, tail, head}
    output        frame_done,

    output        voter_mismatch
);

    localparam [2:0] IDLE            = 3'd0;
    localparam [2:0] DESCRIPTOR      = 3'd1;
    localparam [2:0] DESCRIPTOR_WAIT = 3'd2;
    localparam [2:0] DATA            = 3'd3;
    localparam [2:0] NEXT_CELL       = 3'd4;
    localparam [2:0] FLUSH           = 3'd5;
    localparam [2:0] FREE            = 3'd6;

    localparam [13:0] MIN_LENGTH = `RQM_MIN_FRAME - 4;
    localparam [13:0] MAX_LENGTH = `RQM_MAX_FRAME - 4;
    localparam [7:0]  START_MARK = START_WORDS;
    localparam [7:0]  START_LAST = START_WORDS - 1;

    // Crossings of 24.95 ns taken by the check cycle, the time lag, the transmit latency
    // and the 12 bytes of preamble and FCS, in cycles of the slow sys_clk (8.0008 ns),
    // plus one for the crossing under way and one for the rounding of 657 L / 2048.
    localparam integer MARGIN = ((TX_LATENCY + TIME_LAG + 1 + 12) * 80008 + 249499) / 249500 + 2;

    // The margin is applied as 8 crossings per unit of MARGIN_EIGHTS before the shift by
    // 7, one more in the subtraction and one in the framer's compare, which keeps every
    // step a two-input add. A margin that is not 8 k + 2 is rounded up.
    localparam integer MARGIN_EIGHTS = (MARGIN + 5) / 8;

    // CONTROL STATE
    wire [2:0]  state;
    wire [13:0] head;
    wire [13:0] current_cell;            // the tail once the chain has ended
    wire [4:0]  cells;
    wire        chain_end;
    wire [4:0]  word;
    wire        word_end;                // word is 31
    wire [13:0] issue_bytes;             // frame bytes not yet requested, wraps after the last
    wire        last_issue;              // issue_bytes is 12 or less
    wire        request;
    wire [1:0]  holdoff;
    wire [3:0]  outstanding;             // reads granted, data not yet returned
    wire        descriptor_pending;      // one of them is a descriptor
    wire        expect_return;           // outstanding is not zero
    wire        expect_descriptor;       // the next return is the descriptor
    wire        expect_last;             // one data read of the frame outstanding
    wire        head_bad;
    wire        filling;                 // frame information not yet written to the store
    wire [31:0] latest_start;
    wire [18:0] duration;
    wire [2:0]  calculation;             // step of the latest start, 0 when done
    wire [13:0] length;
    wire        length_zero;
    wire        frame_bad;
    wire [7:0]  words_in;
    wire [1:0]  lanes;                   // lanes of the held word still to write
    wire        free_offer;              // free_request holds this frame's request
    wire        store_ready;             // the frame information is final
    wire        store_write;
    wire [4:0]  write_pointer;
    wire [4:0]  read_pointer;
    wire        stored_some;             // an entry written at least a cycle ago and not yet taken
    wire [4:0]  frames;                  // head entry taken, information not yet taken by the framer
    wire        frames_full;             // frames is 16
    wire        info_taken;              // info_take of the cycle before
    wire        done_pulse;
    wire        corrected_pulse;
    wire        uncorrectable_pulse;

    reg  [2:0]  state_next;
    reg  [13:0] head_next;
    reg  [13:0] current_cell_next;
    reg  [4:0]  cells_next;
    reg         chain_end_next;
    reg  [4:0]  word_next;
    reg         word_end_next;
    reg  [13:0] issue_bytes_next;
    reg         last_issue_next;
    reg         request_next;
    reg  [1:0]  holdoff_next;
    reg  [3:0]  outstanding_next;
    reg         descriptor_pending_next;
    wire [3:0]  data_outstanding_next = outstanding_next - {3'd0, descriptor_pending_next};
    reg         head_bad_next;
    reg         filling_next;
    reg  [31:0] latest_start_next;
    reg  [18:0] duration_next;
    reg  [2:0]  calculation_next;
    reg  [13:0] length_next;
    reg         length_zero_next;
    reg         frame_bad_next;
    reg  [7:0]  words_in_next;
    reg  [1:0]  lanes_next;
    reg         free_offer_next;
    reg         store_ready_next;
    reg  [4:0]  write_pointer_next;
    reg  [4:0]  read_pointer_next;
    reg         stored_some_next;
    reg  [4:0]  frames_next;
    reg         frames_full_next;
    reg         info_taken_next;
    reg         done_next;
    reg         corrected_next;
    reg         uncorrectable_next;

    wire control_mismatch;

    rqm_tmr_reg #(.WIDTH(175)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({state_next, head_next, current_cell_next, cells_next, chain_end_next, word_next, word_end_next,
            issue_bytes_next, last_issue_next, request_next, holdoff_next, outstanding_next, descriptor_pending_next,
            outstanding_next != 4'd0, descriptor_pending_next && outstanding_next == 4'd1,
            data_outstanding_next == 4'd1,
            head_bad_next, filling_next, latest_start_next, duration_next, calculation_next,
            length_next, length_zero_next, frame_bad_next, words_in_next, lanes_next, free_offer_next,
            store_ready_next, store_ready, write_pointer_next, read_pointer_next, stored_some_next, frames_next, frames_full_next,
            info_taken_next,
            done_next, corrected_next, uncorrectable_next}),
        .q({state, head, current_cell, cells, chain_end, word, word_end,
            issue_bytes, last_issue, request, holdoff, outstanding, descriptor_pending,
            expect_return, expect_descriptor,
            expect_last,
            head_bad, filling, latest_start, duration, calculation,
            length, length_zero, frame_bad, words_in, lanes, free_offer,
            store_ready, store_write, write_pointer, read_pointer, stored_some, frames, frames_full,
            info_taken,
            done_pulse, corrected_pulse, uncorrectable_pulse}),
        .mismatch(control_mismatch)
    );

    wire free_taken = free_offer && free_ready;

    // CELL LIST ENTRY
    wire [13:0] list_cell  = list_data[`LIST_CELL];
    wire        list_first = list_data[`LIST_FIRST];
    wire        list_last  = list_data[`LIST_LAST];

    // SRAM REQUESTS
    // The three lanes of a returned word go into the FIFO in the next three cycles, so a
    // request waits two cycles after each grant and read data never comes faster than that.
    // At most eight reads are in flight, and 32 free entries cover them and a held word.
    // A request rises the cycle after its state is entered, which keeps the next-state
    // logic out of the request flop.
    wire room = fifo_space && !outstanding[3];

    assign sram_request    = !reset && request;
    assign sram_address    = {current_cell, word};
    assign sram_write      = 1'b0;
    assign sram_write_data = 96'd0;

    // Data returns in request order and the descriptor is the last read before its
    // frame's data, so a return is the descriptor exactly when it is the only read left.
    wire grant             = sram_request && sram_grant;
    wire read_return       = !reset && sram_read_valid && expect_return;
    wire descriptor_return = read_return && expect_descriptor;
    wire data_return       = read_return && !expect_descriptor;
    wire issuing           = state == DATA || state == NEXT_CELL;
    wire last_return       = data_return && !issuing && expect_last;

    // DESCRIPTOR
    wire [13:0] descriptor_length = sram_read_data[`DESC_LENGTH];
    wire        descriptor_bad    = sram_read_uncorrectable || head_bad ||
                                    descriptor_length < MIN_LENGTH || descriptor_length > MAX_LENGTH;
    wire [13:0] frame_length      = descriptor_bad ? 14'd0 : descriptor_length;

    // ISSUE SIDE
    // The last word is known a request ahead, from a bit test that stays out of a carry chain.
    wire issue_within_24 = issue_bytes[13:5] == 9'd0 && (issue_bytes[4:3] != 2'b11 || issue_bytes[2:0] == 3'b000);

    // The reader wants an entry in IDLE while fewer than 16 frames are held, in NEXT_CELL
    // before the chain has ended and in FLUSH. That is kept in its own register, worked
    // out from the next state, so that a take is one gate behind the voters.
    wire list_wanted;
    wire wanted_mismatch;
    wire list_take = list_valid && list_wanted;
    reg  chain_error;                    // the chain ended before the frame's words

    always @(*) begin
        state_next        = state;
        head_next         = head;
        current_cell_next = current_cell;
        cells_next        = cells;
        chain_end_next    = chain_end;
        head_bad_next     = head_bad;
        done_next         = 1'b0;
        chain_error       = 1'b0;

        case (state)
            IDLE:
                if (list_take) begin
                    head_next     = list_cell;
                    head_bad_next = list_error_uncorrectable || !list_first;
                    state_next    = DESCRIPTOR;
                end
            DESCRIPTOR:
                if (grant)
                    state_next = DESCRIPTOR_WAIT;
            DESCRIPTOR_WAIT:
                if (descriptor_return) begin
                    if (frame_length != 14'd0)
                        state_next = DATA;
                    else
                        state_next = chain_end ? FREE : FLUSH;
                end
            DATA:
                if (grant) begin
                    if (last_issue)
                        state_next = chain_end ? FREE : FLUSH;
                    else if (word_end)
                        state_next = NEXT_CELL;
                end
            NEXT_CELL:
                // Past the end of the chain the tail cell is read again, which is harmless
                // because the frame is still ours, so the FIFO gets every word it expects.
                if (chain_end) begin
                    chain_error = 1'b1;
                    state_next  = DATA;
                end else if (list_take)
                    state_next = DATA;
            FLUSH:
                if (list_take && list_last)
                    state_next = FREE;
            FREE:
                if (free_taken) begin
                    done_next  = 1'b1;
                    state_next = IDLE;
                end
            default:
                state_next = IDLE;
        endcase

        // A take happens only in IDLE, NEXT_CELL and FLUSH, so the cell fields follow it
        // without a state decode.
        if (list_take) begin
            current_cell_next = list_cell;
            cells_next        = state == IDLE ? 5'd1 : cells + 5'd1;
            chain_end_next    = list_last;
        end
    end

    wire cell_error = list_take && state == NEXT_CELL && list_error_uncorrectable;

    // Word and byte counts follow their events without regard to the state, which keeps
    // the state decode out of their paths. The descriptor's own grant steps them as well,
    // which is harmless because its return loads them again.
    always @(*) begin
        if (state == IDLE || state == NEXT_CELL) begin
            word_next     = 5'd0;
            word_end_next = 1'b0;
        end else if (descriptor_return) begin
            word_next     = 5'd1;
            word_end_next = 1'b0;
        end else if (grant) begin
            word_next     = word + 5'd1;
            word_end_next = word == 5'd30;
        end else begin
            word_next     = word;
            word_end_next = word_end;
        end

        if (descriptor_return) begin
            issue_bytes_next = frame_length;
            last_issue_next  = 1'b0;
        end else if (grant) begin
            issue_bytes_next = issue_bytes - 14'd12;
            last_issue_next  = issue_within_24;
        end else begin
            issue_bytes_next = issue_bytes;
            last_issue_next  = last_issue;
        end
    end

    // RETURN SIDE
    // The latest start is the deadline less the margin and floor(657 L / 2048) crossings,
    // which is just above the 0.320673 crossings that a byte takes at the slow sys_clk.
    // 657 L / 2048 is (41 L + floor(L / 16)) / 128 with one floor. It takes four steps of
    // one adder each, so that the deadline is taken from the read word with no arithmetic.
    wire [18:0] five_length = {3'd0, length, 2'd0} + {5'd0, length};
    wire [18:0] product     = {duration[15:0], 3'd0} + {5'd0, length};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] fine_sum    = duration + {MARGIN_EIGHTS[8:0], length[13:4]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire word_error = sram_read_uncorrectable || frame_bad || chain_error || cell_error;
    wire info_take  = info_valid && info_ready;

    always @(*) begin
        filling_next      = filling;
        store_ready_next  = 1'b0;
        latest_start_next = latest_start;
        duration_next     = duration;
        calculation_next  = calculation;
        length_next       = length;
        length_zero_next  = length_zero;
        frame_bad_next    = frame_bad || chain_error || cell_error;
        words_in_next     = words_in;

        if (descriptor_return) begin
            filling_next      = !descriptor_bad;
            store_ready_next  = descriptor_bad;
            latest_start_next = sram_read_data[`DESC_DEADLINE];
            calculation_next  = 3'd1;
            length_next       = frame_length;
            length_zero_next  = descriptor_bad;
            frame_bad_next    = descriptor_bad;
            words_in_next     = 8'd0;
        end else if (data_return) begin
            frame_bad_next = word_error;
            if (words_in != START_MARK)
                words_in_next = words_in + 8'd1;
            if (filling && (last_return || words_in == START_LAST)) begin
                filling_next     = 1'b0;
                store_ready_next = 1'b1;
            end
        end

        case (calculation)
            3'd1: begin
                duration_next    = five_length;
                calculation_next = 3'd2;
            end
            3'd2: begin
                duration_next    = product;
                calculation_next = 3'd3;
            end
            3'd3: begin
                duration_next    = {7'd0, fine_sum[18:7]};
                calculation_next = 3'd4;
            end
            3'd4: begin
                // latest_start - duration - 1
                latest_start_next = latest_start + ~{13'd0, duration};
                calculation_next  = 3'd0;
            end
            default: ;
        endcase
    end

    // COUNTS
    always @(*) begin
        holdoff_next            = grant ? 2'd2 : holdoff == 2'd0 ? 2'd0 : holdoff - 2'd1;
        request_next            = request ? !grant :
                                  holdoff_next == 2'd0 && (state == DESCRIPTOR || (state == DATA && room));
        outstanding_next        = outstanding + {3'd0, grant} - {3'd0, read_return};
        descriptor_pending_next = (descriptor_pending && !descriptor_return) || (grant && state == DESCRIPTOR);
        lanes_next              = data_return ? 2'd3 : lanes == 2'd0 ? 2'd0 : lanes - 2'd1;
        free_offer_next         = state == FREE && !free_taken;
        corrected_next          = list_take && list_error_corrected;
        uncorrectable_next      = list_take && list_error_uncorrectable;
    end

    // FRAME STORE
    // A frame is held from the take of its head entry until the cycle after the framer
    // takes its information, and no head entry is taken while 16 are held, so the store
    // never overflows. The count follows the framer's take a cycle late, which keeps the
    // take's fan-out small and only errs on the safe side. The store registers the
    // information of the store_ready cycle and writes it in the next cycle, with
    // store_write. An entry is offered from the second cycle after that write, when the
    // store's read registers hold it.
    wire frame_begin = list_take && state == IDLE;

    // Sums and compares are formed from the registered values and only selected by the
    // takes, which keeps the takes out of the carry chains. The read pointer's increment
    // is written out in gates, because a carry chain placed away from the voters put a
    // long route ahead of the compare that follows it.
    wire [4:0] frames_up   = frames + 5'd1;
    wire [4:0] frames_down = frames - 5'd1;
    wire [4:0] read_step   = {read_pointer[4] ^ &read_pointer[3:0], read_pointer[3] ^ &read_pointer[2:0],
                              read_pointer[2] ^ &read_pointer[1:0], read_pointer[1] ^ read_pointer[0], !read_pointer[0]};

    always @(*) begin
        write_pointer_next = store_write ? write_pointer + 5'd1 : write_pointer;
        read_pointer_next  = info_take ? read_step : read_pointer;
        stored_some_next   = info_take ? write_pointer != read_step : write_pointer != read_pointer;
        info_taken_next    = info_take;
        frames_next        = info_taken ? (frame_begin ? frames : frames_down) : (frame_begin ? frames_up : frames);
        frames_full_next   = !info_taken && (frames_full || (frames == 5'd15 && frame_begin));
    end

    wire [47:0] store_data;
    wire        store_mismatch;

    rqm_frame_store #(.WIDTH(48)) store (
        .clk(clk),
        .write(store_write), .write_address(write_pointer[3:0]),
        .write_data({latest_start, length, length_zero, frame_bad}),
        .read_address(read_pointer[3:0]), .read_data(store_data),
        .mismatch(store_mismatch)
    );

    // The next state's want, written out per present state rather than through the next
    // state, which is deeper. A full store is judged on its registered flag, which keeps
    // the framer's take out of this path and costs a cycle only after the store was full.
    wire wanted_next = (state == IDLE && !list_take && !frames_full) ||
                       (state == DESCRIPTOR_WAIT && descriptor_return && frame_length == 14'd0 && !chain_end) ||
                       (state == DATA && grant && !chain_end && (last_issue || word_end)) ||
                       (state == NEXT_CELL && !chain_end && !list_take) ||
                       (state == FLUSH && !(list_take && list_last)) ||
                       (state == FREE && free_taken && !frames_full);

    rqm_tmr_reg #(.WIDTH(1), .INIT(1'b1)) wanted_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d(wanted_next),
        .q(list_wanted),
        .mismatch(wanted_mismatch)
    );

    // A store entry whose copies differ is reported once, when the framer takes it. The
    // reports are registered here, the wide compare of the control copies on its own, so
    // that it meets no other logic in its cycle.
    reg control_report = 1'b0;
    reg other_report   = 1'b0;

    always @(posedge clk) begin
        control_report <= control_mismatch;
        other_report   <= wanted_mismatch || (info_take && store_mismatch);
    end

    assign voter_mismatch = control_report || other_report;

    assign list_ready         = !reset && list_take;
    assign list_corrected     = corrected_pulse;
    assign list_uncorrectable = uncorrectable_pulse;

    // FIFO LANES
    reg [95:0] held_data;
    reg        held_error;

    always @(posedge clk)
        if (data_return) begin
            held_data  <= sram_read_data;
            held_error <= word_error;
        end

    assign fifo_write       = !reset && lanes != 2'd0;
    assign fifo_write_entry = {held_error, lanes == 2'd3 ? held_data[31:0] :
                                           lanes == 2'd2 ? held_data[63:32] : held_data[95:64]};

    // FRAME INFORMATION
    assign info_valid = !reset && stored_some;
    assign {info_latest_start, info_length, info_empty, info_bad} = store_data;

    // FREE REQUEST
    // The request is encoded and registered every cycle. It is offered from the second
    // cycle in FREE, once the register holds the final chain, so the crossing FIFO sees
    // only flops. The code covers the plain register.
    wire [32:0] free_data = {cells, current_cell, head};
    wire [6:0]  free_check;
    reg  [39:0] free_word = 40'd0;

    rqm_secded_encode #(.K(`FREE_DATA_BITS), .R(`FREE_CHECK_BITS)) free_encode (
        .data(free_data), .check(free_check)
    );

    always @(posedge clk)
        free_word <= {free_check, free_data};

    assign free_valid   = !reset && free_offer;
    assign free_request = free_word;
    assign frame_done   = done_pulse;

endmodule

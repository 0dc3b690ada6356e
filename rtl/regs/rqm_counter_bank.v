// Counter bank: 32-bit totals of the register-map counters, drained from the delta counters.
module rqm_counter_bank #(
    parameter WIDTH = 8
) (
    input                 clk,
    input                 reset,

    // voted gray deltas, qm_clk
    input  [52*WIDTH-1:0] single_gray,          // words 3 to 10, then port p counter n at 8 + 11p + n
    input  [7*WIDTH-1:0]  corrected_gray,
    input  [2*WIDTH-1:0]  uncorrectable_gray,

    output                busy,                 // initialization passes, the rest is held in reset

    // register-bus reads
    input                 read_request,
    input  [6:0]          read_word,
    output reg [31:0]     read_total,           // three cycles after the read is issued

    // upsets of the bank words
    output [1:0]          corrected,            // from the triplicated stage 3
    output [1:0]          uncorrectable,
    output reg            upset_valid,
    output reg [30:0]     upset_entry,
    output                voter_mismatch
);

    localparam [6:0] WORD_EXPIRED       = 7'd0;
    localparam [6:0] WORD_CORRECTED     = 7'd1;
    localparam [6:0] WORD_UNCORRECTABLE = 7'd2;
    localparam [6:0] WORD_FIRST_OTHER   = 7'd3;
    localparam [6:0] WORD_WHEEL         = 7'd8;
    localparam [6:0] WORD_FRAMER        = 7'd9;
    localparam [6:0] WORD_LAST_OTHER    = 7'd122;  // port 3, counter 10

    localparam [1:0] KIND_OTHER         = 2'd0;
    localparam [1:0] KIND_EXPIRED       = 2'd1;
    localparam [1:0] KIND_CORRECTED     = 2'd2;
    localparam [1:0] KIND_UNCORRECTABLE = 2'd3;

    // initialization passes, then eight ordinary visits with the rest still held
    localparam [1:0] PHASE_FIRST   = 2'b00;
    localparam [1:0] PHASE_SECOND  = 2'b01;
    localparam [1:0] PHASE_SETTLE  = 2'b11;
    localparam [1:0] PHASE_RUNNING = 2'b10;

    localparam [5:0] SETTLE_SLOTS  = 6'd7;

    // ------------------------------------------------------------------
    // ROTATION
    // ------------------------------------------------------------------

    wire [21:0] rotation;
    wire [5:0]  slot  = rotation[5:0];
    wire [6:0]  other = rotation[12:6];         // next of the words visited once a rotation
    wire [1:0]  phase = rotation[14:13];
    wire        read_waiting = rotation[15];    // a register-bus read not yet issued
    wire [5:0]  other_index = rotation[21:16];  // position of that word in single_gray

    wire initializing = phase == PHASE_FIRST || phase == PHASE_SECOND;

    reg  [1:0] kind;
    reg  [6:0] slot_word;

    always @* begin
        if (slot[2:0] == 3'd0) begin
            kind      = KIND_CORRECTED;
            slot_word = WORD_CORRECTED;
        end else if (slot[4:0] == 5'd4) begin
            kind      = KIND_EXPIRED;
            slot_word = WORD_EXPIRED;
        end else if (slot[4:0] == 5'd20) begin
            kind      = KIND_UNCORRECTABLE;
            slot_word = WORD_UNCORRECTABLE;
        end else begin
            kind      = KIND_OTHER;
            slot_word = other;
        end
    end

    // words 3 to 10, then 64 + 16p + n for n = 0 to 10
    function [6:0] next_other;
        input [6:0] word;
        begin
            if (word == 7'd10)
                next_other = 7'd64;
            else if (word == WORD_LAST_OTHER)
                next_other = WORD_FIRST_OTHER;
            else if (word[6] && word[3:0] == 4'd10)
                next_other = word + 7'd6;
            else
                next_other = word + 7'd1;
        end
    endfunction

    // READ ISSUE
    // A register-bus read takes the read port ahead of the rotation, which
    // waits that cycle. It is held for one cycle when the write stage writes
    // the same word, because the block would not return the new word.
    wire       write_enable;
    wire [6:0] write_word;
    reg  [6:0] request_word;                   // a flip spoils only that read

    always @(posedge clk)
        if (read_request)
            request_word <= read_word;

    wire read_pending = (read_request || read_waiting) && !initializing;
    wire [6:0] pending_word = read_request ? read_word : request_word;
    wire read_blocked = write_enable && write_word == pending_word;
    wire read_issue   = read_pending && !read_blocked;
    wire visit_issue  = !read_issue;

    wire [5:0] slot_next  = visit_issue ? slot + 6'd1 : slot;
    wire       other_step = visit_issue && kind == KIND_OTHER;
    wire [6:0] other_next = other_step ? next_other(other) : other;
    wire [5:0] index_next = other_step ? (other_index == 6'd51 ? 6'd0 : other_index + 6'd1) : other_index;

    reg [1:0] phase_next;

    always @* begin
        phase_next = phase;
        if (visit_issue && slot == 6'd63) begin
            if (phase == PHASE_FIRST)
                phase_next = PHASE_SECOND;
            else if (phase == PHASE_SECOND)
                phase_next = PHASE_SETTLE;
        end
        if (visit_issue && phase == PHASE_SETTLE && slot == SETTLE_SLOTS)
            phase_next = PHASE_RUNNING;
    end

    wire [1:0] bank_mismatch;

    rqm_tmr_reg #(.WIDTH(22), .INIT({6'd0, 1'b0, PHASE_FIRST, WORD_FIRST_OTHER, 6'd0})) rotation_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({index_next, read_pending && read_blocked, phase_next, other_next, slot_next}),
        .q(rotation), .mismatch(bank_mismatch[0]));

    // The rest of the sys_clk and qm_clk logic leaves reset from this register,
    // so it is voted on its own and cannot glitch.
    rqm_tmr_reg #(.WIDTH(1), .INIT(1'b1)) busy_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d(phase != PHASE_RUNNING), .q(busy), .mismatch(bank_mismatch[1]));

    // ------------------------------------------------------------------
    // BANK MEMORY
    // ------------------------------------------------------------------

    // {last check, last, total check, total}
    localparam WORD_BITS = 52;

    wire [6:0] read_address = read_issue ? pending_word : slot_word;
    wire [WORD_BITS-1:0] write_data;

    (* ram_style = "block", no_rw_check *)
    reg  [WORD_BITS-1:0] memory [0:127];
    reg  [WORD_BITS-1:0] read_data;
    reg  [WORD_BITS-1:0] stored_word;          // covered by its own code

    always @(posedge clk) begin
        if (write_enable)
            memory[write_word] <= write_data;
        read_data  <= memory[read_address];
        stored_word <= read_data;
    end

`ifndef SYNTHESIS
    // The block gives no defined word when one address is read and written in
    // the same cycle. The rotation spacing and the read hold must prevent it.
    always @(posedge clk)
        if (!reset && write_enable && write_word == read_address) begin
            $display("ERROR rqm_counter_bank: word %0d read and written in one cycle at %0t", write_word, $time);
            $stop;
        end
`endif

    // ------------------------------------------------------------------
    // SUMMED DELTAS
    // ------------------------------------------------------------------

    function [WIDTH-1:0] binary_of;
        input [WIDTH-1:0] gray;
        integer b;
        begin
            binary_of[WIDTH-1] = gray[WIDTH-1];
            for (b = WIDTH - 2; b >= 0; b = b - 1)
                binary_of[b] = binary_of[b+1] ^ gray[b];
        end
    endfunction

    wire [WIDTH-1:0] wheel_gray  = single_gray[(WORD_WHEEL - WORD_FIRST_OTHER) * WIDTH +: WIDTH];
    wire [WIDTH-1:0] framer_gray = single_gray[(WORD_FRAMER - WORD_FIRST_OTHER) * WIDTH +: WIDTH];

    // Sums are sampled by the visits, so they are triplicated like the deltas.
    // Repairs of these and of the stage registers below are not counted,
    // because each is rewritten in every cycle.
    /* verilator lint_off PINCONNECTEMPTY */
    wire [5*WIDTH-1:0] partial;
    wire [3*WIDTH-1:0] sums;

    rqm_tmr_reg #(.WIDTH(5*WIDTH)) partial_register (
        .clk(clk), .reset(1'b0), .enable(1'b1),
        .d({binary_of(corrected_gray[6*WIDTH +: WIDTH]),
            binary_of(corrected_gray[4*WIDTH +: WIDTH]) + binary_of(corrected_gray[5*WIDTH +: WIDTH]),
            binary_of(corrected_gray[2*WIDTH +: WIDTH]) + binary_of(corrected_gray[3*WIDTH +: WIDTH]),
            binary_of(corrected_gray[0*WIDTH +: WIDTH]) + binary_of(corrected_gray[1*WIDTH +: WIDTH]),
            binary_of(uncorrectable_gray[0 +: WIDTH]) + binary_of(uncorrectable_gray[WIDTH +: WIDTH])}),
        .q(partial), .mismatch());

    rqm_tmr_reg #(.WIDTH(3*WIDTH)) sum_register (
        .clk(clk), .reset(1'b0), .enable(1'b1),
        .d({partial[4*WIDTH +: WIDTH] + partial[3*WIDTH +: WIDTH] + partial[2*WIDTH +: WIDTH] +
            partial[1*WIDTH +: WIDTH],
            partial[0 +: WIDTH],
            binary_of(wheel_gray) + binary_of(framer_gray)}),
        .q(sums), .mismatch());

    wire [WIDTH-1:0] expired_sum       = sums[0 +: WIDTH];
    wire [WIDTH-1:0] uncorrectable_sum = sums[WIDTH +: WIDTH];
    wire [WIDTH-1:0] corrected_sum     = sums[2*WIDTH +: WIDTH];

    // ------------------------------------------------------------------
    // VISIT PIPELINE
    // ------------------------------------------------------------------

    // Stage registers that hold a word address, a sample or an unencoded total
    // are triplicated without feedback, because one flip there would be written
    // into the bank as a valid codeword. The read word itself is covered by its code.
    // ctrl = {word, kind, init, read, valid}
    localparam CTRL_BITS = 12;

    wire [CTRL_BITS-1:0] ctrl1;
    wire [CTRL_BITS-1:0] ctrl2;

    rqm_tmr_reg #(.WIDTH(CTRL_BITS)) stage1_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({read_address, kind, initializing, read_issue, 1'b1}),
        .q(ctrl1), .mismatch());

    // STAGE 1: sample
    // The sample is selected by the word's position in single_gray, which the
    // rotation keeps beside the word number. A dense index makes a smaller
    // multiplexer than the sparse word number.
    wire [5:0] index1;

    rqm_tmr_reg #(.WIDTH(6)) index_register (
        .clk(clk), .reset(reset), .enable(1'b1), .d(other_index), .q(index1), .mismatch());

    wire [WIDTH-1:0] sample_gray = index1 < 6'd52 ? single_gray[index1*WIDTH +: WIDTH] : {WIDTH{1'b0}};

    wire [WIDTH-1:0] gray2;

    rqm_tmr_reg #(.WIDTH(CTRL_BITS + WIDTH)) stage2_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({sample_gray, ctrl1}), .q({gray2, ctrl2}), .mismatch());

    // STAGE 2: decode
    wire [31:0]      total_decoded;
    wire             total_fixed;
    wire             total_broken;
    wire [WIDTH-1:0] last_decoded;
    wire             last_fixed;
    wire             last_broken;

    rqm_secded_decode #(.K(32), .R(7)) total_decode (
        .data(stored_word[31:0]), .check(stored_word[38:32]),
        .corrected(total_decoded), .error_corrected(total_fixed), .error_uncorrectable(total_broken));

    rqm_secded_decode #(.K(WIDTH), .R(5)) last_decode (
        .data(stored_word[39 +: WIDTH]), .check(stored_word[39+WIDTH +: 5]),
        .corrected(last_decoded), .error_corrected(last_fixed), .error_uncorrectable(last_broken));

    wire [1:0] kind2 = ctrl2[4:3];
    reg  [WIDTH-1:0] sample2;

    always @*
        case (kind2)
            KIND_EXPIRED:       sample2 = expired_sum;
            KIND_CORRECTED:     sample2 = corrected_sum;
            KIND_UNCORRECTABLE: sample2 = uncorrectable_sum;
            default:            sample2 = binary_of(gray2);
        endcase

    // An unreadable last-seen value is replaced and nothing is added at this visit.
    wire [WIDTH-1:0] step2 = last_broken ? {WIDTH{1'b0}} : sample2 - last_decoded;

    wire [CTRL_BITS-1:0] ctrl3;
    wire [31:0]          total3;
    wire [WIDTH-1:0]     step3;
    wire [WIDTH-1:0]     sample3;
    wire [3:0]           errors3;

    rqm_tmr_reg #(.WIDTH(CTRL_BITS + 32 + 2*WIDTH + 4)) stage3_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({last_broken, total_broken, last_fixed, total_fixed, sample2, step2, total_decoded, ctrl2}),
        .q({errors3, sample3, step3, total3, ctrl3}), .mismatch());

    // The read value is not triplicated, like the rest of the SPI read path.
    // Reads during the initialization passes are answered at once with zero.
    always @(posedge clk)
        if (read_request && initializing)
            read_total <= 32'd0;
        else if (ctrl2[0] && ctrl2[1])
            read_total <= total_decoded;

    // STAGE 3: add and encode
    wire        visit3 = ctrl3[0] && !ctrl3[1];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  kind3  = ctrl3[4:3];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        init3  = ctrl3[2];
    wire [31:0] total_next = init3 ? 32'd0 : total3 + {{(32-WIDTH){1'b0}}, step3};
    wire [6:0]  total_check;
    wire [4:0]  last_check;

    rqm_secded_encode #(.K(32), .R(7)) total_encode (.data(total_next), .check(total_check));
    rqm_secded_encode #(.K(WIDTH), .R(5)) last_encode (.data(sample3), .check(last_check));

    // A flip in the write data is an ordinary single error of the word.
    reg [WORD_BITS-1:0] write_register;

    always @(posedge clk)
        write_register <= {last_check, sample3, total_check, total_next};

    wire [7:0] write_ctrl;

    rqm_tmr_reg #(.WIDTH(8)) write_address_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({ctrl3[11:5], visit3}), .q(write_ctrl), .mismatch());

    /* verilator lint_on PINCONNECTEMPTY */

    assign write_word   = write_ctrl[7:1];
    assign write_enable = write_ctrl[0];
    assign write_data   = write_register;

    // UPSETS OF THE BANK
    wire [1:0] fixed_count  = {1'b0, errors3[0]} + {1'b0, errors3[1]};
    wire [1:0] broken_count = {1'b0, errors3[2]} + {1'b0, errors3[3]};
    wire       counted      = visit3 && !init3;

    // The counts are taken straight from the triplicated stage, because a
    // flip in a register of their own would count an error that never happened.
    // The log entry is a report in flight and is registered once.
    assign corrected     = counted ? fixed_count : 2'd0;
    assign uncorrectable = counted ? broken_count : 2'd0;

    always @(posedge clk) begin
        upset_valid <= counted && |errors3;
        upset_entry <= {|errors3[3:2], 6'd37, 17'd0, ctrl3[11:5]};
    end

    assign voter_mismatch = |bank_mismatch;

endmodule

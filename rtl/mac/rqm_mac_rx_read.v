// Receive FIFO read side in sys_clk, keeping every frame on the word stream whole.
module rqm_mac_rx_read (
    input          clk,
    input          reset,

    input          fifo_valid,
    output         fifo_ready,
    input  [107:0] fifo_data,
    input          fifo_held,

    output         out_valid,
    input          out_ready,
    output reg [95:0] out_data,
    output         out_start,
    output         out_end,
    output reg [3:0]  out_bytes,
    output         out_error,

    output         corrected,
    output         uncorrectable
);

    // MARK DECODE
    wire [6:0] marks;
    wire       marks_corrected;
    wire       marks_uncorrectable;

    rqm_secded_decode #(.K(7), .R(5)) mark_code (
        .data(fifo_data[102:96]), .check(fifo_data[107:103]), .corrected(marks),
        .error_corrected(marks_corrected), .error_uncorrectable(marks_uncorrectable)
    );

    wire [3:0] entry_bytes = marks[3:0];
    wire       entry_start = marks[4];
    wire       entry_end   = marks[5];
    wire       entry_error = marks[6];

    // OUTPUT STATE
    wire       in_frame;                 // a start has left without its end
    wire       valid_q;
    wire       start_q;
    wire       end_q;
    wire       error_q;
    reg        in_frame_next;
    reg        valid_next;
    reg        start_next;
    reg        end_next;
    reg        error_next;
    wire       control_mismatch;

    rqm_tmr_reg #(.WIDTH(5)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({in_frame_next, valid_next, start_next, end_next, error_next}),
        .q({in_frame, valid_q, start_q, end_q, error_q}), .mismatch(control_mismatch)
    );

    // SELECTION
    // The output register is loaded only when empty, so a word takes two cycles. That is
    // six times the receive rate and keeps out_ready away from the FIFO read port.
    wire slot    = !reset && !valid_q;
    wire entry   = slot && !fifo_held && fifo_valid;
    wire bad     = entry && marks_uncorrectable;
    wire early   = entry && !bad && entry_start && in_frame;     // previous frame lost its end
    wire orphan  = entry && !bad && !entry_start && !in_frame;
    wire pass    = entry && !bad && !early && !orphan;
    wire close   = slot && in_frame && (fifo_held || bad || early);

    assign fifo_ready = entry && !early;

    always @(*) begin
        in_frame_next = in_frame;
        valid_next    = valid_q && !out_ready;
        start_next    = start_q;
        end_next      = end_q;
        error_next    = error_q;

        if (close) begin
            in_frame_next = 1'b0;
            valid_next    = 1'b1;
            start_next    = 1'b0;
            end_next      = 1'b1;
            error_next    = 1'b1;
        end else if (pass) begin
            in_frame_next = !entry_end;
            valid_next    = 1'b1;
            start_next    = entry_start;
            end_next      = entry_end;
            error_next    = entry_end && entry_error;
        end
    end

    always @(posedge clk)
        if (close) begin
            out_bytes <= 4'd1;
        end else if (pass) begin
            out_data  <= fifo_data[95:0];
            out_bytes <= entry_bytes;
        end

    assign out_valid     = valid_q;
    assign out_start     = start_q;
    assign out_end       = end_q;
    assign out_error     = error_q;
    assign corrected     = control_mismatch || (fifo_ready && marks_corrected);
    assign uncorrectable = bad;

endmodule

// Dual-clock FIFO with gray pointers and a reset handshake that clears both sides.
module rqm_async_fifo #(
    parameter WIDTH      = 20,
    parameter DEPTH_LOG2 = 5,
    parameter TRIPLE     = 1
) (
    input                   write_clk,
    input                   write_reset,
    input                   write_valid,
    output                  write_ready,
    input  [WIDTH-1:0]      write_data,
    output [DEPTH_LOG2:0]   write_free,
    output                  write_held,
    input                   read_clk,
    input                   read_reset,
    output                  read_valid,
    input                   read_ready,
    output [WIDTH-1:0]      read_data,
    output [DEPTH_LOG2:0]   read_count,
    output                  read_held
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PW    = DEPTH_LOG2 + 1;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] REQUEST = 2'd1;   // clear requested, waiting for the reader
    localparam [1:0] RELEASE = 2'd2;   // pointers clear, waiting for the reader to let go

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] mismatch;               // repaired by the voted feedback
    /* verilator lint_on UNUSEDSIGNAL */

    // CROSSING VALUES
    wire [PW-1:0] read_pointer_seen;   // write side
    wire          acknowledge_seen;
    wire          read_request_seen;
    wire [PW-1:0] write_pointer_seen;  // read side
    wire          write_request_seen;

    // WRITE HANDSHAKE
    wire [1:0] state;
    reg  [1:0] state_next;

    always @* begin
        case (state)
            IDLE:    state_next = (write_reset | read_request_seen) ? REQUEST : IDLE;
            REQUEST: state_next = (acknowledge_seen & ~write_reset) ? RELEASE : REQUEST;
            RELEASE: state_next = (~acknowledge_seen && read_pointer_seen == 0) ? IDLE : RELEASE;
            default: state_next = REQUEST;
        endcase
    end

    // A reset in RELEASE waits for IDLE before it asks again. Going back to
    // REQUEST there could take a stale acknowledge as fresh and let the reader
    // see a request after the writer has started writing.
    rqm_tmr_reg #(.WIDTH(2)) state_reg (
        .clk      (write_clk),
        .reset    (1'b0),
        .enable   (1'b1),
        .d        (state_next),
        .q        (state),
        .mismatch (mismatch[0])
    );

    wire write_request = (state == REQUEST);

    // WRITE POINTER
    wire [PW-1:0] write_pointer;
    wire [PW-1:0] write_used = write_pointer - read_pointer_seen;

    // A read reset holds this side once it has crossed, which takes two read
    // cycles and up to three write cycles. Words taken meanwhile are cleared.
    assign write_held  = write_reset | (state != IDLE) | read_request_seen;
    assign write_ready = ~write_held & ~write_used[DEPTH_LOG2];
    assign write_free  = write_held ? {PW{1'b0}} : DEPTH[PW-1:0] - write_used;

    wire          push               = write_valid & write_ready;
    wire          write_clear        = write_request & acknowledge_seen;
    wire [PW-1:0] write_pointer_next = write_clear ? {PW{1'b0}} : write_pointer + push;

    // READ HANDSHAKE
    wire acknowledge;
    wire read_request;

    // The acknowledge drops only once the cleared write pointer has crossed, so
    // a pointer bit that settles a cycle late cannot show stale words.
    wire acknowledge_next = write_request_seen |
                            (acknowledge & (read_reset | write_pointer_seen != 0));
    wire read_request_next = read_reset | (read_request & ~write_request_seen);

    rqm_tmr_reg #(.WIDTH(2)) read_state_reg (
        .clk      (read_clk),
        .reset    (1'b0),
        .enable   (1'b1),
        .d        ({acknowledge_next, read_request_next}),
        .q        ({acknowledge, read_request}),
        .mismatch (mismatch[1])
    );

    // READ POINTER
    wire [PW-1:0] read_pointer;
    wire [PW-1:0] read_used = write_pointer_seen - read_pointer;

    // A write reset holds this side after two write and up to three read cycles.
    assign read_held  = read_reset | acknowledge | read_request | write_request_seen;
    assign read_valid = ~read_held & (read_used != 0);
    assign read_count = read_held ? {PW{1'b0}} : read_used;

    wire          pop               = read_valid & read_ready;
    wire          read_clear        = read_reset | write_request_seen;
    wire [PW-1:0] read_pointer_next = read_clear ? {PW{1'b0}} : read_pointer + pop;

    // POINTER REGISTERS
    generate
        if (TRIPLE) begin : triple
            rqm_tmr_reg #(.WIDTH(PW)) write_pointer_reg (
                .clk      (write_clk),
                .reset    (1'b0),
                .enable   (1'b1),
                .d        (write_pointer_next),
                .q        (write_pointer),
                .mismatch (mismatch[2])
            );

            rqm_tmr_reg #(.WIDTH(PW)) read_pointer_reg (
                .clk      (read_clk),
                .reset    (1'b0),
                .enable   (1'b1),
                .d        (read_pointer_next),
                .q        (read_pointer),
                .mismatch (mismatch[3])
            );
        end else begin : single
            reg [PW-1:0] write_pointer_single;
            reg [PW-1:0] read_pointer_single;

            always @(posedge write_clk)
                write_pointer_single <= write_pointer_next;

            always @(posedge read_clk)
                read_pointer_single <= read_pointer_next;

            assign write_pointer = write_pointer_single;
            assign read_pointer  = read_pointer_single;
        end
    endgenerate

    // ENTRIES
    // The RAM is read every cycle at the address after this cycle's pop, so its
    // registered read port serves as the prefetch register. An entry is exposed
    // only after its pointer has crossed, long after the write.
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] read_word;

    always @(posedge write_clk)
        if (push)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    always @(posedge read_clk)
        read_word <= memory[read_pointer_next[DEPTH_LOG2-1:0]];

    assign read_data = read_word;

    // CROSSINGS
    rqm_gray_sync #(.WIDTH(PW), .TRIPLE(TRIPLE)) write_pointer_crossing (
        .source_clk   (write_clk),
        .source_reset (1'b0),
        .source_value (write_pointer),
        .dest_clk     (read_clk),
        .dest_reset   (1'b0),
        .dest_value   (write_pointer_seen)
    );

    rqm_gray_sync #(.WIDTH(PW), .TRIPLE(TRIPLE)) read_pointer_crossing (
        .source_clk   (read_clk),
        .source_reset (1'b0),
        .source_value (read_pointer),
        .dest_clk     (write_clk),
        .dest_reset   (1'b0),
        .dest_value   (read_pointer_seen)
    );

    rqm_gray_sync #(.WIDTH(1), .TRIPLE(1)) write_request_crossing (
        .source_clk   (write_clk),
        .source_reset (1'b0),
        .source_value (write_request),
        .dest_clk     (read_clk),
        .dest_reset   (1'b0),
        .dest_value   (write_request_seen)
    );

    rqm_gray_sync #(.WIDTH(1), .TRIPLE(1)) acknowledge_crossing (
        .source_clk   (read_clk),
        .source_reset (1'b0),
        .source_value (acknowledge),
        .dest_clk     (write_clk),
        .dest_reset   (1'b0),
        .dest_value   (acknowledge_seen)
    );

    rqm_gray_sync #(.WIDTH(1), .TRIPLE(1)) read_request_crossing (
        .source_clk   (read_clk),
        .source_reset (1'b0),
        .source_value (read_request),
        .dest_clk     (write_clk),
        .dest_reset   (1'b0),
        .dest_value   (read_request_seen)
    );

endmodule

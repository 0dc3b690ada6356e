// Transmit FIFO of one output, 512 lanes of four bytes and an error mark in one EBR.
module rqm_transmit_fifo (
    input         clk,
    input         reset,

    input         write,
    input  [32:0] write_entry,
    output        space,                 // at least 32 lanes free

    output        read_valid,
    input         read_ready,
    output [32:0] read_entry,

    output        voter_mismatch
);

    // CONTROL STATE
    wire [8:0] write_pointer;
    wire [8:0] read_pointer;
    wire [9:0] stored;                   // lanes in the EBR, the output register not counted
    wire       stored_some;              // stored is not zero
    wire       read_full;                // the EBR output register holds an entry
    wire       space_flag;

    wire accept = !reset && write;
    wire load   = !reset && stored_some && (!read_full || read_ready);

    // Sums are formed from the registered values and only selected by accept and load,
    // which keeps the read side's ready out of the carry chains.
    wire [8:0] write_step    = write_pointer + 9'd1;
    wire [8:0] read_step     = read_pointer + 9'd1;
    wire [9:0] stored_up     = stored + 10'd1;
    wire [9:0] stored_down   = stored - 10'd1;
    wire [9:0] stored_next   = accept == load ? stored : accept ? stored_up : stored_down;
    wire       some_next     = accept || stored > 10'd1 || (stored == 10'd1 && !load);

    // Space is judged on 479 lanes because one more may be written before it is used.
    rqm_tmr_reg #(.WIDTH(31)) control_register (
        .clk(clk), .reset(reset), .enable(1'b1),
        .d({accept ? write_step : write_pointer, load ? read_step : read_pointer, stored_next, some_next,
            load || (read_full && !read_ready), stored <= 10'd479}),
        .q({write_pointer, read_pointer, stored, stored_some, read_full, space_flag}),
        .mismatch(voter_mismatch)
    );

    // STORAGE
    // The EBR output register loads only when its entry is taken, so it doubles as
    // the first-word-fall-through stage. A lane is never read in the cycle it is written,
    // because only stored lanes are read and at most 480 are stored, so no_rw_check keeps
    // Yosys from adding bypass flops and a multiplexer behind the EBR's 4 ns output. The
    // unit testbench asserts this.
    (* no_rw_check *) reg [32:0] memory [0:511];
    reg [32:0] read_data;

    always @(posedge clk) begin
        if (accept)
            memory[write_pointer] <= write_entry;
        if (load)
            read_data <= memory[read_pointer];
    end

    assign space      = !reset && space_flag;
    // Not gated by reset, because the FIFO's own load is, and the framer is reset with it.
    assign read_valid = read_full;
    assign read_entry = read_data;

endmodule

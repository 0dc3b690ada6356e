// Pipelined synchronous x36 SRAM with no bus turnaround, with checks on its own rules.

`timescale 1ns/1ps

module tb_sram #(
    parameter CHIP = 0,
    parameter real T_CO = 3.4,          // clock to valid read data
    parameter real T_DOH = 1.3          // read data hold after the next edge
) (
    input             clk,
    input      [18:0] addr,
    inout      [35:0] dq,
    input             ce_n,
    input             we_n,
    input             adv_ld_n,
    input             check_armed,
    input      [31:0] log_handle
);
    reg [35:0] memory  [0:524287];
    reg        written [0:524287];

    reg [35:0] drive_value;
    reg        drive;
    reg        stage1_valid, stage1_write;
    reg [18:0] stage1_addr;
    reg        stage2_valid, stage2_write;
    reg [18:0] stage2_addr;
    reg        read_due;
    reg [18:0] read_addr;
    reg        checking_read;
    reg        forward;
    reg [35:0] read_word;
    reg [35:0] expected_read;
    integer    errors, index;

    assign dq = drive ? drive_value : 36'bz;

    initial begin
        drive = 1'b0;
        drive_value = 36'b0;
        stage1_valid = 1'b0;
        stage2_valid = 1'b0;
        stage1_write = 1'b0;
        stage2_write = 1'b0;
        stage1_addr = 19'd0;
        stage2_addr = 19'd0;
        checking_read = 1'b0;
        errors = 0;
        for (index = 0; index < 524288; index = index + 1)
            written[index] = 1'b0;
    end

    task report(input [8*40-1:0] what);
        begin
            if (errors < 16)
                $fwrite(log_handle, "E %0.0f sram%0d %0s addr %h\n", $realtime * 1000.0, CHIP, what, addr);
            errors = errors + 1;
        end
    endtask

    // A read addressed at edge n is driven from T_CO after edge n+1 until T_DOH
    // after edge n+2. Write data is taken at edge n+2.
    always @(posedge clk) begin
        if (check_armed) begin
            if (^ce_n === 1'bx)
                report("unknown chip enable");
            else if (ce_n == 1'b0 && (^{addr, we_n, adv_ld_n} === 1'bx))
                report("unknown address or control");
            if (checking_read && dq !== expected_read)
                report("drive conflict on read data");
        end

        if (stage2_valid && stage2_write) begin
            if (check_armed && (^dq === 1'bx))
                report("unknown write data");
            memory[stage2_addr] <= dq;
            written[stage2_addr] <= 1'b1;
        end

        // A read right behind a write to the same word returns the word that
        // arrives at this edge.
        read_due = stage1_valid && !stage1_write;
        read_addr = stage1_addr;
        forward = stage2_valid && stage2_write && stage2_addr == stage1_addr;
        read_word = forward ? dq : memory[read_addr];
        stage2_valid <= stage1_valid;
        stage2_write <= stage1_write;
        stage2_addr <= stage1_addr;
        stage1_valid <= (ce_n === 1'b0) && (adv_ld_n === 1'b0);
        stage1_write <= (we_n === 1'b0);
        stage1_addr <= addr;
        checking_read = 1'b0;

`ifdef TB_SRAM_TIMING
        // Four-state runs model the output window, with unknown data between
        // the hold time of one read and the valid time of the next.
        if (read_due || drive) begin
            #(T_DOH);
            drive = read_due;
            drive_value = 36'bx;
            #(T_CO - T_DOH);
            if (read_due)
                drive_value = read_word;
        end
`else
        // Two-state runs switch the bus on the clock edge only. A delayed
        // write to a driven net makes a two-state simulator re-evaluate the
        // whole pad ring at every timed event.
        drive <= read_due;
        if (read_due)
            drive_value <= read_word;
`endif
        if (read_due) begin
            expected_read = read_word;
            checking_read = 1'b1;
            if (!written[read_addr] && !forward && check_armed && errors < 16)
                $fwrite(log_handle, "U %0.0f sram%0d read of unwritten word %h\n", $realtime * 1000.0, CHIP,
                        read_addr);
        end
    end
endmodule

// Gray steps of one delta counter against a binary count, over two wraps and a hold.
`timescale 1ns/1ps
module tb_delta_counter;

    reg clk = 0;
    always #4 clk = !clk;

    reg        increment = 0;
    reg        hold = 0;
    wire       mismatch;
    wire [7:0] gray;

    rqm_delta_counter #(.WIDTH(8), .CROSS(0)) dut (
        .source_clk(clk), .hold(hold), .increment(increment), .mismatch(mismatch),
        .dest_clk(clk), .count_gray(gray));

    integer step, errors = 0;
    reg [7:0] count = 0;

    initial begin
        @(negedge clk) increment = 1;
        for (step = 1; step <= 600; step = step + 1) begin
            hold = step >= 300 && step < 310;
            @(posedge clk) #1;
            if (!hold) count = count + 1;
            if (gray !== (count ^ (count >> 1)) || mismatch) begin
                errors = errors + 1;
                if (errors <= 4) $display("FAIL step %0d: gray %b for count %0d", step, gray, count);
            end
        end
        if (errors == 0) $display("PASS tb_delta_counter");
        else $display("FAIL tb_delta_counter: %0d errors", errors);
        $finish;
    end

endmodule

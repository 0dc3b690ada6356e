// Unit test of rqm_throttle against a cycle model.
`timescale 1ns/1ps
module tb_throttle;

    reg qm_clk = 0;
    always #5.555 qm_clk = !qm_clk;

    reg         qm_reset = 1;
    reg  [14:0] used_cells = 0, throttle_on = 14560, throttle_off = 13024;
    wire        throttle, mismatch;
    integer     errors = 0, changes = 0, k;
    reg         model = 0;

    rqm_throttle dut (
        .qm_clk(qm_clk), .qm_reset(qm_reset), .used_cells(used_cells), .throttle_on(throttle_on),
        .throttle_off(throttle_off), .throttle(throttle), .voter_mismatch(mismatch));

    // the level must follow one qm_clk edge after the count
    always @(posedge qm_clk) begin
        if (!qm_reset) begin
            if (throttle !== model) begin
                errors = errors + 1;
                $display("FAIL throttle %b, model %b, used %0d", throttle, model, used_cells);
            end
            if (used_cells > throttle_on) model <= 1;
            else if (used_cells <= throttle_off) model <= 0;
            if (mismatch) begin errors = errors + 1; $display("FAIL voter mismatch"); end
        end
    end

    reg last = 0;
    always @(posedge qm_clk) begin if (throttle != last) changes = changes + 1; last <= throttle; end

    initial begin
        repeat (3) @(posedge qm_clk);
        qm_reset <= 0;

        // a walk of the count across both thresholds
        for (k = 0; k < 40000; k = k + 1) begin
            @(posedge qm_clk);
            if (k % 5000 == 0) begin
                throttle_on  <= 12000 + ($random & 4095);
                throttle_off <= 10000 + ($random & 4095);
            end
            if ($random & 1) used_cells <= (used_cells < 16384) ? used_cells + ($random & 7) : 16384;
            else used_cells <= (used_cells > 8) ? used_cells - ($random & 7) : 0;
            if (k % 997 == 0) used_cells <= $random & 16383;
        end

        // exactly at the thresholds
        throttle_on <= 14560; throttle_off <= 13024;
        used_cells <= 14560;
        repeat (3) @(posedge qm_clk);
        if (throttle) begin errors = errors + 1; $display("FAIL asserted at the threshold"); end
        used_cells <= 14561;
        @(posedge qm_clk);
        @(posedge qm_clk);
        #1;
        if (!throttle) begin errors = errors + 1; $display("FAIL not asserted one cycle after"); end
        used_cells <= 13025;
        repeat (3) @(posedge qm_clk);
        if (!throttle) begin errors = errors + 1; $display("FAIL released above the lower threshold"); end
        used_cells <= 13024;
        @(posedge qm_clk);
        @(posedge qm_clk);
        #1;
        if (throttle) begin errors = errors + 1; $display("FAIL not released one cycle after"); end

        $display("throttle changed %0d times", changes);
        if (changes < 10) begin errors = errors + 1; $display("FAIL walk never crossed"); end
        if (errors == 0) $display("PASS tb_throttle");
        else $display("FAIL tb_throttle: %0d errors", errors);
        $finish;
    end

endmodule

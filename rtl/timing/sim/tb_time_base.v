// Unit test of rqm_time_base with qm_clk at the oscillator's slow limit.
`timescale 1ps/1fs
module tb_time_base;

    parameter real BX_MHZ    = 40.079;
    parameter real QM_MHZ    = 90.0 * (1.0 - 100.0e-6);
    parameter      HOLD_CYCLES = 200000;
    parameter [31:0] STEP    = 32'd1912835665;

    real bx_half = 1.0e6 / BX_MHZ / 2.0;
    real qm_half = 1.0e6 / QM_MHZ / 2.0;

    reg bx_clk = 0, qm_clk = 0;
    reg bx_run = 1;
    reg bx_reset = 1, qm_reset = 1;
    integer errors = 0;

    always begin #(bx_half); if (bx_run) bx_clk = !bx_clk; else bx_clk = 0; end
    always #(qm_half) qm_clk = !qm_clk;

    wire [31:0] time_value;
    wire        tick, holdover, present, mismatch, mismatch_bx;
    wire [15:0] tick_value;

    rqm_time_base #(.HOLDOVER_STEP(STEP)) dut (
        .bx_clk(bx_clk), .bx_reset(bx_reset), .qm_clk(qm_clk), .qm_reset(qm_reset),
        .time_value(time_value), .tick(tick), .tick_value(tick_value), .holdover(holdover),
        .bunch_clock_present(present), .voter_mismatch(mismatch), .voter_mismatch_bx(mismatch_bx));

    // CYCLE CHECKS
    reg  [31:0] previous = 0;
    reg         checking = 0;
    reg  [31:0] reference_time = 0;
    real        reference_at = 0;
    reg         reference_ok = 0;
    reg         was_holdover = 1;
    integer     holdover_cycles = 0;
    real        lag;

    always @(posedge qm_clk) begin
        if (checking) begin
            if (time_value - previous > 1) begin
                errors = errors + 1;
                $display("FAIL step of %0d at %0t", time_value - previous, $time);
            end
            if (tick !== (time_value != previous && time_value[5:0] == 0)) begin
                errors = errors + 1;
                $display("FAIL tick %b at T %0d", tick, time_value);
            end
            if (tick_value !== time_value[21:6]) begin
                errors = errors + 1;
                $display("FAIL tick value");
            end
            if (mismatch || mismatch_bx) begin
                errors = errors + 1;
                $display("FAIL voter mismatch without an upset");
            end
        end

        // T must never fall behind a 40.079 MHz count from the last edge seen
        if (!holdover && time_value != previous) begin
            reference_time = time_value;
            reference_at   = $realtime;
            reference_ok   = 1;
            holdover_cycles = 0;
        end
        if (holdover && reference_ok) begin
            holdover_cycles = holdover_cycles + 1;
            lag = ($realtime - reference_at) / (2.0 * bx_half) - (time_value - reference_time);
            if (holdover_cycles > 8 && lag >= 1.0) begin
                errors = errors + 1;
                $display("FAIL holdover T behind by %f crossings at %0t", lag, $time);
                reference_ok = 0;
            end
        end
        previous <= time_value;
    end

    // SCENARIO
    integer i;
    reg [31:0] start_time, end_time;
    real start_at, end_at, rate, start_frac, end_frac;
    reg [31:0] before_loss;

    task wait_qm(input integer cycles);
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1) @(posedge qm_clk);
        end
    endtask

    initial begin
        wait_qm(10);
        @(posedge qm_clk) qm_reset <= 0;
        @(posedge bx_clk) bx_reset <= 0;
        wait_qm(5);
        checking = 1;

        // lock
        wait_qm(200);
        if (holdover || !present) begin
            errors = errors + 1;
            $display("FAIL no lock after 200 cycles");
        end
        start_time = time_value;
        wait_qm(9000);
        $display("locked: %0d crossings in 9000 qm_clk cycles", time_value - start_time);
        if (time_value - start_time < 4005 || time_value - start_time > 4010) begin
            errors = errors + 1;
            $display("FAIL locked count");
        end

        // loss and holdover rate
        @(posedge bx_clk);
        bx_run = 0;
        i = 0;
        while (!holdover && i < 20) begin @(posedge qm_clk); i = i + 1; end
        $display("loss declared %0d qm_clk cycles after the last bx_clk edge", i);
        if (!holdover || i > 8) begin
            errors = errors + 1;
            $display("FAIL loss detection");
        end
        // the phase accumulator gives the fraction, so the rate is exact
        wait_qm(20);
        start_frac = time_value + dut.phase / 4294967296.0;
        start_at   = $realtime;
        wait_qm(HOLD_CYCLES);
        end_frac = time_value + dut.phase / 4294967296.0;
        end_at   = $realtime;
        rate = (end_frac - start_frac) / ((end_at - start_at) * 1.0e-12) / 1.0e6;
        $display("holdover at qm_clk %.6f MHz: %.3f crossings in %.3f us, rate %.6f MHz (%+.4f ppm)",
                 QM_MHZ, end_frac - start_frac, (end_at - start_at) * 1.0e-6, rate,
                 (rate / BX_MHZ - 1.0) * 1.0e6);
        if (rate < BX_MHZ) begin
            errors = errors + 1;
            $display("FAIL holdover slower than %.3f MHz", BX_MHZ);
        end
        if (rate > BX_MHZ * 1.0005) begin
            errors = errors + 1;
            $display("FAIL holdover faster than 500 ppm");
        end

        // relock continues from its own value
        before_loss = time_value;
        bx_run = 1;
        i = 0;
        while (holdover && i < 200) begin @(posedge qm_clk); i = i + 1; end
        $display("relocked after %0d qm_clk cycles", i);
        if (holdover || i < 30) begin
            errors = errors + 1;
            $display("FAIL relock");
        end
        start_time = time_value;
        wait_qm(9000);
        if (time_value - start_time < 4005 || time_value - start_time > 4010) begin
            errors = errors + 1;
            $display("FAIL count after relock");
        end

        // bx_clk reset alone
        @(posedge bx_clk) bx_reset <= 1;
        repeat (3) @(posedge bx_clk);
        bx_reset <= 0;
        i = 0;
        while (!holdover && i < 20) begin @(posedge qm_clk); i = i + 1; end
        if (!holdover) begin
            errors = errors + 1;
            $display("FAIL bx_clk reset did not start holdover");
        end
        wait_qm(200);
        if (holdover) begin
            errors = errors + 1;
            $display("FAIL no relock after the bx_clk reset");
        end

        if (errors == 0) $display("PASS tb_time_base");
        else $display("FAIL tb_time_base: %0d errors", errors);
        $finish;
    end

endmodule

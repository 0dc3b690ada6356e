// Self-test of the counter bank with its delta counters in their own clock domains.
`timescale 1ns/1ps
module tb_counter_bank;

`ifndef DELTA_BITS
`define DELTA_BITS 8
`endif
    localparam W = `DELTA_BITS;
    localparam SINGLE = 52;
    localparam SOURCES = SINGLE + 9;            // then 7 corrected and 2 uncorrectable

    // CLOCKS
    // Receive clocks sit at the ends of their 100 ppm range.
    reg        qm_clk = 0, sys_clk = 0, bx_clk = 0;
    reg  [3:0] rx_clk = 0;
    reg  [3:0] rx_running = 4'hF;
    reg        bx_running = 1;

    always #5.5555 qm_clk = !qm_clk;
    always #4.0    sys_clk = !sys_clk;
    always #12.475 if (bx_running) bx_clk = !bx_clk; else bx_clk = 0;
    always #3.9996 if (rx_running[0]) rx_clk[0] = !rx_clk[0]; else rx_clk[0] = 0;
    always #4.0004 if (rx_running[1]) rx_clk[1] = !rx_clk[1]; else rx_clk[1] = 0;
    always #3.9998 if (rx_running[2]) rx_clk[2] = !rx_clk[2]; else rx_clk[2] = 0;
    always #4.0002 if (rx_running[3]) rx_clk[3] = !rx_clk[3]; else rx_clk[3] = 0;

    // RESETS, AS IN RQM_CORE
    reg  core_request = 0;
    wire qm_reset_in, sys_reset_in, sys_bank_hold, busy;
    wire qm_reset  = qm_reset_in | busy;
    wire sys_reset = sys_reset_in | sys_bank_hold;
    wire [3:0] rx_hold;
    wire bx_hold;

    rqm_reset_sync qm_sync  (.clk(qm_clk),  .async_reset(core_request), .reset(qm_reset_in));
    rqm_reset_sync sys_sync (.clk(sys_clk), .async_reset(core_request), .reset(sys_reset_in));
    rqm_reset_sync sys_hold_sync (.clk(sys_clk), .async_reset(busy), .reset(sys_bank_hold));
    rqm_reset_sync bx_hold_sync (.clk(bx_clk), .async_reset(qm_reset), .reset(bx_hold));

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : rx_sync
            rqm_reset_sync sync (.clk(rx_clk[g]), .async_reset(qm_reset), .reset(rx_hold[g]));
        end
    endgenerate

    // SOURCES
    // Domain of each source: 0 to 3 rx_clk[p], 4 sys_clk, 5 bx_clk, 6 qm_clk.
    function integer domain_of;
        input integer s;
        integer n;
        begin
            if (s < 8)
                domain_of = (s == 4) ? 5 : (s == 5 || s == 7) ? 6 : 4;
            else if (s < SINGLE) begin
                n = (s - 8) % 11;
                domain_of = (n <= 4 || n == 10) ? (s - 8) / 11 : 4;
            end else if (s < SINGLE + 4)
                domain_of = s - SINGLE;
            else if (s == SINGLE + 4 || s == SINGLE + 7)
                domain_of = 4;
            else if (s == SINGLE + 5)
                domain_of = 5;
            else
                domain_of = 6;
        end
    endfunction

    // Bank word fed by each source, and EXPIRED for the wheel and framer.
    function integer word_of;
        input integer s;
        begin
            if (s < 8)
                word_of = 3 + s;
            else if (s < SINGLE)
                word_of = 64 + 16 * ((s - 8) / 11) + (s - 8) % 11;
            else if (s < SINGLE + 7)
                word_of = 1;
            else
                word_of = 2;
        end
    endfunction

    integer mode = 0;                           // 0 quiet, 1 every cycle, 2 random
    reg  [SOURCES-1:0] increment = 0;
    wire [SOURCES-1:0] hold;
    wire [SOURCES*W-1:0] gray;
    integer expected [0:SOURCES-1];
    integer seed = 7;

    generate
        for (g = 0; g < SOURCES; g = g + 1) begin : source
            localparam integer DOMAIN = domain_of(g);
            wire clock = DOMAIN < 4 ? rx_clk[DOMAIN] : DOMAIN == 4 ? sys_clk : DOMAIN == 5 ? bx_clk : qm_clk;
            assign hold[g] = DOMAIN < 4 ? rx_hold[DOMAIN] : DOMAIN == 4 ? sys_reset : DOMAIN == 5 ? bx_hold :
                             qm_reset;
            wire mismatch;

            rqm_delta_counter #(.WIDTH(W), .CROSS(DOMAIN != 6)) counter (
                .source_clk(clock), .hold(hold[g]), .increment(increment[g]), .mismatch(mismatch),
                .dest_clk(qm_clk), .count_gray(gray[g*W +: W]));

            initial expected[g] = 0;

            // the reference counts what the counter samples at the same edge
            always @(posedge clock) begin
                if (increment[g] && !hold[g])
                    expected[g] = expected[g] + 1;
                increment[g] <= mode == 1 ? 1'b1 : mode == 2 ? ($random(seed) & 1) : 1'b0;
            end
        end
    endgenerate

    // BANK
    reg         read_request = 0;
    reg  [6:0]  read_word = 0;
    wire [31:0] read_total;
    wire [1:0]  corrected, uncorrectable;
    wire        upset_valid;
    wire [30:0] upset_entry;
    wire        mismatch;

    rqm_counter_bank #(.WIDTH(W)) dut (
        .clk(qm_clk), .reset(qm_reset_in),
        .single_gray(gray[0 +: SINGLE*W]), .corrected_gray(gray[SINGLE*W +: 7*W]),
        .uncorrectable_gray(gray[(SINGLE+7)*W +: 2*W]),
        .busy(busy), .read_request(read_request), .read_word(read_word), .read_total(read_total),
        .corrected(corrected), .uncorrectable(uncorrectable), .upset_valid(upset_valid),
        .upset_entry(upset_entry), .voter_mismatch(mismatch));

    integer errors = 0;
    integer corrected_seen = 0, uncorrectable_seen = 0, upsets_logged = 0;
    reg [30:0] last_upset;

    always @(posedge qm_clk) begin
        corrected_seen     = corrected_seen + corrected;
        uncorrectable_seen = uncorrectable_seen + uncorrectable;
        if (upset_valid) begin
            upsets_logged = upsets_logged + 1;
            last_upset    = upset_entry;
        end
    end

    // READS THROUGH THE SECOND PORT
    reg [31:0] value;

    task read_bank(input [6:0] word);
        begin
            @(posedge qm_clk);
            read_request <= 1'b1;
            read_word    <= word;
            @(posedge qm_clk);
            read_request <= 1'b0;
            repeat (5) @(posedge qm_clk);
            value = read_total;
        end
    endtask

    function integer expected_word;
        input integer word;
        integer s;
        begin
            expected_word = 0;
            for (s = 0; s < SOURCES; s = s + 1)
                if (word_of(s) == word || (word == 0 && (s == 5 || s == 6)))
                    expected_word = expected_word + expected[s];
        end
    endfunction

    task check_all(input [8*24-1:0] name);
        integer word, want, p, n;
        begin
            for (word = 0; word <= 10; word = word + 1) begin
                read_bank(word);
                want = expected_word(word);
                if (value !== want) begin
                    errors = errors + 1;
                    $display("FAIL %0s: word %0d is %0d, expected %0d", name, word, value, want);
                end
            end
            for (p = 0; p < 4; p = p + 1)
                for (n = 0; n < 11; n = n + 1) begin
                    read_bank(64 + 16 * p + n);
                    want = expected_word(64 + 16 * p + n);
                    if (value !== want) begin
                        errors = errors + 1;
                        $display("FAIL %0s: port %0d counter %0d is %0d, expected %0d", name, p, n, value, want);
                    end
                end
            $display("checked %0s", name);
        end
    endtask

    // The reference settles once the deltas have crossed and a rotation has passed.
    task settle;
        begin
            mode = 0;
            #2000;
        end
    endtask

    // WORD DECODE FOR THE UPSET CASES
    wire [31:0] word_total;
    wire        total_fixed, total_broken, last_fixed, last_broken;
    wire [W-1:0] word_last;
    reg  [51:0] probe;

    rqm_secded_decode #(.K(32), .R(7)) probe_total (.data(probe[31:0]), .check(probe[38:32]),
        .corrected(word_total), .error_corrected(total_fixed), .error_uncorrectable(total_broken));
    rqm_secded_decode #(.K(W), .R(5)) probe_last (.data(probe[39 +: W]), .check(probe[39+W +: 5]),
        .corrected(word_last), .error_corrected(last_fixed), .error_uncorrectable(last_broken));

    // RUN
    integer k, count_before, write_seen, held;
    reg [6:0] target;
    reg [31:0] written_total;

    initial begin
        #100 core_request = 1;
        #300 core_request = 0;
        wait (!busy);
        #200;

        // 1. Fastest rate on every source at once, over several wraps of every delta
        mode = 1;
        #20000;
        settle;
        check_all("fastest rate");
        if (expected[SINGLE + 5] < 2 * (1 << W)) begin
            errors = errors + 1; $display("FAIL the bx_clk delta did not wrap twice");
        end

        // 2. A receive clock and the bunch clock stop with counts pending, and
        //    count again from the first edge back
        mode = 1;
        #3000;
        rx_running[2] = 0;
        bx_running = 0;
        #2000;
        rx_running[2] = 1;
        bx_running = 1;
        #3000;
        settle;
        check_all("source clock stopped");

        // 3. Board reset with events in every domain throughout, and in the first
        //    cycle after release
        mode = 1;
        #1000 core_request = 1;
        for (k = 0; k < SOURCES; k = k + 1) expected[k] = 0;
        #1500 core_request = 0;
        @(negedge qm_reset_in);
        for (k = 0; k < SOURCES; k = k + 1) expected[k] = 0;
        #5000;
        settle;
        check_all("board reset");

        // 4. A read that meets the write of its word by a visit, with events flowing
        mode = 2;
        #3000;
        target = 7'd1;
        @(posedge qm_clk);
        while (!(dut.ctrl3[0] && !dut.ctrl3[1] && dut.ctrl3[11:5] == target)) @(posedge qm_clk);
        // the write stage holds the target in the next cycle, when the read arrives
        read_request <= 1'b1;
        read_word    <= target;
        @(posedge qm_clk);
        read_request <= 1'b0;
        write_seen = dut.write_enable && dut.write_word == target;
        written_total = dut.write_data[31:0];
        @(posedge qm_clk);
        held = dut.read_waiting;
        repeat (5) @(posedge qm_clk);
        if (!write_seen || !held) begin
            errors = errors + 1; $display("FAIL collision case not reached (write %0d, held %0d)", write_seen, held);
        end
        if (read_total !== written_total) begin
            errors = errors + 1;
            $display("FAIL read met a visit's write: got %0d, the visit wrote %0d", read_total, written_total);
        end
        settle;
        check_all("read on a write");

        // 5. One flip in each field of a word, then two in one field
        count_before = corrected_seen;
        target = 7'd64 + 7'd16 + 7'd3;
        @(posedge qm_clk);
        while (!(dut.write_enable && dut.write_word == target)) @(posedge qm_clk);
        #1 dut.memory[target] = dut.memory[target] ^ (52'd1 << 17) ^ (52'd1 << 42);
        mode = 1;
        #3000;
        settle;
        probe = dut.memory[target];
        #1;
        if (corrected_seen - count_before != 2 || total_fixed || last_fixed || total_broken || last_broken) begin
            errors = errors + 1;
            $display("FAIL flips: %0d corrected, word rewritten clean %0d", corrected_seen - count_before,
                     !(total_fixed || last_fixed || total_broken || last_broken));
        end
        if (last_upset !== {1'b0, 6'd37, 17'd0, target}) begin
            errors = errors + 1; $display("FAIL upset entry %h", last_upset);
        end
        check_all("single flips");
        target = 7'd5;
        count_before = uncorrectable_seen;
        @(posedge qm_clk);
        while (!(dut.write_enable && dut.write_word == target)) @(posedge qm_clk);
        #1 dut.memory[target] = dut.memory[target] ^ (52'd3 << 40);
        #2000;
        probe = dut.memory[target];
        #1;
        if (uncorrectable_seen - count_before != 1 || last_broken || last_fixed) begin
            errors = errors + 1;
            $display("FAIL double flip: %0d uncorrectable, word clean %0d", uncorrectable_seen - count_before,
                     !(last_broken || last_fixed));
        end
        if (uncorrectable_seen != 1 || mismatch) begin
            errors = errors + 1; $display("FAIL %0d uncorrectable in all, voter mismatch %0d", uncorrectable_seen, mismatch);
        end

        if (errors == 0) $display("PASS tb_counter_bank");
        else $display("FAIL tb_counter_bank: %0d errors", errors);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL tb_counter_bank: watchdog");
        $finish;
    end

endmodule

// Unit test of rqm_timing_receiver and rqm_trigger_history together.
`timescale 1ps/1ps
module tb_history;

    reg bx_clk = 0, sys_clk = 0, qm_clk = 0;
    always #12475 bx_clk = !bx_clk;
    always #4000  sys_clk = !sys_clk;
    always #5555  qm_clk = !qm_clk;

    reg bx_reset = 1, sys_reset = 1, qm_reset = 1;
    reg holdover = 0;
    reg command_accept = 0, command_broadcast = 1;
    integer errors = 0;

    // RECEIVER
    wire        accept_valid, bunch_reset, event_reset, command_error, receiver_mismatch;
    wire [23:0] accept_event, event_count, event_count_qm;
    wire [11:0] accept_bunch, bunch_count, bunch_count_qm;
    wire [31:0] command_errors_qm;

    rqm_timing_receiver receiver (
        .bx_clk(bx_clk), .bx_reset(bx_reset), .command_accept(command_accept),
        .command_broadcast(command_broadcast), .accept_valid(accept_valid), .accept_event(accept_event),
        .accept_bunch(accept_bunch), .bunch_counter_reset(bunch_reset), .event_counter_reset(event_reset),
        .command_error(command_error), .bunch_count(bunch_count), .event_count(event_count),
        .voter_mismatch(receiver_mismatch), .qm_clk(qm_clk), .qm_reset(qm_reset),
        .bunch_count_qm(bunch_count_qm), .event_count_qm(event_count_qm),
        .command_errors_qm(command_errors_qm));

    // HISTORY
    reg  [3:0]  check_valid = 0;
    reg  [95:0] check_event = 0;
    reg  [47:0] check_bunch = 0;
    wire [3:0]  result_valid, result_mismatch, result_not_done;
    wire        sync_valid, upset_valid, mismatch_bx, mismatch_sys, mismatch_qm;
    wire [30:0] upset_entry;

    rqm_trigger_history history (
        .bx_clk(bx_clk), .bx_reset(bx_reset), .write_valid(accept_valid), .write_event(accept_event),
        .write_bunch(accept_bunch), .bunch_counter_reset(bunch_reset), .event_counter_reset(event_reset),
        .voter_mismatch_bx(mismatch_bx), .sys_clk(sys_clk), .sys_reset(sys_reset), .holdover(holdover),
        .check_valid(check_valid), .check_event(check_event), .check_bunch(check_bunch),
        .result_valid(result_valid), .result_mismatch(result_mismatch), .result_not_done(result_not_done),
        .sync_valid(sync_valid), .voter_mismatch_sys(mismatch_sys), .qm_clk(qm_clk), .qm_reset(qm_reset),
        .upset_valid(upset_valid), .upset_entry(upset_entry), .voter_mismatch_qm(mismatch_qm));

    // RECEIVER MODEL
    reg [11:0] model_bunch = 0;
    reg [23:0] model_event = 0;
    reg [3:0]  serial_count = 0;
    reg [8:0]  serial_shift = 0;
    reg        expect_valid = 0;
    reg [23:0] expect_event;
    reg [11:0] expect_bunch;
    integer    command_errors = 0;

    always @(posedge bx_clk) begin
        if (bx_reset) begin
            model_bunch <= 0; model_event <= 0; serial_count <= 0; expect_valid <= 0;
        end else begin
            if (accept_valid !== expect_valid ||
                (expect_valid && (accept_event !== expect_event || accept_bunch !== expect_bunch))) begin
                errors = errors + 1;
                $display("FAIL receiver accept %b %0d %0d, expected %b %0d %0d", accept_valid,
                         accept_event, accept_bunch, expect_valid, expect_event, expect_bunch);
            end
            expect_valid <= command_accept;
            expect_event <= model_event;
            expect_bunch <= model_bunch;
            model_bunch  <= (model_bunch == 3563) ? 0 : model_bunch + 1;
            if (command_accept) model_event <= model_event + 1;
            if (serial_count == 0) begin
                if (!command_broadcast) serial_count <= 1;
            end else if (serial_count == 10) begin
                serial_count <= 0;
                if (command_broadcast && ^serial_shift) begin
                    if (serial_shift[8:1] == 1 || serial_shift[8:1] == 3) model_bunch <= 0;
                    if (serial_shift[8:1] == 2 || serial_shift[8:1] == 3) model_event <= 0;
                end else
                    command_errors = command_errors + 1;
            end else begin
                serial_count <= serial_count + 1;
                serial_shift <= {serial_shift[7:0], command_broadcast};
            end
        end
    end

    // COMMAND LINE
    task send_command(input [7:0] command, input bad_parity);
        integer k;
        reg [10:0] frame;
        begin
            frame = {1'b0, command, ~^command ^ bad_parity, 1'b1};
            for (k = 10; k >= 0; k = k - 1) begin
                @(posedge bx_clk) command_broadcast <= frame[k];
            end
            @(posedge bx_clk) command_broadcast <= 1;
        end
    endtask

    // ACCEPTS AND THEIR NUMBERS
    reg [35:0] accepted [0:8191];     // {event, bunch} in accept order
    integer    accept_total = 0;
    always @(posedge bx_clk)
        if (accept_valid) begin
            accepted[accept_total % 8192] <= {accept_event, accept_bunch};
            accept_total <= accept_total + 1;
        end

    task accept_burst(input integer count, input integer spacing);
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                @(posedge bx_clk) command_accept <= 1;
                @(posedge bx_clk) command_accept <= 0;
                repeat (spacing) @(posedge bx_clk);
            end
            repeat (4) @(posedge bx_clk);
        end
    endtask

    // CHECKS
    // outcome codes: 0 match, 1 mismatch, 2 not done. An expected 3 takes match or
    // not done and fails only on a mismatch.
    localparam RESULT_LIMIT = 9;    // cycles from check_valid to the latest result

    task check(input integer parser, input [23:0] event_number, input [11:0] bunch_number,
               input integer expected, input [8*24-1:0] label);
        integer outcome, waited;
        begin
            @(posedge sys_clk);
            check_valid[parser] <= 1;
            check_event[24*parser +: 24] <= event_number;
            check_bunch[12*parser +: 12] <= bunch_number;
            @(posedge sys_clk) check_valid[parser] <= 0;
            waited = 1;
            #1;
            while (!result_valid[parser] && waited < RESULT_LIMIT + 3) begin
                @(posedge sys_clk);
                waited = waited + 1;
                #1;
            end
            if (!result_valid[parser] || waited > RESULT_LIMIT) begin
                errors = errors + 1;
                $display("FAIL %0s: no result within %0d cycles of the check", label, RESULT_LIMIT);
            end else begin
                outcome = result_not_done[parser] ? 2 : result_mismatch[parser];
                if (expected == 3 ? outcome == 1 : outcome != expected) begin
                    errors = errors + 1;
                    $display("FAIL %0s: event %0d bunch %0d parser %0d gave %0d, expected %0d",
                             label, event_number, bunch_number, parser, outcome, expected);
                end
            end
        end
    endtask

    // All four parsers check in the same cycle, parser p with entry back + p
    // and expecting match when good is set, mismatch (bunch changed) otherwise.
    task check_all(input integer back, input [3:0] good, input [8*24-1:0] label);
        integer p, waited, outcome;
        reg [35:0] entry;
        reg [3:0]  seen;
        begin
            @(posedge sys_clk);
            for (p = 0; p < 4; p = p + 1) begin
                entry = accepted[(accept_total - 1 - back - p) % 8192];
                check_valid[p] <= 1;
                check_event[24*p +: 24] <= entry[35:12];
                check_bunch[12*p +: 12] <= good[p] ? entry[11:0] : entry[11:0] ^ 12'h010;
            end
            @(posedge sys_clk) check_valid <= 0;
            seen = 0;
            for (waited = 1; waited <= RESULT_LIMIT + 2; waited = waited + 1) begin
                #1;
                for (p = 0; p < 4; p = p + 1)
                    if (result_valid[p]) begin
                        outcome = result_not_done[p] ? 2 : result_mismatch[p];
                        if (seen[p] || waited > RESULT_LIMIT || outcome != (good[p] ? 0 : 1)) begin
                            errors = errors + 1;
                            $display("FAIL %0s: parser %0d gave %0d after %0d cycles", label, p, outcome, waited);
                        end
                        seen[p] = 1;
                    end
                @(posedge sys_clk);
            end
            if (seen != 4'hF) begin
                errors = errors + 1;
                $display("FAIL %0s: results seen %b", label, seen);
            end
        end
    endtask

    task check_recent(input integer back, input integer expected, input [8*24-1:0] label);
        reg [35:0] entry;
        begin
            entry = accepted[(accept_total - 1 - back) % 8192];
            check(back % 4, entry[35:12], entry[11:0], expected, label);
        end
    endtask

    // UPSETS IN THE CHECK ENGINE
    // One copy of a triplicated engine register is flipped while the check passes
    // through it: target 0 flips bunch bit 0 in stage A, target 1 the same bit in
    // the parser's request. The verdict must not change.
    integer engine_reports = 0;
    always @(posedge sys_clk) if (mismatch_sys) engine_reports = engine_reports + 1;

    task check_with_upset(input integer parser, input [23:0] event_number, input [11:0] bunch_number,
                          input integer expected, input integer target, input [8*24-1:0] label);
        integer reports_before;
        begin
            reports_before = engine_reports;
            fork
                check(parser, event_number, bunch_number, expected, label);
                begin
                    @(posedge sys_clk);
                    #1;
                    if (target == 0) begin
                        while (!(history.a_valid && history.a_port == parser)) begin
                            @(posedge sys_clk);
                            #1;
                        end
                        history.a_register.copy_b[14] = !history.a_register.copy_b[14];
                    end else begin
                        while (!history.pending[parser]) begin
                            @(posedge sys_clk);
                            #1;
                        end
                        history.request_register.copy_c[36*parser + 24] = !history.request_register.copy_c[36*parser + 24];
                    end
                end
            join
            if (engine_reports == reports_before) begin
                errors = errors + 1;
                $display("FAIL %0s: no voter mismatch reported", label);
            end
        end
    endtask

    task wait_bx(input integer cycles);
        begin
            repeat (cycles) @(posedge bx_clk);
        end
    endtask

    // UPSET REPORTS
    integer reports = 0, broken_reports = 0;
    reg [30:0] last_report;
    always @(posedge qm_clk)
        if (upset_valid) begin
            reports = reports + 1;
            if (upset_entry[30]) broken_reports = broken_reports + 1;
            last_report = upset_entry;
        end

    always @(posedge bx_clk) if (mismatch_bx || receiver_mismatch) begin
        errors = errors + 1; $display("FAIL voter mismatch in bx_clk without an upset");
    end

    // WATCHDOG
    initial begin
        #400000000000;
        $display("FAIL tb_history: watchdog");
        $finish;
    end

    // SCENARIO
    integer k;
    reg [35:0] entry, old_entry;
    reg [35:0] word;

    initial begin
        wait_bx(5);
        bx_reset <= 0;
        @(posedge sys_clk) sys_reset <= 0;
        @(posedge qm_clk) qm_reset <= 0;

        // before any counter reset
        wait_bx(2200);
        accept_burst(20, 3);
        check_recent(0, 2, "before resets");
        check(1, 0, 0, 2, "before resets, guess");

        // bunch counter reset, then event counter reset
        send_command(8'h01, 0);
        accept_burst(5, 2);
        check_recent(0, 2, "after BCR only");
        send_command(8'h02, 0);
        wait_bx(1);
        if (model_event != 0) begin errors = errors + 1; $display("FAIL model event"); end
        accept_burst(40, 5);
        wait_bx(10);
        if (!sync_valid) begin errors = errors + 1; $display("FAIL not synchronized"); end
        for (k = 0; k < 40; k = k + 1) check_recent(k, 0, "synchronized");
        check_all(0, 4'b1111, "four at once");
        entry = accepted[(accept_total - 1) % 8192];
        // the previous bank holds untrusted entries until 1,024 accepts have followed
        check(2, entry[35:12], entry[11:0] ^ 12'h001, 2, "wrong bunch, early");
        check(3, entry[35:12] ^ 24'h000400, entry[11:0], 2, "wrong event high, early");
        check(0, entry[35:12] + 1, entry[11:0], 2, "future event, early");
        check_recent(44, 2, "accepted before ECR");

        // command errors are counted
        send_command(8'h01, 1);
        send_command(8'h55, 0);
        wait_bx(20);
        if (command_errors_qm != 1 || command_errors != 1) begin
            errors = errors + 1;
            $display("FAIL command errors %0d, model %0d", command_errors_qm, command_errors);
        end
        if (event_count_qm != model_event) begin
            errors = errors + 1;
            $display("FAIL event count copy %0d, expected %0d", event_count_qm, model_event);
        end

        // bank switch keeps late fragments
        while (model_event != 2049) accept_burst(1, 0);
        old_entry = accepted[(accept_total - 1) % 8192];   // event 2048, index 0
        send_command(8'h02, 0);
        accept_burst(3, 2);
        entry = accepted[(accept_total - 3) % 8192];       // event 0, index 0
        if (entry[35:12] != 0 || old_entry[35:12] != 2048) begin
            errors = errors + 1; $display("FAIL bank switch setup");
        end
        check(0, old_entry[35:12], old_entry[11:0], 0, "late fragment of 2048");
        check(1, entry[35:12], entry[11:0], 0, "new event 0");
        check(2, old_entry[35:12], old_entry[11:0] + 1, 1, "late fragment, bad bunch");
        while (model_event != 1024) accept_burst(1, 0);
        check(3, old_entry[35:12], old_entry[11:0], 1, "late after 1024 accepts");
        check_recent(0, 0, "after window");
        check_all(4, 4'b0110, "four at once, two bad");
        entry = accepted[(accept_total - 1) % 8192];
        check(2, entry[35:12], entry[11:0] ^ 12'h001, 1, "wrong bunch");
        check(3, entry[35:12] ^ 24'h000400, entry[11:0], 1, "wrong event high");
        check_with_upset(1, entry[35:12], entry[11:0] ^ 12'h001, 1, 0, "stage A upset, bad bunch");
        check_with_upset(2, entry[35:12], entry[11:0] ^ 12'h001, 1, 1, "request upset, bad bunch");
        check_with_upset(3, entry[35:12], entry[11:0], 0, 0, "stage A upset, good");
        check_with_upset(0, entry[35:12], entry[11:0], 0, 1, "request upset, good");

        // single upset in a stored word is corrected, reported and scrubbed
        if (history.bx_state[0] !== 1'b0) begin errors = errors + 1; $display("FAIL bank"); end
        entry = accepted[(accept_total - 5) % 8192];
        word = history.bank_ram[0].ram.memory[entry[21:12]];
        history.bank_ram[0].ram.memory[entry[21:12]] = word ^ 36'h000100000;
        check(2, entry[35:12], entry[11:0], 0, "single upset");
        wait_bx(30000);
        if (reports != 1 || broken_reports != 0 || last_report[29:24] != 33) begin
            errors = errors + 1;
            $display("FAIL single upset report count %0d source %0d", reports, last_report[29:24]);
        end
        if (history.bank_ram[0].ram.memory[entry[21:12]] !== word) begin
            errors = errors + 1; $display("FAIL scrub did not repair the word");
        end

        // an upset trusted flag changes no verdict
        entry = accepted[(accept_total - 7) % 8192];
        word = history.bank_ram[0].ram.memory[entry[21:12]];
        history.bank_ram[0].ram.memory[entry[21:12]] = word ^ 36'h004000000;
        check(3, entry[35:12], entry[11:0], 0, "upset trusted flag");
        check(3, entry[35:12], entry[11:0] ^ 12'h800, 1, "upset trusted flag, bad bunch");
        wait_bx(30000);
        if (reports != 2) begin
            errors = errors + 1; $display("FAIL trusted flag upset not reported");
        end

        // double upset gives not done and an uncorrectable report
        history.bank_ram[0].ram.memory[entry[21:12]] = word ^ 36'h000000003;
        // A double upset is outside the guarantee. Once the scrubber has seen
        // it, the entry reads as untrusted.
        wait_bx(30000);
        if (broken_reports != 1) begin
            errors = errors + 1; $display("FAIL no uncorrectable report");
        end
        check(1, entry[35:12], entry[11:0], 2, "double upset after scrub");

        // Two event counter resets within one window. Event 4,099 is accepted into the
        // current bank with the window closed, then index 3 is overwritten by event 3 of
        // the second epoch after the resets. Its late fragment must not mismatch.
        for (k = 0; k < 2; k = k + 1) begin
            while (model_event < 1100) accept_burst(1, 0);
            accept_burst(4099 - model_event, 0);
            accept_burst(1, 0);
            old_entry = accepted[(accept_total - 1) % 8192];
            if (old_entry[35:12] != 4099) begin
                errors = errors + 1; $display("FAIL short epoch setup, event %0d", old_entry[35:12]);
            end
            send_command(8'h02, 0);
            accept_burst(k == 0 ? 0 : 10, 0);
            send_command(8'h02, 0);
            accept_burst(16, 0);
            check(1, old_entry[35:12], old_entry[11:0], 3, k == 0 ? "4099, ECRs back to back" : "4099, ECRs 10 apart");
            check(2, old_entry[35:12], old_entry[11:0] ^ 12'h001, 3, "4099 bad bunch, short");
            check_recent(0, 0, "new epoch after short");
        end

        // holdover, then a new BCR and ECR
        @(posedge sys_clk) holdover <= 1;
        check_recent(0, 2, "in holdover");
        wait_bx(40);
        @(posedge sys_clk) holdover <= 0;
        accept_burst(3, 2);
        check_recent(0, 2, "after holdover");
        send_command(8'h03, 0);
        accept_burst(10, 2);
        check_recent(0, 2, "resets during clear");
        wait_bx(2100);
        send_command(8'h03, 0);
        accept_burst(10, 3);
        for (k = 0; k < 10; k = k + 1) check_recent(k, 0, "resynchronized");
        check_recent(12, 2, "before the resync");

        // bx_clk reset alone
        @(posedge bx_clk) bx_reset <= 1;
        wait_bx(3);
        bx_reset <= 0;
        wait_bx(10);
        check_recent(0, 2, "after bx reset");
        wait_bx(2100);
        send_command(8'h01, 0);
        send_command(8'h02, 0);
        accept_burst(10, 2);
        for (k = 0; k < 10; k = k + 1) check_recent(k, 0, "after bx reset and resync");

        if (mismatch_sys || mismatch_qm) begin errors = errors + 1; $display("FAIL voter mismatch"); end
        if (engine_reports != 4) begin
            errors = errors + 1;
            $display("FAIL %0d sys_clk voter mismatch cycles, expected one for each of the 4 engine upsets", engine_reports);
        end
        if (errors == 0) $display("PASS tb_history");
        else $display("FAIL tb_history: %0d errors", errors);
        $finish;
    end

endmodule

// Self-checking traffic test of the queue manager with simple writer and egress models.
`timescale 1ns/1ps
module tb_qm;

    reg clk = 1'b0;
    always #5.5 clk = !clk;

    reg         reset = 1'b1;
    reg         enable = 1'b1;
    reg  [3:0]  enqueue_valid = 4'd0;
    wire [3:0]  enqueue_ready;
    reg  [227:0] enqueue_plain = 228'd0;
    wire [255:0] enqueue_data;
    reg  [3:0]  free_valid = 4'd0;
    wire [3:0]  free_ready;
    reg  [131:0] free_plain = 132'd0;
    wire [159:0] free_request;
    wire [3:0]  prefetch_valid;
    reg  [3:0]  prefetch_ready = 4'd0;
    wire [79:0] prefetch_data;
    wire [3:0]  list_valid;
    reg  [3:0]  list_ready = 4'd0;
    wire [87:0] list_entry;
    reg  [3:0]  list_room = 4'hf;
    reg  [3:0]  egress_frame_done = 4'd0;
    reg  [15:0] tick_count = 16'd100;
    wire [14:0] used_cells, free_cells, voq_count;
    wire        expired, upset_corrected, upset_uncorrectable, voter_mismatch, ready;
    wire [5:0]  upset_source;
    wire [13:0] upset_address;
    reg  [5:0]  voq_count_address = 6'd0;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : code
            wire [6:0] enqueue_check, free_check;
            rqm_secded_encode #(.K(57), .R(7)) encode_enqueue (enqueue_plain[57*g +: 57], enqueue_check);
            rqm_secded_encode #(.K(33), .R(7)) encode_free (free_plain[33*g +: 33], free_check);
            assign enqueue_data[64*g +: 64] = {enqueue_check, enqueue_plain[57*g +: 57]};
            assign free_request[40*g +: 40] = {free_check, free_plain[33*g +: 33]};
        end
    endgenerate

    rqm_queue_manager dut (
        .clk (clk), .reset (reset), .reset_copies ({3{reset}}), .enable (enable),
        .enqueue_valid (enqueue_valid), .enqueue_ready (enqueue_ready), .enqueue_data (enqueue_data),
        .free_valid (free_valid), .free_ready (free_ready), .free_request (free_request),
        .prefetch_valid (prefetch_valid), .prefetch_ready (prefetch_ready), .prefetch_data (prefetch_data),
        .list_valid (list_valid), .list_ready (list_ready), .list_entry (list_entry),
        .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count),
        .used_cells (used_cells), .free_cells (free_cells), .expired (expired),
        .upset_corrected (upset_corrected), .upset_uncorrectable (upset_uncorrectable),
        .upset_source (upset_source), .upset_address (upset_address), .voter_mismatch (voter_mismatch), .ready (ready),
        .voq_count_address (voq_count_address), .voq_count (voq_count)
    );

    integer i;

    // Slot and room checks of the three copies
    wire [31:0] check_errors = dut.copy_a.check_errors + dut.copy_b.check_errors + dut.copy_c.check_errors;

    // REFERENCE
    // Frames by head frame_head: VOQ, cells in chain order, state (0 none, 1 queued, 2 sent).
    reg [5:0]  frame_voq   [0:16383];
    reg [4:0]  frame_cells [0:16383];
    reg [13:0] frame_cell  [0:16383][0:3];
    reg [1:0]  frame_state [0:16383];
    reg [1:0]  frame_mark  [0:16383];       // directed frames: 1 must expire, 2 must be sent
    reg [15:0] frame_deadline [0:16383];
    reg [31:0] frame_order [0:16383];
    reg [31:0] voq_sent    [0:63];          // order number of the last frame sent per VOQ
    reg [31:0] order_next;

    integer errors = 0, enqueued = 0, sent = 0, discarded = 0, expired_count = 0, seed = 1, marked_sent = 0;
    integer held [0:3];                     // prefetched cells held by each writer
    reg [13:0] cells_held [0:3][0:63];

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 10) $display("%t ERROR %0s", $time, what);
        end
    endtask

    // TIME
    integer traffic = 1;
    integer inject = 0, corrected_count = 0, mismatch_count = 0;
    reg [13:0] upset_at;
    reg        upset_bit;
    integer short_share = 30;
    integer tick_running = 1;
    integer tick_period = 400;
    always @(posedge clk) begin
        if (tick_running && $time % tick_period < 11) tick_count <= tick_count + 16'd1;
        if (expired) expired_count = expired_count + 1;
        if (upset_uncorrectable) fail("uncorrectable upset reported");
        if (upset_corrected) begin
            corrected_count = corrected_count + 1;
            $display("%t corrected upset, source %0d address %0d", $time, upset_source, upset_address);
        end
        if (voter_mismatch) begin
            mismatch_count = mismatch_count + 1;
            $display("%t voter mismatch raised", $time);
            if (!inject) fail("voter mismatch");
        end
    end

    // WRITERS
    integer p, k, n, o;
    reg [13:0] frame_head;
    reg [5:0]  voq;
    reg [15:0] deadline;
    reg        discard;
    reg        class_bit;
    always @(posedge clk) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (prefetch_valid[p] && prefetch_ready[p]) begin
                cells_held[p][held[p]] = prefetch_data[20*p +: 14];
                held[p] = held[p] + 1;
            end
            prefetch_ready[p] <= held[p] < 40;

            if (enqueue_valid[p] && enqueue_ready[p])
                enqueue_valid[p] <= 1'b0;
            else if (!enqueue_valid[p] && traffic && held[p] >= 3 && ($random(seed) & 3) == 0) begin
                n = 1 + (($random(seed) & 32'h7fff) % 3);
                o = ($random(seed) & 3);
                class_bit = $random(seed);
                voq = {1'b0, p[1:0], o[1:0], class_bit};
                discard = (($random(seed) & 15) == 0);
                deadline = tick_count + ((($random(seed) & 127) < short_share) ? 16'd4 + ($random(seed) & 7)
                                                                              : 16'd300 + ($random(seed) & 511));
                frame_head = cells_held[p][0];
                if (discard)
                    discarded = discarded + 1;
                else begin
                    frame_state[frame_head] = 2'd1;
                    frame_mark[frame_head]  = 2'd0;
                    frame_voq[frame_head]   = voq;
                    frame_cells[frame_head] = n[4:0];
                    frame_deadline[frame_head] = deadline;
                    frame_order[frame_head] = order_next;
                    order_next = order_next + 1;
                    for (k = 0; k < 3; k = k + 1)
                        if (k < n) frame_cell[frame_head][k] = cells_held[p][k];
                    enqueued = enqueued + 1;
                end
                enqueue_plain[57*p +: 57] <= {1'b0, discard, deadline, voq, n[4:0],
                                              cells_held[p][n-1], cells_held[p][0]};
                enqueue_valid[p] <= 1'b1;
                for (k = 0; k < 60; k = k + 1)
                    cells_held[p][k] = cells_held[p][k + n];
                held[p] = held[p] - n;
            end
        end
    end

    // EGRESS
    reg [13:0] egress_head [0:3];
    integer    egress_count [0:3];
    integer    free_pending [0:3];
    integer    done_delay   [0:3];
    integer    fifo_level   [0:3];
    reg [5:0]  fv;
    reg [15:0] entry;
    integer stall_output = -1;
    integer closed_output = -1;             // never shows room
    always @(posedge clk) begin
        for (o = 0; o < 4; o = o + 1) begin
            egress_frame_done[o] <= 1'b0;
            // The cell-list FIFO holds 64 entries and drains only while its output runs.
            if (list_valid[o] && list_ready[o]) fifo_level[o] = fifo_level[o] + 1;
            if (o != stall_output && fifo_level[o] > 0 && ($random(seed) & 1)) fifo_level[o] = fifo_level[o] - 1;
            list_ready[o] <= fifo_level[o] < 63 && (($random(seed) & 3) != 0) && !free_valid[o];
            list_room[o]  <= fifo_level[o] <= 38 && o != closed_output;
            if (free_valid[o] && free_ready[o]) free_valid[o] <= 1'b0;
            if (done_delay[o] > 0) begin
                done_delay[o] = done_delay[o] - 1;
                if (done_delay[o] == 0) egress_frame_done[o] <= 1'b1;
            end
            if (list_valid[o] && list_ready[o]) begin
                entry = list_entry[22*o +: 16];
                if (entry[14]) begin
                    if (egress_count[o] != 0) fail("first mark inside a frame");
                    egress_head[o] = entry[13:0];
                    egress_count[o] = 0;
                    frame_head = entry[13:0];
                    if (frame_state[frame_head] != 2'd1) fail("dequeued frame is not queued");
                    if (frame_voq[frame_head][2:1] != o[1:0]) fail("frame on the wrong output");
                    fv = frame_voq[frame_head];
                    if (voq_sent[fv] != 32'hffffffff && frame_order[frame_head] < voq_sent[fv]) fail("VOQ order broken");
                    voq_sent[fv] = frame_order[frame_head];
                end
                frame_head = egress_head[o];
                if (frame_cell[frame_head][egress_count[o]] != entry[13:0]) fail("frame_head list differs from the frame");
                egress_count[o] = egress_count[o] + 1;
                if (entry[15]) begin
                    if (egress_count[o] != frame_cells[frame_head]) fail("frame length differs");
                    frame_state[frame_head] = 2'd2;
                    if (frame_mark[frame_head] == 2'd1) fail("a due frame was sent");
                    if (frame_mark[frame_head] == 2'd2) marked_sent = marked_sent + 1;
                    sent = sent + 1;
                    if (free_valid[o]) fail("free request overrun");
                    free_plain[33*o +: 33] <= {frame_cells[frame_head], entry[13:0], frame_head};
                    free_valid[o] <= 1'b1;
                    done_delay[o] = 3;
                    egress_count[o] = 0;
                end
            end
        end
    end

    // COVERAGE
    // Operations of copy a that reached t8 alive, by kind, and dequeues that found an empty VOQ.
    integer ops [0:7];
    integer deq_empty = 0, exp_kept = 0;
    initial for (i = 0; i < 8; i = i + 1) ops[i] = 0;
    always @(posedge clk)
        if (dut.copy_a.v_phase[0]) begin
            if (dut.copy_a.o_live) ops[dut.copy_a.o_kind] = ops[dut.copy_a.o_kind] + 1;
            if (dut.copy_a.o_kind == 3'd2 && !dut.copy_a.o_live) deq_empty = deq_empty + 1;
            if (dut.copy_a.o_kind == 3'd3 && dut.copy_a.o_live && !dut.copy_a.o_due) exp_kept = exp_kept + 1;
        end

    // An expiry must fall after its frame's deadline tick, however far the walk lags.
    always @(posedge clk)
        if (dut.copy_a.running && dut.copy_a.v_phase[0] && dut.copy_a.o_kind == 3'd3 && dut.copy_a.o_live &&
            dut.copy_a.o_due && $signed(tick_count - frame_deadline[dut.copy_a.o_p]) < 1)
            fail("a frame expired at or before its deadline tick");

    // Cascades that move a packet to level 0 512 ticks or more ahead of its deadline, which
    // only a cascade that lags behind its slot can do.
    integer early_cascades = 0;
    always @(posedge clk)
        if (dut.copy_a.running && dut.copy_a.v_phase[0] && dut.copy_a.o_kind == 3'd4 && dut.copy_a.o_live &&
            $signed(dut.copy_a.o_dl - tick_count) >= 512)
            early_cascades = early_cascades + 1;

    // Expiries that read a packet's info two slots after an enqueue wrote it (F2a), and
    // dequeues right behind an expiry that takes their head (t3 bubble). Both are worked
    // out here from the copy's registers, apart from the hit and cancel signals.
    integer f2a_info_hits = 0, head_bubbles = 0;
    always @(posedge clk)
        if (dut.copy_a.running && dut.copy_a.ph3 && dut.copy_a.y_live) begin
            if (dut.copy_a.y_kind == 3'd3 && dut.copy_a.w_pi_en && dut.copy_a.w_pi_address == dut.copy_a.y_p)
                f2a_info_hits = f2a_info_hits + 1;
            if (dut.copy_a.y_kind == 3'd2 && dut.copy_a.y_head_hit && dut.copy_a.m_kind == 3'd3 &&
                dut.copy_a.m_live && dut.copy_a.m_due)
                head_bubbles = head_bubbles + 1;
        end

    // WALK VISITS
    // Queue membership by the operations of copy a at t8. A dequeue must take a queued
    // packet, and an expiry must visit a queued packet of the slot under the walk.
    // Expiries right behind a live walk load are counted for the reload trials.
    reg     in_queue [0:16383];
    integer reload_hits = 0;
    initial for (i = 0; i < 16384; i = i + 1) in_queue[i] = 1'b0;
    always @(posedge clk)
        if (dut.copy_a.running) begin
            if (dut.copy_a.ph0 && dut.copy_a.o_live)
                case (dut.copy_a.o_kind)
                    3'd1: in_queue[dut.copy_a.o_p] = 1'b1;
                    3'd2: begin
                        if (!in_queue[dut.copy_a.o_p]) fail("dequeue of a packet that is not queued");
                        in_queue[dut.copy_a.o_p] = 1'b0;
                    end
                    3'd3: begin
                        if (!in_queue[dut.copy_a.o_p]) fail("expiry visit of a packet that is not queued");
                        if (dut.copy_a.o_level || dut.copy_a.o_dl[8:0] != dut.copy_a.v_walk_tick[8:0])
                            fail("expiry visit outside the walked slot");
                        if (dut.copy_a.o_due) in_queue[dut.copy_a.o_p] = 1'b0;
                    end
                    default: ;
                endcase
            if (dut.copy_a.ph1 && dut.copy_a.m_kind == 3'd3 && dut.copy_a.m_live &&
                dut.copy_a.o_kind == 3'd5 && dut.copy_a.o_live)
                reload_hits = reload_hits + 1;
        end

    // DIRECTED FRAMES
    // A frame of input port from the cells that its writer holds, queued for output_port
    // with its deadline lead ticks after the current tick.
    task send_frame_lead;
        input  integer port;
        input  integer output_port;
        input  integer cells;
        input  integer lead;
        output [13:0]  head;
        begin
            wait (held[port] >= cells && !enqueue_valid[port]);
            @(negedge clk);
            voq      = {1'b0, port[1:0], output_port[1:0], 1'b0};
            deadline = tick_count + lead[15:0];
            head     = cells_held[port][0];
            frame_state[head] = 2'd1;
            frame_mark[head]  = 2'd0;
            frame_voq[head]   = voq;
            frame_cells[head] = cells[4:0];
            frame_deadline[head] = deadline;
            frame_order[head] = order_next;
            order_next = order_next + 1;
            for (k = 0; k < 3; k = k + 1)
                if (k < cells) frame_cell[head][k] = cells_held[port][k];
            enqueued = enqueued + 1;
            enqueue_plain[57*port +: 57] = {1'b0, 1'b0, deadline, voq, cells[4:0],
                                            cells_held[port][cells-1], head};
            enqueue_valid[port] = 1'b1;
            for (k = 0; k < 60; k = k + 1)
                cells_held[port][k] = cells_held[port][k + cells];
            held[port] = held[port] - cells;
            wait (!enqueue_valid[port]);
        end
    endtask

    task send_frame;
        input  integer port;
        input  integer output_port;
        input  integer cells;
        output [13:0]  head;
        send_frame_lead(port, output_port, cells, 300, head);
    endtask

    // TABLE PROBES
    // The stored words at probe_address, decoded to tell whether an upset is still there.
    reg  [13:0] probe_address = 14'd0;
    wire [19:0] link_word;
    wire [34:0] plinks_word, info_word, tlinks_word;
    generate
        for (g = 0; g < 35; g = g + 1) begin : probe
            if (g < 20) begin : link_bit
                assign link_word[g] = dut.cell_link.bit_block[g].block.memory[probe_address];
            end
            assign plinks_word[g] = dut.packet_links.bit_block[g].block.memory[probe_address];
            assign info_word[g]   = dut.packet_info.bit_block[g].block.memory[probe_address];
            assign tlinks_word[g] = dut.timer_links.bit_block[g].block.memory[probe_address];
        end
    endgenerate
    wire [49:0] voq_word  = dut.voqs.memory[probe_address[5:0]];
    wire [49:0] slot_word = dut.slots.memory[probe_address[9:0]];
    wire [5:0]  probe_error;
    wire [13:0] probe_link;
    wire [27:0] probe_plinks, probe_info, probe_tlinks;
    wire [42:0] probe_voq, probe_slot;
    wire [5:0]  probe_double;
    rqm_secded_decode #(.K(14), .R(6)) probe_decode_link (link_word[13:0], link_word[19:14], probe_link, probe_error[0], probe_double[0]);
    rqm_secded_decode #(.K(28), .R(7)) probe_decode_plinks (plinks_word[27:0], plinks_word[34:28], probe_plinks, probe_error[1], probe_double[1]);
    rqm_secded_decode #(.K(28), .R(7)) probe_decode_info (info_word[27:0], info_word[34:28], probe_info, probe_error[2], probe_double[2]);
    rqm_secded_decode #(.K(28), .R(7)) probe_decode_tlinks (tlinks_word[27:0], tlinks_word[34:28], probe_tlinks, probe_error[3], probe_double[3]);
    rqm_secded_decode #(.K(43), .R(7)) probe_decode_voq (voq_word[42:0], voq_word[49:43], probe_voq, probe_error[4], probe_double[4]);
    rqm_secded_decode #(.K(43), .R(7)) probe_decode_slot (slot_word[42:0], slot_word[49:43], probe_slot, probe_error[5], probe_double[5]);

    task check_clean;
        input integer table_number;
        input [13:0]  address;
        begin
            @(negedge clk) probe_address = address;
            #1;
            if (probe_error[table_number] || probe_double[table_number]) begin
                errors = errors + 1;
                $display("%t ERROR upset in table %0d at %0d still stored", $time, table_number, address);
            end
        end
    endtask

    // COPY WATCH
    // After an upset in copy bad, the other two copies must agree on every state and port
    // bit throughout, and the upset copy must agree with them again by the end. The flag
    // must count a long-lived upset exactly once and any other upset once at most.
    integer differ;
    task watch_copies;
        input integer bad;
        input integer cycles;
        input [8*40-1:0] what;
        input integer long_lived;
        integer t, flagged;
        reg good_differ, bad_differs;
        begin
            differ = 0;
            flagged = mismatch_count;
            bad_differs = 1'b0;
            for (t = 0; t < cycles; t = t + 1) begin
                @(negedge clk);
                case (bad)
                    0:       begin good_differ = dut.state_b !== dut.state_c || dut.ports_b !== dut.ports_c;
                                   bad_differs = dut.state_a !== dut.state_b || dut.ports_a !== dut.ports_b; end
                    1:       begin good_differ = dut.state_a !== dut.state_c || dut.ports_a !== dut.ports_c;
                                   bad_differs = dut.state_b !== dut.state_a || dut.ports_b !== dut.ports_a; end
                    default: begin good_differ = dut.state_a !== dut.state_b || dut.ports_a !== dut.ports_b;
                                   bad_differs = dut.state_c !== dut.state_a || dut.ports_c !== dut.ports_a; end
                endcase
                if (good_differ) fail("two copies disagree after an upset in the third");
                if (bad_differs) differ = differ + 1;
            end
            if (bad_differs) fail("upset copy not back in step");
            flagged = mismatch_count - flagged;
            $display("%t upset of %0s in copy %0d: %0d cycles with a difference at its state or ports, flagged %0d",
                     $time, what, bad, differ, flagged);
            if (long_lived ? flagged != 1 : flagged > 1) fail("upset not counted once");
        end
    endtask

    // Flags raised since the mark, for the upsets outside the copies
    integer flag_mark;
    task count_flags;
        input integer cycles;
        input integer expected;
        input [8*40-1:0] what;
        integer flagged;
        begin
            repeat (cycles) @(negedge clk);
            flagged = mismatch_count - flag_mark;
            $display("%t %0s: flagged %0d", $time, what, flagged);
            if (flagged != expected) fail("mismatch flag miscounted");
        end
    endtask

    // Waits for the negedge of the cycle in which copy c shows the given phase and kind in a stage.
    task wait_stage;
        input integer stage;                // 0 young, 1 middle, 2 old
        input [3:0]   phase_bits;
        input [2:0]   kind;
        begin
            @(negedge clk);
            while (!(dut.copy_a.v_phase == phase_bits &&
                     ((stage == 0 && dut.copy_a.y_kind == kind && dut.copy_a.y_live) ||
                      (stage == 1 && dut.copy_a.m_kind == kind && dut.copy_a.m_live) ||
                      (stage == 2 && dut.copy_a.o_kind == kind && dut.copy_a.o_live))))
                @(negedge clk);
        end
    endtask

    // Waits for the negedge of the cycle in which copy a issues an operation of the given kind.
    task wait_issue;
        input [2:0] kind;
        begin
            @(negedge clk);
            while (!(dut.copy_a.running && dut.copy_a.ph3 && dut.copy_a.issue_kind_q == kind))
                @(negedge clk);
        end
    endtask

    // Waits until the walk has finished the slot of the current tick's predecessor.
    task wait_walk_done;
        begin
            @(negedge clk);
            while (dut.copy_a.v_walk_tick != tick_count || dut.copy_a.v_walk_loaded) @(negedge clk);
            repeat (60) @(negedge clk);
        end
    endtask

    // RUN
    integer v, total, step, trial, reload_sent;
    reg [13:0] frame_p;
    reg [15:0] deadline_fill;
    reg [13:0] frame_a, frame_b, frame_c, table_at [0:5];
    initial begin
        order_next = 0;
        for (i = 0; i < 16384; i = i + 1) frame_state[i] = 2'd0;
        for (i = 0; i < 64; i = i + 1) voq_sent[i] = 32'hffffffff;
        for (i = 0; i < 4; i = i + 1) begin
            held[i] = 0; egress_count[i] = 0; free_pending[i] = 0; done_delay[i] = 0; fifo_level[i] = 0;
        end
        if ($test$plusargs("inject")) inject = 1;
        repeat (5) @(posedge clk);
        reset <= 1'b0;
        wait (prefetch_valid != 4'd0);
        @(posedge clk);
        $display("%t reset fill done, free %0d", $time, free_cells);

        // scrubber alone, traffic off
        if ($test$plusargs("scrub")) begin
            traffic = 0;
            upset_at = dut.copy_a.v_scrub_address + 14'd64;
            dut.packet_links.bit_block[10].block.memory[upset_at] = !dut.packet_links.bit_block[10].block.memory[upset_at];
            dut.packet_info.bit_block[3].block.memory[upset_at + 14'd4] = !dut.packet_info.bit_block[3].block.memory[upset_at + 14'd4];
            dut.timer_links.bit_block[33].block.memory[upset_at + 14'd8] = !dut.timer_links.bit_block[33].block.memory[upset_at + 14'd8];
            upset_bit = dut.cell_link.bit_block[1].block.memory[upset_at + 14'd300];
            dut.cell_link.bit_block[1].block.memory[upset_at + 14'd300] = !upset_bit;
            repeat (4000) @(posedge clk);
            if (corrected_count != 4) fail("not every table upset was corrected");
            if (dut.packet_links.bit_block[10].block.memory[upset_at] !== 1'b0 ||
                dut.packet_info.bit_block[3].block.memory[upset_at + 14'd4] !== 1'b0 ||
                dut.timer_links.bit_block[33].block.memory[upset_at + 14'd8] !== 1'b0 ||
                dut.cell_link.bit_block[1].block.memory[upset_at + 14'd300] !== upset_bit)
                fail("a corrected word was not written back");
            if (errors == 0 && check_errors == 0) $display("PASS");
            else $display("FAIL %0d errors", errors + check_errors);
            $finish;
        end

        // scrub read and pipeline write of one word in one slot
        if ($test$plusargs("collision")) begin
            traffic = 0;
            enable  = 1'b0;
            send_frame(0, 0, 1, frame_a);
            send_frame(0, 0, 2, frame_b);
            repeat (40) @(posedge clk);

            // The enqueue of frame c writes the next link of b in its last cycle, one cycle
            // after the scrub reads b with one flipped bit.
            dut.packet_links.bit_block[3].block.memory[frame_b] = !dut.packet_links.bit_block[3].block.memory[frame_b];
            fork
                send_frame(0, 0, 1, frame_c);
                begin
                    wait_stage(2, 4'b0001, 3'd1);
                    dut.copy_a.scrub_address = frame_b - 14'd1;
                    dut.copy_b.scrub_address = frame_b - 14'd1;
                    dut.copy_c.scrub_address = frame_b - 14'd1;
                    dut.copy_a.scrub_step = 1'b0;
                    dut.copy_b.scrub_step = 1'b0;
                    dut.copy_c.scrub_step = 1'b0;
                end
            join
            repeat (40) @(posedge clk);
            $display("%t scrub read of %0d in the slot of its write: corrected %0d", $time, frame_b, corrected_count);

            // The same with the scrub read a slot before the write.
            dut.packet_links.bit_block[3].block.memory[frame_c] = !dut.packet_links.bit_block[3].block.memory[frame_c];
            fork
                send_frame(0, 0, 2, frame_a);
                begin
                    wait_stage(1, 4'b0001, 3'd1);
                    dut.copy_a.scrub_address = frame_c - 14'd1;
                    dut.copy_b.scrub_address = frame_c - 14'd1;
                    dut.copy_c.scrub_address = frame_c - 14'd1;
                    dut.copy_a.scrub_step = 1'b0;
                    dut.copy_b.scrub_step = 1'b0;
                    dut.copy_c.scrub_step = 1'b0;
                end
            join
            repeat (40) @(posedge clk);
            $display("%t scrub read of %0d a slot before its write: corrected %0d", $time, frame_c, corrected_count);
            if (corrected_count != 2) fail("the scrubber did not see both flipped words");
            check_clean(1, frame_b);
            check_clean(1, frame_c);

            enable = 1'b1;
            repeat (2000) @(posedge clk);
            total = 0;
            for (v = 0; v < 32; v = v + 1) begin
                @(negedge clk) voq_count_address = v[5:0];
                @(posedge clk); @(negedge clk);
                total = total + voq_count;
            end
            step = held[0] + held[1] + held[2] + held[3];
            $display("%t drained: enqueued %0d sent %0d queued %0d free %0d held %0d",
                     $time, enqueued, sent, total, free_cells, step);
            if (sent != 4 || enqueued != 4) fail("a frame was lost");
            if (total != 0) fail("VOQs not empty after the drain");
            if (free_cells + step + prefetch_valid[0] + prefetch_valid[1] + prefetch_valid[2] + prefetch_valid[3] != 16384)
                fail("cells lost");
            if (errors == 0 && check_errors == 0) $display("PASS");
            else $display("FAIL %0d errors", errors + check_errors);
            $finish;
        end

        // Directed hazards with the tick under testbench control and no dequeue issued.
        // F2a: a frame Q due in slot t is expired by the walk at tick t + 1, while a frame P
        // with a lead of 511 ticks is appended to the same slot. P is enqueued at one of 16
        // offsets from the walk load, and at one of them the walk expires Q right behind
        // the enqueue of P and then visits P two slots after it, before P's info is written.
        // t3 bubble: the head of a VOQ of an active output is due at tick t + 1, and the
        // dequeues are let on in the cycle in which the walk issues its expiry, so a dequeue
        // of that VOQ follows the expiry in the next slot. Every frame P must be sent, every
        // frame Q and every due head expired, and both paths must have been reached.
        if ($test$plusargs("hazard")) begin
            traffic = 0;
            enable = 1'b0;
            tick_running = 0;
            wait_walk_done;
            for (trial = 0; trial < 16; trial = trial + 1) begin
                send_frame_lead(1, 1, 1, 0, frame_p);
                frame_mark[frame_p] = 2'd1;
                repeat (40) @(negedge clk);
                tick_count = tick_count + 16'd1;
                wait_issue(3'd5);
                repeat (trial) @(negedge clk);
                send_frame_lead(2, 1, 1 + trial % 2, 511, frame_p);
                frame_mark[frame_p] = 2'd2;
                wait_walk_done;
            end
            $display("%t F2a trials: expired %0d, packet-info hits of an expiry %0d", $time,
                     expired_count, f2a_info_hits);

            enable = 1'b1;
            repeat (3000) @(negedge clk);
            enable = 1'b0;
            for (trial = 16; trial < 22; trial = trial + 1) begin
                send_frame_lead(3, 2, 2, 0, frame_p);
                frame_mark[frame_p] = 2'd1;
                send_frame_lead(3, 2, 1, 300, frame_p);
                frame_mark[frame_p] = 2'd2;
                repeat (40) @(negedge clk);
                tick_count = tick_count + 16'd1;
                wait_issue(3'd5);
                wait_issue(3'd3);
                repeat (trial - 16) @(negedge clk);
                enable = 1'b1;
                repeat (300) @(negedge clk);
                enable = 1'b0;
                wait_walk_done;
            end
            $display("%t bubble trials: expired %0d, dequeues behind an expiry of their head %0d", $time,
                     expired_count, head_bubbles);

            // Reload: P is alone in slot t and Q, behind it in the same VOQ, alone in slot
            // t + 1. The tick jumps to t + 3, so the walk lags. The dequeues are let on at one
            // of four offsets from the walk load of slot t, and at some of them the dequeue of
            // P ends that walk right behind the load, the next walk load fills the cursor with
            // Q, and an expiry that was issued before the end follows that load. Every P must
            // be sent and every Q expired.
            enable = 1'b1;
            repeat (3000) @(negedge clk);
            enable = 1'b0;
            reload_sent = 0;
            for (trial = 22; trial < 30; trial = trial + 1) begin
                wait_walk_done;
                send_frame_lead(0, 1, 1, 0, frame_p);
                send_frame_lead(0, 1, 1, 1, frame_a);
                frame_mark[frame_a] = 2'd1;
                repeat (40) @(negedge clk);
                tick_count = tick_count + 16'd3;
                wait_issue(3'd5);
                repeat ((trial - 22) % 4) @(negedge clk);
                enable = 1'b1;
                wait_issue(3'd2);
                enable = 1'b0;
                wait_walk_done;
                repeat (200) @(negedge clk);
                if (frame_state[frame_p] == 2'd2) reload_sent = reload_sent + 1;
                else fail("P of a reload trial was not sent");
            end
            $display("%t reload trials: expired %0d, expiries right behind a walk load %0d, P sent %0d of 8", $time,
                     expired_count, reload_hits, reload_sent);

            enable = 1'b1;
            repeat (3000) @(negedge clk);
            total = 0;
            for (v = 0; v < 32; v = v + 1) begin
                @(negedge clk) voq_count_address = v[5:0];
                @(posedge clk); @(negedge clk);
                total = total + voq_count;
            end
            step = held[0] + held[1] + held[2] + held[3];
            $display("%t drained: enqueued %0d sent %0d expired %0d queued %0d free %0d held %0d",
                     $time, enqueued, sent, expired_count, total, free_cells, step);
            if (total != 0) fail("VOQs not empty after the drain");
            if (sent + expired_count != enqueued) fail("sent and expired do not add up");
            if (marked_sent != 22) fail("a frame before its deadline was not sent");
            if (expired_count != 38 - reload_sent) fail("a frame expired before its deadline, or a due one was kept");
            if (free_cells + step + prefetch_valid[0] + prefetch_valid[1] + prefetch_valid[2] + prefetch_valid[3] != 16384)
                fail("cells lost");
            if (f2a_info_hits == 0) fail("no expiry read a packet's info two slots after its enqueue");
            if (head_bubbles == 0) fail("no dequeue followed an expiry of its head");
            if (reload_hits == 0) fail("no expiry followed a walk load that refilled its cursor");
            if (errors == 0 && check_errors == 0) $display("PASS");
            else $display("FAIL %0d errors", errors + check_errors);
            $finish;
        end

        // Lagging wheel. One level-1 slot is filled for an output without room, and the tick
        // then steps once a slot, so the cascade of that slot and the walk fall more than 256
        // ticks behind. Frames with a lead of 32,511 ticks sent meanwhile reach the level-1
        // slot in cascade and go to level 0 early. Every frame of the full slot must expire
        // after its deadline tick, every long-lead frame must be sent, and some long-lead
        // frame must have been cascaded early.
        if ($test$plusargs("lag")) begin
            traffic = 0;
            enable = 1'b0;
            closed_output = 3;
            wait_walk_done;
            deadline_fill = {tick_count[15:8] + 8'd5, 8'd0};
            for (trial = 0; trial < 600; trial = trial + 1) begin
                send_frame_lead(trial % 4, 3, 1, deadline_fill - tick_count, frame_p);
                frame_mark[frame_p] = 2'd1;
            end
            $display("%t lag: 600 frames for tick %0d filed by tick %0d", $time, deadline_fill, tick_count);

            tick_period = 44;
            wait (tick_count == deadline_fill + 16'd300);
            for (trial = 0; trial < 24; trial = trial + 1) begin
                send_frame_lead(trial % 4, trial % 3, 1, 32511, frame_p);
                frame_mark[frame_p] = 2'd2;
            end
            $display("%t lag: long-lead frames sent at tick %0d, cascade boundary %0d, walk tick %0d", $time,
                     tick_count, dut.copy_a.v_cascade_base, dut.copy_a.v_walk_tick);
            wait ($signed(dut.copy_a.v_cascade_base - deadline_fill) > 0);
            tick_period = 400;
            $display("%t lag: cascade of the full slot ended at tick %0d, walk tick %0d, early cascades %0d", $time,
                     tick_count, dut.copy_a.v_walk_tick, early_cascades);

            // Dequeues stay off until the walk has caught up, so that it passes every
            // long-lead frame while the frame is queued.
            step = 0;
            while ((expired_count < 600 || dut.copy_a.v_walk_tick != tick_count) && step < 60000) begin
                @(negedge clk);
                step = step + 1;
            end
            $display("%t lag: expired %0d, walk tick %0d at tick %0d", $time, expired_count,
                     dut.copy_a.v_walk_tick, tick_count);
            enable = 1'b1;
            repeat (2000) @(negedge clk);
            closed_output = -1;
            repeat (3000) @(negedge clk);
            total = 0;
            for (v = 0; v < 32; v = v + 1) begin
                @(negedge clk) voq_count_address = v[5:0];
                @(posedge clk); @(negedge clk);
                total = total + voq_count;
            end
            step = held[0] + held[1] + held[2] + held[3];
            $display("%t drained: enqueued %0d sent %0d expired %0d queued %0d free %0d held %0d",
                     $time, enqueued, sent, expired_count, total, free_cells, step);
            if (total != 0) fail("VOQs not empty after the drain");
            if (sent + expired_count != enqueued) fail("sent and expired do not add up");
            if (marked_sent != 24) fail("a long-lead frame was not sent");
            if (expired_count != 600) fail("a frame of the full slot was not expired, or another was");
            if (free_cells + step + prefetch_valid[0] + prefetch_valid[1] + prefetch_valid[2] + prefetch_valid[3] != 16384)
                fail("cells lost");
            if (early_cascades == 0) fail("no packet was cascaded early");
            if (errors == 0 && check_errors == 0) $display("PASS");
            else $display("FAIL %0d errors", errors + check_errors);
            $finish;
        end

        // normal traffic, some short deadlines
        repeat (8000) @(posedge clk);
        $display("%t enqueued %0d sent %0d discarded %0d expired %0d used %0d",
                 $time, enqueued, sent, discarded, expired_count, used_cells);

        // one upset in each class of copy register and in each table
        if (inject) begin
            @(negedge clk) dut.copy_b.free_head[5] = !dut.copy_b.free_head[5];
            watch_copies(1, 100, "free_head", 1);
            @(negedge clk) dut.copy_a.walk_tick[2] = !dut.copy_a.walk_tick[2];
            watch_copies(0, 100, "walk_tick", 1);

            wait_stage(1, 4'b0010, 3'd1);
            dut.copy_c.m_vq[30] = !dut.copy_c.m_vq[30];
            watch_copies(2, 100, "m_vq", 0);
            wait_stage(1, 4'b0010, 3'd2);
            dut.copy_c.m_pl[20] = !dut.copy_c.m_pl[20];
            watch_copies(2, 100, "m_pl", 0);

            wait_stage(2, 4'b0010, 3'd1);
            dut.copy_a.w_pl_data[20] = !dut.copy_a.w_pl_data[20];
            watch_copies(0, 100, "w_pl_data", 0);
            @(negedge clk) dut.copy_b.scrub_pl[7] = !dut.copy_b.scrub_pl[7];
            watch_copies(1, 100, "scrub_pl", 0);

            wait_stage(1, 4'b0001, 3'd2);
            dut.copy_b.plinks_r_a[9] = !dut.copy_b.plinks_r_a[9];
            watch_copies(1, 100, "plinks_r_a", 0);

            @(negedge clk) dut.copy_c.pl_address_a_q[4] = !dut.copy_c.pl_address_a_q[4];
            watch_copies(2, 100, "pl_address_a_q", 0);

            // long-lived registers that campaign 3 found uncounted, and the port phase copy
            @(negedge clk) dut.copy_a.prefetch_cell[20] = !dut.copy_a.prefetch_cell[20];
            watch_copies(0, 100, "prefetch_cell", 1);
            @(negedge clk) dut.copy_b.list_data[40] = !dut.copy_b.list_data[40];
            watch_copies(1, 100, "list_data", 1);
            @(negedge clk) dut.copy_c.job_data[3] = !dut.copy_c.job_data[3];
            watch_copies(2, 100, "job_data", 1);
            @(negedge clk) dut.copy_a.last_cell[30] = !dut.copy_a.last_cell[30];
            watch_copies(0, 100, "last_cell", 1);
            @(negedge clk) dut.copy_b.port_phase.q[2] = !dut.copy_b.port_phase.q[2];
            watch_copies(1, 100, "port_phase", 1);

            // the turn counter and the flag's own hold-off counter
            flag_mark = mismatch_count;
            @(negedge clk) dut.request_turn_reg.copy_c[1] = !dut.request_turn_reg.copy_c[1];
            count_flags(100, 1, "request_turn copy c");
            flag_mark = mismatch_count;
            @(negedge clk) dut.mismatch_hold_reg.copy_a[4] = !dut.mismatch_hold_reg.copy_a[4];
            count_flags(100, 1, "mismatch_hold copy a");

            // A disagreement in 200 cycles in a row counts once, and two upsets 80 cycles
            // apart count twice.
            flag_mark = mismatch_count;
            repeat (200) @(negedge clk) dut.copy_b.walk_tick = ~dut.copy_a.walk_tick;
            count_flags(100, 1, "walk_tick wrong for 200 cycles");
            flag_mark = mismatch_count;
            @(negedge clk) dut.copy_c.free_count[3] = !dut.copy_c.free_count[3];
            repeat (80) @(negedge clk);
            dut.copy_c.free_count[3] = !dut.copy_c.free_count[3];
            count_flags(100, 2, "free_count twice, 80 cycles apart");

            repeat (200) @(negedge clk);
            upset_at = dut.copy_a.v_scrub_address + 14'd64;
            table_at[0] = upset_at + 14'd16;
            table_at[1] = upset_at;
            table_at[2] = upset_at + 14'd4;
            table_at[3] = upset_at + 14'd8;
            table_at[4] = {8'd0, dut.copy_a.v_scrub_address[5:0] + 6'd5};
            table_at[5] = {4'd0, dut.copy_a.v_walk_tick[8:0] + 9'd20};
            dut.cell_link.bit_block[1].block.memory[table_at[0]] = !dut.cell_link.bit_block[1].block.memory[table_at[0]];
            dut.packet_links.bit_block[10].block.memory[table_at[1]] = !dut.packet_links.bit_block[10].block.memory[table_at[1]];
            dut.packet_info.bit_block[3].block.memory[table_at[2]] = !dut.packet_info.bit_block[3].block.memory[table_at[2]];
            dut.timer_links.bit_block[33].block.memory[table_at[3]] = !dut.timer_links.bit_block[33].block.memory[table_at[3]];
            dut.voqs.memory[table_at[4][5:0]][2] = !dut.voqs.memory[table_at[4][5:0]][2];
            dut.slots.memory[table_at[5][9:0]][3] = !dut.slots.memory[table_at[5][9:0]][3];
            $display("%t table upsets at %0d, %0d, %0d, %0d, VOQ %0d and slot %0d", $time,
                     table_at[0], table_at[1], table_at[2], table_at[3], table_at[4], table_at[5]);
        end

        // output 3 stalls so its packets expire
        stall_output = 3;
        short_share = 100;
        repeat (6000) @(posedge clk);
        $display("%t stalled: enqueued %0d sent %0d expired %0d", $time, enqueued, sent, expired_count);
        // output 2 stalls with long deadlines, so its packets pass the cascade
        stall_output = 2;
        short_share = 0;
        repeat (6000) @(posedge clk);
        $display("%t stalled long: enqueued %0d sent %0d expired %0d", $time, enqueued, sent, expired_count);

        // drain, output 2 still stalled until its packets have expired
        traffic = 0;
        repeat (36000) @(posedge clk);
        stall_output = -1;
        repeat (4000) @(posedge clk);
        total = 0;
        for (v = 0; v < 32; v = v + 1) begin
            @(negedge clk) voq_count_address = v[5:0];
            @(posedge clk); @(negedge clk);
            total = total + voq_count;
        end
        step = held[0] + held[1] + held[2] + held[3];
        $display("%t drained: enqueued %0d sent %0d expired %0d queued %0d free %0d held %0d",
                 $time, enqueued, sent, expired_count, total, free_cells, step);
        if (total != 0) fail("VOQs not empty after the drain");
        if (sent + expired_count != enqueued) fail("sent and expired do not add up");
        if (free_cells + step + prefetch_valid[0] + prefetch_valid[1] + prefetch_valid[2] + prefetch_valid[3] != 16384)
            fail("cells lost");
        if (expired_count == 0) fail("nothing expired");
        $display("operations: enqueue %0d dequeue %0d (empty %0d) expiry visits %0d (kept %0d) cascade %0d walk loads %0d cascade loads %0d",
                 ops[1], ops[2], deq_empty, ops[3], exp_kept, ops[4], ops[5], ops[6]);
        if (inject)
            for (v = 0; v < 6; v = v + 1) check_clean(v, table_at[v]);
        if (errors == 0 && check_errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors + check_errors);
        $finish;
    end

endmodule

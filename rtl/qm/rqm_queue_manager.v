// Queue manager: three voted control copies around the pointer tables.
module rqm_queue_manager (
    input          clk,
    input          reset,               // voted, for the shared logic
    input  [2:0]   reset_copies,        // stage copy k resets control copy k
    input          enable,

    input  [3:0]   enqueue_valid,
    output [3:0]   enqueue_ready,
    input  [255:0] enqueue_data,

    input  [3:0]   free_valid,
    output [3:0]   free_ready,
    input  [159:0] free_request,

    output [3:0]   prefetch_valid,
    input  [3:0]   prefetch_ready,
    output [79:0]  prefetch_data,

    output [3:0]   list_valid,
    input  [3:0]   list_ready,
    output [87:0]  list_entry,
    input  [3:0]   list_room,
    input  [3:0]   egress_frame_done,

    input  [15:0]  tick_count,

    output [14:0]  used_cells,
    output [14:0]  free_cells,
    output         expired,
    output         upset_corrected,
    output         upset_uncorrectable,
    output [5:0]   upset_source,
    output [13:0]  upset_address,
    output reg     voter_mismatch,
    output         ready,

    input  [5:0]   voq_count_address,
    output [14:0]  voq_count
);


    localparam STATE_BITS = 522;
    localparam PORT_BITS  = 533;

    // BOUNDARY
    // Request entries are registered once with their check bits, so an upset in these
    // registers is corrected like one in the FIFO. Each copy registers the valid flags.
    reg  [255:0] enqueue_data_q;
    reg  [159:0] free_request_q;
    always @(posedge clk) begin
        enqueue_data_q <= enqueue_data;
        free_request_q <= free_request;
    end

    // REQUEST DECODERS
    // One decoder for each kind of request serves the four ports in turn. The turn counter is
    // triplicated, because an upset there would reorder the turns and so move requests to
    // other cycles. The selected entries are registered ahead of the decoders, and their
    // port is the previous turn, so neither the turn voter nor the selection lies on the
    // path through a decoder. Each copy takes the results through a register of its own
    // beside the decoders.
    wire [1:0] request_turn;
    wire       turn_mismatch;
    rqm_tmr_reg #(.WIDTH(2)) request_turn_reg (
        .clk (clk), .reset (reset), .enable (1'b1), .d (request_turn + 2'd1), .q (request_turn),
        .mismatch (turn_mismatch));

    reg [63:0] enqueue_selected;
    reg [39:0] free_selected;
    always @(posedge clk) begin
        case (request_turn)
            2'd0:    begin enqueue_selected <= enqueue_data_q[63:0];    free_selected <= free_request_q[39:0];    end
            2'd1:    begin enqueue_selected <= enqueue_data_q[127:64];  free_selected <= free_request_q[79:40];   end
            2'd2:    begin enqueue_selected <= enqueue_data_q[191:128]; free_selected <= free_request_q[119:80];  end
            default: begin enqueue_selected <= enqueue_data_q[255:192]; free_selected <= free_request_q[159:120]; end
        endcase
    end
    wire [1:0] selected_turn = request_turn - 2'd1;

    wire [56:0] enqueue_word;
    wire [32:0] free_word;
    wire        enqueue_corrected, enqueue_uncorrectable, free_corrected, free_uncorrectable;
    rqm_secded_decode #(.K(57), .R(7)) decode_enqueue (enqueue_selected[56:0], enqueue_selected[63:57],
                                                        enqueue_word, enqueue_corrected, enqueue_uncorrectable);
    rqm_secded_decode #(.K(33), .R(7)) decode_free (free_selected[32:0], free_selected[39:33],
                                                     free_word, free_corrected, free_uncorrectable);

    wire [95:0] request_result = {selected_turn, enqueue_corrected, enqueue_uncorrectable, free_corrected,
                                  free_uncorrectable, enqueue_word, free_word};
    wire [95:0] request_result_a, request_result_b, request_result_c;
    (* keep_hierarchy *) rqm_qm_hold #(.WIDTH(96)) request_hold_a (.clk (clk), .d (request_result), .q (request_result_a));
    (* keep_hierarchy *) rqm_qm_hold #(.WIDTH(96)) request_hold_b (.clk (clk), .d (request_result), .q (request_result_b));
    (* keep_hierarchy *) rqm_qm_hold #(.WIDTH(96)) request_hold_c (.clk (clk), .d (request_result), .q (request_result_c));

    // SCRUB DECODER
    // One decoder per table serves the three copies. Each copy loads the corrected word into
    // its own write register, so the write-back still passes the port voter.
    wire [19:0] link_q_a, link_q_b;
    wire [34:0] packet_links_q_a, packet_links_q_b, packet_info_q_a, packet_info_q_b;
    wire [34:0] timer_links_q_a, timer_links_q_b;
    wire [49:0] slot_q_a, slot_q_b, voq_q_0, voq_q_1, voq_q_2;

    reg [19:0] scrub_link_r;
    reg [34:0] scrub_plinks_r, scrub_info_r, scrub_tlinks_r;
    reg [49:0] scrub_slot_r, scrub_voq_r;
    always @(posedge clk) begin
        scrub_link_r   <= link_q_b;
        scrub_plinks_r <= packet_links_q_b;
        scrub_info_r   <= packet_info_q_b;
        scrub_tlinks_r <= timer_links_q_b;
        scrub_slot_r   <= slot_q_b;
        scrub_voq_r    <= voq_q_2;
    end

    wire [13:0] scrub_link;
    wire [27:0] scrub_plinks, scrub_info, scrub_tlinks;
    wire [42:0] scrub_slot, scrub_voq, voq_count_word;
    wire [5:0]  scrub_corrected, scrub_uncorrectable;
    wire        count_corrected, count_uncorrectable;

    rqm_secded_decode #(.K(14), .R(6)) decode_scrub_link (scrub_link_r[13:0], scrub_link_r[19:14], scrub_link, scrub_corrected[0], scrub_uncorrectable[0]);
    rqm_secded_decode #(.K(28), .R(7)) decode_scrub_plinks (scrub_plinks_r[27:0], scrub_plinks_r[34:28], scrub_plinks, scrub_corrected[1], scrub_uncorrectable[1]);
    rqm_secded_decode #(.K(28), .R(7)) decode_scrub_info (scrub_info_r[27:0], scrub_info_r[34:28], scrub_info, scrub_corrected[2], scrub_uncorrectable[2]);
    rqm_secded_decode #(.K(28), .R(7)) decode_scrub_tlinks (scrub_tlinks_r[27:0], scrub_tlinks_r[34:28], scrub_tlinks, scrub_corrected[3], scrub_uncorrectable[3]);
    rqm_secded_decode #(.K(43), .R(7)) decode_scrub_voq (scrub_voq_r[42:0], scrub_voq_r[49:43], scrub_voq, scrub_corrected[4], scrub_uncorrectable[4]);
    rqm_secded_decode #(.K(43), .R(7)) decode_scrub_slot (scrub_slot_r[42:0], scrub_slot_r[49:43], scrub_slot, scrub_corrected[5], scrub_uncorrectable[5]);

    // Each copy takes the results through a register of its own beside the decoders, so the
    // long route to a copy has a cycle to itself and an upset here reaches one copy only.
    wire [195:0] scrub_result = {scrub_corrected, scrub_uncorrectable, scrub_voq, scrub_slot, scrub_tlinks,
                                 scrub_info, scrub_plinks, scrub_link};
    wire [195:0] scrub_result_a, scrub_result_b, scrub_result_c;
    (* keep_hierarchy *) rqm_qm_hold #(.WIDTH(196)) scrub_hold_a (.clk (clk), .d (scrub_result), .q (scrub_result_a));
    (* keep_hierarchy *) rqm_qm_hold #(.WIDTH(196)) scrub_hold_b (.clk (clk), .d (scrub_result), .q (scrub_result_b));
    (* keep_hierarchy *) rqm_qm_hold #(.WIDTH(196)) scrub_hold_c (.clk (clk), .d (scrub_result), .q (scrub_result_c));

    // The register bus reads a VOQ count through the same kind of shared decoder.
    rqm_secded_decode #(.K(43), .R(7)) decode_count (voq_q_1[42:0], voq_q_1[49:43], voq_count_word, count_corrected, count_uncorrectable);

    // CONTROL COPIES
    wire [STATE_BITS-1:0] state_a, state_b, state_c, state_voted;
    wire [PORT_BITS-1:0]  ports_a, ports_b, ports_c, ports_voted;
    wire [4:0]            watch_a, watch_b, watch_c;
    wire [142:0]          shown;

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_a (
        .clk (clk), .reset (reset_copies[0]), .voted (state_voted), .state (state_a), .ports (ports_a), .shown (shown), .watch (watch_a),
        .enable (enable), .enqueue_valid (enqueue_valid), .free_valid (free_valid),
        .request_result (request_result_a), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b), .voq_q_0 (voq_q_0),
        .scrub_result (scrub_result_a), .voq_count_read (voq_count_word[42:28])
    );

    // Copies b and c show the same voted registers as copy a.
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_b (
        .clk (clk), .reset (reset_copies[1]), .voted (state_voted), .state (state_b), .ports (ports_b), .shown (), .watch (watch_b),
        .enable (enable), .enqueue_valid (enqueue_valid), .free_valid (free_valid),
        .request_result (request_result_b), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b), .voq_q_0 (voq_q_0),
        .scrub_result (scrub_result_b), .voq_count_read (voq_count_word[42:28])
    );

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_c (
        .clk (clk), .reset (reset_copies[2]), .voted (state_voted), .state (state_c), .ports (ports_c), .shown (), .watch (watch_c),
        .enable (enable), .enqueue_valid (enqueue_valid), .free_valid (free_valid),
        .request_result (request_result_c), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b), .voq_q_0 (voq_q_0),
        .scrub_result (scrub_result_c), .voq_count_read (voq_count_word[42:28])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // STREAM ENTRIES AND COUNTS
    wire [55:0] prefetch_cell;
    wire [63:0] list_data;
    wire [14:0] free_count;
    assign {prefetch_valid, prefetch_cell, list_valid, list_data, free_count} = shown;
    assign free_cells = free_count;
    assign used_cells = 15'd16384 - free_count;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : stream
            wire [5:0] prefetch_check, list_check;
            rqm_secded_encode #(.K(14), .R(6)) encode_prefetch (prefetch_cell[14*s +: 14], prefetch_check);
            rqm_secded_encode #(.K(16), .R(6)) encode_list (list_data[16*s +: 16], list_check);
            assign prefetch_data[20*s +: 20] = {prefetch_check, prefetch_cell[14*s +: 14]};
            assign list_entry[22*s +: 22]    = {list_check, list_data[16*s +: 16]};
        end
    endgenerate

    // VOTERS
    /* verilator lint_off PINCONNECTEMPTY */
    rqm_vote #(.WIDTH(STATE_BITS)) vote_state (
        .a (state_a), .b (state_b), .c (state_c), .y (state_voted), .mismatch ());
    rqm_vote #(.WIDTH(PORT_BITS)) vote_ports (
        .a (ports_a), .b (ports_b), .c (ports_c), .y (ports_voted), .mismatch ());
    /* verilator lint_on PINCONNECTEMPTY */

    // MISMATCH FLAG
    // Every long-lived bit of the copies is compared, the voted state and the port phase
    // copy. The OR tree is registered in groups of 32 bits, so the compare stays off the
    // paths of the state voter.
    localparam WATCH_BITS   = STATE_BITS + 5;
    localparam WATCH_GROUPS = (WATCH_BITS + 31) / 32;

    wire [WATCH_BITS-1:0]    watched_a = {watch_a, state_a};
    wire [WATCH_BITS-1:0]    watched_b = {watch_b, state_b};
    wire [WATCH_BITS-1:0]    watched_c = {watch_c, state_c};
    wire [32*WATCH_GROUPS-1:0] differ = {{(32*WATCH_GROUPS-WATCH_BITS){1'b0}},
                                         (watched_a ^ watched_b) | (watched_a ^ watched_c)};
    reg  [WATCH_GROUPS-1:0]  differ_group;
    reg                      turn_differ;
    integer                  group;
    always @(posedge clk) begin
        for (group = 0; group < WATCH_GROUPS; group = group + 1)
            differ_group[group] <= |differ[32*group +: 32];
        turn_differ <= turn_mismatch;
    end

    // One upset can show in the state more than once, when an operation register of one
    // copy carries it into a later next value. A mismatch therefore counts only after 63
    // cycles without one, and a disagreement that lasts counts once. The hold-off counter is
    // triplicated like the state it guards.
    reg        hold_differ;
    wire       differ_any = differ_group != 0 || turn_differ || hold_differ;
    wire [5:0] mismatch_hold;
    wire       hold_mismatch;
    rqm_tmr_reg #(.WIDTH(6)) mismatch_hold_reg (
        .clk (clk), .reset (reset), .enable (1'b1),
        .d (differ_any ? 6'd63 : mismatch_hold - {5'd0, mismatch_hold != 6'd0}),
        .q (mismatch_hold), .mismatch (hold_mismatch));

    always @(posedge clk) begin
        hold_differ    <= hold_mismatch;
        voter_mismatch <= !reset && differ_any && mismatch_hold == 6'd0;
    end

    // VOTED PORTS
    wire [13:0] link_address_a, link_address_b, link_data_a, link_data_b;
    wire        link_write_a, link_write_b;
    wire [13:0] pl_address_a, pl_address_b, pi_address_a, pi_address_b, tl_address_a, tl_address_b;
    wire        pl_write_a, pl_write_b, pi_write_a, pi_write_b, tl_write_a, tl_write_b;
    wire [27:0] pl_data_a, pl_data_b, pi_data_a, pi_data_b, tl_data_a, tl_data_b;
    wire [9:0]  slot_address_a, slot_address_b;
    wire        slot_write_a, slot_write_b;
    wire [42:0] slot_data_a, slot_data_b, voq_data;
    wire [5:0]  voq_read_address, voq_write_address, voq_scrub_address;
    wire        voq_write;

    assign {
        enqueue_ready, free_ready, expired,
        upset_corrected, upset_uncorrectable, upset_source, upset_address,
        voq_count, ready,
        link_address_a, link_write_a, link_data_a,
        link_address_b, link_write_b, link_data_b,
        pl_address_a, pl_write_a, pl_data_a,
        pl_address_b, pl_write_b, pl_data_b,
        pi_address_a, pi_write_a, pi_data_a,
        pi_address_b, pi_write_b, pi_data_b,
        tl_address_a, tl_write_a, tl_data_a,
        tl_address_b, tl_write_b, tl_data_b,
        slot_address_a, slot_write_a, slot_data_a,
        slot_address_b, slot_write_b, slot_data_b,
        voq_read_address, voq_write_address, voq_write, voq_data,
        voq_scrub_address
    } = ports_voted;

    // CHECK BITS
    // Added once, behind the port voters. A transient here leaves one wrong check bit in
    // the word written, which every read corrects.
    wire [5:0]  link_check_a, link_check_b;
    wire [6:0]  pl_check_a, pl_check_b, pi_check_a, pi_check_b, tl_check_a, tl_check_b;
    wire [6:0]  slot_check_a, slot_check_b, voq_check;
    rqm_secded_encode #(.K(14), .R(6)) encode_link_a (link_data_a, link_check_a);
    rqm_secded_encode #(.K(14), .R(6)) encode_link_b (link_data_b, link_check_b);
    rqm_secded_encode #(.K(28), .R(7)) encode_pl_a (pl_data_a, pl_check_a);
    rqm_secded_encode #(.K(28), .R(7)) encode_pl_b (pl_data_b, pl_check_b);
    rqm_secded_encode #(.K(28), .R(7)) encode_pi_a (pi_data_a, pi_check_a);
    rqm_secded_encode #(.K(28), .R(7)) encode_pi_b (pi_data_b, pi_check_b);
    rqm_secded_encode #(.K(28), .R(7)) encode_tl_a (tl_data_a, tl_check_a);
    rqm_secded_encode #(.K(28), .R(7)) encode_tl_b (tl_data_b, tl_check_b);
    rqm_secded_encode #(.K(43), .R(7)) encode_slot_a (slot_data_a, slot_check_a);
    rqm_secded_encode #(.K(43), .R(7)) encode_slot_b (slot_data_b, slot_check_b);
    rqm_secded_encode #(.K(43), .R(7)) encode_voq (voq_data, voq_check);

    // TABLES
    rqm_qm_table #(.WIDTH(20)) cell_link (
        .clk (clk),
        .address_a (link_address_a), .write_a (link_write_a), .data_a ({link_check_a, link_data_a}), .q_a (link_q_a),
        .address_b (link_address_b), .write_b (link_write_b), .data_b ({link_check_b, link_data_b}), .q_b (link_q_b)
    );

    rqm_qm_table #(.WIDTH(35)) packet_links (
        .clk (clk),
        .address_a (pl_address_a), .write_a (pl_write_a), .data_a ({pl_check_a, pl_data_a}), .q_a (packet_links_q_a),
        .address_b (pl_address_b), .write_b (pl_write_b), .data_b ({pl_check_b, pl_data_b}), .q_b (packet_links_q_b)
    );

    rqm_qm_table #(.WIDTH(35)) packet_info (
        .clk (clk),
        .address_a (pi_address_a), .write_a (pi_write_a), .data_a ({pi_check_a, pi_data_a}), .q_a (packet_info_q_a),
        .address_b (pi_address_b), .write_b (pi_write_b), .data_b ({pi_check_b, pi_data_b}), .q_b (packet_info_q_b)
    );

    rqm_qm_table #(.WIDTH(35)) timer_links (
        .clk (clk),
        .address_a (tl_address_a), .write_a (tl_write_a), .data_a ({tl_check_a, tl_data_a}), .q_a (timer_links_q_a),
        .address_b (tl_address_b), .write_b (tl_write_b), .data_b ({tl_check_b, tl_data_b}), .q_b (timer_links_q_b)
    );

    rqm_qm_slot_ram slots (
        .clk (clk),
        .address_a (slot_address_a), .write_a (slot_write_a), .data_a ({slot_check_a, slot_data_a}), .q_a (slot_q_a),
        .address_b (slot_address_b), .write_b (slot_write_b), .data_b ({slot_check_b, slot_data_b}), .q_b (slot_q_b)
    );

    rqm_qm_voq_ram voqs (
        .clk           (clk),
        .write_address (voq_write_address),
        .write         (voq_write),
        .write_data    ({voq_check, voq_data}),
        .address_0     (voq_read_address),
        .q_0           (voq_q_0),
        .address_1     (voq_count_address),
        .q_1           (voq_q_1),
        .address_2     (voq_scrub_address),
        .q_2           (voq_q_2)
    );

    // Bits that nothing reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, count_corrected, count_uncorrectable, voq_count_word[27:0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

// Queue manager: three voted control copies around the pointer tables.
module rqm_queue_manager (
    input          clk,
    input          reset,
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


    localparam STATE_BITS = 513;
    localparam PORT_BITS  = 814;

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
    // Requests are decoded once, ahead of the copies, since they hold no state.
    wire [227:0] enqueue;
    wire [131:0] freed;
    wire [3:0]   enqueue_corrected, enqueue_uncorrectable, free_corrected, free_uncorrectable;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : request
            rqm_secded_decode #(.K(57), .R(7)) decode_enqueue (
                enqueue_data_q[64*g +: 57], enqueue_data_q[64*g+57 +: 7], enqueue[57*g +: 57],
                enqueue_corrected[g], enqueue_uncorrectable[g]);
            rqm_secded_decode #(.K(33), .R(7)) decode_free (
                free_request_q[40*g +: 33], free_request_q[40*g+33 +: 7], freed[33*g +: 33],
                free_corrected[g], free_uncorrectable[g]);
        end
    endgenerate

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

    // The register bus reads a VOQ count through the same kind of shared decoder.
    rqm_secded_decode #(.K(43), .R(7)) decode_count (voq_q_1[42:0], voq_q_1[49:43], voq_count_word, count_corrected, count_uncorrectable);

    // CONTROL COPIES
    wire [STATE_BITS-1:0] state_a, state_b, state_c, state_voted;
    wire [PORT_BITS-1:0]  ports_a, ports_b, ports_c, ports_voted;
    wire [103:0]          watch_a, watch_b, watch_c;
    wire                  watch_mismatch;

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_a (
        .clk (clk), .reset (reset), .voted (state_voted), .state (state_a), .ports (ports_a), .watch (watch_a),
        .enable (enable), .enqueue_valid (enqueue_valid), .enqueue (enqueue),
        .enqueue_corrected (enqueue_corrected), .enqueue_uncorrectable (enqueue_uncorrectable),
        .free_valid (free_valid), .freed (freed), .free_corrected (free_corrected),
        .free_uncorrectable (free_uncorrectable), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b), .voq_q_0 (voq_q_0),
        .scrub_link (scrub_link), .scrub_plinks (scrub_plinks), .scrub_info (scrub_info),
        .scrub_tlinks (scrub_tlinks), .scrub_slot (scrub_slot), .scrub_voq (scrub_voq),
        .scrub_corrected (scrub_corrected), .scrub_uncorrectable (scrub_uncorrectable),
        .voq_count_read (voq_count_word[42:28])
    );

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_b (
        .clk (clk), .reset (reset), .voted (state_voted), .state (state_b), .ports (ports_b), .watch (watch_b),
        .enable (enable), .enqueue_valid (enqueue_valid), .enqueue (enqueue),
        .enqueue_corrected (enqueue_corrected), .enqueue_uncorrectable (enqueue_uncorrectable),
        .free_valid (free_valid), .freed (freed), .free_corrected (free_corrected),
        .free_uncorrectable (free_uncorrectable), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b), .voq_q_0 (voq_q_0),
        .scrub_link (scrub_link), .scrub_plinks (scrub_plinks), .scrub_info (scrub_info),
        .scrub_tlinks (scrub_tlinks), .scrub_slot (scrub_slot), .scrub_voq (scrub_voq),
        .scrub_corrected (scrub_corrected), .scrub_uncorrectable (scrub_uncorrectable),
        .voq_count_read (voq_count_word[42:28])
    );

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_c (
        .clk (clk), .reset (reset), .voted (state_voted), .state (state_c), .ports (ports_c), .watch (watch_c),
        .enable (enable), .enqueue_valid (enqueue_valid), .enqueue (enqueue),
        .enqueue_corrected (enqueue_corrected), .enqueue_uncorrectable (enqueue_uncorrectable),
        .free_valid (free_valid), .freed (freed), .free_corrected (free_corrected),
        .free_uncorrectable (free_uncorrectable), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b), .voq_q_0 (voq_q_0),
        .scrub_link (scrub_link), .scrub_plinks (scrub_plinks), .scrub_info (scrub_info),
        .scrub_tlinks (scrub_tlinks), .scrub_slot (scrub_slot), .scrub_voq (scrub_voq),
        .scrub_corrected (scrub_corrected), .scrub_uncorrectable (scrub_uncorrectable),
        .voq_count_read (voq_count_word[42:28])
    );

    // VOTERS
    /* verilator lint_off PINCONNECTEMPTY */
    rqm_vote #(.WIDTH(STATE_BITS)) vote_state (
        .a (state_a), .b (state_b), .c (state_c), .y (state_voted), .mismatch ());
    rqm_vote #(.WIDTH(PORT_BITS)) vote_ports (
        .a (ports_a), .b (ports_b), .c (ports_c), .y (ports_voted), .mismatch ());
    /* verilator lint_on PINCONNECTEMPTY */

    // The mismatch flag compares the long-lived registers that carry most of the state.
    // The operation registers are outvoted at the ports and reloaded within a slot.
    /* verilator lint_off PINCONNECTEMPTY */
    rqm_vote #(.WIDTH(104)) vote_watch (
        .a (watch_a), .b (watch_b), .c (watch_c), .y (), .mismatch (watch_mismatch));
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk)
        voter_mismatch <= !reset && watch_mismatch;

    // VOTED PORTS
    wire [13:0] link_address_a, link_address_b, link_data_a, link_data_b;
    wire        link_write_a, link_write_b;
    wire [5:0]  link_check_a, link_check_b;
    wire [13:0] pl_address_a, pl_address_b, pi_address_a, pi_address_b, tl_address_a, tl_address_b;
    wire        pl_write_a, pl_write_b, pi_write_a, pi_write_b, tl_write_a, tl_write_b;
    wire [6:0]  pl_check_a, pl_check_b, pi_check_a, pi_check_b, tl_check_a, tl_check_b;
    wire [27:0] pl_data_a, pl_data_b, pi_data_a, pi_data_b, tl_data_a, tl_data_b;
    wire [9:0]  slot_address_a, slot_address_b;
    wire        slot_write_a, slot_write_b;
    wire [6:0]  slot_check_a, slot_check_b, voq_check;
    wire [42:0] slot_data_a, slot_data_b, voq_data;
    wire [5:0]  voq_read_address, voq_write_address, voq_scrub_address;
    wire        voq_write;

    assign {
        enqueue_ready, free_ready, prefetch_valid, prefetch_data, list_valid, list_entry,
        used_cells, free_cells, expired,
        upset_corrected, upset_uncorrectable, upset_source, upset_address,
        voq_count, ready,
        link_address_a, link_write_a, link_check_a, link_data_a,
        link_address_b, link_write_b, link_check_b, link_data_b,
        pl_address_a, pl_write_a, pl_check_a, pl_data_a,
        pl_address_b, pl_write_b, pl_check_b, pl_data_b,
        pi_address_a, pi_write_a, pi_check_a, pi_data_a,
        pi_address_b, pi_write_b, pi_check_b, pi_data_b,
        tl_address_a, tl_write_a, tl_check_a, tl_data_a,
        tl_address_b, tl_write_b, tl_check_b, tl_data_b,
        slot_address_a, slot_write_a, slot_check_a, slot_data_a,
        slot_address_b, slot_write_b, slot_check_b, slot_data_b,
        voq_read_address, voq_write_address, voq_write, voq_check, voq_data,
        voq_scrub_address
    } = ports_voted;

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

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

    input  [5:0]   voq_count_address,
    output [14:0]  voq_count
);

    localparam STATE_BITS = 1942;
    localparam PORT_BITS  = 819;

    // REQUEST DECODERS
    // Requests are decoded once, ahead of the copies, since they hold no state.
    wire [227:0] enqueue;
    wire [131:0] freed;
    wire [3:0]   enqueue_corrected, enqueue_uncorrectable, free_corrected, free_uncorrectable;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : request
            rqm_secded_decode #(.K(57), .R(7)) decode_enqueue (
                enqueue_data[64*g +: 57], enqueue_data[64*g+57 +: 7], enqueue[57*g +: 57],
                enqueue_corrected[g], enqueue_uncorrectable[g]);
            rqm_secded_decode #(.K(33), .R(7)) decode_free (
                free_request[40*g +: 33], free_request[40*g+33 +: 7], freed[33*g +: 33],
                free_corrected[g], free_uncorrectable[g]);
        end
    endgenerate

    // CONTROL COPIES
    wire [STATE_BITS-1:0] state_a, state_b, state_c, state_voted;
    wire [PORT_BITS-1:0]  ports_a, ports_b, ports_c, ports_voted;
    wire [105:0]          watch_a, watch_b, watch_c;
    wire                  watch_mismatch;

    wire [19:0] link_q_a, link_q_b;
    wire [34:0] packet_links_q_a, packet_links_q_b, packet_info_q_a, packet_info_q_b;
    wire [34:0] timer_links_q_a, timer_links_q_b;
    wire [49:0] slot_q_a, slot_q_b, voq_q_0, voq_q_1, voq_q_2;

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_a (
        .clk (clk), .reset (reset), .voted (state_voted), .state (state_a), .ports (ports_a), .watch (watch_a),
        .enable (enable), .enqueue_valid (enqueue_valid), .enqueue (enqueue),
        .enqueue_corrected (enqueue_corrected), .enqueue_uncorrectable (enqueue_uncorrectable),
        .free_valid (free_valid), .freed (freed), .free_corrected (free_corrected),
        .free_uncorrectable (free_uncorrectable), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count), .voq_count_address (voq_count_address),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a), .packet_info_q_b (packet_info_q_b),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b),
        .voq_q_0 (voq_q_0), .voq_q_1 (voq_q_1), .voq_q_2 (voq_q_2)
    );

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_b (
        .clk (clk), .reset (reset), .voted (state_voted), .state (state_b), .ports (ports_b), .watch (watch_b),
        .enable (enable), .enqueue_valid (enqueue_valid), .enqueue (enqueue),
        .enqueue_corrected (enqueue_corrected), .enqueue_uncorrectable (enqueue_uncorrectable),
        .free_valid (free_valid), .freed (freed), .free_corrected (free_corrected),
        .free_uncorrectable (free_uncorrectable), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count), .voq_count_address (voq_count_address),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a), .packet_info_q_b (packet_info_q_b),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b),
        .voq_q_0 (voq_q_0), .voq_q_1 (voq_q_1), .voq_q_2 (voq_q_2)
    );

    (* keep_hierarchy *)
    rqm_qm_control #(.STATE_BITS(STATE_BITS), .PORT_BITS(PORT_BITS)) copy_c (
        .clk (clk), .reset (reset), .voted (state_voted), .state (state_c), .ports (ports_c), .watch (watch_c),
        .enable (enable), .enqueue_valid (enqueue_valid), .enqueue (enqueue),
        .enqueue_corrected (enqueue_corrected), .enqueue_uncorrectable (enqueue_uncorrectable),
        .free_valid (free_valid), .freed (freed), .free_corrected (free_corrected),
        .free_uncorrectable (free_uncorrectable), .prefetch_ready (prefetch_ready),
        .list_ready (list_ready), .list_room (list_room), .egress_frame_done (egress_frame_done),
        .tick_count (tick_count), .voq_count_address (voq_count_address),
        .link_q_a (link_q_a), .link_q_b (link_q_b),
        .packet_links_q_a (packet_links_q_a), .packet_links_q_b (packet_links_q_b),
        .packet_info_q_a (packet_info_q_a), .packet_info_q_b (packet_info_q_b),
        .timer_links_q_a (timer_links_q_a), .timer_links_q_b (timer_links_q_b),
        .slot_q_a (slot_q_a), .slot_q_b (slot_q_b),
        .voq_q_0 (voq_q_0), .voq_q_1 (voq_q_1), .voq_q_2 (voq_q_2)
    );

    // VOTERS
    /* verilator lint_off PINCONNECTEMPTY */
    rqm_vote #(.WIDTH(STATE_BITS)) vote_state (
        .a (state_a), .b (state_b), .c (state_c), .y (state_voted), .mismatch ());
    rqm_vote #(.WIDTH(PORT_BITS)) vote_ports (
        .a (ports_a), .b (ports_b), .c (ports_c), .y (ports_voted), .mismatch ());
    /* verilator lint_on PINCONNECTEMPTY */

    // The mismatch flag compares only the long-lived registers. A full compare of every
    // state bit took about 2,500 LUTs, and pipeline registers are repaired within a slot.
    /* verilator lint_off PINCONNECTEMPTY */
    rqm_vote #(.WIDTH(106)) vote_watch (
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
    wire [5:0]  voq_read_address, voq_write_address, voq_count_read, voq_scrub_address;
    wire        voq_write;

    assign {
        enqueue_ready, free_ready, prefetch_valid, prefetch_data, list_valid, list_entry,
        used_cells, free_cells, expired,
        upset_corrected, upset_uncorrectable, upset_source, upset_address,
        voq_count,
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
        voq_count_read, voq_scrub_address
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
        .address_1     (voq_count_read),
        .q_1           (voq_q_1),
        .address_2     (voq_scrub_address),
        .q_2           (voq_q_2)
    );

endmodule

// One of three copies of the queue manager control, with its own pipeline and read decoders.
module rqm_qm_control #(
    parameter STATE_BITS = 522,
    parameter PORT_BITS  = 533
) (
    input                   clk,
    input                   reset,

    input  [STATE_BITS-1:0] voted,
    output [STATE_BITS-1:0] state,
    output [PORT_BITS-1:0]  ports,
    output [142:0]          shown,                    // voted stream and count registers
    output [4:0]            watch,                    // port phase copy, compared but not voted

    input                   enable,
    input  [3:0]            enqueue_valid,
    input  [3:0]            free_valid,
    input  [95:0]           request_result,           // shared request decoders, registered for this copy
    input  [3:0]            prefetch_ready,
    input  [3:0]            list_ready,
    input  [3:0]            list_room,
    input  [3:0]            egress_frame_done,
    input  [15:0]           tick_count,

    input  [19:0]           link_q_a,
    input  [19:0]           link_q_b,
    input  [34:0]           packet_links_q_a,
    input  [34:0]           packet_links_q_b,
    input  [34:0]           packet_info_q_a,
    input  [34:0]           timer_links_q_a,
    input  [34:0]           timer_links_q_b,
    input  [49:0]           slot_q_a,
    input  [49:0]           slot_q_b,
    input  [49:0]           voq_q_0,                  // asynchronous

    input  [195:0]          scrub_result,             // shared scrub decoder, registered for this copy
    input  [14:0]           voq_count_read
);

    // OPERATION KINDS
    localparam K_IDLE  = 3'd0;
    localparam K_ENQ   = 3'd1;
    localparam K_DEQ   = 3'd2;
    localparam K_EXP   = 3'd3;
    localparam K_CAS   = 3'd4;
    localparam K_WLOAD = 3'd5;
    localparam K_CLOAD = 3'd6;

    // SOURCE NUMBERS
    // Tables report by bit position: cell link 0, packet links 1, packet info 2,
    // timer links 3, VOQ 4, slot 5.
    localparam SRC_ENQUEUE = 6'd20;
    localparam SRC_FREE    = 6'd24;

    // LONG-LIVED REGISTERS, VOTED
    (* keep *) reg [3:0]    phase;
    (* keep *) reg          init_busy;
    (* keep *) reg [12:0]   init_address;
    (* keep *) reg [13:0]   free_head;
    (* keep *) reg [14:0]   free_count;
    (* keep *) reg [55:0]   last_cell;
    (* keep *) reg [3:0]    last_valid;
    (* keep *) reg [3:0]    prefetch_full;
    (* keep *) reg [55:0]   prefetch_cell;
    (* keep *) reg [1:0]    rr_pop;
    (* keep *) reg [8:0]    rr_splice;
    (* keep *) reg          expire_valid;
    (* keep *) reg [13:0]   expire_head;
    (* keep *) reg [13:0]   expire_tail;
    (* keep *) reg [4:0]    expire_cells;
    (* keep *) reg [1:0]    job_count;
    (* keep *) reg [43:0]   job_data;
    (* keep *) reg [1:0]    reserved;
    (* keep *) reg          walker_busy;
    (* keep *) reg [1:0]    walker_wait;
    (* keep *) reg [13:0]   walker_cell;
    (* keep *) reg [4:0]    walker_left;
    (* keep *) reg          walker_first;
    (* keep *) reg [1:0]    walker_output;
    (* keep *) reg          walker_expire;
    (* keep *) reg [13:0]   walker_head;
    (* keep *) reg [4:0]    walker_cells;
    (* keep *) reg [3:0]    list_full;
    (* keep *) reg [63:0]   list_data;
    (* keep *) reg [11:0]   credit;
    (* keep *) reg [15:0]   rr_input;                  // per output and class
    (* keep *) reg [3:0]    dequeue_busy;
    (* keep *) reg [31:0]   voq_nonempty;
    (* keep *) reg [1:0]    rr_kind;
    (* keep *) reg          rr_wheel;
    (* keep *) reg [1:0]    rr_enqueue;
    (* keep *) reg [1:0]    rr_dequeue;
    (* keep *) reg          walk_loaded;
    (* keep *) reg [13:0]   walk_entry;
    (* keep *) reg [15:0]   walk_tick;
    (* keep *) reg          cascade_loaded;
    (* keep *) reg [13:0]   cascade_entry;
    (* keep *) reg [15:0]   cascade_base;
    (* keep *) reg          wheel_started;
    (* keep *) reg [13:0]   scrub_address;
    (* keep *) reg          scrub_step;

    // OPERATION REGISTERS, ONE PER COPY
    // Loaded for one operation and read only within the slot that loaded them. An upset
    // here spoils this copy's operation, which the port voters outvote.
    reg          pop_valid;
    reg [1:0]    pop_port;
    reg [13:0]   pop_cell;
    reg [13:0]   pop_next;
    reg          splice_valid;
    reg [13:0]   splice_head;
    reg [13:0]   splice_tail;
    reg [4:0]    splice_cells;
    reg [8:0]    splice_choice_q;
    reg [2:0]    issue_kind_q;
    reg [1:0]    issue_turn_q;
    reg [1:0]    enq_port_q;
    reg [1:0]    deq_port_q;
    reg [5:0]    deq_voq_q;
    reg [1:0]    deq_input_q;
    reg [3:0]    sched_ready_q;
    reg [23:0]   sched_voq_q;
    reg [7:0]    sched_input_q;
    reg          walk_due_q;
    reg          cascade_due_q;
    reg [2:0]    y_kind;
    reg          y_live;
    reg [5:0]    y_v;
    reg [13:0]   y_p;
    reg [15:0]   y_dl;
    reg          y_level;
    reg [4:0]    y_cells;
    reg [1:0]    y_output;
    reg [42:0]   y_vq;
    reg          y_vq_hit;
    reg          y_head_hit;
    reg [2:0]    m_kind;
    reg          m_live;
    reg [5:0]    m_v;
    reg [13:0]   m_p;
    reg [15:0]   m_dl;
    reg          m_level;
    reg [4:0]    m_cells;
    reg [1:0]    m_output;
    reg [42:0]   m_vq;
    reg [27:0]   m_pl;
    reg [27:0]   m_pi;
    reg [27:0]   m_tl;
    reg [15:0]   m_tick;                  // tick of the deadline compares, taken at t4
    reg          m_raise_old;             // F2b and F2a deadlines passed at t3
    reg          m_raise_held;
    reg          m_due;
    reg          m_fix_walk;
    reg          m_fix_cascade;
    reg          m_hit_vq;
    reg [1:0]    m_hit_pl;
    reg          m_hit_pi;
    reg [1:0]    m_hit_tl;
    reg [27:0]   m_read_pl;
    reg [27:0]   m_read_tl;
    reg [19:0]   m_read_st;
    reg [1:0]    m_hit_pa;
    reg [1:0]    m_hit_pb;
    reg [1:0]    m_hit_ta;
    reg [1:0]    m_hit_tb;
    reg [1:0]    m_hit_sa;
    reg [1:0]    m_hit_sb;
    reg [1:0]    m_match_pl;              // F2b address compares, made a cycle ahead
    reg [1:0]    m_match_tl;
    reg          m_match_pi;
    reg [2:0]    o_kind;
    reg          o_live;
    reg [5:0]    o_v;
    reg [13:0]   o_p;
    reg [15:0]   o_dl;
    reg          o_level;
    reg [4:0]    o_cells;
    reg [1:0]    o_output;
    reg [6:0]    o_l1;
    reg [42:0]   o_vq;
    reg [27:0]   o_pl;
    reg [27:0]   o_tl;
    reg          o_due;
    reg [42:0]   o_sa;
    reg [42:0]   o_sb;
    reg [13:0]   o_ta;
    reg [13:0]   o_tb;
    reg [13:0]   o_pa;
    reg [13:0]   o_pb;
    reg          o_fix_walk;
    reg          o_fix_cascade;
    reg          o_middle;

    // WRITE REGISTERS, ONE PER COPY
    reg          w_vt_en;
    reg [5:0]    w_vt_address;
    reg [42:0]   w_vt_data;
    reg [1:0]    w_pl_en;
    reg [27:0]   w_pl_address;
    reg [55:0]   w_pl_data;
    reg [1:0]    w_tl_en;
    reg [27:0]   w_tl_address;
    reg [55:0]   w_tl_data;
    reg          w_pi_en;
    reg [13:0]   w_pi_address;
    reg [27:0]   w_pi_data;
    reg [1:0]    w_st_en;
    reg [19:0]   w_st_address;
    reg [85:0]   w_st_data;
    reg [5:0]    scrub_fix;               // corrected word waiting for its write-back
    reg [5:0]    scrub_dirty;             // table written since the scrub read
    reg [13:0]   scrub_l;
    reg [27:0]   scrub_pl;
    reg [27:0]   scrub_pi;
    reg [27:0]   scrub_tl;
    reg [42:0]   scrub_st;
    reg [42:0]   scrub_vt;
    reg          upset_corrected_q;
    reg          upset_uncorrectable_q;
    reg [5:0]    upset_source_q;
    reg [13:0]   upset_address_q;
    reg [5:0]    report_scrub_c;
    reg [5:0]    report_scrub_u;
    reg [7:0]    report_request_c;
    reg [7:0]    report_request_u;
    reg          expired_q;
    reg [14:0]   voq_count_q;

    // PORT REGISTERS, ONE PER COPY
    // Loaded a cycle ahead of the access. An address that depends on a read in flight has
    // its decoded candidate in _q and its forwarded one in _alt, chosen by _sel.
    reg [13:0]   link_address_a_q, link_address_a_alt, link_address_b_q;
    reg          link_address_a_sel;
    reg          link_write_a_q, link_write_b_q;
    reg [13:0]   pl_address_a_q, pl_address_a_alt, pl_address_b_q, pl_address_b_alt;
    reg          pl_address_a_sel, pl_address_b_sel, pl_write_a_q, pl_write_b_q;
    reg [13:0]   tl_address_a_q, tl_address_a_alt, tl_address_b_q, tl_address_b_alt;
    reg          tl_address_a_sel, tl_address_b_sel, tl_write_a_q, tl_write_b_q;
    reg [13:0]   pi_address_a_q, pi_address_a_alt, pi_address_b_q;
    reg          pi_address_a_sel, pi_write_a_q, pi_write_b_q;
    reg [9:0]    slot_address_a_q, slot_address_a_alt, slot_address_b_q, slot_address_b_alt;
    reg          slot_address_a_sel, slot_address_b_sel, slot_write_a_q, slot_write_b_q;
    reg [5:0]    voq_read_address_q, voq_read_address_alt, voq_write_address_q, voq_scrub_address_q;
    reg          voq_read_address_sel, voq_write_q;
    reg [13:0]   link_data_a_q, link_data_b_q;
    reg [27:0]   pl_data_b_q, tl_data_b_q;
    reg [42:0]   slot_data_a_q, slot_data_b_q;

    // BOUNDARY REGISTERS, ONE PER COPY
    // The shared decoders serve one port a cycle in turn. An entry stays in its FIFO until
    // it is taken, so each copy holds the decoded entry of every port from its turn to the
    // take. The take leaves through a register, so the FIFO pops one cycle after it and still
    // shows the entry in that cycle. A decoded entry arrives three cycles after the FIFO showed
    // it, so an entry taken in any of the four cycles before its arrival or in the cycle of its
    // arrival is not held. Only the held flag waits for the take. The entry is loaded at every
    // turn of its valid port, because it is read only while held, and this keeps the take off
    // the load enables of the 360 entry bits.
    reg [3:0]    enqueue_valid_q, free_valid_q, enqueue_taken_q, free_taken_q;
    reg [3:0]    enqueue_valid_q2, free_valid_q2, enqueue_taken_q2, free_taken_q2;
    reg [3:0]    enqueue_valid_q3, free_valid_q3, enqueue_taken_q3, free_taken_q3;
    reg [3:0]    enqueue_taken_q4, free_taken_q4;
    reg [3:0]    enqueue_held, free_held;   // decoded entry waiting to be taken
    reg [227:0]  enqueue_r;                 // decoded entries, 4 x 57 and 4 x 33
    reg [131:0]  freed_r;
    reg [3:0]    enqueue_corrected_r, enqueue_uncorrectable_r, free_corrected_r, free_uncorrectable_r;
    reg [3:0]    list_room_q, frame_done_q, last_taken_q;
    reg [15:0]   tick_q;

    // VOTED VIEW
    wire [3:0]    v_phase;
    wire          v_init_busy;
    wire [12:0]   v_init_address;
    wire [13:0]   v_free_head;
    wire [14:0]   v_free_count;
    wire [55:0]   v_last_cell;
    wire [3:0]    v_last_valid;
    wire [3:0]    v_prefetch_full;
    wire [55:0]   v_prefetch_cell;
    wire [1:0]    v_rr_pop;
    wire [8:0]    v_rr_splice;
    wire          v_expire_valid;
    wire [13:0]   v_expire_head;
    wire [13:0]   v_expire_tail;
    wire [4:0]    v_expire_cells;
    wire [1:0]    v_job_count;
    wire [43:0]   v_job_data;
    wire [1:0]    v_reserved;
    wire          v_walker_busy;
    wire [1:0]    v_walker_wait;
    wire [13:0]   v_walker_cell;
    wire [4:0]    v_walker_left;
    wire          v_walker_first;
    wire [1:0]    v_walker_output;
    wire          v_walker_expire;
    wire [13:0]   v_walker_head;
    wire [4:0]    v_walker_cells;
    wire [3:0]    v_list_full;
    wire [63:0]   v_list_data;
    wire [11:0]   v_credit;
    wire [15:0]   v_rr_input;
    wire [3:0]    v_dequeue_busy;
    wire [31:0]   v_voq_nonempty;
    wire [1:0]    v_rr_kind;
    wire          v_rr_wheel;
    wire [1:0]    v_rr_enqueue;
    wire [1:0]    v_rr_dequeue;
    wire          v_walk_loaded;
    wire [13:0]   v_walk_entry;
    wire [15:0]   v_walk_tick;
    wire          v_cascade_loaded;
    wire [13:0]   v_cascade_entry;
    wire [15:0]   v_cascade_base;
    wire          v_wheel_started;
    wire [13:0]   v_scrub_address;
    wire          v_scrub_step;
    assign {
        v_phase, v_init_busy, v_init_address, v_free_head, v_free_count, v_last_cell, v_last_valid,
        v_prefetch_full, v_prefetch_cell, v_rr_pop, v_rr_splice, v_expire_valid, v_expire_head,
        v_expire_tail, v_expire_cells, v_job_count, v_job_data, v_reserved, v_walker_busy,
        v_walker_wait, v_walker_cell, v_walker_left, v_walker_first, v_walker_output,
        v_walker_expire, v_walker_head, v_walker_cells, v_list_full, v_list_data, v_credit,
        v_rr_input, v_dequeue_busy, v_voq_nonempty, v_rr_kind, v_rr_wheel, v_rr_enqueue,
        v_rr_dequeue, v_walk_loaded, v_walk_entry, v_walk_tick, v_cascade_loaded, v_cascade_entry,
        v_cascade_base, v_wheel_started, v_scrub_address, v_scrub_step
    } = voted;

    assign state = {
        phase, init_busy, init_address, free_head, free_count, last_cell, last_valid,
        prefetch_full, prefetch_cell, rr_pop, rr_splice, expire_valid, expire_head, expire_tail,
        expire_cells, job_count, job_data, reserved, walker_busy, walker_wait, walker_cell,
        walker_left, walker_first, walker_output, walker_expire, walker_head, walker_cells,
        list_full, list_data, credit, rr_input, dequeue_busy, voq_nonempty, rr_kind, rr_wheel,
        rr_enqueue, rr_dequeue, walk_loaded, walk_entry, walk_tick, cascade_loaded, cascade_entry,
        cascade_base, wheel_started, scrub_address, scrub_step
    };


    // FIELD ACCESS
    // Links: prev 13:0, next 27:14. Info: voq 5:0, deadline 21:6, level 22, cells 27:23.
    // VOQ entry: head 13:0, tail 27:14, count 42:28.
    // Slot entry: valid 0, head 14:1, tail 28:15, tail's previous 42:29.
`define QM_PREV(x)  x[13:0]
`define QM_NEXT(x)  x[27:14]
`define QM_VOQ(x)   x[5:0]
`define QM_DL(x)    x[21:6]
`define QM_LEVEL(x) x[22]
`define QM_CELLS(x) x[27:23]
`define QM_HEAD(x)  x[13:0]
`define QM_TAIL(x)  x[27:14]
`define QM_COUNT(x) x[42:28]
`define QM_VALID(x) x[0]
`define QM_SHEAD(x) x[14:1]
`define QM_STAIL(x) x[28:15]
`define QM_SPREV(x) x[42:29]

    function [9:0] slot_address;
        input [14:0] deadline;
        input        level;
        slot_address = level ? {3'b100, deadline[14:8]} : {1'b0, deadline[8:0]};
    endfunction

    // A cascade raises a passed deadline to the tick of its compare.
    function passed;
        input [15:0] deadline;
        input [15:0] tick;
        passed = $signed(tick - deadline) >= 16'sd0;
    endfunction

    function [15:0] raised;
        input [15:0] deadline;
        input [15:0] tick;
        raised = passed(deadline, tick) ? tick : deadline;
    endfunction

    // REQUEST RESULT
    // Port of the turn, corrected and uncorrectable flags, then the corrected entries.
    wire [1:0]  request_turn;
    wire        enqueue_corrected, enqueue_uncorrectable, free_corrected, free_uncorrectable;
    wire [56:0] enqueue_word;
    wire [32:0] free_word;
    assign {request_turn, enqueue_corrected, enqueue_uncorrectable, free_corrected, free_uncorrectable,
            enqueue_word, free_word} = request_result;

    // SCRUB RESULT
    // Corrected and uncorrectable flags by source number, then the corrected words.
    wire [5:0]  scrub_corrected, scrub_uncorrectable;
    wire [42:0] scrub_voq, scrub_slot;
    wire [27:0] scrub_tlinks, scrub_info, scrub_plinks;
    wire [13:0] scrub_link;
    assign {scrub_corrected, scrub_uncorrectable, scrub_voq, scrub_slot, scrub_tlinks, scrub_info,
            scrub_plinks, scrub_link} = scrub_result;

    // RAM OUTPUT REGISTERS
    // Each copy registers the read data beside its own decoders, so the route from a
    // block RAM has a cycle to itself.
    reg [19:0] link_r_a, link_r_b;
    reg [34:0] plinks_r_a, plinks_r_b, info_r_a, tlinks_r_a, tlinks_r_b;
    reg [49:0] slot_r_a, slot_r_b, voq_r_0;
    always @(posedge clk) begin
        link_r_a   <= link_q_a;
        link_r_b   <= link_q_b;
        plinks_r_a <= packet_links_q_a;
        plinks_r_b <= packet_links_q_b;
        info_r_a   <= packet_info_q_a;
        tlinks_r_a <= timer_links_q_a;
        tlinks_r_b <= timer_links_q_b;
        slot_r_a   <= slot_q_a;
        slot_r_b   <= slot_q_b;
        voq_r_0    <= voq_q_0;
    end

    // READ DECODERS
    // Pipeline, free-list and walker reads correct silently. Only the shared scrub
    // decoder reports.
    wire [13:0] link_a, link_b;
    wire [27:0] plinks_a, plinks_b, info_a, tlinks_a, tlinks_b;
    wire [42:0] slot_a, slot_b, voq_0;
    wire [9:0]  silent_corrected, silent_uncorrectable;

    rqm_secded_decode #(.K(14), .R(6)) decode_link_a (link_r_a[13:0], link_r_a[19:14], link_a, silent_corrected[0], silent_uncorrectable[0]);
    rqm_secded_decode #(.K(14), .R(6)) decode_link_b (link_r_b[13:0], link_r_b[19:14], link_b, silent_corrected[1], silent_uncorrectable[1]);
    rqm_secded_decode #(.K(28), .R(7)) decode_plinks_a (plinks_r_a[27:0], plinks_r_a[34:28], plinks_a, silent_corrected[2], silent_uncorrectable[2]);
    rqm_secded_decode #(.K(28), .R(7)) decode_plinks_b (plinks_r_b[27:0], plinks_r_b[34:28], plinks_b, silent_corrected[3], silent_uncorrectable[3]);
    rqm_secded_decode #(.K(28), .R(7)) decode_info_a (info_r_a[27:0], info_r_a[34:28], info_a, silent_corrected[4], silent_uncorrectable[4]);
    rqm_secded_decode #(.K(28), .R(7)) decode_tlinks_a (tlinks_r_a[27:0], tlinks_r_a[34:28], tlinks_a, silent_corrected[5], silent_uncorrectable[5]);
    rqm_secded_decode #(.K(28), .R(7)) decode_tlinks_b (tlinks_r_b[27:0], tlinks_r_b[34:28], tlinks_b, silent_corrected[6], silent_uncorrectable[6]);
    rqm_secded_decode #(.K(43), .R(7)) decode_slot_a (slot_r_a[42:0], slot_r_a[49:43], slot_a, silent_corrected[7], silent_uncorrectable[7]);
    rqm_secded_decode #(.K(43), .R(7)) decode_slot_b (slot_r_b[42:0], slot_r_b[49:43], slot_b, silent_corrected[8], silent_uncorrectable[8]);
    rqm_secded_decode #(.K(43), .R(7)) decode_voq_0 (voq_r_0[42:0], voq_r_0[49:43], voq_0, silent_corrected[9], silent_uncorrectable[9]);

    genvar g;

    wire [3:0] is_discard;
    generate
        for (g = 0; g < 4; g = g + 1) begin : discard
            assign is_discard[g] = enqueue_r[57*g + 55];
        end
    endgenerate

    wire [3:0] enqueue_seen = enqueue_held;
    wire [3:0] free_seen    = free_held;

    // PHASES
    // One-hot. The young op is at t0 to t3, the middle op at t4 to t7 and the old op at
    // t8 to t11, all at t(4k + phase). Decoded from this copy's own registers, whose next
    // value comes from the voted one, so an upset phase is wrong for one cycle in one copy.
    wire ph0 = phase[0];
    wire ph1 = phase[1];
    wire ph2 = phase[2];
    wire ph3 = phase[3];
    wire running   = !init_busy;
    wire last_init = !running && v_init_address == 13'd8191;

    // PORT PHASE
    // The port registers are loaded a cycle ahead, from the phase and fill flag of the next
    // cycle. They take these decoded from a register of their own, which keeps their wide
    // fan-out off the pipeline's phase register and the fill compare off their set and reset
    // inputs. Synthesis merges registers that have the same next value, so this one sits
    // behind a kept module boundary. Its next value comes from the voted registers, and the
    // mismatch flag compares it.
    wire [3:0] phase_next = reset || last_init ? 4'b0001 : {v_phase[2:0], v_phase[3]};
    wire       init_next  = reset || (v_init_busy && !last_init);
    wire       fill_ends  = !reset && init_next && v_init_address == 13'd8190;
    wire       next_init, next_ph0, next_ph1, next_ph2, next_ph3;
    (* keep_hierarchy *) rqm_qm_hold #(.WIDTH(5)) port_phase (
        .clk (clk),
        .d   ({init_next && !fill_ends, (!init_next && phase_next[3]) || fill_ends,
               !init_next && phase_next[0], !init_next && phase_next[1], !init_next && phase_next[2]}),
        .q   ({next_init, next_ph0, next_ph1, next_ph2, next_ph3}));
    assign watch = {next_init, next_ph0, next_ph1, next_ph2, next_ph3};

    // WHEEL ELIGIBILITY
    // Registered for the issue choice only. Loads check again at t5 with the live values.
    wire [15:0] walk_lead    = tick_q - v_walk_tick;
    wire [15:0] cascade_lead = tick_q - v_cascade_base + 16'd256;
    wire walk_due    = !walk_lead[15] && walk_lead != 16'd0;
    wire cascade_due = !cascade_lead[15];
    wire walker_room = ({1'b0, v_job_count} + {1'b0, v_reserved}) < 3'd2;

    // EGRESS SCHEDULERS
    // Class 0 before class 1. Each class of each output has its own input pointer, so
    // serving one class leaves the other's rotation where it was. The result is registered
    // every cycle, so the issue choice sees it one cycle late.
    reg  [3:0]  sched_ready;
    reg  [23:0] sched_voq;                 // 4 x 6
    reg  [7:0]  sched_input;               // 4 x 2
    integer o, c, k;
    reg found;
    reg [1:0] in;
    always @(*) begin
        sched_ready = 4'd0;
        sched_voq   = 24'd0;
        sched_input = 8'd0;
        for (o = 0; o < 4; o = o + 1) begin
            found = 1'b0;
            for (c = 0; c < 2; c = c + 1)
                for (k = 0; k < 4; k = k + 1) begin
                    in = v_rr_input[4*o + 2*c +: 2] + k[1:0];
                    if (!found && v_voq_nonempty[{in, o[1:0], c[0]}]) begin
                        found = 1'b1;
                        sched_voq[6*o +: 6]   = {1'b0, in, o[1:0], c[0]};
                        sched_input[2*o +: 2] = in;
                    end
                end
            sched_ready[o] = found && enable && v_credit[3*o +: 3] != 3'd0 && list_room_q[o]
                             && !v_dequeue_busy[o];
        end
    end

    // ISSUE CHOICE
    reg        enq_found, deq_found;
    reg [1:0]  enq_port, deq_port, enq_try, deq_try;
    integer    a;
    always @(*) begin
        enq_found = 1'b0;
        enq_port  = 2'd0;
        deq_found = 1'b0;
        deq_port  = 2'd0;
        for (a = 0; a < 4; a = a + 1) begin
            enq_try = v_rr_enqueue + a[1:0];
            if (!enq_found && enqueue_seen[enq_try] && !is_discard[enq_try]) begin
                enq_found = 1'b1;
                enq_port  = enq_try;
            end
            deq_try = v_rr_dequeue + a[1:0];
            if (!deq_found && sched_ready_q[deq_try]) begin
                deq_found = 1'b1;
                deq_port  = deq_try;
            end
        end
    end

    wire want_enq   = enq_found;
    wire want_deq   = deq_found && walker_room;
    wire want_cas   = v_wheel_started && (v_cascade_loaded || cascade_due_q);
    wire want_exp   = v_wheel_started && (v_walk_loaded ? walker_room : walk_due_q);
    wire want_wheel = want_cas || want_exp;

    // Slots rotate over three turns: enqueue, dequeue and the wheel. Each of the three gets
    // at least one slot in three while it has work, whatever the others do, and a turn with
    // nothing to issue passes to the next. The wheel turn alternates between the cascade and
    // the walk, and goes to either one alone when the other has nothing to do.
    wire       wheel_cascade = want_cas && (!want_exp || !v_rr_wheel);
    wire [2:0] wheel_kind    = wheel_cascade ? (v_cascade_loaded ? K_CAS : K_CLOAD)
                                             : (v_walk_loaded ? K_EXP : K_WLOAD);

    reg [2:0] issue_kind;
    reg [1:0] issue_turn;
    reg [1:0] turn;
    integer   b;
    always @(*) begin
        issue_kind = K_IDLE;
        issue_turn = v_rr_kind;
        for (b = 2; b >= 0; b = b - 1) begin
            case (v_rr_kind)
                2'd1:    turn = b == 0 ? 2'd1 : b == 1 ? 2'd2 : 2'd0;
                2'd2:    turn = b == 0 ? 2'd2 : b == 1 ? 2'd0 : 2'd1;
                default: turn = b[1:0];
            endcase
            case (turn)
                2'd0:    if (want_enq)   begin issue_kind = K_ENQ;      issue_turn = turn; end
                2'd1:    if (want_deq)   begin issue_kind = K_DEQ;      issue_turn = turn; end
                default: if (want_wheel) begin issue_kind = wheel_kind; issue_turn = turn; end
            endcase
        end
        if (!running)
            issue_kind = K_IDLE;
    end

    // The choice is made at phase 2 and registered, and the op issues at phase 3. Every
    // input to it only changes in the op's favour or holds in between.
    wire [2:0] issued = ph3 ? issue_kind_q : K_IDLE;

    reg [56:0] enq_issued;
    always @(*) begin
        case (enq_port_q)
            2'd0:    enq_issued = enqueue_r[56:0];
            2'd1:    enq_issued = enqueue_r[113:57];
            2'd2:    enq_issued = enqueue_r[170:114];
            default: enq_issued = enqueue_r[227:171];
        endcase
    end

    wire [5:0] y_v_issued = issued == K_DEQ ? deq_voq_q : enq_issued[38:33];

    // YOUNG OP
    // t0: an enqueue raises or cuts its deadline and chooses its level from one lead.
    wire [15:0] lead_raw  = y_dl - tick_q;
    wire        lead_cut  = !lead_raw[15] && lead_raw > 16'd32511;
    wire [15:0] enq_dl    = lead_raw[15] ? tick_q : lead_cut ? tick_q + 16'd32511 : y_dl;
    wire        enq_level = !lead_raw[15] && lead_raw >= 16'd512;

    // t1: the VOQ entry read at t0 with the write of the op two ahead (F1a)
    wire [42:0] vq_fwd = y_vq_hit ? w_vt_data : voq_0;

    // t3: a dequeue whose head the expiry ahead has just taken becomes a bubble
    wire y_cancel = y_kind == K_DEQ && y_head_hit && m_kind == K_EXP && m_live && m_due;

    // MIDDLE OP
    // t4: entries read at t2 with the writes of the op two ahead (F2a)
    reg [27:0] plinks_f2a, info_f2a, tlinks_f2a;
    always @(*) begin
        plinks_f2a = plinks_a;
        info_f2a   = info_a;
        tlinks_f2a = tlinks_a;
        if (m_hit_pl[0]) plinks_f2a = w_pl_data[27:0];
        if (m_hit_pl[1]) plinks_f2a = w_pl_data[55:28];
        if (m_hit_tl[0]) tlinks_f2a = w_tl_data[27:0];
        if (m_hit_tl[1]) tlinks_f2a = w_tl_data[55:28];
        if (m_hit_pi)    info_f2a   = w_pi_data;
    end

    // t5: the same entries with the writes of the op ahead (F2b), and its VOQ write (F1b)
    reg [27:0] e_pl, e_pi, e_tl;
    always @(*) begin
        e_pl = m_pl;
        e_pi = m_pi;
        e_tl = m_tl;
        if (m_hit_pl[0]) e_pl = w_pl_data[27:0];
        if (m_hit_pl[1]) e_pl = w_pl_data[55:28];
        if (m_hit_tl[0]) e_tl = w_tl_data[27:0];
        if (m_hit_tl[1]) e_tl = w_tl_data[55:28];
        if (m_hit_pi)    e_pi = w_pi_data;
    end
    wire [42:0] e_vq = m_hit_vq ? w_vt_data : m_vq;

    wire        m_reads_entries = m_kind == K_DEQ || m_kind == K_EXP || m_kind == K_CAS;
    wire [15:0] exp_age = m_tick - `QM_DL(e_pi);
    wire        exp_due = !exp_age[15] && exp_age != 16'd0;
    wire [15:0] cas_dl  = raised(`QM_DL(e_pi), m_tick);

    // t5: an expiry or cascade right behind a live load of its cursor becomes a bubble. It
    // was issued before that cursor ended and took its packet from the ended cursor, so it
    // must neither visit that packet nor move the cursor that the load has just filled.
    wire m_reloaded = o_live && ((m_kind == K_EXP && o_kind == K_WLOAD) || (m_kind == K_CAS && o_kind == K_CLOAD));
    wire m_going    = m_live && !m_reloaded;

    // t5: cursors move to the timer next link of the packet
    wire walk_moves    = m_going && v_walk_loaded &&
                         (m_kind == K_EXP || (m_kind == K_DEQ && !`QM_LEVEL(e_pi) && v_walk_entry == m_p));
    wire cascade_moves = m_going && v_cascade_loaded &&
                         (m_kind == K_CAS || (m_kind == K_DEQ && `QM_LEVEL(e_pi) && v_cascade_entry == m_p));
    wire walk_moves_port    = m_going && walk_loaded &&
                              (m_kind == K_EXP || (m_kind == K_DEQ && !`QM_LEVEL(e_pi) && walk_entry == m_p));
    wire cascade_moves_port = m_going && cascade_loaded &&
                              (m_kind == K_CAS || (m_kind == K_DEQ && `QM_LEVEL(e_pi) && cascade_entry == m_p));

    // t7: VOQ write of the middle op, done at its t8
    reg        vt_en;
    reg [42:0] vt_data;
    always @(*) begin
        vt_en   = 1'b0;
        vt_data = {`QM_COUNT(m_vq) + 15'd1, m_p, `QM_COUNT(m_vq) == 15'd0 ? m_p : `QM_HEAD(m_vq)};
        if (m_live) case (m_kind)
            K_ENQ: vt_en = 1'b1;
            K_DEQ, K_EXP: begin
                vt_en   = m_kind == K_DEQ || m_due;
                vt_data = {`QM_COUNT(m_vq) - 15'd1,
                           `QM_TAIL(m_vq) == m_p ? `QM_PREV(m_pl) : `QM_TAIL(m_vq),
                           `QM_HEAD(m_vq) == m_p ? `QM_NEXT(m_pl) : `QM_HEAD(m_vq)};
            end
            default: ;
        endcase
    end

    // t7: second reads with the writes of the op ahead (F3)
    reg [13:0] pa_f3, pb_f3, ta_f3, tb_f3;
    reg [42:0] sa_f3, sb_f3;
    always @(*) begin
        pa_f3 = `QM_PREV(plinks_a);
        pb_f3 = `QM_NEXT(plinks_b);
        ta_f3 = `QM_PREV(tlinks_a);
        tb_f3 = `QM_NEXT(tlinks_b);
        sa_f3 = slot_a;
        sb_f3 = slot_b;
        if (m_hit_pa[0]) pa_f3 = w_pl_data[13:0];
        if (m_hit_pa[1]) pa_f3 = w_pl_data[41:28];
        if (m_hit_pb[0]) pb_f3 = w_pl_data[27:14];
        if (m_hit_pb[1]) pb_f3 = w_pl_data[55:42];
        if (m_hit_ta[0]) ta_f3 = w_tl_data[13:0];
        if (m_hit_ta[1]) ta_f3 = w_tl_data[41:28];
        if (m_hit_tb[0]) tb_f3 = w_tl_data[27:14];
        if (m_hit_tb[1]) tb_f3 = w_tl_data[55:42];
        if (m_hit_sa[0]) sa_f3 = w_st_data[42:0];
        if (m_hit_sa[1]) sa_f3 = w_st_data[85:43];
        if (m_hit_sb[0]) sb_f3 = w_st_data[42:0];
        if (m_hit_sb[1]) sb_f3 = w_st_data[85:43];
    end

    // OLD OP
    // t8: slot edits for a removal of o_p (dequeue, expiry) and an append (enqueue, cascade)
    reg [42:0] slot_removed;
    reg [1:0]  remove_tl_en;
    always @(*) begin
        slot_removed = o_sa;
        remove_tl_en = 2'd0;
        if (`QM_SHEAD(o_sa) == o_p && `QM_STAIL(o_sa) == o_p)
            slot_removed = 43'd0;
        else if (`QM_SHEAD(o_sa) == o_p)
            slot_removed[14:1] = `QM_NEXT(o_tl);
        else if (`QM_STAIL(o_sa) == o_p) begin
            slot_removed[28:15] = `QM_PREV(o_tl);
            slot_removed[42:29] = o_ta;
        end else begin
            remove_tl_en = 2'b11;
            if (`QM_SPREV(o_sa) == o_p)
                slot_removed[42:29] = `QM_PREV(o_tl);
        end
    end

    reg [42:0] cascade_source;
    always @(*) begin
        cascade_source = o_sa;
        if (`QM_STAIL(o_sa) == o_p)
            cascade_source = 43'd0;
        else
            cascade_source[14:1] = `QM_NEXT(o_tl);
    end

    wire [42:0] append_target = (o_kind == K_CAS) ? o_sb : o_sa;
    wire [42:0] slot_appended = `QM_VALID(append_target) ?
                                {`QM_STAIL(append_target), o_p, `QM_SHEAD(append_target), 1'b1} :
                                {14'd0, o_p, o_p, 1'b1};

    // t8: table writes of the old op, done at its t11
    reg [1:0]  wp_pl_en, wp_tl_en, wp_st_en;
    reg        wp_pi_en;
    reg [27:0] wp_pl_address, wp_tl_address;
    reg [13:0] wp_pi_address;
    reg [19:0] wp_st_address;
    reg [55:0] wp_pl_data, wp_tl_data;
    reg [27:0] wp_pi_data;
    reg [85:0] wp_st_data;
    always @(*) begin
        wp_pl_en      = 2'd0;
        wp_pl_address = {`QM_NEXT(o_pl), `QM_PREV(o_pl)};
        wp_pl_data    = {o_pb, `QM_PREV(o_pl), `QM_NEXT(o_pl), o_pa};
        wp_tl_en      = 2'd0;
        wp_tl_address = {`QM_NEXT(o_tl), `QM_PREV(o_tl)};
        wp_tl_data    = {o_tb, `QM_PREV(o_tl), `QM_NEXT(o_tl), o_ta};
        wp_pi_en      = 1'b0;
        wp_pi_address = o_p;
        wp_pi_data    = {o_cells, 1'b0, o_dl, o_v};
        wp_st_en      = 2'd0;
        wp_st_address = {10'd0, slot_address(o_dl[14:0], o_level)};
        wp_st_data    = {43'd0, slot_removed};
        if (o_live) case (o_kind)
            K_ENQ: begin
                wp_pl_en      = {1'b1, `QM_COUNT(o_vq) != 15'd0};
                wp_pl_address = {o_p, `QM_TAIL(o_vq)};
                wp_pl_data    = {14'd0, `QM_TAIL(o_vq), o_p, o_pa};
                wp_pi_en      = 1'b1;
                wp_pi_data    = {o_cells, o_level, o_dl, o_v};
                wp_tl_en      = {1'b1, `QM_VALID(o_sa)};
                wp_tl_address = {o_p, `QM_STAIL(o_sa)};
                wp_tl_data    = {14'd0, `QM_STAIL(o_sa), o_p, `QM_SPREV(o_sa)};
                wp_st_en      = 2'b01;
                wp_st_data    = {43'd0, slot_appended};
            end
            K_DEQ, K_EXP: if (o_kind == K_DEQ || o_due) begin
                if (o_kind == K_EXP && o_middle)
                    wp_pl_en = 2'b11;
                wp_tl_en = remove_tl_en;
                wp_st_en = 2'b01;
            end
            K_CAS: begin
                wp_tl_en      = {1'b1, `QM_VALID(o_sb)};
                wp_tl_address = {o_p, `QM_STAIL(o_sb)};
                wp_tl_data    = {14'd0, `QM_STAIL(o_sb), o_p, `QM_SPREV(o_sb)};
                wp_pi_en      = 1'b1;
                wp_st_en      = 2'b11;
                wp_st_address = {1'b0, o_dl[8:0], 3'b100, o_l1};
                wp_st_data    = {slot_appended, cascade_source};
            end
            default: ;
        endcase
    end

    // t4: the writes above against the middle op's packet, for F2b. The write addresses
    // that come from the old op's own registers were compared at t3 with the packet of the
    // op that was young then. The slot-tail addresses of an append are compared here.
    wire        tl_a_match = o_kind == K_ENQ ? `QM_STAIL(o_sa) == m_p :
                             o_kind == K_CAS ? `QM_STAIL(o_sb) == m_p : m_match_tl[0];
    wire [1:0]  f2b_pl_hit = wp_pl_en & m_match_pl;
    wire [1:0]  f2b_tl_hit = wp_tl_en & {m_match_tl[1], tl_a_match};
    wire        f2b_pi_hit = wp_pi_en && m_match_pi;
    wire        f1b_hit    = w_vt_en && w_vt_address == m_v;
    wire [27:0] f2b_pl     = f2b_pl_hit[1] ? wp_pl_data[55:28] : wp_pl_data[27:0];
    wire [27:0] f2b_tl     = f2b_tl_hit[1] ? wp_tl_data[55:28] : wp_tl_data[27:0];

    // WHEEL CURSORS AT T8
    wire walk_advance    = o_live && ((o_kind == K_WLOAD && !`QM_VALID(o_sa)) ||
                                      ((o_kind == K_EXP || o_fix_walk) && `QM_STAIL(o_sa) == o_p));
    wire cascade_advance = o_live && ((o_kind == K_CLOAD && !`QM_VALID(o_sa)) ||
                                      ((o_kind == K_CAS || o_fix_cascade) && `QM_STAIL(o_sa) == o_p));
    wire [15:0] walk_tick_next    = running && ph0 && walk_advance ? v_walk_tick + 16'd1 : v_walk_tick;
    wire [15:0] cascade_base_next = running && ph0 && cascade_advance ? v_cascade_base + 16'd256 : v_cascade_base;

    // CELL LINK ENGINE, COMBINATIONAL PART
    reg        pop_found;
    reg [1:0]  pop_choice, pop_try;
    integer    d;
    always @(*) begin
        pop_found  = 1'b0;
        pop_choice = 2'd0;
        for (d = 0; d < 4; d = d + 1) begin
            pop_try = v_rr_pop + d[1:0];
            if (!pop_found && !v_prefetch_full[pop_try]) begin
                pop_found  = 1'b1;
                pop_choice = pop_try;
            end
        end
    end
    wire pop_start = running && ph0 && pop_found && v_free_count != 15'd0;

    // Splice sources in rotation: the lowest request at or above the pointer, else the lowest.
    // The choice is registered one-hot a cycle ahead of the load. A request is held until it
    // is taken, and the choice is made again in every cycle without a load.
    wire [8:0] splice_requests = {v_expire_valid, free_seen, enqueue_seen & is_discard};
    wire [8:0] splice_masked   = splice_requests & v_rr_splice;
    wire [8:0] splice_pick     = (splice_masked != 9'd0) ? splice_masked : splice_requests;
    wire [8:0] splice_first    = splice_pick & (~splice_pick + 9'd1);
    wire [8:0] splice_chosen   = splice_choice_q & splice_requests;

    // A splice is loaded in phase 0 or 1, so the port registers for its phase 3 write are
    // loaded from settled registers in phase 2.
    wire splice_load = running && !splice_valid && (ph0 || ph1) && splice_chosen != 9'd0;

    // Pops and splices both commit at phase 3, the pop first.
    wire        pop_commit     = ph3 && pop_valid;
    wire        splice_commit  = ph3 && splice_valid;

    // The walker reads a link on port A in phases 0 to 2, and not while a scrub write-back
    // of the cell link table is due on port B, so no address is read and written at once.
    wire walker_read_ok  = !ph3 && !(ph2 && link_write_b_q);
    wire walker_step     = v_walker_busy && v_walker_wait == 2'd0 &&
                           (v_walker_expire || !v_list_full[v_walker_output]) &&
                           (v_walker_left == 5'd1 || walker_read_ok);
    wire walker_emit     = walker_step && !v_walker_expire;
    wire job_take        = !v_walker_busy && v_job_count != 2'd0;

    // Selections by port number, written as multiplexers
    integer    e;
    reg [56:0] discard_request;
    reg [32:0] free_selected;
    reg [5:0]  deq_voq;
    reg [1:0]  deq_input;
    always @(*) begin
        discard_request = 57'd0;
        free_selected   = 33'd0;
        for (e = 0; e < 4; e = e + 1) begin
            if (splice_chosen[e])     discard_request = discard_request | enqueue_r[57*e +: 57];
            if (splice_chosen[4 + e]) free_selected   = free_selected | freed_r[33*e +: 33];
        end
        case (deq_port)
            2'd0:    begin deq_voq = sched_voq_q[5:0];   deq_input = sched_input_q[1:0]; end
            2'd1:    begin deq_voq = sched_voq_q[11:6];  deq_input = sched_input_q[3:2]; end
            2'd2:    begin deq_voq = sched_voq_q[17:12]; deq_input = sched_input_q[5:4]; end
            default: begin deq_voq = sched_voq_q[23:18]; deq_input = sched_input_q[7:6]; end
        endcase
    end

    wire [13:0] splice_head_chosen  = discard_request[13:0] | free_selected[13:0] | (splice_chosen[8] ? v_expire_head : 14'd0);
    wire [13:0] splice_tail_chosen  = discard_request[27:14] | free_selected[27:14] | (splice_chosen[8] ? v_expire_tail : 14'd0);
    wire [4:0]  splice_cells_chosen = discard_request[32:28] | free_selected[32:28] | (splice_chosen[8] ? v_expire_cells : 5'd0);

    // Next values that the port registers need a cycle ahead
    wire [13:0] scrub_address_next = running && ph0 && !v_scrub_step ? v_scrub_address + 14'd1 : v_scrub_address;
    wire [12:0] init_address_next  = v_init_address + 13'd1;

    // The port registers take this copy's own long-lived registers rather than the voted
    // ones, which saves the route through the state voter. An upset there is wrong at this
    // copy's ports for a cycle and is outvoted.
    wire [13:0] free_head_port     = next_ph0 && splice_valid ? splice_head : next_ph0 && pop_valid ? pop_next : free_head;
    wire [13:0] scrub_address_port = next_ph1 && !scrub_step ? scrub_address + 14'd1 : scrub_address;
    wire [12:0] fill_port          = init_address + 13'd1;
    wire [15:0] walk_tick_port     = next_ph1 && walk_advance ? walk_tick + 16'd1 : walk_tick;
    wire [15:0] cascade_base_port  = next_ph1 && cascade_advance ? cascade_base + 16'd256 : cascade_base;
    wire        job_take_port      = !walker_busy && job_count != 2'd0;
    reg  [13:0] pop_last_port;
    always @(*) begin
        case (pop_port)
            2'd0:    pop_last_port = last_cell[13:0];
            2'd1:    pop_last_port = last_cell[27:14];
            2'd2:    pop_last_port = last_cell[41:28];
            default: pop_last_port = last_cell[55:42];
        endcase
    end

    // PORT ADDRESSES
    // Every block address is a two-way choice among this copy's registers, then the port voter.
    wire [13:0] link_address_a = link_address_a_sel ? link_address_a_alt : link_address_a_q;
    wire [13:0] pl_address_a   = pl_address_a_sel ? pl_address_a_alt : pl_address_a_q;
    wire [13:0] pl_address_b   = pl_address_b_sel ? pl_address_b_alt : pl_address_b_q;
    wire [13:0] tl_address_a   = tl_address_a_sel ? tl_address_a_alt : tl_address_a_q;
    wire [13:0] tl_address_b   = tl_address_b_sel ? tl_address_b_alt : tl_address_b_q;
    wire [13:0] pi_address_a   = pi_address_a_sel ? pi_address_a_alt : pi_address_a_q;
    wire [9:0]  slot_address_a = slot_address_a_sel ? slot_address_a_alt : slot_address_a_q;
    wire [9:0]  slot_address_b = slot_address_b_sel ? slot_address_b_alt : slot_address_b_q;
    wire [5:0]  voq_read_address = voq_read_address_sel ? voq_read_address_alt : voq_read_address_q;

    // Writes in this cycle to the scrub address, per table
    wire [5:0] scrub_hit;                  // own scrub address, as for the ports
    assign scrub_hit[0] = (link_write_a_q && link_address_a == scrub_address) ||
                          (link_write_b_q && link_address_b_q == scrub_address);
    assign scrub_hit[1] = (pl_write_a_q && pl_address_a == scrub_address) ||
                          (pl_write_b_q && pl_address_b == scrub_address);
    assign scrub_hit[2] = pi_write_a_q && pi_address_a == scrub_address;
    assign scrub_hit[3] = (tl_write_a_q && tl_address_a == scrub_address) ||
                          (tl_write_b_q && tl_address_b == scrub_address);
    assign scrub_hit[4] = voq_write_q && voq_write_address_q == scrub_address[5:0];
    assign scrub_hit[5] = (slot_write_a_q && slot_address_a == scrub_address[9:0]) ||
                          (slot_write_b_q && slot_address_b == scrub_address[9:0]);
    wire [5:0] scrub_clean = ~(scrub_dirty | scrub_hit);

    // Candidates a cycle ahead. The decoded word goes to _q with only a field select and
    // a two-way choice behind its decoder. Everything else goes to _alt: the forwarded
    // writes (F2a from the write registers, F2b from the old op's writes, F1a and F1b from
    // the VOQ write) and the addresses that need no read.
    wire        m_enq       = m_kind == K_ENQ;
    wire [27:0] hit_pl_word = m_hit_pl[1] ? w_pl_data[55:28] : w_pl_data[27:0];
    wire [27:0] hit_tl_word = m_hit_tl[1] ? w_tl_data[55:28] : w_tl_data[27:0];
    wire [27:0] fwd_pl      = f2b_pl_hit != 2'd0 ? f2b_pl : hit_pl_word;
    wire [27:0] fwd_tl      = f2b_tl_hit != 2'd0 ? f2b_tl : hit_tl_word;
    wire [27:0] fwd_pi      = f2b_pi_hit ? wp_pi_data : w_pi_data;
    wire        fwd_pl_any  = f2b_pl_hit != 2'd0 || m_hit_pl != 2'd0;
    wire        fwd_tl_any  = f2b_tl_hit != 2'd0 || m_hit_tl != 2'd0;
    wire        fwd_pi_any  = f2b_pi_hit || m_hit_pi;

    // t4, for the second reads
    wire [13:0] second_pl_a_alt = m_enq ? (f1b_hit ? `QM_TAIL(w_vt_data) : `QM_TAIL(m_vq)) : `QM_PREV(fwd_pl);
    wire [9:0]  second_slot_a   = m_kind == K_CAS ? {3'b100, info_a[20:14]} : slot_address(info_a[20:6], `QM_LEVEL(info_a));
    reg  [9:0]  second_slot_a_alt;
    always @(*) begin
        case (m_kind)
            K_ENQ:   second_slot_a_alt = slot_address(m_dl[14:0], m_level);
            K_CAS:   second_slot_a_alt = {3'b100, fwd_pi[20:14]};
            K_WLOAD: second_slot_a_alt = {1'b0, walk_tick_port[8:0]};
            K_CLOAD: second_slot_a_alt = {3'b100, cascade_base_port[14:8]};
            default: second_slot_a_alt = slot_address(fwd_pi[20:6], `QM_LEVEL(fwd_pi));
        endcase
    end
    // The forwarded deadlines were compared with the tick at t3. The tick moves by one at
    // most between t3 and t4, so a deadline passed at t3 is raised to the tick of t4, and
    // one not passed at t3 is at least that tick and stays as it is.
    wire [15:0] cas_dl_read    = raised(`QM_DL(info_a), tick_q);
    wire [15:0] cas_dl_forward = f2b_pi_hit ? (m_raise_old ? tick_q : o_dl) :
                                              (m_raise_held ? tick_q : `QM_DL(w_pi_data));

    // t1, for the first read
    reg  [13:0] first_read_alt;
    always @(*) begin
        case (y_kind)
            K_DEQ:   first_read_alt = `QM_HEAD(w_vt_data);
            K_EXP:   first_read_alt = walk_moves_port ? `QM_NEXT(e_tl) : walk_entry;
            K_CAS:   first_read_alt = cascade_moves_port ? `QM_NEXT(e_tl) : cascade_entry;
            default: first_read_alt = y_p;
        endcase
    end
    wire first_read_sel = !(y_kind == K_DEQ && !y_vq_hit);

    // PORT REGISTERS, NEXT VALUES
    // Pointer tables: phase 0 scrub write-back on B, phase 1 second reads of the middle op,
    // phase 2 first read of the young op on A and scrub read on B, phase 3 writes of the
    // old op. Cell link table: phase 0 pop read on B, phase 1 scrub read on B, phase 2
    // scrub write-back on B, phase 3 splice write on A and pop link write on B, walker
    // reads on A otherwise. VOQ table: phase 0 read of the young op and write of the old
    // op, phase 1 read of the middle op and scrub read, phase 3 scrub write-back.
    reg [13:0] n_link_address_a, n_link_address_a_alt, n_link_address_b;
    reg        n_link_address_a_sel;
    reg        n_link_write_a, n_link_write_b;
    reg [13:0] n_pl_address_a, n_pl_address_a_alt, n_pl_address_b, n_pl_address_b_alt;
    reg        n_pl_address_a_sel, n_pl_address_b_sel, n_pl_write_a, n_pl_write_b;
    reg [13:0] n_tl_address_a, n_tl_address_a_alt, n_tl_address_b, n_tl_address_b_alt;
    reg        n_tl_address_a_sel, n_tl_address_b_sel, n_tl_write_a, n_tl_write_b;
    reg [13:0] n_pi_address_a, n_pi_address_a_alt;
    reg        n_pi_address_a_sel, n_pi_write_a, n_pi_write_b;
    reg [9:0]  n_slot_address_a, n_slot_address_a_alt, n_slot_address_b, n_slot_address_b_alt;
    reg        n_slot_address_a_sel, n_slot_address_b_sel, n_slot_write_a, n_slot_write_b;
    reg [5:0]  n_voq_read_address, n_voq_read_address_alt, n_voq_write_address;
    reg        n_voq_read_address_sel, n_voq_write;

    always @(*) begin
        n_link_address_a     = link_a;
        n_link_address_a_alt = job_take_port ? job_data[13:0] : walker_cell;
        n_link_address_a_sel = !(walker_busy && walker_wait == 2'd1);
        n_link_write_a       = 1'b0;
        n_link_address_b     = scrub_address_port;
        n_link_write_b       = 1'b0;

        n_pl_address_a = next_ph2 ? `QM_HEAD(voq_0) : `QM_PREV(plinks_a);
        n_tl_address_a = next_ph2 ? `QM_HEAD(voq_0) : `QM_PREV(tlinks_a);
        n_pi_address_a = `QM_HEAD(voq_0);
        n_pl_address_b = `QM_NEXT(plinks_a);
        n_tl_address_b = `QM_NEXT(tlinks_a);
        n_pl_address_a_alt = w_pl_address[13:0];  n_pl_address_a_sel = 1'b1;
        n_tl_address_a_alt = w_tl_address[13:0];  n_tl_address_a_sel = 1'b1;
        n_pi_address_a_alt = w_pi_address;        n_pi_address_a_sel = 1'b1;
        n_pl_address_b_alt = scrub_address_port;  n_pl_address_b_sel = 1'b1;
        n_tl_address_b_alt = scrub_address_port;  n_tl_address_b_sel = 1'b1;
        n_pl_write_a = 1'b0;  n_pl_write_b = 1'b0;
        n_tl_write_a = 1'b0;  n_tl_write_b = 1'b0;
        n_pi_write_a = 1'b0;  n_pi_write_b = 1'b0;

        n_slot_address_a = second_slot_a;              n_slot_address_a_alt = w_st_address[9:0];       n_slot_address_a_sel = 1'b1;
        n_slot_address_b = {1'b0, cas_dl_read[8:0]};   n_slot_address_b_alt = scrub_address_port[9:0]; n_slot_address_b_sel = 1'b1;
        n_slot_write_a = 1'b0;  n_slot_write_b = 1'b0;

        n_voq_read_address     = `QM_VOQ(info_a);
        n_voq_read_address_alt = y_v_issued;
        n_voq_read_address_sel = 1'b1;
        n_voq_write_address    = scrub_address_port[5:0];
        n_voq_write            = 1'b0;

        if (next_init) begin
            n_link_address_a_alt = {fill_port, 1'b0};
            n_link_address_a_sel = 1'b1;
            n_link_write_a       = 1'b1;
            n_link_address_b     = {fill_port, 1'b1};
            n_link_write_b       = 1'b1;
            n_slot_address_a_alt = fill_port[9:0];
            n_slot_write_a       = fill_port < 13'd1024;
            n_voq_write_address  = fill_port[5:0];
            n_voq_write          = fill_port < 13'd64;
        end

        if (next_ph0) begin
            n_link_address_b    = free_head_port;
            n_pl_write_b        = scrub_step && scrub_fix[1] && scrub_clean[1];
            n_pi_write_b        = scrub_step && scrub_fix[2] && scrub_clean[2];
            n_tl_write_b        = scrub_step && scrub_fix[3] && scrub_clean[3];
            n_slot_write_b      = scrub_step && scrub_fix[5] && scrub_clean[5];
            n_voq_write_address = m_v;
            n_voq_write         = running && vt_en;
        end

        if (next_ph1) begin
            n_pl_address_a_alt     = second_pl_a_alt;
            n_pl_address_a_sel     = m_enq || fwd_pl_any;
            n_pl_address_b_alt     = `QM_NEXT(fwd_pl);
            n_pl_address_b_sel     = fwd_pl_any;
            n_tl_address_a_alt     = `QM_PREV(fwd_tl);
            n_tl_address_a_sel     = fwd_tl_any;
            n_tl_address_b_alt     = `QM_NEXT(fwd_tl);
            n_tl_address_b_sel     = fwd_tl_any;
            n_slot_address_a_alt   = second_slot_a_alt;
            n_slot_address_a_sel   = !m_reads_entries || fwd_pi_any;
            n_slot_address_b_alt   = {1'b0, cas_dl_forward[8:0]};
            n_slot_address_b_sel   = fwd_pi_any;
            n_voq_read_address_alt = `QM_VOQ(fwd_pi);
            n_voq_read_address_sel = fwd_pi_any;
        end

        if (next_ph2) begin
            n_link_address_b   = scrub_address;
            n_link_write_b     = scrub_step && scrub_fix[0] && scrub_clean[0];
            n_pl_address_a_alt = first_read_alt;
            n_pl_address_a_sel = first_read_sel;
            n_tl_address_a_alt = first_read_alt;
            n_tl_address_a_sel = first_read_sel;
            n_pi_address_a_alt = first_read_alt;
            n_pi_address_a_sel = first_read_sel;
        end

        if (next_ph3) begin
            n_link_address_a_alt = splice_tail;
            n_link_address_a_sel = 1'b1;
            n_link_write_a       = splice_valid;
            n_link_address_b     = pop_last_port;
            n_link_write_b       = pop_valid && last_valid[pop_port] &&
                                   !(splice_valid && splice_tail == pop_last_port);
            n_pl_address_b_alt   = w_pl_address[27:14];
            n_tl_address_b_alt   = w_tl_address[27:14];
            n_slot_address_b_alt = w_st_address[19:10];
            n_pl_write_a         = w_pl_en[0];
            n_pl_write_b         = w_pl_en[1];
            n_tl_write_a         = w_tl_en[0];
            n_tl_write_b         = w_tl_en[1];
            n_pi_write_a         = w_pi_en;
            n_slot_write_a       = w_st_en[0];
            n_slot_write_b       = w_st_en[1];
            n_voq_write_address  = scrub_address[5:0];
            n_voq_write          = scrub_step && scrub_fix[4] && scrub_clean[4];
        end
    end

    // WRITE DATA
    // Loaded a cycle ahead where a choice is needed. The check bits are added behind the
    // port voter, once for the three copies.
    wire [13:0] n_link_data_a = next_init ? {fill_port, 1'b1} : pop_valid ? link_b : free_head;
    wire [13:0] n_link_data_b = next_init ? {fill_port + 13'd1, 1'b0} : next_ph3 ? pop_cell : scrub_l;
    wire [27:0] n_pl_data_b   = next_ph3 ? w_pl_data[55:28] : scrub_pl;
    wire [27:0] n_tl_data_b   = next_ph3 ? w_tl_data[55:28] : scrub_tl;
    wire [42:0] n_slot_data_a = next_init ? 43'd0 : w_st_data[42:0];
    wire [42:0] n_slot_data_b = next_ph3 ? w_st_data[85:43] : scrub_st;
    wire [42:0] voq_data      = !running ? 43'd0 : ph0 ? w_vt_data : scrub_vt;

    // The stream entries and counts are voted state already, so they leave as they are and
    // are encoded once, outside the copies.
    assign shown = {v_prefetch_full, v_prefetch_cell, v_list_full, v_list_data, v_free_count};

    // Request acceptance
    wire [3:0] enqueue_take  = (issued == K_ENQ ? (4'd1 << enq_port_q) : 4'd0) |
                               (splice_load ? splice_chosen[3:0] : 4'd0);
    wire [3:0] free_take     = splice_load ? splice_chosen[7:4] : 4'd0;
    wire [3:0] prefetch_take = v_prefetch_full & prefetch_ready;
    wire [3:0] list_take     = v_list_full & list_ready;
    wire [3:0] list_last;
    generate
        for (g = 0; g < 4; g = g + 1) begin : last_mark
            assign list_last[g] = v_list_data[16*g + 15];
        end
    endgenerate

    assign ports = {
        // request takes, registered, and events
        enqueue_taken_q, free_taken_q, expired_q,
        upset_corrected_q, upset_uncorrectable_q, upset_source_q, upset_address_q,
        voq_count_q, running,
        // RAM ports
        link_address_a, link_write_a_q, link_data_a_q,
        link_address_b_q, link_write_b_q, link_data_b_q,
        pl_address_a, pl_write_a_q, w_pl_data[27:0],
        pl_address_b, pl_write_b_q, pl_data_b_q,
        pi_address_a, pi_write_a_q, w_pi_data,
        pi_address_b_q, pi_write_b_q, scrub_pi,
        tl_address_a, tl_write_a_q, w_tl_data[27:0],
        tl_address_b, tl_write_b_q, tl_data_b_q,
        slot_address_a, slot_write_a_q, slot_data_a_q,
        slot_address_b, slot_write_b_q, slot_data_b_q,
        voq_read_address, voq_write_address_q, voq_write_q, voq_data,
        voq_scrub_address_q
    };

    // NEXT STATE
    // Counts and credits of the next cycle
    wire [14:0] count_next = v_free_count - {14'd0, pop_commit} +
                             (splice_commit ? {10'd0, splice_cells} : 15'd0);

    reg [11:0] credit_next;
    reg [2:0]  credit_one;
    integer    f;
    always @(*) begin
        for (f = 0; f < 4; f = f + 1) begin
            credit_one = v_credit[3*f +: 3];
            if (issued == K_DEQ && deq_port_q == f[1:0])                        credit_one = credit_one - 3'd1;
            if (ph0 && o_kind == K_DEQ && !o_live && o_output == f[1:0])         credit_one = credit_one + 3'd1;
            if (frame_done_q[f])                                                 credit_one = credit_one + 3'd1;
            credit_next[3*f +: 3] = credit_one;
        end
    end

    // Walker queue
    wire        job_push = ph0 && o_live && (o_kind == K_DEQ || (o_kind == K_EXP && o_due));
    wire [21:0] job_new  = {o_kind == K_EXP, o_output, o_cells, o_p};

    integer i;
    always @(posedge clk) begin
        phase <= v_phase;
        init_busy <= v_init_busy;
        init_address <= v_init_address;
        free_head <= v_free_head;
        free_count <= v_free_count;
        last_cell <= v_last_cell;
        last_valid <= v_last_valid;
        prefetch_full <= v_prefetch_full;
        prefetch_cell <= v_prefetch_cell;
        rr_pop <= v_rr_pop;
        rr_splice <= v_rr_splice;
        expire_valid <= v_expire_valid;
        expire_head <= v_expire_head;
        expire_tail <= v_expire_tail;
        expire_cells <= v_expire_cells;
        job_count <= v_job_count;
        job_data <= v_job_data;
        reserved <= v_reserved;
        walker_busy <= v_walker_busy;
        walker_wait <= v_walker_wait;
        walker_cell <= v_walker_cell;
        walker_left <= v_walker_left;
        walker_first <= v_walker_first;
        walker_output <= v_walker_output;
        walker_expire <= v_walker_expire;
        walker_head <= v_walker_head;
        walker_cells <= v_walker_cells;
        list_full <= v_list_full;
        list_data <= v_list_data;
        credit <= v_credit;
        rr_input <= v_rr_input;
        dequeue_busy <= v_dequeue_busy;
        voq_nonempty <= v_voq_nonempty;
        rr_kind <= v_rr_kind;
        rr_wheel <= v_rr_wheel;
        rr_enqueue <= v_rr_enqueue;
        rr_dequeue <= v_rr_dequeue;
        walk_loaded <= v_walk_loaded;
        walk_entry <= v_walk_entry;
        walk_tick <= v_walk_tick;
        cascade_loaded <= v_cascade_loaded;
        cascade_entry <= v_cascade_entry;
        cascade_base <= v_cascade_base;
        wheel_started <= v_wheel_started;
        scrub_address <= v_scrub_address;
        scrub_step <= v_scrub_step;

        // BOUNDARY
        enqueue_valid_q <= enqueue_valid;
        free_valid_q    <= free_valid;
        enqueue_taken_q <= enqueue_take;
        free_taken_q    <= free_take;
        enqueue_valid_q2 <= enqueue_valid_q;
        free_valid_q2    <= free_valid_q;
        enqueue_taken_q2 <= enqueue_taken_q;
        free_taken_q2    <= free_taken_q;
        enqueue_valid_q3 <= enqueue_valid_q2;
        free_valid_q3    <= free_valid_q2;
        enqueue_taken_q3 <= enqueue_taken_q2;
        free_taken_q3    <= free_taken_q2;
        enqueue_taken_q4 <= enqueue_taken_q3;
        free_taken_q4    <= free_taken_q3;
        enqueue_held <= enqueue_held & ~enqueue_take;
        free_held    <= free_held & ~free_take;
        for (i = 0; i < 4; i = i + 1) begin
            if (request_turn == i[1:0] && enqueue_valid_q3[i]) begin
                enqueue_r[57*i +: 57]      <= enqueue_word;
                enqueue_corrected_r[i]     <= enqueue_corrected;
                enqueue_uncorrectable_r[i] <= enqueue_uncorrectable;
            end
            if (request_turn == i[1:0] && enqueue_valid_q3[i] && !enqueue_taken_q4[i] && !enqueue_taken_q3[i] &&
                !enqueue_taken_q2[i] && !enqueue_taken_q[i] && !enqueue_take[i])
                enqueue_held[i] <= 1'b1;
            if (request_turn == i[1:0] && free_valid_q3[i]) begin
                freed_r[33*i +: 33]     <= free_word;
                free_corrected_r[i]     <= free_corrected;
                free_uncorrectable_r[i] <= free_uncorrectable;
            end
            if (request_turn == i[1:0] && free_valid_q3[i] && !free_taken_q4[i] && !free_taken_q3[i] &&
                !free_taken_q2[i] && !free_taken_q[i] && !free_take[i])
                free_held[i] <= 1'b1;
        end
        list_room_q     <= list_room;
        frame_done_q    <= egress_frame_done;
        tick_q          <= tick_count;
        last_taken_q    <= list_take & list_last;

        // PORTS
        link_address_a_q     <= n_link_address_a;
        link_address_a_alt   <= n_link_address_a_alt;
        link_address_a_sel   <= n_link_address_a_sel;
        link_write_a_q       <= n_link_write_a;
        link_address_b_q     <= n_link_address_b;
        link_write_b_q       <= n_link_write_b;
        pl_address_a_q       <= n_pl_address_a;
        pl_address_a_alt     <= n_pl_address_a_alt;
        pl_address_a_sel     <= n_pl_address_a_sel;
        pl_address_b_q       <= n_pl_address_b;
        pl_address_b_alt     <= n_pl_address_b_alt;
        pl_address_b_sel     <= n_pl_address_b_sel;
        pl_write_a_q         <= n_pl_write_a;
        pl_write_b_q         <= n_pl_write_b;
        tl_address_a_q       <= n_tl_address_a;
        tl_address_a_alt     <= n_tl_address_a_alt;
        tl_address_a_sel     <= n_tl_address_a_sel;
        tl_address_b_q       <= n_tl_address_b;
        tl_address_b_alt     <= n_tl_address_b_alt;
        tl_address_b_sel     <= n_tl_address_b_sel;
        tl_write_a_q         <= n_tl_write_a;
        tl_write_b_q         <= n_tl_write_b;
        pi_address_a_q       <= n_pi_address_a;
        pi_address_a_alt     <= n_pi_address_a_alt;
        pi_address_a_sel     <= n_pi_address_a_sel;
        pi_address_b_q       <= scrub_address_port;
        pi_write_a_q         <= n_pi_write_a;
        pi_write_b_q         <= n_pi_write_b;
        slot_address_a_q     <= n_slot_address_a;
        slot_address_a_alt   <= n_slot_address_a_alt;
        slot_address_a_sel   <= n_slot_address_a_sel;
        slot_address_b_q     <= n_slot_address_b;
        slot_address_b_alt   <= n_slot_address_b_alt;
        slot_address_b_sel   <= n_slot_address_b_sel;
        slot_write_a_q       <= n_slot_write_a;
        slot_write_b_q       <= n_slot_write_b;
        voq_read_address_q   <= n_voq_read_address;
        voq_read_address_alt <= n_voq_read_address_alt;
        voq_read_address_sel <= n_voq_read_address_sel;
        voq_write_address_q  <= n_voq_write_address;
        voq_write_q          <= n_voq_write;
        voq_scrub_address_q  <= scrub_address_port[5:0];
        link_data_a_q        <= n_link_data_a;
        link_data_b_q        <= n_link_data_b;
        pl_data_b_q          <= n_pl_data_b;
        tl_data_b_q          <= n_tl_data_b;
        slot_data_a_q        <= n_slot_data_a;
        slot_data_b_q        <= n_slot_data_b;

        // Pulses
        expired_q             <= 1'b0;
        upset_corrected_q     <= 1'b0;
        upset_uncorrectable_q <= 1'b0;

        phase         <= {v_phase[2:0], v_phase[3]};
        walk_due_q    <= walk_due;
        cascade_due_q <= cascade_due;

        // RESET FILL
        if (!running) begin
            init_address <= init_address_next;
            if (last_init) begin
                init_busy      <= 1'b0;
                phase          <= 4'b0001;
                wheel_started  <= 1'b1;
                walk_tick      <= tick_q;
                cascade_base   <= {tick_q[15:8] + 8'd1, 8'd0};
            end
        end else begin

            // ISSUE
            sched_ready_q <= sched_ready;
            sched_voq_q   <= sched_voq;
            sched_input_q <= sched_input;
            if (ph2) begin
                issue_kind_q <= issue_kind;
                issue_turn_q <= issue_turn;
                enq_port_q   <= enq_port;
                deq_port_q   <= deq_port;
                deq_voq_q    <= deq_voq;
                deq_input_q  <= deq_input;
            end
            if (issued != K_IDLE)
                rr_kind <= issue_turn_q == 2'd2 ? 2'd0 : issue_turn_q + 2'd1;
            if (issued == K_CAS || issued == K_CLOAD)
                rr_wheel <= 1'b1;
            if (issued == K_EXP || issued == K_WLOAD)
                rr_wheel <= 1'b0;
            if (issued == K_DEQ || issued == K_EXP)
                reserved <= v_reserved + 2'd1;
            if (issued == K_ENQ)
                rr_enqueue <= enq_port_q + 2'd1;
            if (issued == K_DEQ) begin
                rr_dequeue <= deq_port_q + 2'd1;
                case ({deq_port_q, deq_voq_q[0]})
                    3'd0:    rr_input[1:0]   <= deq_input_q + 2'd1;
                    3'd1:    rr_input[3:2]   <= deq_input_q + 2'd1;
                    3'd2:    rr_input[5:4]   <= deq_input_q + 2'd1;
                    3'd3:    rr_input[7:6]   <= deq_input_q + 2'd1;
                    3'd4:    rr_input[9:8]   <= deq_input_q + 2'd1;
                    3'd5:    rr_input[11:10] <= deq_input_q + 2'd1;
                    3'd6:    rr_input[13:12] <= deq_input_q + 2'd1;
                    default: rr_input[15:14] <= deq_input_q + 2'd1;
                endcase
                dequeue_busy[deq_port_q] <= 1'b1;
            end

            // YOUNG OP
            if (ph0) begin
                y_vq_hit <= w_vt_en && w_vt_address == y_v;
                y_dl     <= enq_dl;
                y_level  <= enq_level;
            end
            if (ph1)
                y_vq <= vq_fwd;
            if (ph2) begin
                if (y_kind == K_DEQ) y_live <= y_live && `QM_COUNT(y_vq) != 15'd0;
                y_p        <= pi_address_a;
                y_head_hit <= `QM_HEAD(y_vq) == m_p;
            end

            // MIDDLE OP
            if (ph0) begin
                m_pl        <= plinks_f2a;
                m_pi        <= info_f2a;
                m_tl        <= tlinks_f2a;
                m_hit_vq    <= f1b_hit;
                m_hit_pl    <= f2b_pl_hit;
                m_hit_tl    <= f2b_tl_hit;
                m_hit_pi    <= f2b_pi_hit;
                m_tick      <= tick_q;
            end
            if (ph1) begin
                m_pl <= e_pl;
                m_pi <= e_pi;
                m_tl <= e_tl;
                if (m_kind == K_ENQ || m_kind == K_DEQ) m_vq <= e_vq;
                m_read_pl <= {pl_address_b, pl_address_a};
                m_read_tl <= {tl_address_b, tl_address_a};
                m_read_st <= {slot_address_b, slot_address_a};
                if (m_reads_entries) begin
                    m_v     <= `QM_VOQ(e_pi);
                    m_cells <= `QM_CELLS(e_pi);
                    m_level <= `QM_LEVEL(e_pi);
                    m_dl    <= m_kind == K_CAS ? cas_dl : `QM_DL(e_pi);
                end
                m_due <= exp_due;
                if (walk_moves)    walk_entry    <= `QM_NEXT(e_tl);
                if (cascade_moves) cascade_entry <= `QM_NEXT(e_tl);
                case (m_kind)
                    K_EXP:   m_live <= m_going && v_walk_loaded;
                    K_CAS:   m_live <= m_going && v_cascade_loaded;
                    K_WLOAD: m_live <= m_live && !v_walk_loaded && walk_due;
                    K_CLOAD: m_live <= m_live && !v_cascade_loaded && cascade_due;
                    K_DEQ: begin
                        m_fix_walk    <= walk_moves;
                        m_fix_cascade <= cascade_moves;
                    end
                    default: ;
                endcase
            end
            if (ph2) begin
                if (m_kind == K_EXP) m_vq <= voq_0;
                m_hit_pa[0] <= w_pl_en[0] && w_pl_address[13:0]  == m_read_pl[13:0];
                m_hit_pa[1] <= w_pl_en[1] && w_pl_address[27:14] == m_read_pl[13:0];
                m_hit_pb[0] <= w_pl_en[0] && w_pl_address[13:0]  == m_read_pl[27:14];
                m_hit_pb[1] <= w_pl_en[1] && w_pl_address[27:14] == m_read_pl[27:14];
                m_hit_ta[0] <= w_tl_en[0] && w_tl_address[13:0]  == m_read_tl[13:0];
                m_hit_ta[1] <= w_tl_en[1] && w_tl_address[27:14] == m_read_tl[13:0];
                m_hit_tb[0] <= w_tl_en[0] && w_tl_address[13:0]  == m_read_tl[27:14];
                m_hit_tb[1] <= w_tl_en[1] && w_tl_address[27:14] == m_read_tl[27:14];
                m_hit_sa[0] <= w_st_en[0] && w_st_address[9:0]   == m_read_st[9:0];
                m_hit_sa[1] <= w_st_en[1] && w_st_address[19:10] == m_read_st[9:0];
                m_hit_sb[0] <= w_st_en[0] && w_st_address[9:0]   == m_read_st[19:10];
                m_hit_sb[1] <= w_st_en[1] && w_st_address[19:10] == m_read_st[19:10];
            end

            // STAGES MOVE ON
            if (ph3) begin
                w_vt_en      <= vt_en;
                w_vt_address <= m_v;
                w_vt_data    <= vt_data;

                o_kind   <= m_kind;
                o_live   <= m_live;
                o_v      <= m_v;
                o_p      <= m_p;
                o_dl     <= m_dl;
                o_level  <= m_level;
                o_cells  <= m_cells;
                o_output <= m_output;
                o_l1     <= m_pi[20:14];
                o_vq     <= m_vq;
                o_pl     <= m_pl;
                o_tl     <= m_tl;
                o_due    <= m_due;
                o_sa     <= sa_f3;
                o_sb     <= sb_f3;
                o_ta     <= ta_f3;
                o_tb     <= tb_f3;
                o_pa     <= pa_f3;
                o_pb     <= pb_f3;
                o_fix_walk    <= m_fix_walk;
                o_fix_cascade <= m_fix_cascade;
                o_middle      <= `QM_COUNT(m_vq) != 15'd1 && `QM_HEAD(m_vq) != m_p &&
                                 `QM_TAIL(m_vq) != m_p;

                m_kind   <= y_kind;
                m_live   <= y_live && !y_cancel;
                m_v      <= y_v;
                m_p      <= y_p;
                m_dl     <= y_dl;
                m_level  <= y_level;
                m_cells  <= y_cells;
                m_output <= y_output;
                m_vq     <= y_vq;
                m_fix_walk    <= 1'b0;
                m_fix_cascade <= 1'b0;
                m_hit_pl[0] <= w_pl_en[0] && w_pl_address[13:0] == y_p;
                m_hit_pl[1] <= w_pl_en[1] && w_pl_address[27:14] == y_p;
                m_hit_tl[0] <= w_tl_en[0] && w_tl_address[13:0] == y_p;
                m_hit_tl[1] <= w_tl_en[1] && w_tl_address[27:14] == y_p;
                m_hit_pi    <= w_pi_en && w_pi_address == y_p;
                m_match_pl  <= m_kind == K_ENQ ? {m_p == y_p, `QM_TAIL(m_vq) == y_p} :
                                                 {`QM_NEXT(m_pl) == y_p, `QM_PREV(m_pl) == y_p};
                m_match_tl  <= {(m_kind == K_ENQ || m_kind == K_CAS) ? m_p == y_p : `QM_NEXT(m_tl) == y_p,
                                `QM_PREV(m_tl) == y_p};
                m_match_pi  <= m_p == y_p;
                m_raise_old   <= passed(m_dl, tick_q);
                m_raise_held  <= passed(`QM_DL(w_pi_data), tick_q);

                y_kind   <= issued;
                y_live   <= issued != K_IDLE;
                y_p      <= enq_issued[13:0];
                y_cells  <= enq_issued[32:28];
                y_v      <= y_v_issued;
                y_dl     <= enq_issued[54:39];
                y_output <= deq_port_q;
            end

            // OLD OP
            if (ph0) begin
                w_pl_en       <= wp_pl_en;
                w_pl_address  <= wp_pl_address;
                w_pl_data     <= wp_pl_data;
                w_tl_en       <= wp_tl_en;
                w_tl_address  <= wp_tl_address;
                w_tl_data     <= wp_tl_data;
                w_pi_en       <= wp_pi_en;
                w_pi_address  <= wp_pi_address;
                w_pi_data     <= wp_pi_data;
                w_st_en       <= wp_st_en;
                w_st_address  <= wp_st_address;
                w_st_data     <= wp_st_data;

                if (o_kind == K_DEQ || o_kind == K_EXP)
                    reserved <= v_reserved - 2'd1;
                if (o_kind == K_DEQ && !o_live)
                    dequeue_busy[o_output] <= 1'b0;
                if (w_vt_en)
                    voq_nonempty[w_vt_address[4:0]] <= `QM_COUNT(w_vt_data) != 15'd0;

                if (o_live) case (o_kind)
                    K_EXP: expired_q <= o_due;
                    K_WLOAD: begin
                        walk_loaded <= `QM_VALID(o_sa);
                        walk_entry  <= `QM_SHEAD(o_sa);
                    end
                    K_CLOAD: begin
                        cascade_loaded <= `QM_VALID(o_sa);
                        cascade_entry  <= `QM_SHEAD(o_sa);
                    end
                    default: ;
                endcase

                // a cursor whose packet was its slot's tail ends
                if (o_live && (o_kind == K_EXP || o_fix_walk) && `QM_STAIL(o_sa) == o_p)
                    walk_loaded <= 1'b0;
                if (o_live && (o_kind == K_CAS || o_fix_cascade) && `QM_STAIL(o_sa) == o_p)
                    cascade_loaded <= 1'b0;
                walk_tick    <= walk_tick_next;
                cascade_base <= cascade_base_next;
            end

            // WALKER JOBS
            // The old op pushes its job at t8, the walker takes one when idle.
            if (job_take) begin
                walker_busy   <= 1'b1;
                walker_wait   <= 2'd0;
                walker_head   <= v_job_data[13:0];
                walker_cell   <= v_job_data[13:0];
                walker_left   <= v_job_data[18:14];
                walker_cells  <= v_job_data[18:14];
                walker_output <= v_job_data[20:19];
                walker_expire <= v_job_data[21];
                walker_first  <= 1'b1;
            end
            case ({job_push, job_take})
                2'b10: begin
                    job_count <= v_job_count + 2'd1;
                    if (v_job_count == 2'd0) job_data[21:0]  <= job_new;
                    else                     job_data[43:22] <= job_new;
                end
                2'b01: begin
                    job_count       <= v_job_count - 2'd1;
                    job_data[21:0]  <= v_job_data[43:22];
                end
                2'b11: begin
                    if (v_job_count == 2'd1) job_data[21:0]  <= job_new;
                    else begin
                        job_data[21:0]  <= v_job_data[43:22];
                        job_data[43:22] <= job_new;
                    end
                end
                default: ;
            endcase

            // WALKER
            // A link read on port A reaches the walker two cycles later through the
            // register behind the RAM.
            if (v_walker_busy) begin
                if (v_walker_wait == 2'd2)
                    walker_wait <= 2'd1;
                else if (v_walker_wait == 2'd1) begin
                    walker_cell  <= link_a;
                    walker_left  <= v_walker_left - 5'd1;
                    walker_first <= 1'b0;
                    walker_wait  <= 2'd0;
                end else if (walker_step) begin
                    if (walker_emit)
                        list_data[16*v_walker_output +: 16] <= {v_walker_left == 5'd1, v_walker_first, v_walker_cell};
                    if (v_walker_left != 5'd1)
                        walker_wait <= 2'd2;
                    else if (!v_walker_expire)
                        walker_busy <= 1'b0;
                    else if (!v_expire_valid) begin
                        walker_busy  <= 1'b0;
                        expire_valid <= 1'b1;
                        expire_head  <= v_walker_head;
                        expire_tail  <= v_walker_cell;
                        expire_cells <= v_walker_cells;
                    end
                end
            end

            // A dequeue stays busy until the cycle after its last entry was taken, so the
            // registered room that the scheduler reads next already counts that entry.
            for (i = 0; i < 4; i = i + 1)
                if (last_taken_q[i])
                    dequeue_busy[i] <= 1'b0;

            // STREAM HANDSHAKES
            prefetch_full <= v_prefetch_full & ~prefetch_take;
            list_full <= (v_list_full & ~list_take) | (walker_emit ? 4'd1 << v_walker_output : 4'd0);

            // FREE LIST
            if (pop_start) begin
                pop_valid <= 1'b1;
                pop_port  <= pop_choice;
                pop_cell  <= v_free_head;
                rr_pop    <= pop_choice + 2'd1;
            end
            if (ph2)
                pop_next <= link_b;
            splice_choice_q <= splice_first;
            if (splice_load) begin
                splice_valid <= 1'b1;
                rr_splice    <= ~(splice_chosen | (splice_chosen - 9'd1));
                splice_head  <= splice_head_chosen;
                splice_tail  <= splice_tail_chosen;
                splice_cells <= splice_cells_chosen;
                if (splice_chosen[8])
                    expire_valid <= 1'b0;
            end
            if (pop_commit) begin
                free_head  <= pop_next;
                pop_valid  <= 1'b0;
                case (pop_port)
                    2'd0:    last_cell[13:0]  <= pop_cell;
                    2'd1:    last_cell[27:14] <= pop_cell;
                    2'd2:    last_cell[41:28] <= pop_cell;
                    default: last_cell[55:42] <= pop_cell;
                endcase
                last_valid[pop_port]    <= 1'b1;
                prefetch_full[pop_port] <= 1'b1;
                case (pop_port)
                    2'd0:    prefetch_cell[13:0]  <= pop_cell;
                    2'd1:    prefetch_cell[27:14] <= pop_cell;
                    2'd2:    prefetch_cell[41:28] <= pop_cell;
                    default: prefetch_cell[55:42] <= pop_cell;
                endcase
            end
            if (splice_commit) begin
                free_head    <= splice_head;
                splice_valid <= 1'b0;
                // A port popped in this slot has a new last cell, which the splice leaves alone.
                for (i = 0; i < 4; i = i + 1)
                    if (v_last_valid[i] && v_last_cell[14*i +: 14] == splice_tail &&
                        !(pop_commit && pop_port == i[1:0]))
                        last_valid[i] <= 1'b0;
            end
            free_count <= count_next;

            credit <= credit_next;

            // SCRUBBER
            // The step's first slot reads the VOQ entry and the cell link in phase 1 and the
            // pointer tables in phase 2. The shared decoder's results reach the copy two cycles
            // after the read data, and the corrected words are written back in phase 3 of the
            // second slot (VOQ), in its phase 2 (cell link) and in phase 0 of the next step
            // (pointer tables), each only if no write reached the address from the cycle of
            // the read on.
            if (!v_scrub_step) begin
                if (ph1) begin
                    scrub_dirty[0] <= scrub_hit[0];
                    scrub_dirty[4] <= scrub_hit[4];
                end
                if (ph2) begin
                    scrub_dirty[1] <= scrub_hit[1];
                    scrub_dirty[2] <= scrub_hit[2];
                    scrub_dirty[3] <= scrub_hit[3];
                    scrub_dirty[5] <= scrub_hit[5];
                    scrub_dirty[0] <= scrub_dirty[0] | scrub_hit[0];
                    scrub_dirty[4] <= scrub_dirty[4] | scrub_hit[4];
                end
                if (ph3) begin
                    scrub_vt     <= scrub_voq;
                    scrub_fix[4] <= scrub_corrected[4];
                    scrub_dirty  <= scrub_dirty | scrub_hit;
                end
            end else begin
                if (ph0) begin
                    scrub_l      <= scrub_link;
                    scrub_fix[0] <= scrub_corrected[0];
                end
                if (ph1) begin
                    scrub_pl     <= scrub_plinks;
                    scrub_pi     <= scrub_info;
                    scrub_tl     <= scrub_tlinks;
                    scrub_st     <= scrub_slot;
                    scrub_fix[1] <= scrub_corrected[1];
                    scrub_fix[2] <= scrub_corrected[2];
                    scrub_fix[3] <= scrub_corrected[3];
                    scrub_fix[5] <= scrub_corrected[5];
                end
                scrub_dirty <= scrub_dirty | scrub_hit;
            end
            if (ph0 && !v_scrub_step)
                scrub_address <= scrub_address_next;
            if (ph3)
                scrub_step <= !v_scrub_step;

            // UPSET REPORT
            // Events are collected in one cycle and reported in the next, the scrub reads
            // first and among them the lowest source.
            report_scrub_c <= 6'd0;
            report_scrub_u <= 6'd0;
            if (ph3 && !v_scrub_step) begin
                report_scrub_c[4] <= scrub_corrected[4];
                report_scrub_u[4] <= scrub_uncorrectable[4];
            end
            if (ph0 && v_scrub_step) begin
                report_scrub_c[0] <= scrub_corrected[0];
                report_scrub_u[0] <= scrub_uncorrectable[0];
            end
            if (ph1 && v_scrub_step) begin
                report_scrub_c[1] <= scrub_corrected[1];
                report_scrub_u[1] <= scrub_uncorrectable[1];
                report_scrub_c[2] <= scrub_corrected[2];
                report_scrub_u[2] <= scrub_uncorrectable[2];
                report_scrub_c[3] <= scrub_corrected[3];
                report_scrub_u[3] <= scrub_uncorrectable[3];
                report_scrub_c[5] <= scrub_corrected[5];
                report_scrub_u[5] <= scrub_uncorrectable[5];
            end
            report_request_c <= {free_take & free_corrected_r, enqueue_take & enqueue_corrected_r};
            report_request_u <= {free_take & free_uncorrectable_r, enqueue_take & enqueue_uncorrectable_r};

            if ((report_scrub_c | report_scrub_u) != 6'd0) begin
                for (i = 5; i >= 0; i = i - 1)
                    if (report_scrub_c[i] || report_scrub_u[i]) begin
                        upset_corrected_q     <= report_scrub_c[i];
                        upset_uncorrectable_q <= report_scrub_u[i];
                        upset_source_q        <= i[5:0];
                    end
                if (report_scrub_c[4] || report_scrub_u[4])
                    upset_address_q <= {8'd0, v_scrub_address[5:0]};
                else if (report_scrub_c[5] || report_scrub_u[5])
                    upset_address_q <= {4'd0, v_scrub_address[9:0]};
                else
                    upset_address_q <= v_scrub_address;
            end else begin
                for (i = 3; i >= 0; i = i - 1) begin
                    if (report_request_c[i] || report_request_u[i]) begin
                        upset_corrected_q <= report_request_c[i]; upset_uncorrectable_q <= report_request_u[i];
                        upset_source_q <= SRC_ENQUEUE | {4'd0, i[1:0]}; upset_address_q <= 14'd0;
                    end
                    if (report_request_c[4 + i] || report_request_u[4 + i]) begin
                        upset_corrected_q <= report_request_c[4 + i]; upset_uncorrectable_q <= report_request_u[4 + i];
                        upset_source_q <= SRC_FREE | {4'd0, i[1:0]}; upset_address_q <= 14'd0;
                    end
                end
            end

            // REGISTER BUS
            voq_count_q <= voq_count_read;
        end

        if (reset) begin
            phase <= 4'b0001;
            init_busy <= 1'd1;
            init_address <= 13'd0;
            free_head <= 14'd0;
            free_count <= 15'd16384;
            last_cell <= 56'd0;
            last_valid <= 4'd0;
            prefetch_full <= 4'd0;
            prefetch_cell <= 56'd0;
            rr_pop <= 2'd0;
            rr_splice <= {9{1'b1}};
            expire_valid <= 1'd0;
            expire_head <= 14'd0;
            expire_tail <= 14'd0;
            expire_cells <= 5'd0;
            job_count <= 2'd0;
            job_data <= 44'd0;
            reserved <= 2'd0;
            walker_busy <= 1'd0;
            walker_wait <= 2'd0;
            walker_cell <= 14'd0;
            walker_left <= 5'd0;
            walker_first <= 1'd0;
            walker_output <= 2'd0;
            walker_expire <= 1'd0;
            walker_head <= 14'd0;
            walker_cells <= 5'd0;
            list_full <= 4'd0;
            list_data <= 64'd0;
            credit <= {4{3'd4}};
            rr_input <= 16'd0;
            dequeue_busy <= 4'd0;
            voq_nonempty <= 32'd0;
            rr_kind <= 2'd0;
            rr_wheel <= 1'd0;
            rr_enqueue <= 2'd0;
            rr_dequeue <= 2'd0;
            walk_loaded <= 1'd0;
            walk_entry <= 14'd0;
            walk_tick <= 16'd0;
            cascade_loaded <= 1'd0;
            cascade_entry <= 14'd0;
            cascade_base <= 16'd0;
            wheel_started <= 1'd0;
            scrub_address <= 14'd0;
            scrub_step <= 1'd0;
            pop_valid <= 1'b0;
            splice_valid <= 1'b0;
            splice_choice_q <= 9'd0;
            issue_kind_q <= K_IDLE;
            sched_ready_q <= 4'd0;
            walk_due_q <= 1'b0;
            cascade_due_q <= 1'b0;
            y_kind <= K_IDLE;
            y_live <= 1'b0;
            m_kind <= K_IDLE;
            m_live <= 1'b0;
            m_fix_walk <= 1'b0;
            m_fix_cascade <= 1'b0;
            o_kind <= K_IDLE;
            o_live <= 1'b0;
            o_fix_walk <= 1'b0;
            o_fix_cascade <= 1'b0;
            w_vt_en <= 1'b0;
            w_pl_en <= 2'd0;
            w_tl_en <= 2'd0;
            w_pi_en <= 1'b0;
            w_st_en <= 2'd0;
            scrub_fix <= 6'd0;
            scrub_dirty <= 6'd0;
            upset_corrected_q <= 1'b0;
            upset_uncorrectable_q <= 1'b0;
            report_scrub_c <= 6'd0;
            report_scrub_u <= 6'd0;
            report_request_c <= 8'd0;
            report_request_u <= 8'd0;
            expired_q <= 1'b0;
            enqueue_valid_q <= 4'd0;
            free_valid_q <= 4'd0;
            enqueue_taken_q <= 4'd0;
            free_taken_q <= 4'd0;
            enqueue_held <= 4'd0;
            free_held <= 4'd0;
            enqueue_valid_q2 <= 4'd0;
            free_valid_q2 <= 4'd0;
            enqueue_taken_q2 <= 4'd0;
            free_taken_q2 <= 4'd0;
            enqueue_valid_q3 <= 4'd0;
            free_valid_q3 <= 4'd0;
            enqueue_taken_q3 <= 4'd0;
            free_taken_q3 <= 4'd0;
            enqueue_taken_q4 <= 4'd0;
            free_taken_q4 <= 4'd0;

            // ports of the first fill cycle, which writes address 0
            link_address_a_alt <= 14'd0;
            link_address_a_sel <= 1'b1;
            link_write_a_q <= 1'b1;
            link_data_a_q <= 14'd1;
            link_address_b_q <= 14'd1;
            link_write_b_q <= 1'b1;
            link_data_b_q <= 14'd2;
            slot_address_a_alt <= 10'd0;
            slot_address_a_sel <= 1'b1;
            slot_write_a_q <= 1'b1;
            slot_data_a_q <= 43'd0;
            slot_write_b_q <= 1'b0;
            voq_write_address_q <= 6'd0;
            voq_write_q <= 1'b1;
            pl_write_a_q <= 1'b0;
            pl_write_b_q <= 1'b0;
            pi_write_a_q <= 1'b0;
            pi_write_b_q <= 1'b0;
            tl_write_a_q <= 1'b0;
            tl_write_b_q <= 1'b0;
            list_room_q <= 4'd0;
            frame_done_q <= 4'd0;
            last_taken_q <= 4'd0;

        end
    end

`ifdef QM_SELF_TEST
    // SLOT CHECK
    // Age of each operation register in cycles since its last load. A read at age 0 to 3
    // lies in the slot that the load began, and anything older is an error.
    integer check_errors = 0;
    integer age_pop = 99, age_pop_next = 99, age_splice = 99, age_issue = 99;
    integer age_scrub_l = 99, age_scrub_tables = 99, age_scrub_vt = 99;
    integer age_fix_link = 99, age_fix_tables = 99;
    integer age_y = 99, age_m = 99, age_o = 99, age_w = 99, age_vt = 99;

    task slot_read;
        input integer age;
        input [8*16-1:0] name;
        if (age > 3) begin
            check_errors = check_errors + 1;
            $display("%t ERROR slot check: %m %0s read %0d cycles after its load", $time, name, age);
        end
    endtask

    always @(posedge clk) begin
        if (!reset && running) begin
            if (ph2 && pop_valid) slot_read(age_pop, "pop_port");
            if (pop_commit) begin
                slot_read(age_pop, "pop_cell");
                slot_read(age_pop_next, "pop_next");
            end
            if (ph2 && splice_valid) slot_read(age_splice, "splice_tail");
            if (splice_commit) slot_read(age_splice, "splice_head");
            if (ph3) slot_read(age_issue, "issue_kind_q");
            if (ph1 && v_scrub_step) slot_read(age_fix_link, "scrub_fix");
            if (ph2 && v_scrub_step) slot_read(age_scrub_vt, "scrub_fix");
            if (ph3 && v_scrub_step) slot_read(age_fix_tables, "scrub_fix");
            if (link_write_b_q && !ph3) slot_read(age_scrub_l, "scrub_l");
            if (pl_write_b_q && !ph3) slot_read(age_scrub_tables, "scrub_pl");
            if (pi_write_b_q) slot_read(age_scrub_tables, "scrub_pi");
            if (tl_write_b_q && !ph3) slot_read(age_scrub_tables, "scrub_tl");
            if (slot_write_b_q && !ph3) slot_read(age_scrub_tables, "scrub_st");
            if (voq_write_q && !ph0) slot_read(age_scrub_vt, "scrub_vt");
            if (voq_write_q && ph0) slot_read(age_vt, "w_vt_data");
            slot_read(age_y, "y_kind");
            slot_read(age_m, "m_kind");
            if (ph0) slot_read(age_o, "o_kind");
            if (ph0 || ph3) slot_read(age_w, "w_pl_data");
        end

        age_pop          <= pop_start ? 0 : age_pop + 1;
        age_pop_next     <= running && ph2 ? 0 : age_pop_next + 1;
        age_splice       <= splice_load ? 0 : age_splice + 1;
        age_issue        <= running && ph2 ? 0 : age_issue + 1;
        age_scrub_l      <= running && ph0 && v_scrub_step ? 0 : age_scrub_l + 1;
        age_scrub_tables <= running && ph1 && v_scrub_step ? 0 : age_scrub_tables + 1;
        age_scrub_vt     <= running && ph3 && !v_scrub_step ? 0 : age_scrub_vt + 1;
        age_fix_link     <= running && ph0 && v_scrub_step ? 0 : age_fix_link + 1;
        age_fix_tables   <= running && ph1 && v_scrub_step ? 0 : age_fix_tables + 1;
        age_y            <= running && ph3 ? 0 : age_y + 1;
        age_m            <= running && ph3 ? 0 : age_m + 1;
        age_o            <= running && ph3 ? 0 : age_o + 1;
        age_w            <= running && ph0 ? 0 : age_w + 1;
        age_vt           <= running && ph3 ? 0 : age_vt + 1;
    end

    // ROOM RULE
    // The room sample behind a dequeue reaches its issue three cycles later, through
    // list_room_q, sched_ready_q and issue_kind_q. It must be newer than the cycle in
    // which the output's previous dequeue handed over its last entry, and that dequeue
    // must be finished.
    integer cycle = 0, q;
    integer last_entry [0:3];
    reg [3:0] in_flight = 4'd0;
    initial for (q = 0; q < 4; q = q + 1) last_entry[q] = -100;
    always @(posedge clk) begin
        if (!reset && running && issued == K_DEQ) begin
            if (in_flight[deq_port_q] || cycle - 3 <= last_entry[deq_port_q]) begin
                check_errors = check_errors + 1;
                $display("%t ERROR room rule: %m dequeue for output %0d on a room sample of cycle %0d, last entry taken in cycle %0d%0s",
                         $time, deq_port_q, cycle - 3, last_entry[deq_port_q], in_flight[deq_port_q] ? ", previous dequeue in flight" : "");
            end
            in_flight[deq_port_q] <= 1'b1;
        end
        for (q = 0; q < 4; q = q + 1)
            if (list_take[q] && list_last[q]) begin
                last_entry[q] = cycle;
                in_flight[q] <= 1'b0;
            end
        if (running && ph0 && o_kind == K_DEQ && !o_live)
            in_flight[o_output] <= 1'b0;
        if (reset) in_flight <= 4'd0;
        cycle = cycle + 1;
    end

    // SHARE RULE
    // Counted at the choice in phase 2. While it has work, enqueue, dequeue and the wheel
    // must each be chosen within three choices, and the cascade and the walk each within six.
    integer passed_enq = 0, passed_deq = 0, passed_wheel = 0, passed_cas = 0, passed_exp = 0;
    wire    chose_cas = issue_kind == K_CAS || issue_kind == K_CLOAD;
    wire    chose_exp = issue_kind == K_EXP || issue_kind == K_WLOAD;

    task share_rule;
        input integer passed;
        input integer limit;
        input [8*8-1:0] name;
        if (passed >= limit) begin
            check_errors = check_errors + 1;
            $display("%t ERROR share rule: %m %0s passed over at %0d choices in a row", $time, name, passed);
        end
    endtask

    always @(posedge clk)
        if (!reset && running && ph2) begin
            passed_enq   = want_enq && issue_kind != K_ENQ ? passed_enq + 1 : 0;
            passed_deq   = want_deq && issue_kind != K_DEQ ? passed_deq + 1 : 0;
            passed_wheel = want_wheel && !chose_cas && !chose_exp ? passed_wheel + 1 : 0;
            passed_cas   = want_cas && !chose_cas ? passed_cas + 1 : 0;
            passed_exp   = want_exp && !chose_exp ? passed_exp + 1 : 0;
            share_rule(passed_enq, 3, "enqueue");
            share_rule(passed_deq, 3, "dequeue");
            share_rule(passed_wheel, 3, "wheel");
            share_rule(passed_cas, 6, "cascade");
            share_rule(passed_exp, 6, "walk");
        end

    // CLASS ROTATION RULE
    // At a dequeue of output o and class c, every other input whose VOQ of that output and
    // class showed a packet to the scheduler is passed over once. Round robin within the
    // class passes an input over three times at most before it is served.
    reg [31:0] nonempty_seen = 32'd0;
    integer    skipped [0:31];
    integer    r;
    initial for (r = 0; r < 32; r = r + 1) skipped[r] = 0;
    always @(posedge clk) begin
        nonempty_seen <= v_voq_nonempty;
        if (!reset && running && ph2 && issue_kind == K_DEQ)
            for (r = 0; r < 4; r = r + 1)
                if (r[1:0] == deq_input || !nonempty_seen[{r[1:0], deq_voq[2:0]}])
                    skipped[{r[1:0], deq_voq[2:0]}] = 0;
                else begin
                    skipped[{r[1:0], deq_voq[2:0]}] = skipped[{r[1:0], deq_voq[2:0]}] + 1;
                    if (skipped[{r[1:0], deq_voq[2:0]}] > 3) begin
                        check_errors = check_errors + 1;
                        $display("%t ERROR class rotation: %m input %0d of output %0d class %0d passed over %0d times",
                                 $time, r, deq_voq[2:1], deq_voq[0], skipped[{r[1:0], deq_voq[2:0]}]);
                    end
                end
    end
`endif

    // Bits that nothing reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, silent_corrected, silent_uncorrectable, cascade_lead[14:0],
                    append_target[42:29], enq_issued[56:55], enq_issued[27:14],
                    discard_request[56:33], m_pi[27:21], m_pi[13:0], o_dl[15], m_dl[15],
                    plinks_b[13:0], tlinks_b[13:0],
                    o_vq[13:0], cas_dl_read[15:9], cas_dl_forward[15:9], fwd_pi[27:23], fwd_pi[21],
                    walk_tick_port[15:9], cascade_base_port[15], cascade_base_port[7:0]};
    /* verilator lint_on UNUSEDSIGNAL */

`undef QM_PREV
`undef QM_NEXT
`undef QM_VOQ
`undef QM_DL
`undef QM_LEVEL
`undef QM_CELLS
`undef QM_HEAD
`undef QM_TAIL
`undef QM_COUNT
`undef QM_VALID
`undef QM_SHEAD
`undef QM_STAIL
`undef QM_SPREV

endmodule

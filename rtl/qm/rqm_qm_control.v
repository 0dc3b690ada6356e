// One of three copies of the queue manager control, with its own ECC decoders.
module rqm_qm_control #(
    parameter STATE_BITS = 1942,
    parameter PORT_BITS  = 819
) (
    input                   clk,
    input                   reset,

    input  [STATE_BITS-1:0] voted,
    output [STATE_BITS-1:0] state,
    output [PORT_BITS-1:0]  ports,
    output [105:0]          watch,                    // long-lived state for the mismatch flag

    input                   enable,
    input  [3:0]            enqueue_valid,
    input  [227:0]          enqueue,                  // 4 x 57, corrected
    input  [3:0]            enqueue_corrected,
    input  [3:0]            enqueue_uncorrectable,
    input  [3:0]            free_valid,
    input  [131:0]          freed,                    // 4 x 33, corrected
    input  [3:0]            free_corrected,
    input  [3:0]            free_uncorrectable,
    input  [3:0]            prefetch_ready,
    input  [3:0]            list_ready,
    input  [3:0]            list_room,
    input  [3:0]            egress_frame_done,
    input  [15:0]           tick_count,
    input  [5:0]            voq_count_address,

    input  [19:0]           link_q_a,
    input  [19:0]           link_q_b,
    input  [34:0]           packet_links_q_a,
    input  [34:0]           packet_links_q_b,
    input  [34:0]           packet_info_q_a,
    input  [34:0]           packet_info_q_b,
    input  [34:0]           timer_links_q_a,
    input  [34:0]           timer_links_q_b,
    input  [49:0]           slot_q_a,
    input  [49:0]           slot_q_b,
    input  [49:0]           voq_q_0,                  // asynchronous
    input  [49:0]           voq_q_1,                  // asynchronous, register bus
    input  [49:0]           voq_q_2                   // asynchronous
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

    // OWN REGISTERS
    (* keep *) reg [3:0]    phase;
    (* keep *) reg          init_busy;
    (* keep *) reg [12:0]   init_address;
    (* keep *) reg [13:0]   free_head;
    (* keep *) reg [14:0]   free_count;
    (* keep *) reg [55:0]   last_cell;
    (* keep *) reg [3:0]    last_valid;
    (* keep *) reg [3:0]    prefetch_full;
    (* keep *) reg [55:0]   prefetch_cell;
    (* keep *) reg          pop_valid;
    (* keep *) reg [1:0]    pop_port;
    (* keep *) reg [13:0]   pop_cell;
    (* keep *) reg [13:0]   pop_next;
    (* keep *) reg [1:0]    rr_pop;
    (* keep *) reg          splice_valid;
    (* keep *) reg [13:0]   splice_head;
    (* keep *) reg [13:0]   splice_tail;
    (* keep *) reg [4:0]    splice_cells;
    (* keep *) reg [8:0]    rr_splice;
    (* keep *) reg [8:0]    splice_choice_q;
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
    (* keep *) reg [7:0]    rr_input;
    (* keep *) reg [3:0]    dequeue_busy;
    (* keep *) reg [31:0]   voq_nonempty;
    (* keep *) reg [1:0]    rr_kind;
    (* keep *) reg [2:0]    issue_kind_q;
    (* keep *) reg [1:0]    issue_turn_q;
    (* keep *) reg [1:0]    enq_port_q;
    (* keep *) reg [1:0]    deq_port_q;
    (* keep *) reg [5:0]    deq_voq_q;
    (* keep *) reg [1:0]    deq_input_q;
    (* keep *) reg [1:0]    rr_enqueue;
    (* keep *) reg [1:0]    rr_dequeue;
    (* keep *) reg [3:0]    sched_ready_q;
    (* keep *) reg [23:0]   sched_voq_q;
    (* keep *) reg [7:0]    sched_input_q;
    (* keep *) reg          walk_due_q;
    (* keep *) reg          cascade_due_q;
    (* keep *) reg [2:0]    y_kind;
    (* keep *) reg          y_live;
    (* keep *) reg [5:0]    y_v;
    (* keep *) reg [13:0]   y_p;
    (* keep *) reg [15:0]   y_dl;
    (* keep *) reg          y_level;
    (* keep *) reg [4:0]    y_cells;
    (* keep *) reg [1:0]    y_output;
    (* keep *) reg [42:0]   y_vq;
    (* keep *) reg          y_vq_hit;
    (* keep *) reg          y_head_hit;
    (* keep *) reg [2:0]    m_kind;
    (* keep *) reg          m_live;
    (* keep *) reg [5:0]    m_v;
    (* keep *) reg [13:0]   m_p;
    (* keep *) reg [15:0]   m_dl;
    (* keep *) reg          m_level;
    (* keep *) reg [4:0]    m_cells;
    (* keep *) reg [1:0]    m_output;
    (* keep *) reg [42:0]   m_vq;
    (* keep *) reg [27:0]   m_pl;
    (* keep *) reg [27:0]   m_pi;
    (* keep *) reg [27:0]   m_tl;
    (* keep *) reg          m_due;
    (* keep *) reg          m_fix_walk;
    (* keep *) reg          m_fix_cascade;
    (* keep *) reg          m_hit_vq;
    (* keep *) reg [1:0]    m_hit_pl;
    (* keep *) reg          m_hit_pi;
    (* keep *) reg [1:0]    m_hit_tl;
    (* keep *) reg [27:0]   m_read_pl;
    (* keep *) reg [27:0]   m_read_tl;
    (* keep *) reg [19:0]   m_read_st;
    (* keep *) reg [1:0]    m_hit_pa;
    (* keep *) reg [1:0]    m_hit_pb;
    (* keep *) reg [1:0]    m_hit_ta;
    (* keep *) reg [1:0]    m_hit_tb;
    (* keep *) reg [1:0]    m_hit_sa;
    (* keep *) reg [1:0]    m_hit_sb;
    (* keep *) reg [2:0]    o_kind;
    (* keep *) reg          o_live;
    (* keep *) reg [5:0]    o_v;
    (* keep *) reg [13:0]   o_p;
    (* keep *) reg [15:0]   o_dl;
    (* keep *) reg          o_level;
    (* keep *) reg [4:0]    o_cells;
    (* keep *) reg [1:0]    o_output;
    (* keep *) reg [6:0]    o_l1;
    (* keep *) reg [42:0]   o_vq;
    (* keep *) reg [27:0]   o_pl;
    (* keep *) reg [27:0]   o_tl;
    (* keep *) reg          o_due;
    (* keep *) reg [42:0]   o_sa;
    (* keep *) reg [42:0]   o_sb;
    (* keep *) reg [13:0]   o_ta;
    (* keep *) reg [13:0]   o_tb;
    (* keep *) reg [13:0]   o_pa;
    (* keep *) reg [13:0]   o_pb;
    (* keep *) reg          o_fix_walk;
    (* keep *) reg          o_fix_cascade;
    (* keep *) reg          o_middle;
    (* keep *) reg          w_vt_en;
    (* keep *) reg [5:0]    w_vt_address;
    (* keep *) reg [42:0]   w_vt_data;
    (* keep *) reg [1:0]    w_pl_en;
    (* keep *) reg [27:0]   w_pl_address;
    (* keep *) reg [55:0]   w_pl_data;
    (* keep *) reg [1:0]    w_tl_en;
    (* keep *) reg [27:0]   w_tl_address;
    (* keep *) reg [55:0]   w_tl_data;
    (* keep *) reg          w_pi_en;
    (* keep *) reg [13:0]   w_pi_address;
    (* keep *) reg [27:0]   w_pi_data;
    (* keep *) reg [1:0]    w_st_en;
    (* keep *) reg [19:0]   w_st_address;
    (* keep *) reg [85:0]   w_st_data;
    (* keep *) reg          walk_loaded;
    (* keep *) reg [13:0]   walk_entry;
    (* keep *) reg [15:0]   walk_tick;
    (* keep *) reg          cascade_loaded;
    (* keep *) reg [13:0]   cascade_entry;
    (* keep *) reg [15:0]   cascade_base;
    (* keep *) reg          wheel_started;
    (* keep *) reg [13:0]   scrub_address;
    (* keep *) reg          scrub_step;
    (* keep *) reg [5:0]    scrub_fix;
    (* keep *) reg [5:0]    scrub_block;
    (* keep *) reg [13:0]   scrub_l;
    (* keep *) reg [27:0]   scrub_pl;
    (* keep *) reg [27:0]   scrub_pi;
    (* keep *) reg [27:0]   scrub_tl;
    (* keep *) reg [42:0]   scrub_st;
    (* keep *) reg [42:0]   scrub_vt;
    (* keep *) reg          upset_corrected_q;
    (* keep *) reg          upset_uncorrectable_q;
    (* keep *) reg [5:0]    upset_source_q;
    (* keep *) reg [13:0]   upset_address_q;
    (* keep *) reg [5:0]    report_scrub_c;
    (* keep *) reg [5:0]    report_scrub_u;
    (* keep *) reg [7:0]    report_request_c;
    (* keep *) reg [7:0]    report_request_u;
    (* keep *) reg          expired_q;
    (* keep *) reg [14:0]   voq_count_q;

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
    wire          v_pop_valid;
    wire [1:0]    v_pop_port;
    wire [13:0]   v_pop_cell;
    wire [13:0]   v_pop_next;
    wire [1:0]    v_rr_pop;
    wire          v_splice_valid;
    wire [13:0]   v_splice_head;
    wire [13:0]   v_splice_tail;
    wire [4:0]    v_splice_cells;
    wire [8:0]    v_rr_splice;
    wire [8:0]    v_splice_choice_q;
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
    wire [7:0]    v_rr_input;
    wire [3:0]    v_dequeue_busy;
    wire [31:0]   v_voq_nonempty;
    wire [1:0]    v_rr_kind;
    wire [2:0]    v_issue_kind_q;
    wire [1:0]    v_issue_turn_q;
    wire [1:0]    v_enq_port_q;
    wire [1:0]    v_deq_port_q;
    wire [5:0]    v_deq_voq_q;
    wire [1:0]    v_deq_input_q;
    wire [1:0]    v_rr_enqueue;
    wire [1:0]    v_rr_dequeue;
    wire [3:0]    v_sched_ready_q;
    wire [23:0]   v_sched_voq_q;
    wire [7:0]    v_sched_input_q;
    wire          v_walk_due_q;
    wire          v_cascade_due_q;
    wire [2:0]    v_y_kind;
    wire          v_y_live;
    wire [5:0]    v_y_v;
    wire [13:0]   v_y_p;
    wire [15:0]   v_y_dl;
    wire          v_y_level;
    wire [4:0]    v_y_cells;
    wire [1:0]    v_y_output;
    wire [42:0]   v_y_vq;
    wire          v_y_vq_hit;
    wire          v_y_head_hit;
    wire [2:0]    v_m_kind;
    wire          v_m_live;
    wire [5:0]    v_m_v;
    wire [13:0]   v_m_p;
    wire [15:0]   v_m_dl;
    wire          v_m_level;
    wire [4:0]    v_m_cells;
    wire [1:0]    v_m_output;
    wire [42:0]   v_m_vq;
    wire [27:0]   v_m_pl;
    wire [27:0]   v_m_pi;
    wire [27:0]   v_m_tl;
    wire          v_m_due;
    wire          v_m_fix_walk;
    wire          v_m_fix_cascade;
    wire          v_m_hit_vq;
    wire [1:0]    v_m_hit_pl;
    wire          v_m_hit_pi;
    wire [1:0]    v_m_hit_tl;
    wire [27:0]   v_m_read_pl;
    wire [27:0]   v_m_read_tl;
    wire [19:0]   v_m_read_st;
    wire [1:0]    v_m_hit_pa;
    wire [1:0]    v_m_hit_pb;
    wire [1:0]    v_m_hit_ta;
    wire [1:0]    v_m_hit_tb;
    wire [1:0]    v_m_hit_sa;
    wire [1:0]    v_m_hit_sb;
    wire [2:0]    v_o_kind;
    wire          v_o_live;
    wire [5:0]    v_o_v;
    wire [13:0]   v_o_p;
    wire [15:0]   v_o_dl;
    wire          v_o_level;
    wire [4:0]    v_o_cells;
    wire [1:0]    v_o_output;
    wire [6:0]    v_o_l1;
    wire [42:0]   v_o_vq;
    wire [27:0]   v_o_pl;
    wire [27:0]   v_o_tl;
    wire          v_o_due;
    wire [42:0]   v_o_sa;
    wire [42:0]   v_o_sb;
    wire [13:0]   v_o_ta;
    wire [13:0]   v_o_tb;
    wire [13:0]   v_o_pa;
    wire [13:0]   v_o_pb;
    wire          v_o_fix_walk;
    wire          v_o_fix_cascade;
    wire          v_o_middle;
    wire          v_w_vt_en;
    wire [5:0]    v_w_vt_address;
    wire [42:0]   v_w_vt_data;
    wire [1:0]    v_w_pl_en;
    wire [27:0]   v_w_pl_address;
    wire [55:0]   v_w_pl_data;
    wire [1:0]    v_w_tl_en;
    wire [27:0]   v_w_tl_address;
    wire [55:0]   v_w_tl_data;
    wire          v_w_pi_en;
    wire [13:0]   v_w_pi_address;
    wire [27:0]   v_w_pi_data;
    wire [1:0]    v_w_st_en;
    wire [19:0]   v_w_st_address;
    wire [85:0]   v_w_st_data;
    wire          v_walk_loaded;
    wire [13:0]   v_walk_entry;
    wire [15:0]   v_walk_tick;
    wire          v_cascade_loaded;
    wire [13:0]   v_cascade_entry;
    wire [15:0]   v_cascade_base;
    wire          v_wheel_started;
    wire [13:0]   v_scrub_address;
    wire          v_scrub_step;
    wire [5:0]    v_scrub_fix;
    wire [5:0]    v_scrub_block;
    wire [13:0]   v_scrub_l;
    wire [27:0]   v_scrub_pl;
    wire [27:0]   v_scrub_pi;
    wire [27:0]   v_scrub_tl;
    wire [42:0]   v_scrub_st;
    wire [42:0]   v_scrub_vt;
    wire          v_upset_corrected_q;
    wire          v_upset_uncorrectable_q;
    wire [5:0]    v_upset_source_q;
    wire [13:0]   v_upset_address_q;
    wire [5:0]    v_report_scrub_c;
    wire [5:0]    v_report_scrub_u;
    wire [7:0]    v_report_request_c;
    wire [7:0]    v_report_request_u;
    wire          v_expired_q;
    wire [14:0]   v_voq_count_q;
    assign {
        v_phase, v_init_busy, v_init_address, v_free_head, v_free_count, v_last_cell, v_last_valid,
        v_prefetch_full, v_prefetch_cell, v_pop_valid, v_pop_port, v_pop_cell, v_pop_next,
        v_rr_pop, v_splice_valid, v_splice_head, v_splice_tail, v_splice_cells, v_rr_splice,
        v_splice_choice_q, v_expire_valid, v_expire_head, v_expire_tail, v_expire_cells,
        v_job_count, v_job_data, v_reserved, v_walker_busy, v_walker_wait, v_walker_cell,
        v_walker_left, v_walker_first, v_walker_output, v_walker_expire, v_walker_head,
        v_walker_cells, v_list_full, v_list_data, v_credit, v_rr_input, v_dequeue_busy,
        v_voq_nonempty, v_rr_kind, v_issue_kind_q, v_issue_turn_q, v_enq_port_q, v_deq_port_q,
        v_deq_voq_q, v_deq_input_q, v_rr_enqueue, v_rr_dequeue, v_sched_ready_q, v_sched_voq_q,
        v_sched_input_q, v_walk_due_q, v_cascade_due_q, v_y_kind, v_y_live, v_y_v, v_y_p, v_y_dl,
        v_y_level, v_y_cells, v_y_output, v_y_vq, v_y_vq_hit, v_y_head_hit, v_m_kind, v_m_live,
        v_m_v, v_m_p, v_m_dl, v_m_level, v_m_cells, v_m_output, v_m_vq, v_m_pl, v_m_pi, v_m_tl,
        v_m_due, v_m_fix_walk, v_m_fix_cascade, v_m_hit_vq, v_m_hit_pl, v_m_hit_pi, v_m_hit_tl,
        v_m_read_pl, v_m_read_tl, v_m_read_st, v_m_hit_pa, v_m_hit_pb, v_m_hit_ta, v_m_hit_tb,
        v_m_hit_sa, v_m_hit_sb, v_o_kind, v_o_live, v_o_v, v_o_p, v_o_dl, v_o_level, v_o_cells,
        v_o_output, v_o_l1, v_o_vq, v_o_pl, v_o_tl, v_o_due, v_o_sa, v_o_sb, v_o_ta, v_o_tb,
        v_o_pa, v_o_pb, v_o_fix_walk, v_o_fix_cascade, v_o_middle, v_w_vt_en, v_w_vt_address,
        v_w_vt_data, v_w_pl_en, v_w_pl_address, v_w_pl_data, v_w_tl_en, v_w_tl_address,
        v_w_tl_data, v_w_pi_en, v_w_pi_address, v_w_pi_data, v_w_st_en, v_w_st_address,
        v_w_st_data, v_walk_loaded, v_walk_entry, v_walk_tick, v_cascade_loaded, v_cascade_entry,
        v_cascade_base, v_wheel_started, v_scrub_address, v_scrub_step, v_scrub_fix, v_scrub_block,
        v_scrub_l, v_scrub_pl, v_scrub_pi, v_scrub_tl, v_scrub_st, v_scrub_vt, v_upset_corrected_q,
        v_upset_uncorrectable_q, v_upset_source_q, v_upset_address_q, v_report_scrub_c,
        v_report_scrub_u, v_report_request_c, v_report_request_u, v_expired_q, v_voq_count_q
    } = voted;

    assign state = {
        phase, init_busy, init_address, free_head, free_count, last_cell, last_valid,
        prefetch_full, prefetch_cell, pop_valid, pop_port, pop_cell, pop_next, rr_pop,
        splice_valid, splice_head, splice_tail, splice_cells, rr_splice, splice_choice_q,
        expire_valid, expire_head, expire_tail, expire_cells, job_count, job_data, reserved,
        walker_busy, walker_wait, walker_cell, walker_left, walker_first, walker_output,
        walker_expire, walker_head, walker_cells, list_full, list_data, credit, rr_input,
        dequeue_busy, voq_nonempty, rr_kind, issue_kind_q, issue_turn_q, enq_port_q, deq_port_q,
        deq_voq_q, deq_input_q, rr_enqueue, rr_dequeue, sched_ready_q, sched_voq_q, sched_input_q,
        walk_due_q, cascade_due_q, y_kind, y_live, y_v, y_p, y_dl, y_level, y_cells, y_output,
        y_vq, y_vq_hit, y_head_hit, m_kind, m_live, m_v, m_p, m_dl, m_level, m_cells, m_output,
        m_vq, m_pl, m_pi, m_tl, m_due, m_fix_walk, m_fix_cascade, m_hit_vq, m_hit_pl, m_hit_pi,
        m_hit_tl, m_read_pl, m_read_tl, m_read_st, m_hit_pa, m_hit_pb, m_hit_ta, m_hit_tb,
        m_hit_sa, m_hit_sb, o_kind, o_live, o_v, o_p, o_dl, o_level, o_cells, o_output, o_l1, o_vq,
        o_pl, o_tl, o_due, o_sa, o_sb, o_ta, o_tb, o_pa, o_pb, o_fix_walk, o_fix_cascade, o_middle,
        w_vt_en, w_vt_address, w_vt_data, w_pl_en, w_pl_address, w_pl_data, w_tl_en, w_tl_address,
        w_tl_data, w_pi_en, w_pi_address, w_pi_data, w_st_en, w_st_address, w_st_data, walk_loaded,
        walk_entry, walk_tick, cascade_loaded, cascade_entry, cascade_base, wheel_started,
        scrub_address, scrub_step, scrub_fix, scrub_block, scrub_l, scrub_pl, scrub_pi, scrub_tl,
        scrub_st, scrub_vt, upset_corrected_q, upset_uncorrectable_q, upset_source_q,
        upset_address_q, report_scrub_c, report_scrub_u, report_request_c, report_request_u,
        expired_q, voq_count_q
    };

    assign watch = {
        phase, init_busy, free_head, free_count, last_valid, walk_loaded, walk_tick, cascade_loaded,
        cascade_base, scrub_address, credit, job_count, reserved, walker_busy, splice_valid,
        pop_valid, expire_valid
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

    // RAM OUTPUT REGISTERS
    // Each copy registers the read data beside its own decoders, so the route from a
    // block RAM has a cycle to itself. These registers are rewritten every cycle and
    // need no voting.
    reg [19:0] link_r_a, link_r_b;
    reg [34:0] plinks_r_a, plinks_r_b, info_r_a, info_r_b, tlinks_r_a, tlinks_r_b;
    reg [49:0] slot_r_a, slot_r_b, voq_r_0, voq_r_2;
    always @(posedge clk) begin
        link_r_a   <= link_q_a;
        link_r_b   <= link_q_b;
        plinks_r_a <= packet_links_q_a;
        plinks_r_b <= packet_links_q_b;
        info_r_a   <= packet_info_q_a;
        info_r_b   <= packet_info_q_b;
        tlinks_r_a <= timer_links_q_a;
        tlinks_r_b <= timer_links_q_b;
        slot_r_a   <= slot_q_a;
        slot_r_b   <= slot_q_b;
        voq_r_0    <= voq_q_0;
        voq_r_2    <= voq_q_2;
    end

    // READ DECODERS
    wire [13:0] link_a, link_b;
    wire [27:0] plinks_a, plinks_b, info_a, info_b, tlinks_a, tlinks_b;
    wire [42:0] slot_a, slot_b, voq_0, voq_1, voq_2;
    wire [12:0] corrected, uncorrectable;

    rqm_secded_decode #(.K(14), .R(6)) decode_link_a (link_r_a[13:0], link_r_a[19:14], link_a, corrected[0], uncorrectable[0]);
    rqm_secded_decode #(.K(14), .R(6)) decode_link_b (link_r_b[13:0], link_r_b[19:14], link_b, corrected[1], uncorrectable[1]);
    rqm_secded_decode #(.K(28), .R(7)) decode_plinks_a (plinks_r_a[27:0], plinks_r_a[34:28], plinks_a, corrected[2], uncorrectable[2]);
    rqm_secded_decode #(.K(28), .R(7)) decode_plinks_b (plinks_r_b[27:0], plinks_r_b[34:28], plinks_b, corrected[3], uncorrectable[3]);
    rqm_secded_decode #(.K(28), .R(7)) decode_info_a (info_r_a[27:0], info_r_a[34:28], info_a, corrected[4], uncorrectable[4]);
    rqm_secded_decode #(.K(28), .R(7)) decode_info_b (info_r_b[27:0], info_r_b[34:28], info_b, corrected[5], uncorrectable[5]);
    rqm_secded_decode #(.K(28), .R(7)) decode_tlinks_a (tlinks_r_a[27:0], tlinks_r_a[34:28], tlinks_a, corrected[6], uncorrectable[6]);
    rqm_secded_decode #(.K(28), .R(7)) decode_tlinks_b (tlinks_r_b[27:0], tlinks_r_b[34:28], tlinks_b, corrected[7], uncorrectable[7]);
    rqm_secded_decode #(.K(43), .R(7)) decode_slot_a (slot_r_a[42:0], slot_r_a[49:43], slot_a, corrected[8], uncorrectable[8]);
    rqm_secded_decode #(.K(43), .R(7)) decode_slot_b (slot_r_b[42:0], slot_r_b[49:43], slot_b, corrected[9], uncorrectable[9]);
    rqm_secded_decode #(.K(43), .R(7)) decode_voq_0 (voq_r_0[42:0], voq_r_0[49:43], voq_0, corrected[10], uncorrectable[10]);
    rqm_secded_decode #(.K(43), .R(7)) decode_voq_1 (voq_q_1[42:0], voq_q_1[49:43], voq_1, corrected[11], uncorrectable[11]);
    rqm_secded_decode #(.K(43), .R(7)) decode_voq_2 (voq_r_2[42:0], voq_r_2[49:43], voq_2, corrected[12], uncorrectable[12]);

    genvar g;

    wire [3:0] is_discard;
    generate
        for (g = 0; g < 4; g = g + 1) begin : discard
            assign is_discard[g] = enqueue[57*g + 55];
        end
    endgenerate

    // PHASES
    // One-hot, so each phase is a voted bit. The young op is at t0 to t3, the middle
    // op at t4 to t7 and the old op at t8 to t11, all at t(4k + phase).
    wire ph0 = v_phase[0];
    wire ph1 = v_phase[1];
    wire ph2 = v_phase[2];
    wire ph3 = v_phase[3];
    wire running = !v_init_busy;

    // WHEEL ELIGIBILITY
    // Registered for the issue choice only. Loads check again at t5 with the live values.
    wire [15:0] walk_lead    = tick_count - v_walk_tick;
    wire [15:0] cascade_lead = tick_count - v_cascade_base + 16'd256;
    wire walk_due    = !walk_lead[15] && walk_lead != 16'd0;
    wire cascade_due = !cascade_lead[15];
    wire walker_room = ({1'b0, v_job_count} + {1'b0, v_reserved}) < 3'd2;

    // EGRESS SCHEDULERS
    // Class 0 before class 1, inputs in rotation from rr_input within a class. The result
    // is registered every cycle, so the issue choice sees it one cycle late.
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
                    in = v_rr_input[2*o +: 2] + k[1:0];
                    if (!found && v_voq_nonempty[{in, o[1:0], c[0]}]) begin
                        found = 1'b1;
                        sched_voq[6*o +: 6]   = {1'b0, in, o[1:0], c[0]};
                        sched_input[2*o +: 2] = in;
                    end
                end
            sched_ready[o] = found && enable && v_credit[3*o +: 3] != 3'd0 && list_room[o]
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
            if (!enq_found && enqueue_valid[enq_try] && !is_discard[enq_try]) begin
                enq_found = 1'b1;
                enq_port  = enq_try;
            end
            deq_try = v_rr_dequeue + a[1:0];
            if (!deq_found && v_sched_ready_q[deq_try]) begin
                deq_found = 1'b1;
                deq_port  = deq_try;
            end
        end
    end

    wire want_enq = enq_found;
    wire want_deq = deq_found && walker_room;
    wire want_cas = v_wheel_started && (v_cascade_loaded || v_cascade_due_q);
    wire want_exp = v_wheel_started && (v_walk_loaded ? walker_room : v_walk_due_q);

    reg [2:0] issue_kind;
    reg [1:0] issue_turn;
    reg [1:0] turn;
    integer   b;
    always @(*) begin
        issue_kind = K_IDLE;
        issue_turn = v_rr_kind;
        for (b = 3; b >= 0; b = b - 1) begin
            turn = v_rr_kind + b[1:0];
            case (turn)
                2'd0: if (want_enq) begin issue_kind = K_ENQ; issue_turn = turn; end
                2'd1: if (want_deq) begin issue_kind = K_DEQ; issue_turn = turn; end
                2'd2: if (want_cas) begin issue_kind = v_cascade_loaded ? K_CAS : K_CLOAD; issue_turn = turn; end
                default: if (want_exp) begin issue_kind = v_walk_loaded ? K_EXP : K_WLOAD; issue_turn = turn; end
            endcase
        end
        if (!running)
            issue_kind = K_IDLE;
    end

    // The choice is made at phase 2 and registered, and the op issues at phase 3. Every
    // input to it only changes in the op's favour or holds in between.
    wire [2:0] issued = ph3 ? v_issue_kind_q : K_IDLE;

    // YOUNG OP
    // t0: an enqueue raises or cuts its deadline and chooses its level from one lead.
    wire [15:0] lead_raw  = v_y_dl - tick_count;
    wire        lead_cut  = !lead_raw[15] && lead_raw > 16'd32511;
    wire [15:0] enq_dl    = lead_raw[15] ? tick_count : lead_cut ? tick_count + 16'd32511 : v_y_dl;
    wire        enq_level = !lead_raw[15] && lead_raw >= 16'd512;

    // t1: the VOQ entry read at t0 with the write of the op two ahead (F1a)
    wire [42:0] vq_fwd = v_y_vq_hit ? v_w_vt_data : voq_0;

    // t2: the packet whose entries are read
    reg [13:0] y_packet;
    always @(*) begin
        case (v_y_kind)
            K_DEQ:   y_packet = `QM_HEAD(v_y_vq);
            K_EXP:   y_packet = v_walk_entry;
            K_CAS:   y_packet = v_cascade_entry;
            default: y_packet = v_y_p;
        endcase
    end

    // t3: a dequeue whose head the expiry ahead has just taken becomes a bubble
    wire y_cancel = v_y_kind == K_DEQ && v_y_head_hit && v_m_kind == K_EXP && v_m_live && v_m_due;

    // MIDDLE OP
    // t4: entries read at t2 with the writes of the op two ahead (F2a)
    reg [27:0] plinks_f2a, info_f2a, tlinks_f2a;
    always @(*) begin
        plinks_f2a = plinks_a;
        info_f2a   = info_a;
        tlinks_f2a = tlinks_a;
        if (v_m_hit_pl[0]) plinks_f2a = v_w_pl_data[27:0];
        if (v_m_hit_pl[1]) plinks_f2a = v_w_pl_data[55:28];
        if (v_m_hit_tl[0]) tlinks_f2a = v_w_tl_data[27:0];
        if (v_m_hit_tl[1]) tlinks_f2a = v_w_tl_data[55:28];
        if (v_m_hit_pi)    info_f2a   = v_w_pi_data;
    end

    // t5: the same entries with the writes of the op ahead (F2b), and its VOQ write (F1b)
    reg [27:0] e_pl, e_pi, e_tl;
    always @(*) begin
        e_pl = v_m_pl;
        e_pi = v_m_pi;
        e_tl = v_m_tl;
        if (v_m_hit_pl[0]) e_pl = v_w_pl_data[27:0];
        if (v_m_hit_pl[1]) e_pl = v_w_pl_data[55:28];
        if (v_m_hit_tl[0]) e_tl = v_w_tl_data[27:0];
        if (v_m_hit_tl[1]) e_tl = v_w_tl_data[55:28];
        if (v_m_hit_pi)    e_pi = v_w_pi_data;
    end
    wire [42:0] e_vq = v_m_hit_vq ? v_w_vt_data : v_m_vq;

    wire        m_reads_entries = v_m_kind == K_DEQ || v_m_kind == K_EXP || v_m_kind == K_CAS;
    wire [15:0] exp_age   = tick_count - `QM_DL(e_pi);
    wire        exp_due   = !exp_age[15] && exp_age != 16'd0;
    wire [15:0] cas_dl    = exp_age[15] ? `QM_DL(e_pi) : tick_count;

    reg [9:0] second_slot_a;
    always @(*) begin
        case (v_m_kind)
            K_ENQ:   second_slot_a = slot_address(v_m_dl[14:0], v_m_level);
            K_CAS:   second_slot_a = {3'b100, e_pi[20:14]};
            K_WLOAD: second_slot_a = {1'b0, v_walk_tick[8:0]};
            K_CLOAD: second_slot_a = {3'b100, v_cascade_base[14:8]};
            default: second_slot_a = slot_address(e_pi[20:6], `QM_LEVEL(e_pi));
        endcase
    end
    wire [13:0] second_pl_a   = v_m_kind == K_ENQ ? `QM_TAIL(e_vq) : `QM_PREV(e_pl);
    wire [13:0] second_pl_b   = `QM_NEXT(e_pl);
    wire [13:0] second_tl_a   = `QM_PREV(e_tl);
    wire [13:0] second_tl_b   = `QM_NEXT(e_tl);
    wire [9:0]  second_slot_b = {1'b0, cas_dl[8:0]};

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
        if (v_m_hit_pa[0]) pa_f3 = v_w_pl_data[13:0];
        if (v_m_hit_pa[1]) pa_f3 = v_w_pl_data[41:28];
        if (v_m_hit_pb[0]) pb_f3 = v_w_pl_data[27:14];
        if (v_m_hit_pb[1]) pb_f3 = v_w_pl_data[55:42];
        if (v_m_hit_ta[0]) ta_f3 = v_w_tl_data[13:0];
        if (v_m_hit_ta[1]) ta_f3 = v_w_tl_data[41:28];
        if (v_m_hit_tb[0]) tb_f3 = v_w_tl_data[27:14];
        if (v_m_hit_tb[1]) tb_f3 = v_w_tl_data[55:42];
        if (v_m_hit_sa[0]) sa_f3 = v_w_st_data[42:0];
        if (v_m_hit_sa[1]) sa_f3 = v_w_st_data[85:43];
        if (v_m_hit_sb[0]) sb_f3 = v_w_st_data[42:0];
        if (v_m_hit_sb[1]) sb_f3 = v_w_st_data[85:43];
    end

    // t7: VOQ write of the middle op, done at its t8
    reg        vt_en;
    reg [42:0] vt_data;
    always @(*) begin
        vt_en   = 1'b0;
        vt_data = {`QM_COUNT(v_m_vq) + 15'd1, v_m_p, `QM_COUNT(v_m_vq) == 15'd0 ? v_m_p : `QM_HEAD(v_m_vq)};
        if (v_m_live) case (v_m_kind)
            K_ENQ: vt_en = 1'b1;
            K_DEQ, K_EXP: begin
                vt_en   = v_m_kind == K_DEQ || v_m_due;
                vt_data = {`QM_COUNT(v_m_vq) - 15'd1,
                           `QM_TAIL(v_m_vq) == v_m_p ? `QM_PREV(v_m_pl) : `QM_TAIL(v_m_vq),
                           `QM_HEAD(v_m_vq) == v_m_p ? `QM_NEXT(v_m_pl) : `QM_HEAD(v_m_vq)};
            end
            default: ;
        endcase
    end

    // OLD OP
    // t8: slot edits for a removal of o_p (dequeue, expiry) and an append (enqueue, cascade)
    reg [42:0] slot_removed;
    reg [1:0]  remove_tl_en;
    always @(*) begin
        slot_removed = v_o_sa;
        remove_tl_en = 2'd0;
        if (`QM_SHEAD(v_o_sa) == v_o_p && `QM_STAIL(v_o_sa) == v_o_p)
            slot_removed = 43'd0;
        else if (`QM_SHEAD(v_o_sa) == v_o_p)
            slot_removed[14:1] = `QM_NEXT(v_o_tl);
        else if (`QM_STAIL(v_o_sa) == v_o_p) begin
            slot_removed[28:15] = `QM_PREV(v_o_tl);
            slot_removed[42:29] = v_o_ta;
        end else begin
            remove_tl_en = 2'b11;
            if (`QM_SPREV(v_o_sa) == v_o_p)
                slot_removed[42:29] = `QM_PREV(v_o_tl);
        end
    end

    reg [42:0] cascade_source;
    always @(*) begin
        cascade_source = v_o_sa;
        if (`QM_STAIL(v_o_sa) == v_o_p)
            cascade_source = 43'd0;
        else
            cascade_source[14:1] = `QM_NEXT(v_o_tl);
    end

    wire [42:0] append_target = (v_o_kind == K_CAS) ? v_o_sb : v_o_sa;
    wire [42:0] slot_appended = `QM_VALID(append_target) ?
                                {`QM_STAIL(append_target), v_o_p, `QM_SHEAD(append_target), 1'b1} :
                                {14'd0, v_o_p, v_o_p, 1'b1};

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
        wp_pl_address = {`QM_NEXT(v_o_pl), `QM_PREV(v_o_pl)};
        wp_pl_data    = {v_o_pb, `QM_PREV(v_o_pl), `QM_NEXT(v_o_pl), v_o_pa};
        wp_tl_en      = 2'd0;
        wp_tl_address = {`QM_NEXT(v_o_tl), `QM_PREV(v_o_tl)};
        wp_tl_data    = {v_o_tb, `QM_PREV(v_o_tl), `QM_NEXT(v_o_tl), v_o_ta};
        wp_pi_en      = 1'b0;
        wp_pi_address = v_o_p;
        wp_pi_data    = {v_o_cells, 1'b0, v_o_dl, v_o_v};
        wp_st_en      = 2'd0;
        wp_st_address = {10'd0, slot_address(v_o_dl[14:0], v_o_level)};
        wp_st_data    = {43'd0, slot_removed};
        if (v_o_live) case (v_o_kind)
            K_ENQ: begin
                wp_pl_en      = {1'b1, `QM_COUNT(v_o_vq) != 15'd0};
                wp_pl_address = {v_o_p, `QM_TAIL(v_o_vq)};
                wp_pl_data    = {14'd0, `QM_TAIL(v_o_vq), v_o_p, v_o_pa};
                wp_pi_en      = 1'b1;
                wp_pi_data    = {v_o_cells, v_o_level, v_o_dl, v_o_v};
                wp_tl_en      = {1'b1, `QM_VALID(v_o_sa)};
                wp_tl_address = {v_o_p, `QM_STAIL(v_o_sa)};
                wp_tl_data    = {14'd0, `QM_STAIL(v_o_sa), v_o_p, `QM_SPREV(v_o_sa)};
                wp_st_en      = 2'b01;
                wp_st_data    = {43'd0, slot_appended};
            end
            K_DEQ, K_EXP: if (v_o_kind == K_DEQ || v_o_due) begin
                if (v_o_kind == K_EXP && v_o_middle)
                    wp_pl_en = 2'b11;
                wp_tl_en = remove_tl_en;
                wp_st_en = 2'b01;
            end
            K_CAS: begin
                wp_tl_en      = {1'b1, `QM_VALID(v_o_sb)};
                wp_tl_address = {v_o_p, `QM_STAIL(v_o_sb)};
                wp_tl_data    = {14'd0, `QM_STAIL(v_o_sb), v_o_p, `QM_SPREV(v_o_sb)};
                wp_pi_en      = 1'b1;
                wp_st_en      = 2'b11;
                wp_st_address = {1'b0, v_o_dl[8:0], 3'b100, v_o_l1};
                wp_st_data    = {slot_appended, cascade_source};
            end
            default: ;
        endcase
    end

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

    // Splice sources in rotation: the lowest request at or above the pointer, else the lowest.
    // The choice is registered one-hot a cycle ahead of the load. A request is held until it
    // is taken, and the choice is made again in every cycle without a load.
    wire [8:0] splice_requests = {v_expire_valid, free_valid, enqueue_valid & is_discard};
    wire [8:0] splice_masked   = splice_requests & v_rr_splice;
    wire [8:0] splice_pick     = (splice_masked != 9'd0) ? splice_masked : splice_requests;
    wire [8:0] splice_first    = splice_pick & (~splice_pick + 9'd1);
    wire [8:0] splice_chosen   = v_splice_choice_q & splice_requests;

    wire splice_load = running && !v_splice_valid && !ph3 && splice_chosen != 9'd0;

    // Pops and splices both commit at phase 3, the pop first.
    wire        pop_commit     = ph3 && v_pop_valid;
    wire        splice_commit  = ph3 && v_splice_valid;
    wire [13:0] head_after_pop = v_pop_valid ? v_pop_next : v_free_head;

    // The walker reads a link on port A in phases 0 to 2, and not while a scrub write-back
    // of the cell link table is due on port B, so no address is read and written at once.
    wire link_write_back = v_scrub_step && v_scrub_fix[0];
    wire walker_read_ok  = !ph3 && !(ph2 && link_write_back);
    wire walker_step     = v_walker_busy && v_walker_wait == 2'd0 &&
                           (v_walker_expire || !v_list_full[v_walker_output]) &&
                           (v_walker_left == 5'd1 || walker_read_ok);
    wire walker_emit     = walker_step && !v_walker_expire;

    // Selections by port number, written as multiplexers
    integer    e;
    reg [56:0] discard_request;
    reg [32:0] free_selected;
    reg [13:0] pop_last;
    reg [5:0]  deq_voq;
    reg [1:0]  deq_input;
    reg [56:0] enq_issued;
    always @(*) begin
        discard_request = 57'd0;
        free_selected   = 33'd0;
        for (e = 0; e < 4; e = e + 1) begin
            if (splice_chosen[e])     discard_request = discard_request | enqueue[57*e +: 57];
            if (splice_chosen[4 + e]) free_selected   = free_selected | freed[33*e +: 33];
        end
        case (v_pop_port)
            2'd0:    pop_last = v_last_cell[13:0];
            2'd1:    pop_last = v_last_cell[27:14];
            2'd2:    pop_last = v_last_cell[41:28];
            default: pop_last = v_last_cell[55:42];
        endcase
        case (deq_port)
            2'd0:    begin deq_voq = v_sched_voq_q[5:0];   deq_input = v_sched_input_q[1:0]; end
            2'd1:    begin deq_voq = v_sched_voq_q[11:6];  deq_input = v_sched_input_q[3:2]; end
            2'd2:    begin deq_voq = v_sched_voq_q[17:12]; deq_input = v_sched_input_q[5:4]; end
            default: begin deq_voq = v_sched_voq_q[23:18]; deq_input = v_sched_input_q[7:6]; end
        endcase
        case (v_enq_port_q)
            2'd0:    enq_issued = enqueue[56:0];
            2'd1:    enq_issued = enqueue[113:57];
            2'd2:    enq_issued = enqueue[170:114];
            default: enq_issued = enqueue[227:171];
        endcase
    end

    // RAM CONTROLS
    // Pointer tables: phase 0 scrub write-back on B, phase 1 second reads of the middle op,
    // phase 2 first read of the young op on A and scrub read on B, phase 3 writes of the
    // old op. Cell link table: phase 0 pop read on B, phase 1 scrub read on B, phase 2
    // scrub write-back on B, phase 3 splice write on A and pop link write on B, walker
    // reads on A otherwise.
    reg [13:0] link_address_a, link_address_b, link_data_a, link_data_b;
    reg        link_write_a, link_write_b;
    reg [13:0] pl_address_a, pl_address_b, tl_address_a, tl_address_b, pi_address_a, pi_address_b;
    reg [27:0] pl_data_a, pl_data_b, pi_data_a, pi_data_b, tl_data_a, tl_data_b;
    reg        pl_write_a, pl_write_b, pi_write_a, pi_write_b, tl_write_a, tl_write_b;
    reg [9:0]  slot_address_a, slot_address_b;
    reg [42:0] slot_data_a, slot_data_b;
    reg        slot_write_a, slot_write_b;
    reg [5:0]  voq_read_address, voq_write_address;
    reg [42:0] voq_data;
    reg        voq_write;

    always @(*) begin
        link_address_a = v_walker_cell;
        link_address_b = v_scrub_address;
        link_data_a    = head_after_pop;
        link_data_b    = v_scrub_l;
        link_write_a   = 1'b0;
        link_write_b   = 1'b0;
        pl_address_a   = y_packet;
        pl_address_b   = v_scrub_address;
        tl_address_a   = y_packet;
        tl_address_b   = v_scrub_address;
        pi_address_a   = y_packet;
        pi_address_b   = v_scrub_address;
        pl_data_a      = v_w_pl_data[27:0];
        pl_data_b      = ph3 ? v_w_pl_data[55:28] : v_scrub_pl;
        tl_data_a      = v_w_tl_data[27:0];
        tl_data_b      = ph3 ? v_w_tl_data[55:28] : v_scrub_tl;
        pi_data_a      = v_w_pi_data;
        pi_data_b      = v_scrub_pi;
        pl_write_a     = 1'b0;
        pl_write_b     = 1'b0;
        tl_write_a     = 1'b0;
        tl_write_b     = 1'b0;
        pi_write_a     = 1'b0;
        pi_write_b     = 1'b0;
        slot_address_a = y_packet[9:0];
        slot_address_b = v_scrub_address[9:0];
        slot_data_a    = v_w_st_data[42:0];
        slot_data_b    = ph3 ? v_w_st_data[85:43] : v_scrub_st;
        slot_write_a   = 1'b0;
        slot_write_b   = 1'b0;
        voq_read_address  = ph1 ? `QM_VOQ(e_pi) : v_y_v;
        voq_write_address = ph0 ? v_w_vt_address : v_scrub_address[5:0];
        voq_data          = ph0 ? v_w_vt_data : v_scrub_vt;
        voq_write         = (ph0 && v_w_vt_en) || (ph3 && !v_scrub_step && v_scrub_fix[4]);

        if (!running) begin
            link_address_a = {v_init_address, 1'b0};
            link_data_a    = {v_init_address, 1'b1};
            link_write_a   = 1'b1;
            link_address_b = {v_init_address, 1'b1};
            link_data_b    = {v_init_address + 13'd1, 1'b0};
            link_write_b   = 1'b1;
            slot_address_a = v_init_address[9:0];
            slot_data_a    = 43'd0;
            slot_write_a   = v_init_address < 13'd1024;
            voq_write_address = v_init_address[5:0];
            voq_data          = 43'd0;
            voq_write         = v_init_address < 13'd64;
        end else begin
            if (ph0) begin
                link_address_b = v_free_head;
                pl_write_b     = !v_scrub_step && v_scrub_fix[1];
                pi_write_b     = !v_scrub_step && v_scrub_fix[2];
                tl_write_b     = !v_scrub_step && v_scrub_fix[3];
                slot_write_b   = !v_scrub_step && v_scrub_fix[5];
            end
            if (ph1) begin
                pl_address_a   = second_pl_a;
                pl_address_b   = second_pl_b;
                tl_address_a   = second_tl_a;
                tl_address_b   = second_tl_b;
                slot_address_a = second_slot_a;
                slot_address_b = second_slot_b;
            end
            if (ph2)
                link_write_b = link_write_back;
            if (ph3) begin
                link_address_a = v_splice_tail;
                link_write_a   = v_splice_valid;
                link_address_b = pop_last;
                link_data_b    = v_pop_cell;
                link_write_b   = v_pop_valid && v_last_valid[v_pop_port] &&
                                 !(v_splice_valid && v_splice_tail == pop_last);
                pl_address_a   = v_w_pl_address[13:0];
                pl_address_b   = v_w_pl_address[27:14];
                pl_write_a     = v_w_pl_en[0];
                pl_write_b     = v_w_pl_en[1];
                tl_address_a   = v_w_tl_address[13:0];
                tl_address_b   = v_w_tl_address[27:14];
                tl_write_a     = v_w_tl_en[0];
                tl_write_b     = v_w_tl_en[1];
                pi_address_a   = v_w_pi_address;
                pi_write_a     = v_w_pi_en;
                slot_address_a = v_w_st_address[9:0];
                slot_address_b = v_w_st_address[19:10];
                slot_write_a   = v_w_st_en[0];
                slot_write_b   = v_w_st_en[1];
            end
        end
    end

    // CODEWORDS TO THE RAMS AND STREAMS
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

    wire [23:0] prefetch_check, list_check;
    wire [87:0] list_entry;
    wire [79:0] prefetch_data;
    generate
        for (g = 0; g < 4; g = g + 1) begin : stream
            rqm_secded_encode #(.K(14), .R(6)) encode_prefetch (v_prefetch_cell[14*g +: 14], prefetch_check[6*g +: 6]);
            rqm_secded_encode #(.K(16), .R(6)) encode_list (v_list_data[16*g +: 16], list_check[6*g +: 6]);
            assign prefetch_data[20*g +: 20] = {prefetch_check[6*g +: 6], v_prefetch_cell[14*g +: 14]};
            assign list_entry[22*g +: 22]    = {list_check[6*g +: 6], v_list_data[16*g +: 16]};
        end
    endgenerate

    // Request acceptance
    wire [3:0] enqueue_take = (issued == K_ENQ ? (4'd1 << v_enq_port_q) : 4'd0) |
                              (splice_load ? splice_chosen[3:0] : 4'd0);
    wire [3:0] free_take    = splice_load ? splice_chosen[7:4] : 4'd0;
    wire [3:0] prefetch_take = v_prefetch_full & prefetch_ready;
    wire [3:0] list_take     = v_list_full & list_ready;

    assign ports = {
        // streams
        enqueue_take, free_take, v_prefetch_full, prefetch_data, v_list_full, list_entry,
        // counts and events
        15'd16384 - v_free_count, v_free_count, v_expired_q,
        v_upset_corrected_q, v_upset_uncorrectable_q, v_upset_source_q, v_upset_address_q,
        v_voq_count_q,
        // RAM ports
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
        voq_count_address, v_scrub_address[5:0]
    };

    // NEXT STATE
    // Counts, credits and scrub flags of the next cycle
    wire [14:0] count_next = v_free_count - {14'd0, pop_commit} +
                             (splice_commit ? {10'd0, v_splice_cells} : 15'd0);

    reg [11:0] credit_next;
    reg [2:0]  credit_one;
    integer    f;
    always @(*) begin
        for (f = 0; f < 4; f = f + 1) begin
            credit_one = v_credit[3*f +: 3];
            if (issued == K_DEQ && v_deq_port_q == f[1:0])                        credit_one = credit_one - 3'd1;
            if (ph0 && v_o_kind == K_DEQ && !v_o_live && v_o_output == f[1:0])    credit_one = credit_one + 3'd1;
            if (egress_frame_done[f])                                              credit_one = credit_one + 3'd1;
            credit_next[3*f +: 3] = credit_one;
        end
    end

    // Writes of the old op at phase 3 that hit the scrub address
    wire [5:0] scrub_hit;
    assign scrub_hit[0] = (v_splice_valid && v_splice_tail == v_scrub_address) ||
                          (v_pop_valid && v_last_valid[v_pop_port] && pop_last == v_scrub_address);
    assign scrub_hit[1] = (v_w_pl_en[0] && v_w_pl_address[13:0] == v_scrub_address) ||
                          (v_w_pl_en[1] && v_w_pl_address[27:14] == v_scrub_address);
    assign scrub_hit[2] = v_w_pi_en && v_w_pi_address == v_scrub_address;
    assign scrub_hit[3] = (v_w_tl_en[0] && v_w_tl_address[13:0] == v_scrub_address) ||
                          (v_w_tl_en[1] && v_w_tl_address[27:14] == v_scrub_address);
    assign scrub_hit[4] = 1'b0;
    assign scrub_hit[5] = (v_w_st_en[0] && v_w_st_address[9:0] == v_scrub_address[9:0]) ||
                          (v_w_st_en[1] && v_w_st_address[19:10] == v_scrub_address[9:0]);

    // Each table is read in the first slot of a scrub step. The VOQ entry is written back in
    // the same slot, the cell link in the second and the pointer tables in the next step's
    // first, unless the address was written after the read.
    reg [5:0] fix_next;
    always @(*) begin
        fix_next = v_scrub_fix;
        if (!v_scrub_step) begin
            if (ph0) begin
                fix_next[3:1] = 3'd0;
                fix_next[5]   = 1'b0;
            end
            if (ph2) fix_next[4] = corrected[12];
            if (ph3) begin
                fix_next[4] = 1'b0;
                fix_next[0] = corrected[1] && !scrub_hit[0];
            end
        end else begin
            if (ph0) begin
                fix_next[1] = corrected[3] && !v_scrub_block[1];
                fix_next[2] = corrected[5] && !v_scrub_block[2];
                fix_next[3] = corrected[7] && !v_scrub_block[3];
                fix_next[5] = corrected[9] && !v_scrub_block[5];
            end
            if (ph2) fix_next[0] = 1'b0;
            if (ph3) fix_next = v_scrub_fix & ~scrub_hit;
        end
    end

    // Walker queue
    wire        job_push = ph0 && v_o_live && (v_o_kind == K_DEQ || (v_o_kind == K_EXP && v_o_due));
    wire [21:0] job_new  = {v_o_kind == K_EXP, v_o_output, v_o_cells, v_o_p};
    wire        job_take = !v_walker_busy && v_job_count != 2'd0;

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
        pop_valid <= v_pop_valid;
        pop_port <= v_pop_port;
        pop_cell <= v_pop_cell;
        pop_next <= v_pop_next;
        rr_pop <= v_rr_pop;
        splice_valid <= v_splice_valid;
        splice_head <= v_splice_head;
        splice_tail <= v_splice_tail;
        splice_cells <= v_splice_cells;
        rr_splice <= v_rr_splice;
        splice_choice_q <= v_splice_choice_q;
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
        issue_kind_q <= v_issue_kind_q;
        issue_turn_q <= v_issue_turn_q;
        enq_port_q <= v_enq_port_q;
        deq_port_q <= v_deq_port_q;
        deq_voq_q <= v_deq_voq_q;
        deq_input_q <= v_deq_input_q;
        rr_enqueue <= v_rr_enqueue;
        rr_dequeue <= v_rr_dequeue;
        sched_ready_q <= v_sched_ready_q;
        sched_voq_q <= v_sched_voq_q;
        sched_input_q <= v_sched_input_q;
        walk_due_q <= v_walk_due_q;
        cascade_due_q <= v_cascade_due_q;
        y_kind <= v_y_kind;
        y_live <= v_y_live;
        y_v <= v_y_v;
        y_p <= v_y_p;
        y_dl <= v_y_dl;
        y_level <= v_y_level;
        y_cells <= v_y_cells;
        y_output <= v_y_output;
        y_vq <= v_y_vq;
        y_vq_hit <= v_y_vq_hit;
        y_head_hit <= v_y_head_hit;
        m_kind <= v_m_kind;
        m_live <= v_m_live;
        m_v <= v_m_v;
        m_p <= v_m_p;
        m_dl <= v_m_dl;
        m_level <= v_m_level;
        m_cells <= v_m_cells;
        m_output <= v_m_output;
        m_vq <= v_m_vq;
        m_pl <= v_m_pl;
        m_pi <= v_m_pi;
        m_tl <= v_m_tl;
        m_due <= v_m_due;
        m_fix_walk <= v_m_fix_walk;
        m_fix_cascade <= v_m_fix_cascade;
        m_hit_vq <= v_m_hit_vq;
        m_hit_pl <= v_m_hit_pl;
        m_hit_pi <= v_m_hit_pi;
        m_hit_tl <= v_m_hit_tl;
        m_read_pl <= v_m_read_pl;
        m_read_tl <= v_m_read_tl;
        m_read_st <= v_m_read_st;
        m_hit_pa <= v_m_hit_pa;
        m_hit_pb <= v_m_hit_pb;
        m_hit_ta <= v_m_hit_ta;
        m_hit_tb <= v_m_hit_tb;
        m_hit_sa <= v_m_hit_sa;
        m_hit_sb <= v_m_hit_sb;
        o_kind <= v_o_kind;
        o_live <= v_o_live;
        o_v <= v_o_v;
        o_p <= v_o_p;
        o_dl <= v_o_dl;
        o_level <= v_o_level;
        o_cells <= v_o_cells;
        o_output <= v_o_output;
        o_l1 <= v_o_l1;
        o_vq <= v_o_vq;
        o_pl <= v_o_pl;
        o_tl <= v_o_tl;
        o_due <= v_o_due;
        o_sa <= v_o_sa;
        o_sb <= v_o_sb;
        o_ta <= v_o_ta;
        o_tb <= v_o_tb;
        o_pa <= v_o_pa;
        o_pb <= v_o_pb;
        o_fix_walk <= v_o_fix_walk;
        o_fix_cascade <= v_o_fix_cascade;
        o_middle <= v_o_middle;
        w_vt_en <= v_w_vt_en;
        w_vt_address <= v_w_vt_address;
        w_vt_data <= v_w_vt_data;
        w_pl_en <= v_w_pl_en;
        w_pl_address <= v_w_pl_address;
        w_pl_data <= v_w_pl_data;
        w_tl_en <= v_w_tl_en;
        w_tl_address <= v_w_tl_address;
        w_tl_data <= v_w_tl_data;
        w_pi_en <= v_w_pi_en;
        w_pi_address <= v_w_pi_address;
        w_pi_data <= v_w_pi_data;
        w_st_en <= v_w_st_en;
        w_st_address <= v_w_st_address;
        w_st_data <= v_w_st_data;
        walk_loaded <= v_walk_loaded;
        walk_entry <= v_walk_entry;
        walk_tick <= v_walk_tick;
        cascade_loaded <= v_cascade_loaded;
        cascade_entry <= v_cascade_entry;
        cascade_base <= v_cascade_base;
        wheel_started <= v_wheel_started;
        scrub_address <= v_scrub_address;
        scrub_step <= v_scrub_step;
        scrub_fix <= v_scrub_fix;
        scrub_block <= v_scrub_block;
        scrub_l <= v_scrub_l;
        scrub_pl <= v_scrub_pl;
        scrub_pi <= v_scrub_pi;
        scrub_tl <= v_scrub_tl;
        scrub_st <= v_scrub_st;
        scrub_vt <= v_scrub_vt;
        upset_corrected_q <= v_upset_corrected_q;
        upset_uncorrectable_q <= v_upset_uncorrectable_q;
        upset_source_q <= v_upset_source_q;
        upset_address_q <= v_upset_address_q;
        report_scrub_c <= v_report_scrub_c;
        report_scrub_u <= v_report_scrub_u;
        report_request_c <= v_report_request_c;
        report_request_u <= v_report_request_u;
        expired_q <= v_expired_q;
        voq_count_q <= v_voq_count_q;

        // Pulses
        expired_q             <= 1'b0;
        upset_corrected_q     <= 1'b0;
        upset_uncorrectable_q <= 1'b0;

        phase         <= {v_phase[2:0], v_phase[3]};
        walk_due_q    <= walk_due;
        cascade_due_q <= cascade_due;

        // RESET FILL
        if (!running) begin
            init_address <= v_init_address + 13'd1;
            if (v_init_address == 13'd8191) begin
                init_busy      <= 1'b0;
                phase          <= 4'b0001;
                wheel_started  <= 1'b1;
                walk_tick      <= tick_count;
                cascade_base   <= {tick_count[15:8] + 8'd1, 8'd0};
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
                rr_kind <= v_issue_turn_q + 2'd1;
            if (issued == K_DEQ || issued == K_EXP)
                reserved <= v_reserved + 2'd1;
            if (issued == K_ENQ)
                rr_enqueue <= v_enq_port_q + 2'd1;
            if (issued == K_DEQ) begin
                rr_dequeue <= v_deq_port_q + 2'd1;
                case (v_deq_port_q)
                    2'd0:    rr_input[1:0] <= v_deq_input_q + 2'd1;
                    2'd1:    rr_input[3:2] <= v_deq_input_q + 2'd1;
                    2'd2:    rr_input[5:4] <= v_deq_input_q + 2'd1;
                    default: rr_input[7:6] <= v_deq_input_q + 2'd1;
                endcase
                dequeue_busy[v_deq_port_q] <= 1'b1;
            end

            // YOUNG OP
            if (ph0) begin
                y_vq_hit <= v_w_vt_en && v_w_vt_address == v_y_v;
                if (v_y_kind == K_ENQ) begin
                    y_dl    <= enq_dl;
                    y_level <= enq_level;
                end
            end
            if (ph1)
                y_vq <= vq_fwd;
            if (ph2) begin
                if (v_y_kind == K_DEQ) y_live <= v_y_live && `QM_COUNT(v_y_vq) != 15'd0;
                y_p        <= y_packet;
                y_head_hit <= `QM_HEAD(v_y_vq) == v_m_p;
            end

            // MIDDLE OP
            if (ph0) begin
                m_pl <= plinks_f2a;
                m_pi <= info_f2a;
                m_tl <= tlinks_f2a;
                m_hit_vq    <= v_w_vt_en && v_w_vt_address == v_m_v;
                m_hit_pl[0] <= wp_pl_en[0] && wp_pl_address[13:0] == v_m_p;
                m_hit_pl[1] <= wp_pl_en[1] && wp_pl_address[27:14] == v_m_p;
                m_hit_tl[0] <= wp_tl_en[0] && wp_tl_address[13:0] == v_m_p;
                m_hit_tl[1] <= wp_tl_en[1] && wp_tl_address[27:14] == v_m_p;
                m_hit_pi    <= wp_pi_en && wp_pi_address == v_m_p;
            end
            if (ph1) begin
                m_pl <= e_pl;
                m_pi <= e_pi;
                m_tl <= e_tl;
                if (v_m_kind == K_ENQ || v_m_kind == K_DEQ) m_vq <= e_vq;
                m_read_pl <= {second_pl_b, second_pl_a};
                m_read_tl <= {second_tl_b, second_tl_a};
                m_read_st <= {second_slot_b, second_slot_a};
                if (m_reads_entries) begin
                    m_v     <= `QM_VOQ(e_pi);
                    m_cells <= `QM_CELLS(e_pi);
                    m_level <= `QM_LEVEL(e_pi);
                    m_dl    <= v_m_kind == K_CAS ? cas_dl : `QM_DL(e_pi);
                end
                m_due <= exp_due;
                case (v_m_kind)
                    K_EXP: begin
                        m_live <= v_m_live && v_walk_loaded;
                        if (v_m_live && v_walk_loaded) walk_entry <= `QM_NEXT(e_tl);
                    end
                    K_CAS: begin
                        m_live <= v_m_live && v_cascade_loaded;
                        if (v_m_live && v_cascade_loaded) cascade_entry <= `QM_NEXT(e_tl);
                    end
                    K_WLOAD: m_live <= v_m_live && !v_walk_loaded && walk_due;
                    K_CLOAD: m_live <= v_m_live && !v_cascade_loaded && cascade_due;
                    K_DEQ: if (v_m_live) begin
                        if (!`QM_LEVEL(e_pi) && v_walk_loaded && v_walk_entry == v_m_p) begin
                            walk_entry <= `QM_NEXT(e_tl);
                            m_fix_walk <= 1'b1;
                        end
                        if (`QM_LEVEL(e_pi) && v_cascade_loaded && v_cascade_entry == v_m_p) begin
                            cascade_entry <= `QM_NEXT(e_tl);
                            m_fix_cascade <= 1'b1;
                        end
                    end
                    default: ;
                endcase
            end
            if (ph2) begin
                if (v_m_kind == K_EXP) m_vq <= voq_0;
                m_hit_pa[0] <= v_w_pl_en[0] && v_w_pl_address[13:0]  == v_m_read_pl[13:0];
                m_hit_pa[1] <= v_w_pl_en[1] && v_w_pl_address[27:14] == v_m_read_pl[13:0];
                m_hit_pb[0] <= v_w_pl_en[0] && v_w_pl_address[13:0]  == v_m_read_pl[27:14];
                m_hit_pb[1] <= v_w_pl_en[1] && v_w_pl_address[27:14] == v_m_read_pl[27:14];
                m_hit_ta[0] <= v_w_tl_en[0] && v_w_tl_address[13:0]  == v_m_read_tl[13:0];
                m_hit_ta[1] <= v_w_tl_en[1] && v_w_tl_address[27:14] == v_m_read_tl[13:0];
                m_hit_tb[0] <= v_w_tl_en[0] && v_w_tl_address[13:0]  == v_m_read_tl[27:14];
                m_hit_tb[1] <= v_w_tl_en[1] && v_w_tl_address[27:14] == v_m_read_tl[27:14];
                m_hit_sa[0] <= v_w_st_en[0] && v_w_st_address[9:0]   == v_m_read_st[9:0];
                m_hit_sa[1] <= v_w_st_en[1] && v_w_st_address[19:10] == v_m_read_st[9:0];
                m_hit_sb[0] <= v_w_st_en[0] && v_w_st_address[9:0]   == v_m_read_st[19:10];
                m_hit_sb[1] <= v_w_st_en[1] && v_w_st_address[19:10] == v_m_read_st[19:10];
            end

            // STAGES MOVE ON
            if (ph3) begin
                w_vt_en      <= vt_en;
                w_vt_address <= v_m_v;
                w_vt_data    <= vt_data;

                o_kind   <= v_m_kind;
                o_live   <= v_m_live;
                o_v      <= v_m_v;
                o_p      <= v_m_p;
                o_dl     <= v_m_dl;
                o_level  <= v_m_level;
                o_cells  <= v_m_cells;
                o_output <= v_m_output;
                o_l1     <= v_m_pi[20:14];
                o_vq     <= v_m_vq;
                o_pl     <= v_m_pl;
                o_tl     <= v_m_tl;
                o_due    <= v_m_due;
                o_sa     <= sa_f3;
                o_sb     <= sb_f3;
                o_ta     <= ta_f3;
                o_tb     <= tb_f3;
                o_pa     <= pa_f3;
                o_pb     <= pb_f3;
                o_fix_walk    <= v_m_fix_walk;
                o_fix_cascade <= v_m_fix_cascade;
                o_middle      <= `QM_COUNT(v_m_vq) != 15'd1 && `QM_HEAD(v_m_vq) != v_m_p &&
                                 `QM_TAIL(v_m_vq) != v_m_p;

                m_kind   <= v_y_kind;
                m_live   <= v_y_live && !y_cancel;
                m_v      <= v_y_v;
                m_p      <= v_y_p;
                m_dl     <= v_y_dl;
                m_level  <= v_y_level;
                m_cells  <= v_y_cells;
                m_output <= v_y_output;
                m_vq     <= v_y_vq;
                m_fix_walk    <= 1'b0;
                m_fix_cascade <= 1'b0;
                m_hit_pl[0] <= v_w_pl_en[0] && v_w_pl_address[13:0] == v_y_p;
                m_hit_pl[1] <= v_w_pl_en[1] && v_w_pl_address[27:14] == v_y_p;
                m_hit_tl[0] <= v_w_tl_en[0] && v_w_tl_address[13:0] == v_y_p;
                m_hit_tl[1] <= v_w_tl_en[1] && v_w_tl_address[27:14] == v_y_p;
                m_hit_pi    <= v_w_pi_en && v_w_pi_address == v_y_p;

                y_kind <= issued;
                y_live <= issued != K_IDLE;
                if (issued == K_ENQ) begin
                    y_p     <= enq_issued[13:0];
                    y_cells <= enq_issued[32:28];
                    y_v     <= enq_issued[38:33];
                    y_dl    <= enq_issued[54:39];
                end
                if (issued == K_DEQ) begin
                    y_v      <= v_deq_voq_q;
                    y_output <= v_deq_port_q;
                end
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

                if (v_o_kind == K_DEQ || v_o_kind == K_EXP)
                    reserved <= v_reserved - 2'd1;
                if (v_o_kind == K_DEQ && !v_o_live)
                    dequeue_busy[v_o_output] <= 1'b0;
                if (v_w_vt_en)
                    voq_nonempty[v_w_vt_address[4:0]] <= `QM_COUNT(v_w_vt_data) != 15'd0;

                if (v_o_live) case (v_o_kind)
                    K_EXP: expired_q <= v_o_due;
                    K_WLOAD: begin
                        walk_loaded <= `QM_VALID(v_o_sa);
                        walk_entry  <= `QM_SHEAD(v_o_sa);
                        if (!`QM_VALID(v_o_sa)) walk_tick <= v_walk_tick + 16'd1;
                    end
                    K_CLOAD: begin
                        cascade_loaded <= `QM_VALID(v_o_sa);
                        cascade_entry  <= `QM_SHEAD(v_o_sa);
                        if (!`QM_VALID(v_o_sa)) cascade_base <= v_cascade_base + 16'd256;
                    end
                    default: ;
                endcase

                // a cursor whose packet was its slot's tail ends
                if (v_o_live && (v_o_kind == K_EXP || v_o_fix_walk) && `QM_STAIL(v_o_sa) == v_o_p) begin
                    walk_loaded <= 1'b0;
                    walk_tick   <= v_walk_tick + 16'd1;
                end
                if (v_o_live && (v_o_kind == K_CAS || v_o_fix_cascade) && `QM_STAIL(v_o_sa) == v_o_p) begin
                    cascade_loaded <= 1'b0;
                    cascade_base   <= v_cascade_base + 16'd256;
                end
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
                    else if (!v_walker_expire) begin
                        walker_busy <= 1'b0;
                        dequeue_busy[v_walker_output] <= 1'b0;
                    end else if (!v_expire_valid) begin
                        walker_busy  <= 1'b0;
                        expire_valid <= 1'b1;
                        expire_head  <= v_walker_head;
                        expire_tail  <= v_walker_cell;
                        expire_cells <= v_walker_cells;
                    end
                end
            end

            // STREAM HANDSHAKES
            prefetch_full <= v_prefetch_full & ~prefetch_take;
            list_full <= (v_list_full & ~list_take) | (walker_emit ? 4'd1 << v_walker_output : 4'd0);

            // FREE LIST
            if (ph0 && pop_found && v_free_count != 15'd0) begin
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
                splice_head  <= discard_request[13:0] | free_selected[13:0] | (splice_chosen[8] ? v_expire_head : 14'd0);
                splice_tail  <= discard_request[27:14] | free_selected[27:14] | (splice_chosen[8] ? v_expire_tail : 14'd0);
                splice_cells <= discard_request[32:28] | free_selected[32:28] | (splice_chosen[8] ? v_expire_cells : 5'd0);
                if (splice_chosen[8])
                    expire_valid <= 1'b0;
            end
            if (pop_commit) begin
                free_head  <= v_pop_next;
                pop_valid  <= 1'b0;
                case (v_pop_port)
                    2'd0:    last_cell[13:0]  <= v_pop_cell;
                    2'd1:    last_cell[27:14] <= v_pop_cell;
                    2'd2:    last_cell[41:28] <= v_pop_cell;
                    default: last_cell[55:42] <= v_pop_cell;
                endcase
                last_valid[v_pop_port]         <= 1'b1;
                prefetch_full[v_pop_port]      <= 1'b1;
                case (v_pop_port)
                    2'd0:    prefetch_cell[13:0]  <= v_pop_cell;
                    2'd1:    prefetch_cell[27:14] <= v_pop_cell;
                    2'd2:    prefetch_cell[41:28] <= v_pop_cell;
                    default: prefetch_cell[55:42] <= v_pop_cell;
                endcase
            end
            if (splice_commit) begin
                free_head    <= v_splice_head;
                splice_valid <= 1'b0;
                // A port popped in this slot has a new last cell, which the splice leaves alone.
                for (i = 0; i < 4; i = i + 1)
                    if (v_last_valid[i] && v_last_cell[14*i +: 14] == v_splice_tail &&
                        !(pop_commit && v_pop_port == i[1:0]))
                        last_valid[i] <= 1'b0;
            end
            free_count <= count_next;

            credit <= credit_next;

            // SCRUBBER
            if (ph2 && !v_scrub_step)
                scrub_vt <= voq_2;
            if (ph3 && !v_scrub_step) begin
                scrub_l     <= link_b;
                scrub_block <= scrub_hit;
            end
            if (ph0 && v_scrub_step) begin
                scrub_pl <= plinks_b;
                scrub_pi <= info_b;
                scrub_tl <= tlinks_b;
                scrub_st <= slot_b;
            end
            scrub_fix <= fix_next;
            if (ph0 && !v_scrub_step)
                scrub_address <= v_scrub_address + 14'd1;
            if (ph3)
                scrub_step <= !v_scrub_step;

            // UPSET REPORT
            // Events are collected in one cycle and reported in the next, the scrub reads
            // first and among them the lowest source.
            report_scrub_c <= 6'd0;
            report_scrub_u <= 6'd0;
            if (ph2 && !v_scrub_step) begin
                report_scrub_c[4] <= corrected[12];
                report_scrub_u[4] <= uncorrectable[12];
            end
            if (ph3 && !v_scrub_step) begin
                report_scrub_c[0] <= corrected[1];
                report_scrub_u[0] <= uncorrectable[1];
            end
            if (ph0 && v_scrub_step) begin
                report_scrub_c[1] <= corrected[3];
                report_scrub_u[1] <= uncorrectable[3];
                report_scrub_c[2]   <= corrected[5];
                report_scrub_u[2]   <= uncorrectable[5];
                report_scrub_c[3] <= corrected[7];
                report_scrub_u[3] <= uncorrectable[7];
                report_scrub_c[5]   <= corrected[9];
                report_scrub_u[5]   <= uncorrectable[9];
            end
            report_request_c <= {free_take & free_corrected, enqueue_take & enqueue_corrected};
            report_request_u <= {free_take & free_uncorrectable, enqueue_take & enqueue_uncorrectable};

            if ((v_report_scrub_c | v_report_scrub_u) != 6'd0) begin
                for (i = 5; i >= 0; i = i - 1)
                    if (v_report_scrub_c[i] || v_report_scrub_u[i]) begin
                        upset_corrected_q     <= v_report_scrub_c[i];
                        upset_uncorrectable_q <= v_report_scrub_u[i];
                        upset_source_q        <= i[5:0];
                    end
                if (v_report_scrub_c[4] || v_report_scrub_u[4])
                    upset_address_q <= {8'd0, v_scrub_address[5:0]};
                else if (v_report_scrub_c[5] || v_report_scrub_u[5])
                    upset_address_q <= {4'd0, v_scrub_address[9:0]};
                else
                    upset_address_q <= v_scrub_address;
            end else begin
                for (i = 3; i >= 0; i = i - 1) begin
                    if (v_report_request_c[i] || v_report_request_u[i]) begin
                        upset_corrected_q <= v_report_request_c[i]; upset_uncorrectable_q <= v_report_request_u[i];
                        upset_source_q <= SRC_ENQUEUE | {4'd0, i[1:0]}; upset_address_q <= 14'd0;
                    end
                    if (v_report_request_c[4 + i] || v_report_request_u[4 + i]) begin
                        upset_corrected_q <= v_report_request_c[4 + i]; upset_uncorrectable_q <= v_report_request_u[4 + i];
                        upset_source_q <= SRC_FREE | {4'd0, i[1:0]}; upset_address_q <= 14'd0;
                    end
                end
            end

            // REGISTER BUS
            voq_count_q <= `QM_COUNT(voq_1);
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
            pop_valid <= 1'd0;
            pop_port <= 2'd0;
            pop_cell <= 14'd0;
            pop_next <= 14'd0;
            rr_pop <= 2'd0;
            splice_valid <= 1'd0;
            splice_head <= 14'd0;
            splice_tail <= 14'd0;
            splice_cells <= 5'd0;
            rr_splice <= {9{1'b1}};
            splice_choice_q <= 9'd0;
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
            rr_input <= 8'd0;
            dequeue_busy <= 4'd0;
            voq_nonempty <= 32'd0;
            rr_kind <= 2'd0;
            issue_kind_q <= 3'd0;
            issue_turn_q <= 2'd0;
            enq_port_q <= 2'd0;
            deq_port_q <= 2'd0;
            deq_voq_q <= 6'd0;
            deq_input_q <= 2'd0;
            rr_enqueue <= 2'd0;
            rr_dequeue <= 2'd0;
            sched_ready_q <= 4'd0;
            sched_voq_q <= 24'd0;
            sched_input_q <= 8'd0;
            walk_due_q <= 1'd0;
            cascade_due_q <= 1'd0;
            y_kind <= 3'd0;
            y_live <= 1'd0;
            y_v <= 6'd0;
            y_p <= 14'd0;
            y_dl <= 16'd0;
            y_level <= 1'd0;
            y_cells <= 5'd0;
            y_output <= 2'd0;
            y_vq <= 43'd0;
            y_vq_hit <= 1'd0;
            y_head_hit <= 1'd0;
            m_kind <= 3'd0;
            m_live <= 1'd0;
            m_v <= 6'd0;
            m_p <= 14'd0;
            m_dl <= 16'd0;
            m_level <= 1'd0;
            m_cells <= 5'd0;
            m_output <= 2'd0;
            m_vq <= 43'd0;
            m_pl <= 28'd0;
            m_pi <= 28'd0;
            m_tl <= 28'd0;
            m_due <= 1'd0;
            m_fix_walk <= 1'd0;
            m_fix_cascade <= 1'd0;
            m_hit_vq <= 1'd0;
            m_hit_pl <= 2'd0;
            m_hit_pi <= 1'd0;
            m_hit_tl <= 2'd0;
            m_read_pl <= 28'd0;
            m_read_tl <= 28'd0;
            m_read_st <= 20'd0;
            m_hit_pa <= 2'd0;
            m_hit_pb <= 2'd0;
            m_hit_ta <= 2'd0;
            m_hit_tb <= 2'd0;
            m_hit_sa <= 2'd0;
            m_hit_sb <= 2'd0;
            o_kind <= 3'd0;
            o_live <= 1'd0;
            o_v <= 6'd0;
            o_p <= 14'd0;
            o_dl <= 16'd0;
            o_level <= 1'd0;
            o_cells <= 5'd0;
            o_output <= 2'd0;
            o_l1 <= 7'd0;
            o_vq <= 43'd0;
            o_pl <= 28'd0;
            o_tl <= 28'd0;
            o_due <= 1'd0;
            o_sa <= 43'd0;
            o_sb <= 43'd0;
            o_ta <= 14'd0;
            o_tb <= 14'd0;
            o_pa <= 14'd0;
            o_pb <= 14'd0;
            o_fix_walk <= 1'd0;
            o_fix_cascade <= 1'd0;
            o_middle <= 1'd0;
            w_vt_en <= 1'd0;
            w_vt_address <= 6'd0;
            w_vt_data <= 43'd0;
            w_pl_en <= 2'd0;
            w_pl_address <= 28'd0;
            w_pl_data <= 56'd0;
            w_tl_en <= 2'd0;
            w_tl_address <= 28'd0;
            w_tl_data <= 56'd0;
            w_pi_en <= 1'd0;
            w_pi_address <= 14'd0;
            w_pi_data <= 28'd0;
            w_st_en <= 2'd0;
            w_st_address <= 20'd0;
            w_st_data <= 86'd0;
            walk_loaded <= 1'd0;
            walk_entry <= 14'd0;
            walk_tick <= 16'd0;
            cascade_loaded <= 1'd0;
            cascade_entry <= 14'd0;
            cascade_base <= 16'd0;
            wheel_started <= 1'd0;
            scrub_address <= 14'd0;
            scrub_step <= 1'd0;
            scrub_fix <= 6'd0;
            scrub_block <= 6'd0;
            scrub_l <= 14'd0;
            scrub_pl <= 28'd0;
            scrub_pi <= 28'd0;
            scrub_tl <= 28'd0;
            scrub_st <= 43'd0;
            scrub_vt <= 43'd0;
            upset_corrected_q <= 1'd0;
            upset_uncorrectable_q <= 1'd0;
            upset_source_q <= 6'd0;
            upset_address_q <= 14'd0;
            report_scrub_c <= 6'd0;
            report_scrub_u <= 6'd0;
            report_request_c <= 8'd0;
            report_request_u <= 8'd0;
            expired_q <= 1'd0;
            voq_count_q <= 15'd0;
        end
    end

    // Bits that only the scrubber or nothing reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, corrected[11:10], corrected[8], corrected[6], corrected[4], corrected[2],
                    corrected[0], uncorrectable[11:10], uncorrectable[8], uncorrectable[6],
                    uncorrectable[4], uncorrectable[2], uncorrectable[0], cascade_lead[14:0],
                    voq_1[27:0], append_target[42:29], enq_issued[56:55], enq_issued[27:14],
                    discard_request[56:33], v_m_pi[27:21], v_m_pi[13:0], v_o_dl[15], v_m_dl[15],
                    plinks_b[13:0], plinks_a[27:14], tlinks_b[13:0], tlinks_a[27:14]};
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

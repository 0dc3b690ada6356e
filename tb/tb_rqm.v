// Top-level testbench of the receive queue manager.

`timescale 1ns/1ps

module tb_rqm;

    // PINS
    reg          clk_osc;
    reg          reset_n;
    wire [3:0]   rgmii_rxc;
    wire [3:0]   rgmii_rx_ctl;
    wire [15:0]  rgmii_rxd;
    wire [3:0]   rgmii_txc;
    wire [3:0]   rgmii_tx_ctl;
    wire [15:0]  rgmii_txd;
    wire         phy_mdc;
    wire         phy_mdio;
    wire         phy_reset_n;
    wire [18:0]  sram_addr;
    wire [107:0] sram_dq;
    wire [2:0]   sram_clk;
    wire         sram_ce_n;
    wire         sram_we_n;
    wire         sram_adv_ld_n;
    wire         bx_clk;
    wire         bx_cmd;
    wire         throttle;
    reg          spi_sclk;
    reg          spi_cs_n;
    reg          spi_mosi;
    wire         spi_miso;

    pullup (phy_mdio);

    rqm_top dut (
        .clk_osc(clk_osc),
        .reset_n(reset_n),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_reset_n(phy_reset_n),
        .sram_addr(sram_addr),
        .sram_dq(sram_dq),
        .sram_clk(sram_clk),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_adv_ld_n(sram_adv_ld_n),
        .bx_clk(bx_clk),
        .bx_cmd(bx_cmd),
        .throttle(throttle),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso)
    );

    // RUN CONTROL
    reg [8*256-1:0] dir;
    reg [8*300-1:0] path;
    integer control_log;
    reg [7:0] go_level = 8'd0;         // set at time zero, ahead of the PHY models
    reg check_armed;
    real barrier;
    real osc_ppm;
    integer limit_us;

    initial begin
        go_level = 8'd0;
        check_armed = 1'b0;
        barrier = 0.0;
        if (!$value$plusargs("case_dir=%s", dir)) dir = ".";
        $sformat(path, "%0s/ctl.log", dir);
        control_log = $fopen(path, "w");
        if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
        if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 20000;
    end

    // OSCILLATOR
    // A stopped oscillator holds its output low and keeps its edge times, so
    // it restarts in phase.
    real osc_edge;
    reg  osc_running = 1'b1;

    initial begin
        clk_osc = 1'b0;
        osc_edge = 0.0;
        forever begin
            osc_edge = osc_edge + 20.0 / (1.0 + osc_ppm * 1.0e-6);
            #(osc_edge - $realtime) clk_osc = osc_running ? ~clk_osc : 1'b0;
        end
    end

    // PHYS
    wire [3:0] rx_done;
    wire [3:0] rx_idle;
    wire [3:0] tx_active;
    wire [31:0] tx_frames [0:3];

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : phy
            tb_phy_rx #(
                .PORT(port),
                .DRIFT_PERIOD_NS(180000.0 + 40000.0 * port),
                .DRIFT_PPM(port == 3 ? -100.0 : 100.0),
                .DRIFT_PHASE(1.5707963 * port)
            ) receive (
                .rxc(rgmii_rxc[port]),
                .rx_ctl(rgmii_rx_ctl[port]),
                .rxd(rgmii_rxd[4*port+3:4*port]),
                .go_level(go_level),
                .throttle(throttle),
                .done(rx_done[port]),
                .idle(rx_idle[port])
            );
            tb_phy_tx #(.PORT(port)) transmit (
                .txc(rgmii_txc[port]),
                .tx_ctl(rgmii_tx_ctl[port]),
                .txd(rgmii_txd[4*port+3:4*port]),
                .check_armed(check_armed),
                .active(tx_active[port]),
                .frames(tx_frames[port])
            );
        end
    endgenerate

    // SRAMS
    genvar chip;
    generate
        for (chip = 0; chip < 3; chip = chip + 1) begin : sram
            tb_sram #(.CHIP(chip)) device (
                .clk(sram_clk[chip]),
                .addr(sram_addr),
                .dq(sram_dq[36*chip+35:36*chip]),
                .ce_n(sram_ce_n),
                .we_n(sram_we_n),
                .adv_ld_n(sram_adv_ld_n),
                .check_armed(check_armed),
                .log_handle(control_log)
            );
        end
    endgenerate

    // PHY MANAGEMENT
    tb_mdio_phy management (
        .mdc(phy_mdc),
        .mdio(phy_mdio),
        .log_handle(control_log)
    );

    // TIMING SYSTEM
    wire bx_done;

    tb_timing_source timing (
        .bx_clk(bx_clk),
        .bx_cmd(bx_cmd),
        .go_level(go_level),
        .done(bx_done)
    );

    // THROTTLE LOG
    always @(throttle)
        $fwrite(control_log, "T %0.0f %b\n", $realtime * 1000.0, throttle);

`ifndef TB_NETLIST
    // USED-CELL PROBE
    // Test hook into the RTL hierarchy: the used-cell count is not at any pin,
    // so every change of "count above THROTTLE_ON" is logged with the count.
    // Netlist runs define TB_NETLIST, because the hierarchy is gone there.
    wire [14:0] probe_used = dut.core.used_cells_qm;
    wire [14:0] probe_threshold = dut.core.throttle_on_qm;
    wire        probe_above = probe_used > probe_threshold;

    always @(probe_above)
        $fwrite(control_log, "P %0.0f %0d %b\n", $realtime * 1000.0, probe_used, probe_above);

    // PREFETCH TRACE
    // With +probe_trace, probe.log gets every count change (C), every refill
    // of a prefetch FIFO in qm_clk (F) and every cell the cell writer takes
    // from it in sys_clk (K). The checker does not read it.
    integer probe_trace;
    reg [8*300-1:0] probe_path;

    initial begin
        probe_trace = 0;
        if ($test$plusargs("probe_trace")) begin
            #1;
            $sformat(probe_path, "%0s/probe.log", dir);
            probe_trace = $fopen(probe_path, "w");
        end
    end

    always @(probe_used)
        if (probe_trace != 0)
            $fwrite(probe_trace, "C %0.0f %0d\n", $realtime * 1000.0, probe_used);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : prefetch_trace
            always @(posedge dut.core.qm_clk)
                if (probe_trace != 0 && dut.core.prefetch_valid_qm[lane] && dut.core.prefetch_ready_qm[lane])
                    $fwrite(probe_trace, "F %0.0f %0d\n", $realtime * 1000.0, lane);
            always @(posedge dut.core.sys_clk)
                if (probe_trace != 0 && dut.core.lane[lane].prefetch_valid && dut.core.lane[lane].prefetch_ready)
                    $fwrite(probe_trace, "K %0.0f %0d\n", $realtime * 1000.0, lane);
        end
    endgenerate

    // DOMAIN RESETS
    // Test hook: every edge of the sys_clk and qm_clk domain resets is logged
    // (0 sys_clk, 1 qm_clk), so that a reset pulse can be judged as taken by
    // both domains, by neither, or by one alone.
    // The units see the vote of each root synchronizer's copies.
    wire tb_sys_root_voted = (dut.sys_reset_root[0] & dut.sys_reset_root[1]) | (dut.sys_reset_root[0] & dut.sys_reset_root[2]) |
                             (dut.sys_reset_root[1] & dut.sys_reset_root[2]);
    wire tb_qm_root_voted = (dut.qm_reset_root[0] & dut.qm_reset_root[1]) | (dut.qm_reset_root[0] & dut.qm_reset_root[2]) |
                            (dut.qm_reset_root[1] & dut.qm_reset_root[2]);
`define TB_SYS_RESET tb_sys_root_voted
`define TB_QM_RESET tb_qm_root_voted

    always @(`TB_SYS_RESET)
        $fwrite(control_log, "D %0.0f 0 %b\n", $realtime * 1000.0, `TB_SYS_RESET);
    always @(`TB_QM_RESET)
        $fwrite(control_log, "D %0.0f 1 %b\n", $realtime * 1000.0, `TB_QM_RESET);

    // CELL-LIST ROOM
    // Test hook: per output, the fewest free entries of the cell-list FIFO,
    // the qm_clk cycles without room and the cycles in which the walker
    // offered an entry that the FIFO did not take. Logged at the end.
    integer list_free_min [0:3];
    integer list_room_low [0:3];
    integer list_blocked [0:3];

    genvar room_lane;
    generate
        for (room_lane = 0; room_lane < 4; room_lane = room_lane + 1) begin : list_room_watch
            initial begin
                list_free_min[room_lane] = 64;
                list_room_low[room_lane] = 0;
                list_blocked[room_lane] = 0;
            end

            always @(posedge dut.core.qm_clk)
                if (check_armed && !dut.core.qm_reset) begin
                    if (dut.core.lane[room_lane].list_free < list_free_min[room_lane])
                        list_free_min[room_lane] = dut.core.lane[room_lane].list_free;
                    if (!dut.core.list_room_qm[room_lane])
                        list_room_low[room_lane] = list_room_low[room_lane] + 1;
                    if (dut.core.list_valid_qm[room_lane] && !dut.core.list_ready_qm[room_lane])
                        list_blocked[room_lane] = list_blocked[room_lane] + 1;
                end
        end
    endgenerate

    // PLANTED FAULTS
    // With +plant=n the design is spoiled on purpose, so that the reset-pulse,
    // room and throttle checks can be seen to fail: 1 the qm_clk domain ignores
    // reset pulses, 2 the card never sees them, 3 every cell-list FIFO shows
    // room, 4 the throttle and its probe see THROTTLE_ON 64 cells above the
    // reset value of 14,560.
    integer plant;

    initial begin
        if (!$value$plusargs("plant=%d", plant)) plant = 0;
        if (plant == 3)
            force dut.core.list_room_qm = 4'hF;
        if (plant == 4)
            force dut.core.throttle_on_qm = 15'd14624;
    end

    // UPSET INJECTION
    // Test hook into the RTL hierarchy. A FIFO flip waits for the first push
    // after its time and inverts one bit of the entry just written, before the
    // reader can see it. A cell-link flip waits until the scrubber steps onto
    // the last popped cell of its port and inverts one bit of that cell's link
    // just before the scrub read. Kind 5 does the same on any port that pops
    // in the slot of that scrub read, and always uses slot 20. Kind 6 takes
    // the first port whose last cell the scrubber steps onto, in slot 21, or in
    // slot 22 once slot 21 has been planted. Slot 4k + p holds kind k of port p.
    // Kind 7 inverts one bit of copy_a of a voted register in bx_clk (domain 2)
    // or rx_clk of port p (domain 4 + p) on a falling edge, in slot 24 + domain.
    reg        flip_armed [0:31];
    real       flip_at [0:31];
    integer    flip_bit [0:31];
    integer    flip_slot;
    reg [13:0] cell_flip_address;
    integer    cell_flip_bit;
    reg        cell_flip_event = 1'b0;
    integer    link_watch = 0;           // cycles left to watch the upset link

    initial
        for (flip_slot = 0; flip_slot < 32; flip_slot = flip_slot + 1) begin
            flip_armed[flip_slot] = 1'b0;
            flip_at[flip_slot] = 0.0;
            flip_bit[flip_slot] = 0;
        end

    task log_flip(input integer kind, input integer lane, input integer bit_index, input integer entry);
        $fwrite(control_log, "U %0.0f %0d %0d %0d %0d\n", $realtime * 1000.0, kind, lane, bit_index, entry);
    endtask

    genvar fifo_lane, link_bit;
    generate
        for (fifo_lane = 0; fifo_lane < 4; fifo_lane = fifo_lane + 1) begin : upset
            integer prefetch_entry, enqueue_entry, free_entry, list_entry;

            always @(posedge dut.core.qm_clk)
                if (flip_armed[fifo_lane] && $realtime >= flip_at[fifo_lane]
                        && dut.core.lane[fifo_lane].prefetch_fifo.push) begin
                    flip_armed[fifo_lane] = 1'b0;
                    prefetch_entry = dut.core.lane[fifo_lane].prefetch_fifo.write_pointer[4:0];
                    #0.1;
                    dut.core.lane[fifo_lane].prefetch_fifo.memory[prefetch_entry][flip_bit[fifo_lane]] =
                        ~dut.core.lane[fifo_lane].prefetch_fifo.memory[prefetch_entry][flip_bit[fifo_lane]];
                    log_flip(0, fifo_lane, flip_bit[fifo_lane], prefetch_entry);
                end

            always @(posedge dut.core.sys_clk)
                if (flip_armed[4 + fifo_lane] && $realtime >= flip_at[4 + fifo_lane]
                        && dut.core.lane[fifo_lane].enqueue_fifo.push) begin
                    flip_armed[4 + fifo_lane] = 1'b0;
                    enqueue_entry = dut.core.lane[fifo_lane].enqueue_fifo.write_pointer[3:0];
                    #0.1;
                    dut.core.lane[fifo_lane].enqueue_fifo.memory[enqueue_entry][flip_bit[4 + fifo_lane]] =
                        ~dut.core.lane[fifo_lane].enqueue_fifo.memory[enqueue_entry][flip_bit[4 + fifo_lane]];
                    log_flip(1, fifo_lane, flip_bit[4 + fifo_lane], enqueue_entry);
                end

            always @(posedge dut.core.sys_clk)
                if (flip_armed[8 + fifo_lane] && $realtime >= flip_at[8 + fifo_lane]
                        && dut.core.lane[fifo_lane].free_fifo.push) begin
                    flip_armed[8 + fifo_lane] = 1'b0;
                    free_entry = dut.core.lane[fifo_lane].free_fifo.write_pointer[3:0];
                    #0.1;
                    dut.core.lane[fifo_lane].free_fifo.memory[free_entry][flip_bit[8 + fifo_lane]] =
                        ~dut.core.lane[fifo_lane].free_fifo.memory[free_entry][flip_bit[8 + fifo_lane]];
                    log_flip(2, fifo_lane, flip_bit[8 + fifo_lane], free_entry);
                end

            always @(posedge dut.core.qm_clk)
                if (flip_armed[12 + fifo_lane] && $realtime >= flip_at[12 + fifo_lane]
                        && dut.core.lane[fifo_lane].list_fifo.push) begin
                    flip_armed[12 + fifo_lane] = 1'b0;
                    list_entry = dut.core.lane[fifo_lane].list_fifo.write_pointer[5:0];
                    #0.1;
                    dut.core.lane[fifo_lane].list_fifo.memory[list_entry][flip_bit[12 + fifo_lane]] =
                        ~dut.core.lane[fifo_lane].list_fifo.memory[list_entry][flip_bit[12 + fifo_lane]];
                    log_flip(3, fifo_lane, flip_bit[12 + fifo_lane], list_entry);
                end

            // The scrub address has just moved when it differs from the last
            // edge, and the read follows at the end of this cycle.
            reg [13:0] scrub_before;
            reg [13:0] port_last;

            reg        scrub_onto_last;
            reg        pop_in_slot;

            always @(posedge dut.core.qm_clk) begin
                #0.1;
                port_last = dut.core.queue_manager.copy_a.last_cell[14*fifo_lane +: 14];
                scrub_onto_last = dut.core.queue_manager.copy_a.last_valid[fifo_lane]
                                  && dut.core.queue_manager.copy_a.scrub_address != scrub_before
                                  && dut.core.queue_manager.copy_a.scrub_address == port_last;
                pop_in_slot = dut.core.queue_manager.copy_a.pop_valid
                              && dut.core.queue_manager.copy_a.pop_port == fifo_lane;
                if (flip_armed[16 + fifo_lane] && $realtime >= flip_at[16 + fifo_lane] && scrub_onto_last) begin
                    flip_armed[16 + fifo_lane] = 1'b0;
                    cell_flip_address = port_last;
                    cell_flip_bit = flip_bit[16 + fifo_lane];
                    cell_flip_event = ~cell_flip_event;
                    link_watch = 5;
                    log_flip(4, fifo_lane, cell_flip_bit, port_last);
                end
                if (scrub_onto_last && ((flip_armed[21] && $realtime >= flip_at[21])
                        || (flip_armed[22] && !flip_armed[21] && $realtime >= flip_at[22]))) begin
                    flip_slot = flip_armed[21] ? 21 : 22;
                    flip_armed[flip_slot] = 1'b0;
                    cell_flip_address = port_last;
                    cell_flip_bit = flip_bit[flip_slot];
                    cell_flip_event = ~cell_flip_event;
                    link_watch = 5;
                    log_flip(4, fifo_lane, cell_flip_bit, port_last);
                end else if (flip_armed[20] && $realtime >= flip_at[20] && scrub_onto_last && pop_in_slot) begin
                    flip_armed[20] = 1'b0;
                    cell_flip_address = port_last;
                    cell_flip_bit = flip_bit[20];
                    cell_flip_event = ~cell_flip_event;
                    link_watch = 5;
                    log_flip(5, fifo_lane, cell_flip_bit, port_last);
                end
                scrub_before = dut.core.queue_manager.copy_a.scrub_address;
            end

            always @(negedge dut.core.rx_clk[fifo_lane])
                if (flip_armed[28 + fifo_lane] && $realtime >= flip_at[28 + fifo_lane]) begin
                    flip_armed[28 + fifo_lane] = 1'b0;
                    dut.core.lane[fifo_lane].mac.receiver.control_register.copy_a[0] =
                        ~dut.core.lane[fifo_lane].mac.receiver.control_register.copy_a[0];
                    log_flip(7, 4 + fifo_lane, flip_bit[28 + fifo_lane], 0);
                end
        end

        for (link_bit = 0; link_bit < 20; link_bit = link_bit + 1) begin : link_upset
            always @(cell_flip_event)
                if (cell_flip_bit == link_bit)
                    dut.core.queue_manager.cell_link.bit_block[link_bit].block.memory[cell_flip_address] =
                        ~dut.core.queue_manager.cell_link.bit_block[link_bit].block.memory[cell_flip_address];
        end
    endgenerate

    always @(negedge dut.core.bx_clk)
        if (flip_armed[26] && $realtime >= flip_at[26]) begin
            flip_armed[26] = 1'b0;
            dut.core.timing_receiver.state_register.copy_a[0] = ~dut.core.timing_receiver.state_register.copy_a[0];
            log_flip(7, 2, flip_bit[26], 0);
        end

    // A write to the upset link in the five cycles after the scrub read falls
    // before the write-back, which comes in the sixth and must then be
    // dropped. The log notes each such write, seen at the table's own ports.
    always @(posedge dut.core.qm_clk)
        if (link_watch > 0) begin
            link_watch = link_watch - 1;
            if ((dut.core.queue_manager.cell_link.write_a && dut.core.queue_manager.cell_link.address_a == cell_flip_address)
                    || (dut.core.queue_manager.cell_link.write_b
                        && dut.core.queue_manager.cell_link.address_b == cell_flip_address)) begin
                $fwrite(control_log, "V %0.0f %0d\n", $realtime * 1000.0, cell_flip_address);
                link_watch = 0;
            end
        end

    // COUNTER EVENTS
    // Test hook for the counter bank. One event is forced onto the increment
    // of a delta counter for exactly one source cycle, at a given time or in
    // the first cycle after its domain and count hold are both released.
    // Kinds: 0 good frame of port p (rx_clk), 1 parse error of port p
    // (sys_clk), 2 command error (bx_clk), 3 wheel expiry (qm_clk). Slot
    // 4k + p holds kind k of port p. The force ends with a forced zero before
    // the release, because Verilator does not re-evaluate the counter's next
    // state on a release alone and counted every event twice.
    reg     event_timed [0:15];
    reg     event_armed [0:15];
    real    event_at [0:15];
    integer event_slot;

    initial
        for (event_slot = 0; event_slot < 16; event_slot = event_slot + 1) begin
            event_timed[event_slot] = 1'b0;
            event_armed[event_slot] = 1'b0;
            event_at[event_slot] = 0.0;
        end

    task log_event(input integer kind, input integer lane, input integer after_release);
        $fwrite(control_log, "F %0.0f %0d %0d %0d\n", $realtime * 1000.0, kind, lane, after_release);
    endtask

    genvar event_lane;
    generate
        for (event_lane = 0; event_lane < 4; event_lane = event_lane + 1) begin : counter_event
            reg rx_busy_before = 1'b1;
            reg rx_busy;
            reg sys_busy_before = 1'b1;
            reg sys_busy;
            reg rx_fire, sys_fire;

            always @(posedge dut.core.rx_clk[event_lane]) begin
                #0.1;
                rx_busy = dut.core.rx_reset[event_lane] | dut.core.lane[event_lane].mac.rx_count_reset;
                rx_fire = (event_timed[event_lane] && $realtime >= event_at[event_lane])
                          || (event_armed[event_lane] && $realtime >= event_at[event_lane] && rx_busy_before && !rx_busy);
                rx_busy_before = rx_busy;
                if (rx_fire) begin
                    log_event(0, event_lane, event_armed[event_lane]);
                    event_timed[event_lane] = 1'b0;
                    event_armed[event_lane] = 1'b0;
                    force dut.core.lane[event_lane].mac.receive_counter[0].counter.increment = 1'b1;
                    @(posedge dut.core.rx_clk[event_lane]);
                    #0.1;
                    force dut.core.lane[event_lane].mac.receive_counter[0].counter.increment = 1'b0;
                    #0.1;
                    release dut.core.lane[event_lane].mac.receive_counter[0].counter.increment;
                    rx_busy_before = 1'b0;
                end
            end

            always @(posedge dut.core.sys_clk) begin
                #0.1;
                sys_busy = dut.core.sys_reset;
                sys_fire = (event_timed[4 + event_lane] && $realtime >= event_at[4 + event_lane])
                           || (event_armed[4 + event_lane] && $realtime >= event_at[4 + event_lane] && sys_busy_before
                               && !sys_busy);
                sys_busy_before = sys_busy;
                if (sys_fire) begin
                    log_event(1, event_lane, event_armed[4 + event_lane]);
                    event_timed[4 + event_lane] = 1'b0;
                    event_armed[4 + event_lane] = 1'b0;
                    force dut.core.port_counter[event_lane].sys_event[0].counter.increment = 1'b1;
                    @(posedge dut.core.sys_clk);
                    #0.1;
                    force dut.core.port_counter[event_lane].sys_event[0].counter.increment = 1'b0;
                    #0.1;
                    release dut.core.port_counter[event_lane].sys_event[0].counter.increment;
                    sys_busy_before = 1'b0;
                end
            end
        end
    endgenerate

    reg bx_busy_before = 1'b1;
    reg bx_busy;
    reg bx_fire;

    always @(posedge dut.core.bx_clk) begin
        #0.1;
        bx_busy = dut.core.bx_reset | dut.core.timing_receiver.counter_hold;
        bx_fire = (event_timed[8] && $realtime >= event_at[8])
                  || (event_armed[8] && $realtime >= event_at[8] && bx_busy_before && !bx_busy);
        bx_busy_before = bx_busy;
        if (bx_fire) begin
            log_event(2, 0, event_armed[8]);
            event_timed[8] = 1'b0;
            event_armed[8] = 1'b0;
            force dut.core.timing_receiver.command_error_counter.increment = 1'b1;
            @(posedge dut.core.bx_clk);
            #0.1;
            force dut.core.timing_receiver.command_error_counter.increment = 1'b0;
            #0.1;
            release dut.core.timing_receiver.command_error_counter.increment;
            bx_busy_before = 1'b0;
        end
    end

    reg qm_busy_before = 1'b1;
    reg qm_busy;
    reg qm_fire;

    always @(posedge dut.core.qm_clk) begin
        #0.1;
        qm_busy = dut.core.qm_reset;
        qm_fire = (event_timed[12] && $realtime >= event_at[12])
                  || (event_armed[12] && $realtime >= event_at[12] && qm_busy_before && !qm_busy);
        qm_busy_before = qm_busy;
        if (qm_fire) begin
            log_event(3, 0, event_armed[12]);
            event_timed[12] = 1'b0;
            event_armed[12] = 1'b0;
            force dut.core.wheel_expired_counter.increment = 1'b1;
            @(posedge dut.core.qm_clk);
            #0.1;
            force dut.core.wheel_expired_counter.increment = 1'b0;
            #0.1;
            release dut.core.wheel_expired_counter.increment;
            qm_busy_before = 1'b0;
        end
    end

    // A register-bus read held for one cycle because the visit in its write
    // stage writes the same word is logged with the total that visit writes.
    integer bank_hits = 0;

    always @(posedge dut.core.qm_clk) begin
        #0.1;
        if (dut.core.counter_bank.read_pending && dut.core.counter_bank.read_blocked) begin
            bank_hits = bank_hits + 1;
            $fwrite(control_log, "J %0.0f %0d %h\n", $realtime * 1000.0, dut.core.counter_bank.write_word,
                    dut.core.counter_bank.write_data[31:0]);
        end
    end

    // PIPELINE PROBES
    // Each dequeue that becomes a bubble at t3 behind the expiry of its head,
    // and each tick that changes while an enqueue is the young op (t0 to t3),
    // is logged with the enqueue's lead after the tick.
    reg        cancel_before = 1'b0;
    reg [15:0] tick_before = 16'd0;
    wire [15:0] probe_lead = dut.core.queue_manager.copy_a.y_dl - dut.core.queue_manager.copy_a.tick_count;

    always @(posedge dut.core.qm_clk) begin
        #0.1;
        if (dut.core.queue_manager.copy_a.y_cancel && !cancel_before)
            $fwrite(control_log, "H %0.0f 1 0\n", $realtime * 1000.0);
        if (dut.core.queue_manager.copy_a.y_kind == 3'd1 && dut.core.queue_manager.copy_a.tick_count != tick_before)
            $fwrite(control_log, "H %0.0f 2 %0d\n", $realtime * 1000.0, probe_lead);
        cancel_before = dut.core.queue_manager.copy_a.y_cancel;
        tick_before = dut.core.queue_manager.copy_a.tick_count;
    end

    // RATE PROBES
    // With +rate_probe, every microsecond gets one line with the SRAM words
    // granted and the sys_clk cycles, and the queue-manager operations issued
    // and the slots offered. Grants and issues are read in the controller and
    // in one control copy, so the figures do not depend on any pin.
    integer rate_probe;
    integer sram_words, sys_cycles, qm_operations, qm_slots;

    initial begin
        rate_probe = $test$plusargs("rate_probe");
        sram_words = 0;
        sys_cycles = 0;
        qm_operations = 0;
        qm_slots = 0;
    end

    always @(posedge dut.core.sys_clk)
        if (rate_probe != 0) begin
            sys_cycles = sys_cycles + 1;
            if (dut.core.sram_grant != 8'd0)
                sram_words = sram_words + 1;
        end

    always @(posedge dut.core.qm_clk)
        if (rate_probe != 0 && dut.core.queue_manager.copy_a.v_phase[3]) begin
            qm_slots = qm_slots + 1;
            if (dut.core.queue_manager.copy_a.issued != 3'd0)
                qm_operations = qm_operations + 1;
        end

    initial begin
        #1;
        if (rate_probe != 0)
            forever begin
                #1000.0;
                $fwrite(control_log, "Y %0.0f %0d %0d %0d %0d\n", $realtime * 1000.0, sram_words, sys_cycles,
                        qm_operations, qm_slots);
                sram_words = 0;
                sys_cycles = 0;
                qm_operations = 0;
                qm_slots = 0;
            end
    end
`endif

    // UNKNOWN OUTPUTS
    // Checked on every change once armed; each report is kept to a few lines.
    integer unknown_reports;

    initial unknown_reports = 0;

    task unknown_check(input value, input [8*16-1:0] name);
        begin
            if (check_armed && value === 1'bx && unknown_reports < 32) begin
                $fwrite(control_log, "X %0.0f %0s\n", $realtime * 1000.0, name);
                unknown_reports = unknown_reports + 1;
            end
        end
    endtask

    always @(throttle or check_armed)
        unknown_check((throttle === 1'bx || throttle === 1'bz) ? 1'bx : 1'b0, "throttle");
    always @(sram_addr or check_armed)
        unknown_check(^sram_addr, "sram_addr");
    always @(sram_ce_n or sram_we_n or sram_adv_ld_n or check_armed)
        unknown_check(^{sram_ce_n, sram_we_n, sram_adv_ld_n}, "sram_control");
    always @(sram_clk or check_armed)
        unknown_check(^sram_clk, "sram_clk");
    always @(phy_mdc or phy_reset_n or check_armed)
        unknown_check(^{phy_mdc, phy_reset_n}, "phy_control");
    always @(phy_mdio or check_armed)
        unknown_check(phy_mdio === 1'bx ? 1'bx : 1'b0, "phy_mdio");
    always @(rgmii_txc or rgmii_tx_ctl or rgmii_txd or check_armed)
        unknown_check(^{rgmii_txc, rgmii_tx_ctl, rgmii_txd}, "rgmii_tx");

    // SPI MASTER
    // Mode 0 with 100 ns high and low times, the slowest the card must follow.
    reg [31:0] spi_read_data;

    // With spi_align set, the 16th rising edge waits until the counter bank's
    // rotation reads spi_align_word and then spi_align_delay more qm_clk
    // cycles, which lets a read meet a visit of its own word.
    reg     spi_align = 1'b0;
    integer spi_align_word = 0;
    integer spi_align_delay = 0;
    integer spi_align_found = 63;       // the delay that met a visit last time

    task spi_transfer(input read, input [14:0] address, input [31:0] write_data);
        reg [47:0] word;
        integer bit_index;
        begin
            word = {read, address, write_data};
            spi_read_data = 32'd0;
            spi_cs_n = 1'b0;
            for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_mosi = word[bit_index];
                #100.0;
`ifndef TB_NETLIST
                if (spi_align && bit_index == 32) begin
                    @(posedge dut.core.qm_clk);
                    while (dut.core.counter_bank.slot_word != spi_align_word[6:0])
                        @(posedge dut.core.qm_clk);
                    repeat (spi_align_delay) @(posedge dut.core.qm_clk);
                    #0.1;
                end
`endif
                spi_sclk = 1'b1;
                if (bit_index < 32) begin
                    spi_read_data = {spi_read_data[30:0], spi_miso};
                    if (check_armed && spi_miso !== 1'b0 && spi_miso !== 1'b1 && unknown_reports < 32) begin
                        $fwrite(control_log, "X %0.0f spi_miso\n", $realtime * 1000.0);
                        unknown_reports = unknown_reports + 1;
                    end
                end
                #100.0;
                spi_sclk = 1'b0;
            end
            #100.0;
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #200.0;
        end
    endtask

    // CONTROL STREAM
    integer stim, status, offset_ns, length_ns, address, value, level, quiet_ns, timeout_ns;
    integer modulus, residue;
    reg [8*4-1:0] op;
    real quiet_since, start_wait;
    reg [31:0] frames_before;
    reg finished;
    reg pulse_rejected = 1'b0;         // the last reset pulse reset no domain

    task wait_until(input real t);
        begin
            if (t > $realtime)
                #(t - $realtime);
        end
    endtask

    task finish_run(input [8*24-1:0] reason);
        integer slot;
        begin
            if (!finished) begin
                finished = 1'b1;
`ifndef TB_NETLIST
                for (slot = 0; slot < 32; slot = slot + 1)
                    if (flip_armed[slot])
                        $fwrite(control_log, "E %0.0f upset %0d never planted\n", $realtime * 1000.0, slot);
                for (slot = 0; slot < 16; slot = slot + 1)
                    if (event_timed[slot] || event_armed[slot])
                        $fwrite(control_log, "E %0.0f counter event %0d never forced\n", $realtime * 1000.0, slot);
                for (slot = 0; slot < 4; slot = slot + 1)
                    $fwrite(control_log, "ROOM %0d %0d %0d %0d\n", slot, list_free_min[slot], list_room_low[slot],
                            list_blocked[slot]);
`endif
                $fwrite(control_log, "M %0d %0d\n", sram[0].device.writes, sram[0].device.reads);
                $fwrite(control_log, "END %0.0f %0s\n", $realtime * 1000.0, reason);
                $fflush(control_log);
                $finish;
            end
        end
    endtask

    initial begin
        finished = 1'b0;
        reset_n = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #1000.0;
        reset_n = 1'b1;
        $fwrite(control_log, "N %0.0f 0\n", $realtime * 1000.0);

        $sformat(path, "%0s/ctl.stim", dir);
        stim = $fopen(path, "r");
        if (stim == 0) begin
            $fwrite(control_log, "E no stimulus\n");
            finish_run("error");
        end

        status = $fscanf(stim, "%s", op);
        while (status == 1 && op != "E") begin
            if (op == "B") begin
                // Buffer ready and both PLLs locked, polled through STATUS
                status = $fscanf(stim, "%d", timeout_ns);
                start_wait = $realtime;
                spi_read_data = 32'd0;
                while ((spi_read_data & 32'h43) !== 32'h43 && $realtime < start_wait + timeout_ns) begin
                    #2000.0;
                    spi_transfer(1'b1, 15'h0001, 32'd0);
                end
                if ((spi_read_data & 32'h43) !== 32'h43) begin
                    $fwrite(control_log, "E %0.0f buffer not ready, STATUS %h\n", $realtime * 1000.0,
                            spi_read_data);
                    finish_run("timeout");
                end
                $fwrite(control_log, "B %0.0f %h\n", $realtime * 1000.0, spi_read_data);
                check_armed = 1'b1;
                barrier = $realtime;
            end else if (op == "R") begin
                status = $fscanf(stim, "%d %h", offset_ns, address);
                wait_until(barrier + offset_ns);
                spi_transfer(1'b1, address[14:0], 32'd0);
                $fwrite(control_log, "R %0.0f %h %h\n", $realtime * 1000.0, address[14:0], spi_read_data);
            end else if (op == "W") begin
                status = $fscanf(stim, "%d %h %h", offset_ns, address, value);
                wait_until(barrier + offset_ns);
                spi_transfer(1'b0, address[14:0], value);
                $fwrite(control_log, "W %0.0f %h %h\n", $realtime * 1000.0, address[14:0], value);
            end else if (op == "I") begin
                // Go waits until T modulo the first number equals the second
                status = $fscanf(stim, "%d %d", modulus, residue);
`ifdef TB_NETLIST
                $fwrite(control_log, "E %0.0f the alignment to T needs the RTL hierarchy\n", $realtime * 1000.0);
                finish_run("error");
`else
                start_wait = $realtime;
                @(posedge dut.core.qm_clk);
                #0.1;
                while (dut.core.time_qm % modulus != residue && $realtime < start_wait + modulus * 25.0 + 10000.0) begin
                    @(posedge dut.core.qm_clk);
                    #0.1;
                end
                if (dut.core.time_qm % modulus != residue) begin
                    $fwrite(control_log, "E %0.0f T never reached %0d modulo %0d\n", $realtime * 1000.0, residue, modulus);
                    finish_run("timeout");
                end
                $fwrite(control_log, "I %0.0f %0d\n", $realtime * 1000.0, dut.core.time_qm);
`endif
            end else if (op == "G") begin
                status = $fscanf(stim, "%d", level);
                go_level = level;
                barrier = $realtime;
                $fwrite(control_log, "G %0d %0.0f\n", level, $realtime * 1000.0);
            end else if (op == "N") begin
                // Board reset in mid-traffic
                status = $fscanf(stim, "%d %d", offset_ns, length_ns);
                wait_until(barrier + offset_ns);
                check_armed = 1'b0;
                reset_n = 1'b0;
                pulse_rejected = 1'b0;
                $fwrite(control_log, "N %0.0f 1\n", $realtime * 1000.0);
                #(length_ns);
                reset_n = 1'b1;
                $fwrite(control_log, "N %0.0f 0\n", $realtime * 1000.0);
                barrier = $realtime;
            end else if (op == "O") begin
                // Oscillator stopped, which unlocks both PLLs and resets the card
                status = $fscanf(stim, "%d %d", offset_ns, length_ns);
                wait_until(barrier + offset_ns);
                check_armed = 1'b0;
                osc_running = 1'b0;
                pulse_rejected = 1'b0;
                $fwrite(control_log, "O %0.0f %0d\n", $realtime * 1000.0, length_ns);
                $fwrite(control_log, "N %0.0f 1\n", $realtime * 1000.0);
                #(length_ns);
                osc_running = 1'b1;
                $fwrite(control_log, "N %0.0f 0\n", $realtime * 1000.0);
                barrier = $realtime;
            end else if (op == "L") begin
                // Reset pulse shorter than a clock period: 0 reset_n, 1 PLL A
                // lock, 2 PLL B lock, width in ps. The stream goes on as soon
                // as a domain reset rises, or after 2 us without one.
                status = $fscanf(stim, "%d %d %d", offset_ns, level, length_ns);
                wait_until(barrier + offset_ns);
`ifdef TB_NETLIST
                $fwrite(control_log, "E %0.0f reset pulses need the RTL hierarchy\n", $realtime * 1000.0);
                finish_run("error");
`else
                check_armed = 1'b0;
                if (plant == 1)
                    force dut.qm_reset_root = 3'b000;
                $fwrite(control_log, "L %0.0f %0d %0d\n", $realtime * 1000.0, level, length_ns);
                if (plant == 2)
                    ;
                else if (level == 0)
                    reset_n = 1'b0;
                else if (level == 1)
                    dut.clocks.pll_sys.lock_drop = 1'b1;
                else
                    dut.clocks.pll_qm.lock_drop = 1'b1;
                #(length_ns / 1000.0);
                reset_n = 1'b1;
                dut.clocks.pll_sys.lock_drop = 1'b0;
                dut.clocks.pll_qm.lock_drop = 1'b0;
                start_wait = $realtime;
                while (`TB_SYS_RESET !== 1'b1 && `TB_QM_RESET !== 1'b1 && $realtime < start_wait + 2000.0)
                    #1.0;
                pulse_rejected = `TB_SYS_RESET !== 1'b1 && `TB_QM_RESET !== 1'b1;
                if (plant == 1) begin
                    #1000.0;
                    release dut.qm_reset_root;
                end
                if (pulse_rejected)
                    check_armed = 1'b1;
                barrier = $realtime;
`endif
            end else if (op == "S") begin
                // The next SRAM read finds the data bus undriven
                status = $fscanf(stim, "%d %d", offset_ns, level);
                wait_until(barrier + offset_ns);
                @(posedge sram_clk[0]);
                #1.0;
                sram[0].device.undriven_value = level[0];
                sram[1].device.undriven_value = level[0];
                sram[2].device.undriven_value = level[0];
                sram[0].device.undriven_armed = 1'b1;
                sram[1].device.undriven_armed = 1'b1;
                sram[2].device.undriven_armed = 1'b1;
            end else if (op == "U") begin
                // Upset, armed here and planted by the injection blocks
                status = $fscanf(stim, "%d %d %d %d %d", offset_ns, length_ns, level, address, value);
                wait_until(barrier + offset_ns);
`ifdef TB_NETLIST
                $fwrite(control_log, "E %0.0f upsets need the RTL hierarchy\n", $realtime * 1000.0);
                finish_run("error");
`else
                if (level == 7 && (value != 0 || (address != 2 && (address < 4 || address > 7)))) begin
                    $fwrite(control_log, "E %0.0f no voter upset in domain %0d at position %0d\n",
                            $realtime * 1000.0, address, value);
                    finish_run("error");
                end else begin
                    flip_slot = level == 5 ? 20 : level == 6 ? 21 + (address & 1) : level == 7 ? 24 + address
                                : 4 * level + address;
                    if (flip_armed[flip_slot])
                        $fwrite(control_log, "E %0.0f upset %0d armed again before it was planted\n",
                                $realtime * 1000.0, flip_slot);
                    flip_at[flip_slot] = $realtime + length_ns;
                    flip_bit[flip_slot] = value;
                    flip_armed[flip_slot] = 1'b1;
                end
`endif
            end else if (op == "F" || op == "A") begin
                // Counter event forced at a time (F) or after the next release (A)
                status = $fscanf(stim, "%d %d %d", offset_ns, level, address);
                wait_until(barrier + offset_ns);
`ifdef TB_NETLIST
                $fwrite(control_log, "E %0.0f counter events need the RTL hierarchy\n", $realtime * 1000.0);
                finish_run("error");
`else
                event_slot = 4 * level + address;
                event_at[event_slot] = $realtime;
                // After a pulse that reset nothing there is no release to wait for
                if (op == "F" || pulse_rejected)
                    event_timed[event_slot] = 1'b1;
                else
                    event_armed[event_slot] = 1'b1;
`endif
            end else if (op == "C") begin
                // Reads of one counter, each shifted by one more qm_clk cycle
                // against the visits of its word, until one meets a visit's
                // write. The search starts from the delay that met one before.
                status = $fscanf(stim, "%d %h", offset_ns, address);
                wait_until(barrier + offset_ns);
`ifdef TB_NETLIST
                $fwrite(control_log, "E %0.0f aligned reads need the RTL hierarchy\n", $realtime * 1000.0);
                finish_run("error");
`else
                spi_align_word = address >= 15'h0100 ? 64 + (address & 15'h003F)
                                 : address == 15'h0052 ? 10 : (address & 15'h000F);
                value = bank_hits;
                for (level = 0; level < 64 && bank_hits == value; level = level + 1) begin
                    spi_align = 1'b1;
                    spi_align_delay = (spi_align_found + level) % 64;
                    spi_transfer(1'b1, address[14:0], 32'd0);
                    spi_align = 1'b0;
                    $fwrite(control_log, "R %0.0f %h %h\n", $realtime * 1000.0, address[14:0], spi_read_data);
                end
                if (bank_hits != value)
                    spi_align_found = spi_align_delay;
`endif
            end else if (op == "P") begin
                // Wait until the throttle is asserted, then the given delay
                status = $fscanf(stim, "%d %d", offset_ns, timeout_ns);
                start_wait = $realtime;
                while (throttle !== 1'b1 && $realtime < start_wait + timeout_ns)
                    #100.0;
                if (throttle !== 1'b1) begin
                    $fwrite(control_log, "E %0.0f throttle never asserted\n", $realtime * 1000.0);
                    finish_run("timeout");
                end
                #(offset_ns);
                barrier = $realtime;
            end else if (op == "Q") begin
                // Quiet: every stimulus sent and no output for quiet_ns
                status = $fscanf(stim, "%d %d", quiet_ns, timeout_ns);
                start_wait = $realtime;
                quiet_since = $realtime;
                frames_before = tx_frames[0] + tx_frames[1] + tx_frames[2] + tx_frames[3];
                while ($realtime < quiet_since + quiet_ns && $realtime < start_wait + timeout_ns) begin
                    #1000.0;
                    if (rx_done != 4'hF || !bx_done || tx_active != 4'h0
                            || frames_before != tx_frames[0] + tx_frames[1] + tx_frames[2] + tx_frames[3]) begin
                        quiet_since = $realtime;
                        frames_before = tx_frames[0] + tx_frames[1] + tx_frames[2] + tx_frames[3];
                    end
                end
                if ($realtime < quiet_since + quiet_ns) begin
                    $fwrite(control_log, "E %0.0f outputs never went quiet\n", $realtime * 1000.0);
                    finish_run("timeout");
                end
                $fwrite(control_log, "Q %0.0f\n", $realtime * 1000.0);
                barrier = $realtime;
            end else begin
                $fwrite(control_log, "E unknown stimulus line %0s\n", op);
                finish_run("error");
            end
            status = $fscanf(stim, "%s", op);
        end
        finish_run("done");
    end

    // Wall of simulated time
    initial begin
        #(limit_us * 1000.0);
        $fwrite(control_log, "E %0.0f simulated time limit\n", $realtime * 1000.0);
        finish_run("timeout");
    end

`ifdef TB_TRACE
    initial begin
        $dumpfile("tb_rqm.vcd");
        $dumpvars(0, tb_rqm);
    end
`endif

endmodule

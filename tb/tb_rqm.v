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
    real osc_edge;

    initial begin
        clk_osc = 1'b0;
        osc_edge = 0.0;
        forever begin
            osc_edge = osc_edge + 20.0 / (1.0 + osc_ppm * 1.0e-6);
            #(osc_edge - $realtime) clk_osc = ~clk_osc;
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
    reg [8*4-1:0] op;
    real quiet_since, start_wait;
    reg [31:0] frames_before;
    reg finished;

    task wait_until(input real t);
        begin
            if (t > $realtime)
                #(t - $realtime);
        end
    endtask

    task finish_run(input [8*24-1:0] reason);
        begin
            if (!finished) begin
                finished = 1'b1;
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
                $fwrite(control_log, "N %0.0f 1\n", $realtime * 1000.0);
                #(length_ns);
                reset_n = 1'b1;
                $fwrite(control_log, "N %0.0f 0\n", $realtime * 1000.0);
                barrier = $realtime;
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

// RGMII-ID PHY receive side: sends the frames of one port's stimulus file.

`timescale 1ns/1ps

module tb_phy_rx #(
    parameter PORT = 0,
    parameter real DRIFT_PERIOD_NS = 250000.0,   // one full swing of the clock error
    parameter real DRIFT_PPM = 100.0,
    parameter real DRIFT_PHASE = 0.0             // radians
) (
    output reg       rxc,
    output reg       rx_ctl,
    output reg [3:0] rxd,
    input      [7:0] go_level,
    input            throttle,
    output reg       done,
    output reg       idle
);
    reg [8*256-1:0] dir;
    reg [8*300-1:0] path;
    integer stim, log, status;
    reg [8*4-1:0] op;

    reg [7:0] frame [0:16383];
    integer id, offset_ns, length, flags, error_at, cutoff_ns, cut_at;
    integer stop_ns, down_ns, delay_ns, level, k, byte_index;
    real barrier, cycle_start, next_edge, throttle_since, frame_start;
    reg link_up;
    reg skip;
    reg locked;                                  // +rx_locked: RXC at the transmit rate, no swing
    real osc_ppm;

    localparam real PI = 3.14159265358979;

    // CLOCK AND LINE
    // Data changes at the start of the cycle and the clock edge follows 2 ns
    // later, as a PHY in RGMII-ID mode delivers it.
    function real period_now(input real t);
        if (locked)
            period_now = 8.0 / (1.0 + osc_ppm * 1.0e-6);
        else
            period_now = 8.0 / (1.0 + DRIFT_PPM * 1.0e-6 * $sin(2.0 * PI * t / DRIFT_PERIOD_NS + DRIFT_PHASE));
    endfunction

    task wait_until(input real t);
        begin
            if (t > $realtime)
                #(t - $realtime);
        end
    endtask

    task line_cycle(input [7:0] value, input dv, input er);
        real half;
        begin
            half = period_now(cycle_start) / 2.0;
            rxd = value[3:0];
            rx_ctl = dv;
            next_edge = cycle_start + 2.0;
            wait_until(next_edge);
            rxc = 1'b1;
            next_edge = cycle_start + half;
            wait_until(next_edge);
            rxd = value[7:4];
            rx_ctl = dv ^ er;
            next_edge = cycle_start + half + 2.0;
            wait_until(next_edge);
            rxc = 1'b0;
            cycle_start = cycle_start + 2.0 * half;
            wait_until(cycle_start);
        end
    endtask

    task idle_cycle;
        begin
            line_cycle(link_up ? 8'hDD : 8'h00, 1'b0, 1'b0);
        end
    endtask

    task idle_until(input real t);
        begin
            while (cycle_start < t)
                idle_cycle;
        end
    endtask

    // Receive clock held low, then link down with the clock back, then link up.
    task clock_stop(input integer stop_length, input integer down_length);
        begin
            rxc = 1'b0;
            rx_ctl = 1'b0;
            rxd = 4'h0;
            link_up = 1'b0;
            $fwrite(log, "D %0.0f\n", $realtime * 1000.0);
            cycle_start = cycle_start + stop_length;
            wait_until(cycle_start);
            idle_until(cycle_start + down_length);
            link_up = 1'b1;
            $fwrite(log, "U %0.0f\n", $realtime * 1000.0);
        end
    endtask

    always @(posedge throttle) throttle_since = $realtime;
    always @(negedge throttle) throttle_since = -1.0;

    initial begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        done = 1'b0;
        idle = 1'b1;
        link_up = 1'b1;
        barrier = 0.0;
        cycle_start = 0.5 + PORT * 1.3;
        throttle_since = -1.0;
        locked = $test$plusargs("rx_locked");
        if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
        if (!$value$plusargs("case_dir=%s", dir)) dir = ".";
        $sformat(path, "%0s/rx%0d.stim", dir, PORT);
        stim = $fopen(path, "r");
        $sformat(path, "%0s/rx%0d.log", dir, PORT);
        log = $fopen(path, "w");
        if (stim == 0) begin
            $display("tb_phy_rx %0d: cannot open stimulus", PORT);
            $fwrite(log, "E no stimulus\n");
            done = 1'b1;
        end else begin
            status = $fscanf(stim, "%s", op);
            while (status == 1 && op != "E") begin
                if (op == "Y") begin
                    status = $fscanf(stim, "%d", level);
                    while (go_level < level)
                        idle_cycle;
                    barrier = $realtime;
                end else if (op == "W") begin
                    status = $fscanf(stim, "%d", delay_ns);
                    while (throttle !== 1'b1 || throttle_since < barrier)
                        idle_cycle;
                    idle_until(throttle_since + delay_ns);
                    barrier = $realtime;
                    $fwrite(log, "W %0.0f\n", $realtime * 1000.0);
                end else if (op == "K") begin
                    status = $fscanf(stim, "%d %d %d", offset_ns, stop_ns, down_ns);
                    if (offset_ns >= 0)
                        idle_until(barrier + offset_ns);
                    clock_stop(stop_ns, down_ns);
                end else if (op == "F") begin
                    status = $fscanf(stim, "%d %d %d %d %d %d %d", id, offset_ns, length, flags,
                                     error_at, cutoff_ns, cut_at);
                    for (k = 0; k < length; k = k + 1)
                        status = $fscanf(stim, "%h", frame[k]);
                    if (status != 1) begin
                        $fwrite(log, "E bad stimulus at frame %0d\n", id);
                        op = "E";
                    end

                    // A frame cut off by the throttle is dropped at once, so
                    // the frames after it do not wait for its time.
                    skip = cutoff_ns >= 0 && throttle === 1'b1 && throttle_since >= barrier
                           && $realtime >= throttle_since + cutoff_ns;
                    if (!skip) begin
                        idle_until(barrier + offset_ns);
                        skip = cutoff_ns >= 0 && throttle === 1'b1 && throttle_since >= barrier
                               && $realtime >= throttle_since + cutoff_ns;
                    end
                    if (skip) begin
                        $fwrite(log, "K %0d\n", id);
                    end else begin
                        idle = 1'b0;
                        frame_start = cycle_start;
                        for (k = 0; k < 7; k = k + 1)
                            line_cycle(8'h55, 1'b1, 1'b0);
                        line_cycle(8'hD5, 1'b1, 1'b0);
                        byte_index = 0;
                        while (byte_index < length && !(cut_at >= 0 && byte_index == cut_at)) begin
                            line_cycle(frame[byte_index], 1'b1, byte_index == error_at);
                            byte_index = byte_index + 1;
                        end
                        if (cut_at >= 0) begin
                            $fwrite(log, "C %0d %0.0f %0.0f %0d\n", id, frame_start * 1000.0,
                                    cycle_start * 1000.0, byte_index);
                            status = $fscanf(stim, "%s %d %d %d", op, offset_ns, stop_ns, down_ns);
                            clock_stop(stop_ns, down_ns);
                        end else begin
                            $fwrite(log, "S %0d %0.0f %0.0f\n", id, frame_start * 1000.0,
                                    cycle_start * 1000.0);
                        end
                        // Inter-frame gap of 12 bytes
                        for (k = 0; k < 12; k = k + 1)
                            idle_cycle;
                        idle = 1'b1;
                    end
                end else begin
                    $fwrite(log, "E unknown stimulus line %0s\n", op);
                    op = "E";
                end
                if (op != "E")
                    status = $fscanf(stim, "%s", op);
            end
            $fwrite(log, "Z %0.0f\n", $realtime * 1000.0);
            $fflush(log);
            done = 1'b1;
            forever idle_cycle;
        end
    end
endmodule

// Timing system: bunch clock with stops, trigger accepts and broadcast commands.

`timescale 1ns/1ps

module tb_timing_source #(
    parameter real PERIOD = 24.950722323412261   // 40.079 MHz
) (
    output reg       bx_clk,
    output reg       bx_cmd,
    input      [7:0] go_level,
    output reg       done
);
    reg [8*256-1:0] dir;
    reg [8*300-1:0] path;
    integer stim, log, status;
    reg [8*4-1:0] op;
    integer op_crossing, op_value, level;
    integer crossing, anchor;
    real rise_time;
    reg have_op, accept, stop_after;
    integer stop_ns;
    reg [10:0] command_bits;
    integer command_left;

    task wait_until(input real t);
        begin
            if (t > $realtime)
                #(t - $realtime);
        end
    endtask

    task read_op;
        begin
            status = $fscanf(stim, "%s", op);
            have_op = 1'b0;
            if (status == 1 && op == "Y") begin
                status = $fscanf(stim, "%d", level);
                have_op = 1'b1;
            end else if (status == 1 && op == "A") begin
                status = $fscanf(stim, "%d", op_crossing);
                have_op = 1'b1;
            end else if (status == 1 && (op == "C" || op == "S")) begin
                status = $fscanf(stim, "%d %d", op_crossing, op_value);
                have_op = 1'b1;
            end else if (status == 1 && op != "E") begin
                $fwrite(log, "E unknown stimulus line %0s\n", op);
            end
            if (!have_op)
                done = 1'b1;
        end
    endtask

    initial begin
        bx_clk = 1'b0;
        bx_cmd = 1'b1;
        done = 1'b0;
        crossing = 0;
        anchor = -1;
        command_left = 0;
        command_bits = 11'h7FF;
        rise_time = 100.0;
        if (!$value$plusargs("case_dir=%s", dir)) dir = ".";
        $sformat(path, "%0s/bx.stim", dir);
        stim = $fopen(path, "r");
        $sformat(path, "%0s/bx.log", dir);
        log = $fopen(path, "w");
        have_op = 1'b0;
        if (stim == 0) begin
            $fwrite(log, "E no stimulus\n");
            done = 1'b1;
        end else begin
            read_op;
        end

        forever begin
            // Anchor on the first crossing after the go level is reached
            if (have_op && op == "Y" && go_level >= level) begin
                anchor = crossing;
                $fwrite(log, "G %0d %0.0f\n", anchor, rise_time * 1000.0);
                read_op;
            end

            accept = 1'b0;
            stop_after = 1'b0;
            while (have_op && op != "Y" && anchor >= 0 && op_crossing + anchor == crossing) begin
                if (op == "A") begin
                    accept = 1'b1;
                    $fwrite(log, "A %0d %0.0f\n", crossing, rise_time * 1000.0);
                end else if (op == "C") begin
                    command_bits = {1'b0, op_value[7:0], ~^op_value[7:0] ^ op_value[8], ~op_value[9]};
                    command_left = 11;
                    $fwrite(log, "C %0d %0d %0.0f\n", crossing, op_value, rise_time * 1000.0);
                end else if (op == "S") begin
                    stop_after = 1'b1;
                    stop_ns = op_value;
                end
                read_op;
            end

            // Accept bit around the rising edge, command bit around the falling edge
            wait_until(rise_time - PERIOD / 4.0);
            bx_cmd = accept;
            wait_until(rise_time);
            bx_clk = 1'b1;
            wait_until(rise_time + PERIOD / 4.0);
            if (command_left > 0) begin
                bx_cmd = command_bits[10];
                command_bits = {command_bits[9:0], 1'b1};
                command_left = command_left - 1;
            end else begin
                bx_cmd = 1'b1;
            end
            wait_until(rise_time + PERIOD / 2.0);
            bx_clk = 1'b0;

            crossing = crossing + 1;
            rise_time = rise_time + PERIOD;
            if (stop_after) begin
                $fwrite(log, "S %0d %0.0f %0d\n", crossing - 1, (rise_time - PERIOD / 2.0) * 1000.0, stop_ns);
                rise_time = rise_time + stop_ns;
                $fwrite(log, "R %0d %0.0f\n", crossing, rise_time * 1000.0);
                $fflush(log);
            end
        end
    end
endmodule

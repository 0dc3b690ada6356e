// RGMII-ID PHY transmit side: records every frame that one output sends.

`timescale 1ns/1ps

module tb_phy_tx #(
    parameter PORT = 0
) (
    input            txc,
    input            tx_ctl,
    input      [3:0] txd,
    input            check_armed,
    output reg       active,
    output reg [31:0] frames
);
    reg [8*256-1:0] dir;
    reg [8*300-1:0] path;
    integer log, count, unknown_reports;
    reg [3:0] low_nibble, high_nibble;
    reg enable, error, in_frame, error_seen;
    real first_edge, last_edge;

    initial begin
        active = 1'b0;
        frames = 0;
        in_frame = 1'b0;
        error_seen = 1'b0;
        unknown_reports = 0;
        count = 0;
        if (!$value$plusargs("case_dir=%s", dir)) dir = ".";
        $sformat(path, "%0s/tx%0d.log", dir, PORT);
        log = $fopen(path, "w");
    end

    // The PHY adds 2 ns to TXC, so both nibbles are taken 2 ns after their edge.
    always @(posedge txc) begin
        #2.0;
        low_nibble = txd;
        enable = tx_ctl;
        if (check_armed && (^{txd, tx_ctl} === 1'bx) && unknown_reports < 8) begin
            $fwrite(log, "X %0.0f rgmii_tx%0d\n", $realtime * 1000.0, PORT);
            unknown_reports = unknown_reports + 1;
        end
        @(negedge txc);
        #2.0;
        high_nibble = txd;
        error = tx_ctl ^ enable;
        if (check_armed && (^{txd, tx_ctl} === 1'bx) && unknown_reports < 8) begin
            $fwrite(log, "X %0.0f rgmii_tx%0d\n", $realtime * 1000.0, PORT);
            unknown_reports = unknown_reports + 1;
        end

        if (enable === 1'b1) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                active = 1'b1;
                error_seen = 1'b0;
                count = 0;
                first_edge = $realtime - 6.0;
                $fwrite(log, "B %0.0f\n", first_edge * 1000.0);
            end
            if (error === 1'b1)
                error_seen = 1'b1;
            $fwrite(log, "%h%h ", high_nibble, low_nibble);
            count = count + 1;
            last_edge = $realtime - 6.0;
        end else if (in_frame) begin
            in_frame = 1'b0;
            active = 1'b0;
            frames = frames + 1;
            // End of the last byte, 8 ns after its rising edge
            $fwrite(log, "\nF %0.0f %0.0f %0d %0d\n", (last_edge + 8.0) * 1000.0, first_edge * 1000.0,
                    count, error_seen);
            $fflush(log);
        end else if (error === 1'b1 && check_armed && unknown_reports < 8) begin
            $fwrite(log, "X %0.0f carrier_extend%0d\n", $realtime * 1000.0, PORT);
            unknown_reports = unknown_reports + 1;
        end
    end
endmodule

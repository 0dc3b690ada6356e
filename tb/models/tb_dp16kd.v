// The memories of dp16kd_memories as RTL and as a synthesized netlist, run side by side.

`timescale 1ns/1ps

module tb_dp16kd;

    reg          clk_a = 1'b0;
    reg          clk_b = 1'b0;
    reg  [13:0]  address_a = 14'd0;
    reg  [13:0]  address_b = 14'd1;
    reg          write_a = 1'b0;
    reg          write_b = 1'b0;
    reg  [107:0] data_a = 108'd0;
    reg  [107:0] data_b = 108'd0;
    wire [279:0] q_rtl;
    wire [279:0] q_netlist;

    dp16kd_memories rtl (
        .clk_a(clk_a), .clk_b(clk_b), .address_a(address_a), .address_b(address_b),
        .write_a(write_a), .write_b(write_b), .data_a(data_a), .data_b(data_b), .q(q_rtl));

    dp16kd_memories_netlist netlist (
        .clk_a(clk_a), .clk_b(clk_b), .address_a(address_a), .address_b(address_b),
        .write_a(write_a), .write_b(write_b), .data_a(data_a), .data_b(data_b), .q(q_netlist));

    // Periods of 8 and 11 ns never put an edge of one clock on an input change of the other.
    always #4.0 clk_a = ~clk_a;
    always #5.5 clk_b = ~clk_b;

    // STIMULUS
    // Addresses stay in 64 words so that reads find written data. Port B never
    // shares port A's address, because the two-port tables leave that case open.
    reg [5:0] word;
    reg [5:0] offset;

    always @(negedge clk_a) begin
        word = $urandom % 64;
        offset = 6'd1 + $urandom % 63;
        address_a <= {8'd0, word};
        address_b <= {8'd0, word ^ offset};
        write_a <= ($urandom % 3) != 0;
        write_b <= ($urandom % 4) == 0;
        data_a <= {$urandom, $urandom, $urandom, $urandom};
        data_b <= {$urandom, $urandom, $urandom, $urandom};
    end

    // COMPARISON
    integer cycles = 0;
    integer mismatches = 0;
    integer nonzero = 0;

    task compare;
        begin
            cycles = cycles + 1;
            if (q_rtl != 280'd0)
                nonzero = nonzero + 1;
            if (q_rtl !== q_netlist) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("mismatch at %0t ns: rtl %h netlist %h", $time, q_rtl, q_netlist);
            end
        end
    endtask

    // The RTL's read registers start unknown, the block's at zero, so the
    // comparison starts once both clocks have run.
    always @(posedge clk_a) if ($time > 100) #1.0 compare;
    always @(posedge clk_b) if ($time > 100) #1.0 compare;

    initial begin
        #200000.0;
        $display("%0d comparisons, %0d with data, %0d mismatches", cycles, nonzero, mismatches);
        if (mismatches == 0 && nonzero > cycles / 2)
            $display("PASS dp16kd");
        else
            $display("FAIL dp16kd");
        $finish;
    end

endmodule

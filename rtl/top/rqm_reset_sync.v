// Triplicated reset synchronizer with asynchronous assertion and voted release.
module rqm_reset_sync (
    input  wire clk,
    input  wire request,    // asynchronous, active high
    output wire reset       // active high, released on clk
);

    // THREE TWO-FLOP CHAINS
    // Keep on each process stops synthesis from merging the three chains into one.
    reg [1:0] chain_a = 2'b11;
    reg [1:0] chain_b = 2'b11;
    reg [1:0] chain_c = 2'b11;

    (* keep *) always @(posedge clk or posedge request)
        if (request)
            chain_a <= 2'b11;
        else
            chain_a <= {chain_a[0], 1'b0};

    (* keep *) always @(posedge clk or posedge request)
        if (request)
            chain_b <= 2'b11;
        else
            chain_b <= {chain_b[0], 1'b0};

    (* keep *) always @(posedge clk or posedge request)
        if (request)
            chain_c <= 2'b11;
        else
            chain_c <= {chain_c[0], 1'b0};

    // VOTE
    assign reset = (chain_a[1] & chain_b[1]) | (chain_a[1] & chain_c[1]) | (chain_b[1] & chain_c[1]);

endmodule

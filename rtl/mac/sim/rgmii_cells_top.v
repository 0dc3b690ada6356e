// RGMII I/O cells of one port as placed in rqm_top, looped back for a packing check.
module rgmii_cells_top (
    input        rgmii_rxc,
    input        rgmii_rx_ctl,
    input  [3:0] rgmii_rxd,
    output       rgmii_txc,
    output       rgmii_tx_ctl,
    output [3:0] rgmii_txd
);

    // RECEIVE CELLS
    wire [4:0] pad_in = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : receive
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (.A(pad_in[k]), .Z(delayed[k]));

            IDDRX1F cell (.D(delayed[k]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[k]), .Q1(fall[k]));
        end
    endgenerate

    // LOOPBACK
    reg [4:0] rise_q;
    reg [4:0] fall_q;

    always @(posedge rgmii_rxc) begin
        rise_q <= rise;
        fall_q <= fall;
    end

    // TRANSMIT CELLS
    wire [4:0] pad_out;

    ODDRX1F clock_cell (.D0(1'b1), .D1(1'b0), .SCLK(rgmii_rxc), .RST(1'b0), .Q(rgmii_txc));

    generate
        for (k = 0; k < 5; k = k + 1) begin : transmit
            ODDRX1F cell (.D0(rise_q[k]), .D1(fall_q[k]), .SCLK(rgmii_rxc), .RST(1'b0), .Q(pad_out[k]));
        end
    endgenerate

    assign {rgmii_tx_ctl, rgmii_txd} = pad_out;

endmodule

// Units of the receive queue manager and the crossings between their clock domains.
`include "rqm_defs.vh"
module rqm_core (
    // CLOCKS AND RESETS
    input  wire         sys_clk,
    input  wire         sram_rd_clk,
    input  wire         qm_clk,
    input  wire [3:0]   rx_clk,
    input  wire         bx_clk,
    input  wire         sys_reset,
    input  wire         qm_reset,
    input  wire [3:0]   rx_reset,
    input  wire         bx_reset,
    input  wire [3:0]   rx_present,         // sys_clk
    input  wire         bx_present,         // qm_clk
    input  wire [1:0]   locked_qm,          // PLL A and PLL B lock, qm_clk
    output wire [3:0]   rx_link_up,         // rx_clk[p]

    // RGMII DDR BITS
    input  wire [15:0]  rxd_rise,
    input  wire [15:0]  rxd_fall,
    input  wire [3:0]   rx_ctl_rise,
    input  wire [3:0]   rx_ctl_fall,
    output wire [15:0]  txd_rise,
    output wire [15:0]  txd_fall,
    output wire [3:0]   tx_ctl_rise,
    output wire [3:0]   tx_ctl_fall,

    // PHY MANAGEMENT
    output wire         mdc,
    output wire         mdio_out,
    output wire         mdio_drive,
    input  wire         mdio_in,

    // SRAM I/O REGISTERS
    output wire [18:0]  sram_address,
    output wire         sram_select,
    output wire         sram_write,
    output wire [107:0] sram_write_word,
    output wire [2:0]   sram_drive,         // one per chip
    input  wire [107:0] sram_read_word,

    // TIMING
    input  wire         bx_accept,
    input  wire         bx_broadcast,
    output wire         throttle_level,

    // SPI
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         miso_value,
    output wire         miso_drive
);

    // SRAM REQUESTERS
    // Requesters 0 to 3 are the cell writers, 4 to 7 the egress readers. They
    // stay idle until the ingress and egress units land.
    wire [7:0]   sram_request = 8'd0;
    wire [7:0]   sram_request_write = 8'd0;
    wire [151:0] sram_request_address = 152'd0;
    wire [767:0] sram_request_data = 768'd0;
    wire [7:0]   sram_grant;
    wire [7:0]   sram_read_valid;
    wire [95:0]  sram_read_data;
    wire         sram_read_corrected;
    wire         sram_read_uncorrectable;
    wire         sram_upset_corrected;
    wire         sram_upset_uncorrectable;
    wire [18:0]  sram_upset_address;
    wire         sram_mismatch;
    wire         sram_select_n;
    wire         sram_write_n;
    wire         sram_load_n;               // the top holds ADV/LD low itself

    rqm_sram_controller #(.IO_REGISTERS(1)) sram_controller (
        .sys_clk             (sys_clk),
        .sram_rd_clk         (sram_rd_clk),
        .reset               (sys_reset),
        .request             (sram_request),
        .write               (sram_request_write),
        .address             (sram_request_address),
        .write_data          (sram_request_data),
        .grant               (sram_grant),
        .read_valid          (sram_read_valid),
        .read_data           (sram_read_data),
        .read_corrected      (sram_read_corrected),
        .read_uncorrectable  (sram_read_uncorrectable),
        .upset_corrected     (sram_upset_corrected),
        .upset_uncorrectable (sram_upset_uncorrectable),
        .upset_address       (sram_upset_address),
        .voter_mismatch      (sram_mismatch),
        .sram_addr_out       (sram_address),
        .sram_ce_n_out       (sram_select_n),
        .sram_we_n_out       (sram_write_n),
        .sram_adv_ld_n_out   (sram_load_n),
        .sram_dq_out         (sram_write_word),
        .sram_dq_oe          (sram_drive),
        .sram_dq_in          (sram_read_word)
    );

    assign sram_select = ~sram_select_n;
    assign sram_write  = ~sram_write_n;

    // RECEIVE AND TRANSMIT
    // Idle until the MACs land: TX_EN low, link reported up.
    assign rx_link_up  = 4'b1111;
    assign txd_rise    = 16'h0000;
    assign txd_fall    = 16'h0000;
    assign tx_ctl_rise = 4'b0000;
    assign tx_ctl_fall = 4'b0000;

    // THROTTLE
    // Asserted until the throttle unit drives it.
    assign throttle_level = 1'b1;

    // REGISTER BUS
    // Idle until the register unit lands.
    assign mdc        = 1'b0;
    assign mdio_out   = 1'b1;
    assign mdio_drive = 1'b0;
    assign miso_value = 1'b0;
    assign miso_drive = 1'b0;

    // NOT YET CONSUMED
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, qm_clk, rx_clk, bx_clk, qm_reset, rx_reset, bx_reset, rx_present, bx_present,
                    locked_qm, rxd_rise, rxd_fall, rx_ctl_rise, rx_ctl_fall, mdio_in, bx_accept,
                    bx_broadcast, spi_sclk, spi_cs_n, spi_mosi, sram_load_n, sram_grant,
                    sram_read_valid, sram_read_data, sram_read_corrected, sram_read_uncorrectable,
                    sram_upset_corrected, sram_upset_uncorrectable, sram_upset_address, sram_mismatch};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

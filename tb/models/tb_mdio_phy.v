// Management interface of the four PHYs: answers clause-22 reads and records writes.

`timescale 1ns/1ps

module tb_mdio_phy (
    input  mdc,
    inout  mdio,
    input  [31:0] log_handle
);
    reg        drive;
    reg        drive_value;
    reg [63:0] shift;
    reg [15:0] registers [0:127];          // {phy[1:0], register[4:0]}
    integer    ones, bit_count, index;
    reg [4:0]  phy, register;
    reg        reading, in_frame;
    reg [15:0] read_value;

    assign mdio = drive ? drive_value : 1'bz;

    // Reads return 0x1000 * PHY + register until written
    initial begin
        drive = 1'b0;
        drive_value = 1'b1;
        ones = 0;
        in_frame = 1'b0;
        bit_count = 0;
        for (index = 0; index < 128; index = index + 1)
            registers[index] = 16'h1000 * (index >> 5) + (index & 31);
    end

    always @(posedge mdc) begin
        if (!in_frame) begin
            // 32 ones of preamble, then the start bits 01
            if (mdio === 1'b1)
                ones = ones + 1;
            else if (mdio === 1'b0 && ones >= 32) begin
                in_frame = 1'b1;
                bit_count = 1;
                shift = 64'd0;
            end else
                ones = 0;
        end else begin
            shift = {shift[62:0], mdio === 1'b1};
            bit_count = bit_count + 1;
            if (bit_count == 14) begin
                // start bit 1, op, phy, register
                reading = shift[11:10] == 2'b10;
                phy = shift[9:5];
                register = shift[4:0];
                read_value = registers[{phy[1:0], register}];
            end
            if (bit_count == 32) begin
                if (!reading && phy < 4)
                    registers[{phy[1:0], register}] = shift[15:0];
                in_frame = 1'b0;
                ones = 0;
            end
        end
    end

    // The PHY drives the second turnaround bit and the data after the rising edge
    always @(posedge mdc) begin
        #10.0;
        if (in_frame && reading && phy < 4 && bit_count >= 15 && bit_count < 32) begin
            drive = 1'b1;
            drive_value = bit_count == 15 ? 1'b0 : read_value[31 - bit_count];
        end else begin
            drive = 1'b0;
        end
    end
endmodule

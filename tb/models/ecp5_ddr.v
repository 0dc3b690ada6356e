// Behavioural ECP5 DDR I/O registers for simulation.

`timescale 1ns/1ps

// Q0 carries the bit sampled on the rising edge and Q1 the bit sampled on
// the falling edge that follows it; both are presented on the next rising edge.
module IDDRX1F (
    input  D,
    input  SCLK,
    input  RST,
    output reg Q0,
    output reg Q1
);
    parameter GSR = "ENABLED";

    reg rise_sample;
    reg fall_sample;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
        rise_sample = 1'b0;
        fall_sample = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
            rise_sample <= D;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end
endmodule

// D0 and D1 are taken on the rising edge. D0 leaves during the high phase and
// D1 during the low phase of the following cycle.
module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
    parameter GSR = "ENABLED";

    reg first;
    reg second;
    reg second_late;

    initial begin
        first = 1'b0;
        second = 1'b0;
        second_late = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            second_late <= 1'b0;
        else
            second_late <= second;
    end

    assign Q = SCLK ? first : second_late;
endmodule

// Global clock buffer with enable
module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);
    assign CLKO = CLKI & CE;
endmodule

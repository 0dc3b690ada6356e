// Hsiao SEC-DED correction from a syndrome, shared by the decoder and the SRAM read pipeline.
module rqm_secded_correct #(
    parameter K = 14,
    parameter R = 6
) (
    input  [K-1:0] data,
    input  [R-1:0] syndrome,
    output [K-1:0] corrected,
    output         error_corrected,
    output         error_uncorrectable
);

    // COLUMN TABLE
    function [K*R-1:0] column_table;
        input integer columns;
        integer weight, value, ones, b, count;
        begin
            column_table = 0;
            count = 0;
            for (weight = 3; weight <= R; weight = weight + 2)
                for (value = 0; value < (1 << R); value = value + 1) begin
                    ones = 0;
                    for (b = 0; b < R; b = b + 1)
                        ones = ones + ((value >> b) & 1);
                    if (ones == weight && count < columns) begin
                        column_table[count*R +: R] = value[R-1:0];
                        count = count + 1;
                    end
                end
        end
    endfunction

    localparam [K*R-1:0] COLUMNS = column_table(K);

    // DATA BIT FLIPS
    wire [K-1:0] flip;

    genvar i;
    generate
        for (i = 0; i < K; i = i + 1) begin : data_bit
            assign flip[i] = (syndrome == COLUMNS[i*R +: R]);
        end
    endgenerate

    assign corrected = data ^ flip;

    // ERROR CLASS
    wire check_bit_error = (syndrome != 0) && ((syndrome & (syndrome - 1'b1)) == 0);

    assign error_corrected     = (|flip) | check_bit_error;
    assign error_uncorrectable = (syndrome != 0) & ~error_corrected;

endmodule

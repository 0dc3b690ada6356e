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
    // A table over all syndromes keeps the flags a function of R inputs rather
    // than an OR over K comparators, which is shorter after mapping.
    function [(1<<R)-1:0] correctable_table;
        input integer columns;
        integer n, j;
        begin
            correctable_table = 0;
            for (n = 0; n < columns; n = n + 1)
                correctable_table[COLUMNS[n*R +: R]] = 1'b1;
            for (j = 0; j < R; j = j + 1)
                correctable_table[1 << j] = 1'b1;
        end
    endfunction

    localparam [(1<<R)-1:0] CORRECTABLE = correctable_table(K);

    assign error_corrected     = CORRECTABLE[syndrome];
    assign error_uncorrectable = (syndrome != 0) & ~CORRECTABLE[syndrome];

endmodule

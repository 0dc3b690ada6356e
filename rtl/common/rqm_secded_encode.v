// Hsiao SEC-DED check bits for K data bits.
module rqm_secded_encode #(
    parameter K = 14,
    parameter R = 6
) (
    input  [K-1:0] data,
    output [R-1:0] check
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

    // CHECK BITS
    reg [R-1:0] parity;
    integer i;

    always @* begin
        parity = {R{1'b0}};
        for (i = 0; i < K; i = i + 1)
            parity = parity ^ ({R{data[i]}} & COLUMNS[i*R +: R]);
    end

    assign check = parity;

endmodule

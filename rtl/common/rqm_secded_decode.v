// Hsiao SEC-DED decoder, corrects one error and flags two.
module rqm_secded_decode #(
    parameter K = 14,
    parameter R = 6
) (
    input  [K-1:0] data,
    input  [R-1:0] check,
    output [K-1:0] corrected,
    output         error_corrected,
    output         error_uncorrectable
);

    wire [R-1:0] expected;

    rqm_secded_encode #(.K(K), .R(R)) encode (
        .data  (data),
        .check (expected)
    );

    rqm_secded_correct #(.K(K), .R(R)) correct (
        .data                (data),
        .syndrome            (check ^ expected),
        .corrected           (corrected),
        .error_corrected     (error_corrected),
        .error_uncorrectable (error_uncorrectable)
    );

endmodule

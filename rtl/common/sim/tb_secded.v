// Self-checking test of the Hsiao encoder and decoder against reference vectors.
`timescale 1ns / 1ps
module tb_secded;

    parameter K = 14;
    parameter R = 6;
    parameter COUNT = 16;
    parameter DOUBLES = 400;
    parameter VECTORS = "secded.hex";

    reg  [K+R-1:0] vectors [0:COUNT-1];
    reg  [K-1:0]   data;
    reg  [R-1:0]   check;
    reg  [K+R-1:0] word;
    wire [R-1:0]   encoded;
    wire [K-1:0]   corrected;
    wire           error_corrected;
    wire           error_uncorrectable;

    rqm_secded_encode #(.K(K), .R(R)) encode (
        .data  (data),
        .check (encoded)
    );

    rqm_secded_decode #(.K(K), .R(R)) decode (
        .data                (word[K-1:0]),
        .check               (word[K+R-1:K]),
        .corrected           (corrected),
        .error_corrected     (error_corrected),
        .error_uncorrectable (error_uncorrectable)
    );

    integer v, i, j, n, errors, checks, seed;

    // STIMULUS
    initial begin
        errors = 0;
        checks = 0;
        seed   = K * 1000 + R;
        for (v = 0; v < COUNT; v = v + 1)
            vectors[v] = {(K + R){1'bx}};
        $readmemh(VECTORS, vectors);

        for (v = 0; v < COUNT; v = v + 1) begin
            data  = vectors[v][K-1:0];
            check = vectors[v][K+R-1:K];
            if (^vectors[v] === 1'bx) begin
                $display("FAIL: vector %0d missing", v);
                errors = errors + 1;
            end

            // encode
            word = {check, data};
            #1;
            checks = checks + 1;
            if (encoded !== check) begin
                $display("FAIL: K=%0d R=%0d vector %0d check %h, expected %h", K, R, v, encoded, check);
                errors = errors + 1;
            end
            if (corrected !== data || error_corrected !== 1'b0 || error_uncorrectable !== 1'b0) begin
                $display("FAIL: K=%0d R=%0d vector %0d flagged without error", K, R, v);
                errors = errors + 1;
            end

            // every single error
            for (i = 0; i < K + R; i = i + 1) begin
                word = {check, data} ^ ({{(K + R - 1){1'b0}}, 1'b1} << i);
                #1;
                checks = checks + 1;
                if (corrected !== data || error_corrected !== 1'b1 || error_uncorrectable !== 1'b0) begin
                    $display("FAIL: K=%0d R=%0d vector %0d single error at bit %0d not corrected", K, R, v, i);
                    errors = errors + 1;
                end
            end

            // sample of double errors
            for (n = 0; n < DOUBLES / COUNT; n = n + 1) begin
                i = {$random(seed)} % (K + R);
                j = {$random(seed)} % (K + R - 1);
                if (j >= i)
                    j = j + 1;
                word = {check, data} ^ ({{(K + R - 1){1'b0}}, 1'b1} << i)
                                     ^ ({{(K + R - 1){1'b0}}, 1'b1} << j);
                #1;
                checks = checks + 1;
                if (error_corrected !== 1'b0 || error_uncorrectable !== 1'b1) begin
                    $display("FAIL: K=%0d R=%0d vector %0d double error at bits %0d and %0d not flagged", K, R, v, i, j);
                    errors = errors + 1;
                end
            end
        end

        if (errors == 0)
            $display("PASS: secded K=%0d R=%0d, %0d checks", K, R, checks);
        else
            $display("FAIL: secded K=%0d R=%0d, %0d errors in %0d checks", K, R, errors, checks);
        $finish;
    end

endmodule

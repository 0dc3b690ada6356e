// One byte of the Ethernet CRC-32, least significant bit first.
module rqm_mac_crc (
    input  [31:0] crc,
    input  [7:0]  data,
    output [31:0] next
);

    function [31:0] step;
        input [31:0] value;
        input [7:0]  byte_in;
        integer i;
        begin
            step = value;
            for (i = 0; i < 8; i = i + 1)
                step = (step >> 1) ^ ((step[0] ^ byte_in[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    assign next = step(crc, data);

endmodule

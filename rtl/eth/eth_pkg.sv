// Ethernet constants and CRC

package eth_pkg;

    // CRC register after a good frame and its FCS, before the final inversion
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    localparam logic [7:0] PREAMBLE = 8'h55;
    localparam logic [7:0] SFD = 8'hD5;

    // frame sizes with the FCS
    localparam int MIN_FRAME = 64;
    localparam int MAX_FRAME = 1522;

    // reflected CRC-32 over one byte, least significant bit first
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++)
            next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
        return next;
    endfunction

    function automatic logic [11:0] to_gray(input logic [11:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [11:0] from_gray(input logic [11:0] gray);
        logic [11:0] value;
        for (int i = 0; i < 12; i++)
            value[i] = ^(gray >> i);
        return value;
    endfunction

endpackage

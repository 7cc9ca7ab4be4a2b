// DAC channel serializer

module dac_serializer (
    input  logic        clk,
    input  logic        load,
    input  logic [15:0] code,
    input  logic        shift,
    output logic        sdi
);

    logic [15:0] word;

    always_ff @(posedge clk)
        if (load)
            word <= code;
        else if (shift)
            word <= {word[14:0], 1'b0};

    assign sdi = word[15];

endmodule

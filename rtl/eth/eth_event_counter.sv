// Event counter read on another clock

module eth_event_counter (
    input  logic        clk_source,
    input  logic        count_event,
    input  logic        clk_target,
    output logic [31:0] count
);

    // Counts since power-on with no reset. The Gray copy changes one bit per
    // event, so the target side always reads a value that was counted.
    logic [31:0] binary = '0;
    logic [31:0] gray = '0;
    (* async_reg = "true" *) logic [31:0] gray_meta = '0;
    (* async_reg = "true" *) logic [31:0] gray_sync = '0;

    always_ff @(posedge clk_source)
        if (count_event) begin
            binary <= binary + 32'd1;
            gray <= (binary + 32'd1) ^ ((binary + 32'd1) >> 1);
        end

    always_ff @(posedge clk_target) begin
        gray_meta <= gray;
        gray_sync <= gray_meta;
        for (int i = 0; i < 32; i++)
            count[i] <= ^(gray_sync >> i);
    end

endmodule

// Domain reset with crossing handshake

module domain_reset #(
    parameter int PARTNERS = 1,
    parameter int CLEAR_CYCLES = 8
) (
    input  logic                clk,
    input  logic                arst_request,
    input  logic [PARTNERS-1:0] partner_ack,
    output logic                rst = 1'b1,
    output logic                crossing_clear,
    output logic                in_reset = 1'b1
);

    logic rst_async;
    logic [PARTNERS-1:0] ack_sync;
    logic [$clog2(CLEAR_CYCLES+1)-1:0] clear_count;

    reset_sync u_request (.clk(clk), .arst(arst_request), .rst(rst_async));

    for (genvar p = 0; p < PARTNERS; p++) begin : g_ack
        sync_bit u_ack (.clk(clk), .in(partner_ack[p]), .out(ack_sync[p]));
    end

    // hold reset until every partner has closed its side
    always_ff @(posedge clk or posedge rst_async)
        if (rst_async) begin
            rst <= 1'b1;
            in_reset <= 1'b1;
            clear_count <= '0;
        end else if (in_reset) begin
            if (&ack_sync) begin
                if (clear_count == CLEAR_CYCLES[$bits(clear_count)-1:0]) begin
                    rst <= 1'b0;
                    in_reset <= 1'b0;
                end else begin
                    clear_count <= clear_count + 1'b1;
                end
            end
        end

    // Clear the own side of every crossing on the clock, and only once every partner has
    // closed, because a partner that still samples a toggle or pointer would see the clear
    // as a transfer.
    assign crossing_clear = in_reset && (&ack_sync);

endmodule

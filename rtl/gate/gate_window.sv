// Gate window counter

module gate_window #(
    parameter int TICKS = 150,
    parameter int FIRST_WINDOW = 113
) (
    input  logic clk,
    input  logic rst,
    input  logic step_marker,
    input  logic target_bank,

    output logic run,
    output logic start,
    output logic last,
    output logic complete,
    output logic bank
);

    logic marker_sync;
    logic marker_last;
    logic bank_sync;
    logic [7:0] tick;

    sync_bit u_marker (.clk(clk), .in(step_marker), .out(marker_sync));
    sync_bit u_bank (.clk(clk), .in(target_bank), .out(bank_sync));

    // The bank follows the core's target level while no window runs, so
    // after a reset the first window takes the bank the core asks for and
    // never the reset value.
    always_ff @(posedge clk) begin
        marker_last <= marker_sync;
        if (rst) begin
            run <= 1'b0;
            start <= 1'b0;
            last <= 1'b0;
            complete <= 1'b0;
            tick <= '0;
            bank <= bank_sync;
        end else if (!run) begin
            bank <= bank_sync;

            // open a shortened window on the first marker edge
            if (marker_sync != marker_last) begin
                run <= 1'b1;
                start <= 1'b1;
                last <= FIRST_WINDOW == 1;
                complete <= 1'b0;
                tick <= 8'(TICKS - FIRST_WINDOW);
            end
        end else begin
            start <= last;
            last <= !last && tick == 8'(TICKS - 2);
            if (last) begin
                tick <= '0;
                bank <= bank_sync;
                complete <= 1'b1;
            end else begin
                tick <= tick + 8'd1;
            end
        end
    end

endmodule

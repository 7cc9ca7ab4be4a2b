// Encoder lines on the gate clock

module encoder_lines (
    input  logic             clk_gate,
    input  logic             rst_gate,
    input  logic             gate_clear,

    input  logic [1:0][47:0] link_word,
    input  logic             link_select,

    output logic             enc_a,
    output logic             enc_b,
    output logic             enc_z
);

    logic select_sync;
    /* verilator lint_off PROCASSINIT */
    logic select_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [15:0] lines;
    logic signed [31:0] rate;
    logic [31:0] fraction;
    logic [17:0] position;
    logic [17:0] last;
    logic restart;
    logic resize;
    logic fold;
    logic up;
    logic down;
    logic signed [33:0] sum;
    logic [47:0] word;

    sync_bit u_select (.clk(clk_gate), .in(link_select), .out(select_sync));

    assign word = link_word[select_sync];

    // The word behind a new select was written a core cycle before the
    // select flipped and stays put for a whole step, so it is taken as is.
    always_ff @(posedge clk_gate) begin
        select_seen <= select_sync;
        if (rst_gate || gate_clear) begin
            lines <= '0;
            rate <= '0;
            last <= '0;
            restart <= 1'b1;
            resize <= 1'b0;
        end else if (select_sync != select_seen) begin
            lines <= word[47:32];
            rate <= word[31:0];
            last <= {word[47:32] - 1'b1, 2'b11};
            restart <= word[47:32] == 16'd0;
            resize <= word[47:32] != lines;
        end else begin
            restart <= lines == 16'd0;
            resize <= 1'b0;
        end
    end

    // compare with the new revolution a cycle after it arrives
    always_ff @(posedge clk_gate)
        fold <= resize && position > last;

    // integrate the angle in quarter lines and 32 fraction bits
    assign sum = $signed({2'b00, fraction}) + 34'(rate);

    always_ff @(posedge clk_gate)
        if (restart) begin
            fraction <= '0;
            up <= 1'b0;
            down <= 1'b0;
        end else begin
            fraction <= sum[31:0];
            up <= sum[32] && !sum[33];
            down <= sum[33];
        end

    // Start half a line past the index, where A and B are low like the
    // lines in reset, so that leaving reset is never a double step. A new
    // count of lines keeps the quarter and moves the angle into the first
    // line if it lies beyond the new revolution. A move in that cycle is
    // lost.
    always_ff @(posedge clk_gate)
        if (restart)
            position <= 18'd2;
        else if (fold)
            position <= {16'd0, position[1:0]};
        else if (up)
            position <= position == last ? 18'd0 : position + 1'b1;
        else if (down)
            position <= position == 18'd0 ? last : position - 1'b1;

    // quarter 0 is A and B high, and Z marks quarter 0 of line 0
    always_ff @(posedge clk_gate)
        if (restart) begin
            enc_a <= 1'b0;
            enc_b <= 1'b0;
            enc_z <= 1'b0;
        end else begin
            enc_a <= position[1:0] == 2'd0 || position[1:0] == 2'd3;
            enc_b <= position[1:0] == 2'd0 || position[1:0] == 2'd1;
            enc_z <= position == 18'd0;
        end

endmodule

// Pattern tick counting

module gate_tally #(
    parameter int CLOSE_CYCLES = 21
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               run,
    input  logic               start,
    input  logic               last,
    input  logic               complete,
    input  logic [15:0][3:0]   pattern,

    output logic               copy_start,
    output logic               lane_write,
    output logic [15:0][3:0]   lane_group,
    output logic [15:0][7:0]   lane_count,
    output logic               closed
);

    logic half;
    logic [15:0][3:0] current;
    logic [15:0][7:0] length;
    logic closing;
    logic closed_complete;

    logic [15:0] flush;
    logic [15:0][3:0] flush_pattern;
    logic [15:0][7:0] flush_length;
    logic flush_half;

    logic [15:0] add;
    logic [15:0][3:0] add_pattern;
    logic [15:0][7:0] add_length;
    logic [15:0][7:0] add_base;
    logic add_half;

    logic [1:0] launch;
    logic launch_copy;
    logic copy_lanes;
    logic copying;
    logic copy_half;
    logic [1:0] copy_select;
    logic [3:0] copy_step;
    logic [15:0][3:0] copy_address;
    logic [1:0][15:0][7:0] read_data;
    logic [15:0][7:0] copy_data;
    logic copy_data_valid;
    logic [3:0] copy_data_step;
    logic [15:0][7:0] rotated;
    logic rotated_valid;
    logic [3:0] rotated_step;
    logic [4:0] close_count;

    // count run lengths per group
    always_ff @(posedge clk)
        if (rst) begin
            half <= 1'b0;
            closing <= 1'b0;
            closed_complete <= 1'b0;
            flush <= '0;
        end else begin
            closing <= run && last;
            if (run && last)
                closed_complete <= complete;
            if (run && start)
                half <= !half;

            for (int g = 0; g < 16; g++)
                flush[g] <= closing || (run && !start && pattern[g] != current[g]);
        end

    // The runs need no reset, because every window starts them afresh, and
    // leaving it out keeps the reset off 192 flip-flops spread over the unit.
    always_ff @(posedge clk)
        for (int g = 0; g < 16; g++)
            if (run) begin
                if (start || pattern[g] != current[g]) begin
                    current[g] <= pattern[g];
                    length[g] <= 8'd1;
                end else begin
                    length[g] <= length[g] + 8'd1;
                end
            end

    // Capture the run that ends. The last run of a window is flushed in the
    // first cycle of the next one, into the half it was counted for.
    always_ff @(posedge clk) begin
        flush_pattern <= current;
        flush_length <= length;
        flush_half <= half;
    end

    // Read, then add and write a cycle later. Two flushes of one pattern
    // of a group are always at least two cycles apart, because another
    // run lies between them, so the read never misses a pending write.
    always_ff @(posedge clk) begin
        add <= rst ? '0 : flush;
        add_pattern <= flush_pattern;
        add_length <= flush_length;
        add_half <= flush_half;
        add_base <= read_data[flush_half];
    end

    // keep count memories, one per group and half
    for (genvar g = 0; g < 16; g++) begin : g_group
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic [7:0] count_memory [16];
            logic [3:0] read_address;
            logic adding;

            assign read_address = copy_select[h] ? copy_address[g] : flush_pattern[g];
            assign read_data[h][g] = count_memory[read_address];
            assign adding = add[g] && add_half == 1'(h);

            always_ff @(posedge clk)
                if (adding)
                    count_memory[add_pattern[g]] <= add_base[g] + add_length[g];
                else if (copy_select[h])
                    count_memory[copy_address[g]] <= 8'd0;
        end
    end

    // A copy starts at every window start, on the half that does not count
    // next, and writes each entry it reads back as zero. It follows a closed
    // complete window into the frame buffer and otherwise only clears, which
    // also scrubs the spare half after a reset.
    assign copy_start = run && start && closing && closed_complete;

    always_ff @(posedge clk)
        if (rst) begin
            launch <= '0;
            launch_copy <= 1'b0;
            copy_lanes <= 1'b0;
            copying <= 1'b0;
            copy_select <= '0;
            copy_half <= 1'b0;
            copy_step <= '0;
        end else begin
            launch <= {launch[0], run && start};
            if (run && start) begin
                copy_half <= half;
                launch_copy <= closing && closed_complete;
            end
            if (launch[1]) begin
                copying <= 1'b1;
                copy_select <= {copy_half, !copy_half};
                copy_lanes <= launch_copy;
                copy_step <= '0;
            end else if (copying) begin
                copying <= copy_step != 4'd15;
                copy_select <= copy_step != 4'd15 ? copy_select : 2'b00;
                copy_step <= copy_step + 4'd1;
            end
        end

    // Each group keeps its own copy address, pattern g + step, to keep the
    // step counter off the memory address path.
    always_ff @(posedge clk)
        for (int g = 0; g < 16; g++)
            copy_address[g] <= launch[1] ? 4'(g) : copy_address[g] + 4'd1;

    // read the diagonal, pattern g + step of group g
    always_ff @(posedge clk) begin
        copy_data_valid <= copying && copy_lanes && !rst;
        copy_data_step <= copy_step;
        copy_data <= read_data[copy_half];
    end

    // rotate the diagonal onto the pattern lanes
    always_ff @(posedge clk) begin
        rotated_valid <= copy_data_valid && !rst;
        rotated_step <= copy_data_step;
        for (int p = 0; p < 16; p++)
            rotated[p] <= copy_data[4'(p) - {2'b00, copy_data_step[1:0]}];
    end

    always_ff @(posedge clk) begin
        lane_write <= rotated_valid && !rst;
        for (int p = 0; p < 16; p++) begin
            lane_count[p] <= rotated[4'(p) - {rotated_step[3:2], 2'b00}];
            lane_group[p] <= 4'(p) - rotated_step;
        end
    end

    // signal the close at a fixed time after the window, copied or not
    always_ff @(posedge clk)
        if (rst) begin
            close_count <= '0;
            closed <= 1'b0;
        end else begin
            closed <= close_count == 5'(CLOSE_CYCLES - 1);
            if (closing)
                close_count <= 5'd1;
            else if (close_count != 5'd0)
                close_count <= close_count == 5'(CLOSE_CYCLES - 1) ? 5'd0 : close_count + 5'd1;
        end

endmodule

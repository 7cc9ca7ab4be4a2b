// Frame buffer and frame crossing

module gate_frame (
    input  logic              clk_gate,
    input  logic              rst_gate,
    input  logic              gate_clear,
    input  logic              copy_start,
    input  logic              lane_write,
    input  logic [15:0][3:0]  lane_group,
    input  logic [15:0][7:0]  lane_count,
    input  logic              closed,
    input  logic              closed_complete,
    input  logic              closed_bank,
    input  logic [15:0]       closed_shoot,

    input  logic              clk_core,
    input  logic              rst_core,
    input  logic              core_clear,
    output logic              frame_valid,
    output logic              frame_complete,
    output logic              frame_bank,
    output logic [15:0]       frame_shoot_through,
    input  logic [3:0]        frame_group_a,
    output logic [127:0]      frame_counts_a,
    input  logic [3:0]        frame_group_b,
    output logic [127:0]      frame_counts_b
);

    // toggles and the read half are off every reset, FPGA initial values
    /* verilator lint_off PROCASSINIT */
    logic read_half = 1'b0;
    logic frame_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic read_half_sync;
    logic write_half;
    logic [18:0] header;
    logic launch;
    logic toggle_sync;
    logic frame_seen;
    logic arrived;
    logic have_frame;
    logic [15:0][7:0] counts_a;
    logic [15:0][7:0] counts_b;

    sync_bit u_read_half (.clk(clk_gate), .in(read_half), .out(read_half_sync));
    sync_bit u_toggle (.clk(clk_core), .in(frame_toggle), .out(toggle_sync));

    // The copy goes to the half that the core does not read. The core's
    // half only moves when a frame arrives, long before the next copy.
    always_ff @(posedge clk_gate)
        if (copy_start)
            write_half <= !read_half_sync;

    // store the ping-pong buffer, a memory per lane and port
    for (genvar p = 0; p < 16; p++) begin : g_lane
        logic [7:0] lane_a [32];
        logic [7:0] lane_b [32];

        always_ff @(posedge clk_gate)
            if (lane_write) begin
                lane_a[{write_half, lane_group[p]}] <= lane_count[p];
                lane_b[{write_half, lane_group[p]}] <= lane_count[p];
            end

        assign counts_a[p] = lane_a[{read_half, frame_group_a}];
        assign counts_b[p] = lane_b[{read_half, frame_group_b}];
    end

    // Load the header, then flip the toggle a cycle later from a flag that
    // the reset clears at once, as in gate_link. Clear the shoot-through
    // groups of an incomplete frame, whose counts the core never uses, so
    // that a short is only counted in a step that models it.
    always_ff @(posedge clk_gate)
        if (closed)
            header <= {closed_complete, closed_bank, closed_complete ? closed_shoot : 16'd0, write_half};

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk_gate or posedge rst_gate)
        if (rst_gate)
            launch <= 1'b0;
        else
            launch <= closed && !gate_clear;
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk_gate)
        if (launch)
            frame_toggle <= !frame_toggle;

    // take the frame in the core domain, absorb the toggle while closed
    assign arrived = !core_clear && toggle_sync != frame_seen;

    always_ff @(posedge clk_core) begin
        frame_seen <= toggle_sync;
        if (arrived && header[18])
            read_half <= header[0];
    end

    always_ff @(posedge clk_core)
        if (rst_core) begin
            frame_valid <= 1'b0;
            frame_complete <= 1'b0;
            frame_bank <= 1'b0;
            frame_shoot_through <= '0;
            have_frame <= 1'b0;
        end else begin
            frame_valid <= arrived;
            if (arrived) begin
                frame_complete <= header[18];
                frame_bank <= header[17];
                frame_shoot_through <= header[16:1];
                if (header[18])
                    have_frame <= 1'b1;
            end
        end

    // read the ports, zero until the first complete frame
    always_ff @(posedge clk_core) begin
        frame_counts_a <= have_frame ? counts_a : '0;
        frame_counts_b <= have_frame ? counts_b : '0;
    end

endmodule

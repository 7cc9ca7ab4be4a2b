// Step scheduler

module step_scheduler (
    input  logic        clk,
    input  logic        rst,

    input  logic        frame_valid,
    input  logic        frame_complete,
    input  logic        frame_bank,
    input  logic [15:0] frame_shoot_through,

    input  logic        active_bank,
    input  logic        commit_pending,
    input  logic        pending_bank,
    output logic        commit_taken,

    input  logic        clear_states,
    input  logic        clear_counters,

    output logic        step_start,
    output logic        step_bank,
    output logic        step_clear,
    output logic        step_marker,
    input  logic        step_done_a,
    input  logic        step_done_b,
    output logic        outputs_done,
    input  logic        dac_load,

    output logic        missing_frame,
    output logic        overrun,
    output logic [63:0] step_count,
    output logic [31:0] overrun_count,
    output logic [31:0] missing_frame_count,
    output logic [31:0] shoot_through_count,
    output logic [31:0] latency_max,
    output logic        timed_by_frames,
    output logic        fallback
);

    localparam int EARLIEST = 89;
    localparam int LATEST = 92;
    localparam int PERIOD = 90;
    localparam int DONE_BY = 88;

    logic [6:0] cycle;
    logic running;
    logic frame_held;
    logic held_bank;
    logic [15:0] held_stamp;
    logic frame_now;
    logic frame_ready;
    logic tag;
    logic go_frame;
    logic go_fallback;
    logic can_start;
    logic fallback_due;
    logic done_a_seen;
    logic done_b_seen;
    logic done_a;
    logic done_b;
    logic outputs_sent;
    logic [15:0] now;
    logic [15:0] step_stamp;
    logic step_timed;
    logic [15:0] load_stamp;
    logic load_timed;
    logic [15:0] latency;

    // start decision
    // The start is combinational on frame_valid so that the cycle in which a
    // frame arrives at or after cycle 89 is cycle 0 of the next step. The
    // cycle thresholds are registered to keep the path to one LUT level.
    assign frame_now = frame_valid && frame_complete;
    assign frame_ready = frame_now || frame_held;
    assign tag = frame_now ? frame_bank : held_bank;
    assign go_frame = frame_ready && (can_start || !running);
    assign go_fallback = !frame_ready && fallback_due;
    assign step_start = go_frame || go_fallback;

    assign commit_taken = go_frame && commit_pending && (tag == pending_bank);
    assign step_bank = commit_taken ? pending_bank : active_bank;

    // cycle count and registered thresholds
    always_ff @(posedge clk) begin
        logic [6:0] next_cycle;

        next_cycle = step_start ? 7'd1 : (cycle == 7'd127 ? cycle : cycle + 7'd1);
        if (rst) begin
            cycle <= '0;
            can_start <= 1'b0;
            fallback_due <= 1'b0;
        end else begin
            cycle <= next_cycle;
            can_start <= next_cycle >= 7'(EARLIEST);
            fallback_due <= fallback ? next_cycle >= 7'(PERIOD) : next_cycle >= 7'(LATEST);
        end
    end

    // held frame and mode
    always_ff @(posedge clk)
        if (rst) begin
            running <= 1'b0;
            frame_held <= 1'b0;
            held_bank <= 1'b0;
            held_stamp <= '0;
            timed_by_frames <= 1'b0;
            fallback <= 1'b0;
            step_marker <= 1'b0;
            step_clear <= 1'b0;
        end else begin
            if (step_start) begin
                running <= 1'b1;
                step_marker <= !step_marker;
                timed_by_frames <= go_frame;
                fallback <= go_fallback;
            end

            if (go_frame)
                frame_held <= 1'b0;
            else if (frame_now) begin
                frame_held <= 1'b1;
                held_bank <= frame_bank;
                held_stamp <= now;
            end

            if (clear_states)
                step_clear <= 1'b1;
            else if (step_start)
                step_clear <= 1'b0;
        end

    // partition completion
    assign done_a = done_a_seen || step_done_a;
    assign done_b = done_b_seen || step_done_b;
    assign outputs_done = running && done_a && done_b && !outputs_sent;

    always_ff @(posedge clk)
        if (rst || step_start) begin
            done_a_seen <= 1'b0;
            done_b_seen <= 1'b0;
            outputs_sent <= 1'b0;
        end else begin
            done_a_seen <= done_a;
            done_b_seen <= done_b;
            if (outputs_done)
                outputs_sent <= 1'b1;
        end

    assign overrun = running && !step_start && cycle == 7'(DONE_BY) && !(done_a && done_b);
    assign missing_frame = go_fallback;

    // frame to DAC load time
    // Each step carries the arrival time of its frame to the moment its
    // outputs are done, because the DAC load of a step comes after the next
    // step has already started.
    always_ff @(posedge clk)
        if (rst) begin
            now <= '0;
            step_stamp <= '0;
            step_timed <= 1'b0;
            load_stamp <= '0;
            load_timed <= 1'b0;
        end else begin
            now <= now + 16'd1;
            if (step_start) begin
                step_stamp <= frame_now ? now : held_stamp;
                step_timed <= go_frame;
            end
            if (outputs_done) begin
                load_stamp <= step_stamp;
                load_timed <= step_timed;
            end else if (dac_load) begin
                load_timed <= 1'b0;
            end
        end

    assign latency = now - load_stamp;

    // counters
    always_ff @(posedge clk)
        if (rst) begin
            step_count <= '0;
            overrun_count <= '0;
            missing_frame_count <= '0;
            shoot_through_count <= '0;
            latency_max <= '0;
        end else begin
            if (step_start)
                step_count <= step_count + 64'd1;

            if (clear_counters) begin
                overrun_count <= '0;
                missing_frame_count <= '0;
                shoot_through_count <= '0;
                latency_max <= '0;
            end else begin
                if (overrun)
                    overrun_count <= overrun_count + 32'd1;
                if (missing_frame)
                    missing_frame_count <= missing_frame_count + 32'd1;
                if (frame_valid && |frame_shoot_through)
                    shoot_through_count <= shoot_through_count + 32'd1;
                if (dac_load && load_timed && 32'(latency) > latency_max)
                    latency_max <= 32'(latency);
            end
        end

endmodule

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
    output logic        step_start_a,
    output logic        step_start_b,
    output logic        step_start_machine,
    output logic        step_start_encoder,
    output logic        step_bank_a,
    output logic        step_bank_b,
    output logic        step_bank_machine,
    output logic        step_clear_a,
    output logic        step_clear_b,
    output logic        step_marker,
    input  logic        step_done_a,
    input  logic        step_done_b,
    output logic        outputs_done,
    output logic        outputs_done_analog,
    output logic        outputs_done_capture,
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
    localparam int DONE_BY = 89;

    logic [6:0] cycle;
    logic start;
    logic bank;
    logic commit_now;
    logic clear_held;
    logic done_late;
    logic outputs_ready;
    logic running;
    logic frame_held;
    logic held_bank;
    logic [15:0] held_stamp;
    logic frame_now;
    logic frame_ready;
    logic go_frame;
    logic go_fallback;
    logic can_go;
    logic fallback_due;
    logic start_held;
    logic commit_frame;
    logic commit_held;
    logic bank_frame;
    logic bank_held;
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
    // The decision is combinational on frame_valid, so a frame that arrives at
    // or after cycle 89 is decided in its own cycle. Each outcome is formed
    // once with a frame in this cycle and once without, to keep frame_valid
    // near the end of the logic, and the cycle thresholds are registered.
    assign frame_now = frame_valid && frame_complete;
    assign frame_ready = frame_now || frame_held;
    assign go_frame = frame_ready && can_go;
    assign go_fallback = !frame_ready && fallback_due;

    assign start_held = frame_held ? can_go : fallback_due;
    assign start = frame_now ? can_go : start_held;

    assign commit_frame = can_go && commit_pending && (frame_bank == pending_bank);
    assign commit_held = frame_held && can_go && commit_pending && (held_bank == pending_bank);
    assign commit_now = frame_now ? commit_frame : commit_held;

    assign bank_frame = commit_frame ? pending_bank : active_bank;
    assign bank_held = commit_held ? pending_bank : active_bank;
    assign bank = frame_now ? bank_frame : bank_held;

    // register the start and its controls
    // Each unit gets its own copy one cycle after the decision, so that no unit
    // sees logic from frame_valid and each copy can sit next to its unit. The
    // keep attribute stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk)
        if (rst) begin
            step_start <= 1'b0;
            step_start_a <= 1'b0;
            step_start_b <= 1'b0;
            step_start_machine <= 1'b0;
            step_start_encoder <= 1'b0;
            step_bank_a <= 1'b0;
            step_bank_b <= 1'b0;
            step_bank_machine <= 1'b0;
            step_clear_a <= 1'b0;
            step_clear_b <= 1'b0;
            commit_taken <= 1'b0;
            missing_frame <= 1'b0;
        end else begin
            step_start <= start;
            step_start_a <= start;
            step_start_b <= start;
            step_start_machine <= start;
            step_start_encoder <= start;
            step_bank_a <= bank;
            step_bank_b <= bank;
            step_bank_machine <= bank;
            step_clear_a <= clear_held;
            step_clear_b <= clear_held;
            commit_taken <= commit_now;
            missing_frame <= go_fallback;
        end

    // cycle count and registered thresholds
    always_ff @(posedge clk) begin
        logic [6:0] next_cycle;

        next_cycle = start ? 7'd1 : (cycle == 7'd127 ? cycle : cycle + 7'd1);
        if (rst) begin
            cycle <= '0;
            can_go <= 1'b1;
            fallback_due <= 1'b0;
        end else begin
            cycle <= next_cycle;
            can_go <= next_cycle >= 7'(EARLIEST) || !(running || start);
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
            clear_held <= 1'b0;
        end else begin
            if (start) begin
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
                clear_held <= 1'b1;
            else if (start)
                clear_held <= 1'b0;
        end

    // partition completion
    // The partitions count their cycles from the registered start, so their
    // step_done at cycle 88 arrives at cycle 89 here, and a start decided in
    // that same cycle must not hide a late partition.
    assign done_a = done_a_seen || step_done_a;
    assign done_b = done_b_seen || step_done_b;
    assign outputs_ready = running && done_a && done_b && !outputs_sent;
    assign done_late = running && cycle == 7'(DONE_BY) && !(done_a && done_b);

    always_ff @(posedge clk)
        if (rst || start) begin
            done_a_seen <= 1'b0;
            done_b_seen <= 1'b0;
            outputs_sent <= 1'b0;
        end else begin
            done_a_seen <= done_a;
            done_b_seen <= done_b;
            if (outputs_ready)
                outputs_sent <= 1'b1;
        end

    // register the completion once per receiving unit
    (* keep *)
    always_ff @(posedge clk)
        if (rst) begin
            outputs_done <= 1'b0;
            outputs_done_analog <= 1'b0;
            outputs_done_capture <= 1'b0;
            overrun <= 1'b0;
        end else begin
            outputs_done <= outputs_ready;
            outputs_done_analog <= outputs_ready;
            outputs_done_capture <= outputs_ready;
            overrun <= done_late;
        end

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
            if (start) begin
                step_stamp <= frame_now ? now : held_stamp;
                step_timed <= go_frame;
            end
            if (outputs_ready) begin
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
                if (done_late)
                    overrun_count <= overrun_count + 32'd1;
                if (go_fallback)
                    missing_frame_count <= missing_frame_count + 32'd1;
                if (frame_valid && |frame_shoot_through)
                    shoot_through_count <= shoot_through_count + 32'd1;
                if (dac_load && load_timed && 32'(latency) > latency_max)
                    latency_max <= 32'(latency);
            end
        end

endmodule

// Step scheduler testbench

`timescale 1ns / 1ps

module step_scheduler_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic frame_valid = 1'b0;
    logic frame_complete = 1'b0;
    logic frame_bank = 1'b0;
    logic [15:0] frame_shoot_through = '0;
    logic active_bank = 1'b0;
    logic commit_pending = 1'b0;
    logic pending_bank = 1'b0;
    logic commit_taken;
    logic clear_states = 1'b0;
    logic clear_counters = 1'b0;
    logic step_start;
    logic step_start_a;
    logic step_start_b;
    logic step_start_machine;
    logic step_start_encoder;
    logic step_bank_a;
    logic step_bank_b;
    logic step_bank_machine;
    logic step_clear_a;
    logic step_clear_b;
    logic step_marker;
    logic step_done_a = 1'b0;
    logic step_done_b = 1'b0;
    logic outputs_done;
    logic outputs_done_analog;
    logic outputs_done_capture;
    logic dac_load = 1'b0;
    logic missing_frame;
    logic overrun;
    logic [63:0] step_count;
    logic [31:0] overrun_count;
    logic [31:0] missing_frame_count;
    logic [31:0] shoot_through_count;
    logic [31:0] latency_max;
    logic timed_by_frames;
    logic fallback;

    step_scheduler dut (.*);

    always #5.555 clk = !clk;

    int errors = 0;
    int cycle = 0;
    int step_cycle = 0;
    int starts = 0;
    int outputs_seen = 0;
    int last_start = 0;
    int last_length = 0;
    int late_done = 0;
    int load_at = -1;
    int frame_arrival = 0;
    int step_arrival = 0;
    int outputs_arrival = 0;
    int expected_latency_max = 0;
    bit step_from_frame = 1'b0;
    bit outputs_from_frame = 1'b0;
    bit marker_before = 1'b0;
    bit held = 1'b0;
    bit frame_before = 1'b0;
    bit held_before = 1'b0;
    int outputs_in_step = 0;
    int counted = 0;
    int missing_pulses = 0;
    int overrun_pulses = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("  FAIL at cycle %0d: %s", cycle, message);
        end
    endtask

    // one clock cycle: sample at the edge, then drive the models for the next cycle
    // Cycle numbers are those of the units, which count from the registered
    // step_start, so a start is decided in the cycle before it is seen.
    task automatic tick();
        @(posedge clk);
        check({step_start_a, step_start_b, step_start_machine, step_start_encoder} == {4{step_start}},
              "every copy of step_start equals the scheduler's own");
        check({step_bank_a, step_bank_b} == {2{step_bank_machine}} && step_clear_a == step_clear_b,
              "the copies of step_bank and of step_clear are equal");
        check({outputs_done_analog, outputs_done_capture} == {2{outputs_done}},
              "the copies of outputs_done are equal");
        // A step of 89 cycles sees its outputs_done with the next step_start.
        if (outputs_done) begin
            check(outputs_in_step == 0 && step_cycle == 89,
                  $sformatf("outputs_done once, at cycle 89, seen at %0d", step_cycle));
            outputs_in_step++;
            outputs_seen++;
            load_at = cycle + 12;
            outputs_from_frame = step_from_frame;
            outputs_arrival = step_arrival;
        end

        if (step_start) begin
            check(step_marker != marker_before, "step_marker has toggled when step_start is seen");
            check(step_count == 64'(counted), "step_count counts a start at the end of the cycle that shows it");
            starts++;
            counted++;
            last_length = cycle - last_start;
            last_start = cycle;
            step_from_frame = frame_before || held_before;
            step_arrival = frame_arrival;
            held = 1'b0;
            outputs_in_step = 0;
        end
        marker_before = step_marker;
        if (rst)
            counted = 0;

        // note the frame of this cycle for the decision that it may cause
        held_before = held;
        frame_before = frame_valid && frame_complete;
        if (frame_before) begin
            held = 1'b1;
            frame_arrival = cycle;
        end

        if (missing_frame)
            missing_pulses++;
        if (overrun)
            overrun_pulses++;
        if (dac_load && outputs_from_frame && cycle - outputs_arrival > expected_latency_max)
            expected_latency_max = cycle - outputs_arrival;
        if (commit_taken) begin
            active_bank = pending_bank;
            commit_pending = 1'b0;
        end
        step_cycle = step_start ? 1 : step_cycle + 1;
        cycle++;
        #1;
        step_done_a = step_cycle == 88 + late_done;
        step_done_b = step_cycle == 88;
        dac_load = cycle == load_at;
    endtask

    task automatic run_to(input int target);
        while (step_cycle != target)
            tick();
    endtask

    task automatic frame(input bit complete, input bit bank, input logic [15:0] shoot);
        frame_valid = 1'b1;
        frame_complete = complete;
        frame_bank = bank;
        frame_shoot_through = shoot;
        tick();
        frame_valid = 1'b0;
        frame_complete = 1'b0;
        frame_shoot_through = '0;

        // The fields mean nothing without frame_valid, so a held frame must not use them.
        frame_bank = !bank;
    endtask

    initial begin
        int missing_before;
        int starts_before;

        $display("step_scheduler_tb: reset");
        repeat (4) tick();
        rst = 1'b0;
        cycle = 0;
        last_start = 0;
        step_cycle = 0;

        $display("step_scheduler_tb: first step decided by the fallback timebase at cycle 92, seen at 93");
        while (starts == 0 && cycle < 200)
            tick();
        check(last_start == 93, $sformatf("first start seen at cycle %0d, expected 93", last_start));
        check(missing_frame_count == 1, "first fallback start counts one missing frame");
        check(fallback && !timed_by_frames, "STATUS shows the fallback timebase");

        $display("step_scheduler_tb: fallback steps every 90 cycles");
        repeat (3) begin
            starts_before = starts;
            while (starts == starts_before)
                tick();
            check(last_length == 90, $sformatf("fallback step length %0d, expected 90", last_length));
        end
        check(missing_frame_count == 4, $sformatf("missing frames %0d, expected 4", missing_frame_count));

        $display("step_scheduler_tb: frames return at cycle 88 and 89");
        run_to(88);
        frame(1'b1, 1'b0, '0);
        tick();
        check(last_length == 89 && last_start == frame_arrival + 1, "frame at cycle 88 starts the step in the next cycle");
        check(timed_by_frames && !fallback, "STATUS shows steps timed by frames");
        run_to(89);
        frame(1'b1, 1'b0, '0);
        tick();
        check(last_length == 90 && last_start == frame_arrival + 1,
              $sformatf("frame at cycle 89 gives a 90-cycle step, got %0d", last_length));
        run_to(90);
        frame(1'b1, 1'b0, '0);
        tick();
        check(last_length == 91 && last_start == frame_arrival + 1,
              $sformatf("frame at cycle 90 gives a 91-cycle step, got %0d", last_length));
        check(missing_frame_count == 4, "no missing frame while frames come");

        $display("step_scheduler_tb: early frame is held until cycle 89");
        run_to(40);
        frame(1'b1, 1'b0, '0);
        run_to(89);
        starts_before = starts;
        tick();
        check(starts == starts_before + 1 && last_length == 89, $sformatf("held frame starts at cycle 89, step length %0d", last_length));

        $display("step_scheduler_tb: incomplete frame is never used");
        missing_before = missing_frame_count;
        run_to(88);
        frame(1'b0, 1'b0, 16'h0001);
        starts_before = starts;
        while (starts == starts_before)
            tick();
        check(last_length == 92, $sformatf("no complete frame: fallback at cycle 92, got %0d", last_length));
        check(missing_frame_count == missing_before + 1, "fallback start counts a missing frame");

        $display("step_scheduler_tb: in fallback mode a frame at cycle 88 wins over the timebase");
        run_to(88);
        frame(1'b1, 1'b0, '0);
        tick();
        check(last_length == 89 && timed_by_frames, "frame at cycle 88 of a fallback step starts the step");
        check(missing_frame_count == missing_before + 1, "no missing frame when the frame comes");

        $display("step_scheduler_tb: bank of a step and the commit");
        active_bank = 1'b0;
        commit_pending = 1'b1;
        pending_bank = 1'b1;
        run_to(88);
        frame_valid = 1'b1;
        frame_complete = 1'b1;
        frame_bank = 1'b0;
        tick();
        frame_valid = 1'b0;
        check(step_start && step_bank_a == 1'b0 && !commit_taken, "untagged frame runs the active bank");
        tick();
        run_to(88);
        frame_valid = 1'b1;
        frame_complete = 1'b1;
        frame_bank = 1'b1;
        tick();
        frame_valid = 1'b0;
        check(step_start && step_bank_a == 1'b1 && commit_taken, "frame tagged with the pending bank swaps");
        tick();
        check(active_bank == 1'b1 && !commit_pending, "commit taken once");
        commit_pending = 1'b1;
        pending_bank = 1'b0;
        run_to(92);
        check(step_start && step_bank_a == 1'b1 && !commit_taken, "fallback step keeps the active bank");
        tick();
        run_to(88);
        frame_valid = 1'b1;
        frame_complete = 1'b1;
        frame_bank = 1'b0;
        tick();
        frame_valid = 1'b0;
        check(step_start && step_bank_a == 1'b0 && commit_taken, "commit back to bank 0 on its tagged frame");
        tick();

        $display("step_scheduler_tb: commit from a held frame");
        commit_pending = 1'b1;
        pending_bank = 1'b1;
        run_to(30);
        frame(1'b1, 1'b0, '0);
        run_to(89);
        check(step_start && step_bank_a == 1'b0 && !commit_taken, "held untagged frame runs the active bank");
        tick();
        run_to(30);
        frame(1'b1, 1'b1, '0);
        run_to(89);
        check(step_start && step_bank_a == 1'b1 && step_bank_machine == 1'b1 && commit_taken,
              "held frame tagged with the pending bank swaps");
        tick();
        check(active_bank == 1'b1 && !commit_pending, "commit from a held frame taken once");

        $display("step_scheduler_tb: overrun when a partition is late");
        late_done = 3;
        run_to(88);
        frame(1'b1, 1'b0, '0);
        late_done = 0;
        check(overrun_count == 1, $sformatf("overrun count %0d, expected 1", overrun_count));
        run_to(88);
        frame(1'b1, 1'b0, '0);
        run_to(88);
        frame(1'b1, 1'b0, '0);
        check(overrun_count == 1, "on-time steps add no overrun");

        // A partition done at 89 is late even when the next start is decided
        // in the cycle that checks it.
        late_done = 1;
        run_to(88);
        frame(1'b1, 1'b0, '0);
        check(overrun_count == 2, $sformatf("done at cycle 89: overrun count %0d, expected 2", overrun_count));
        tick();
        late_done = 0;
        run_to(88);
        frame(1'b1, 1'b0, '0);
        run_to(88);
        frame(1'b1, 1'b0, '0);
        check(overrun_count == 2, "on-time steps after the late one add no overrun");

        $display("step_scheduler_tb: shoot-through frames and latency");
        run_to(30);
        frame(1'b1, 1'b0, 16'h8000);
        run_to(89);
        tick();
        check(last_length == 89, "held frame with a shoot-through starts at cycle 89");
        starts_before = starts;
        while (starts == starts_before)
            tick();
        run_to(20);
        check(latency_max == 32'(expected_latency_max),
              $sformatf("LATENCY_MAX %0d, expected %0d", latency_max, expected_latency_max));
        check(expected_latency_max == 59 + 89 + 12, $sformatf("held-frame latency %0d, expected 160", expected_latency_max));
        check(shoot_through_count == 2, $sformatf("shoot-through count %0d, expected 2", shoot_through_count));

        $display("step_scheduler_tb: in fallback mode a frame at cycle 89 wins over the timebase");
        check(fallback, "no frame after the held one: fallback timebase");
        missing_before = missing_frame_count;
        run_to(89);
        frame(1'b1, 1'b0, '0);
        tick();
        check(last_length == 90 && timed_by_frames, "frame at cycle 89 starts the step");
        check(missing_frame_count == missing_before, "no missing frame counted for it");

        $display("step_scheduler_tb: locked latency");
        clear_counters = 1'b1;
        tick();
        clear_counters = 1'b0;
        missing_pulses = 0;
        overrun_pulses = 0;
        repeat (3) begin
            run_to(88);
            frame(1'b1, 1'b0, '0);
        end
        run_to(20);
        check(latency_max == 32'd102, $sformatf("LATENCY_MAX %0d in the locked mode, expected 102", latency_max));

        $display("step_scheduler_tb: clear states applies to one step");
        clear_states = 1'b1;
        tick();
        clear_states = 1'b0;
        run_to(88);
        frame(1'b1, 1'b0, '0);
        check(step_start && step_clear_a, "step_clear with the next start");
        tick();
        run_to(88);
        frame(1'b1, 1'b0, '0);
        check(step_start && !step_clear_a, "step_clear only once");
        tick();

        $display("step_scheduler_tb: a frame before the first step starts it at once");
        rst = 1'b1;
        repeat (2) tick();
        rst = 1'b0;
        missing_pulses = 0;
        overrun_pulses = 0;
        starts_before = starts;
        repeat (10) tick();
        frame(1'b1, 1'b0, '0);
        tick();
        check(starts == starts_before + 1 && last_start == frame_arrival + 1,
              "first frame after a reset starts the step in the next cycle");
        check(timed_by_frames && !fallback, "the first step is timed by its frame");
        run_to(88);
        frame(1'b1, 1'b0, '0);
        tick();
        check(last_length == 89, $sformatf("the step after it runs 89 cycles, got %0d", last_length));

        $display("step_scheduler_tb: step counter and clear counters");
        check(step_count == 64'(counted), $sformatf("step count %0d, starts %0d", step_count, counted));
        check(missing_frame_count == 32'(missing_pulses) && overrun_count == 32'(overrun_pulses),
              "event pulses match the counters");
        clear_counters = 1'b1;
        tick();
        clear_counters = 1'b0;
        check(missing_frame_count == 0 && overrun_count == 0 && shoot_through_count == 0 && latency_max == 0,
              "clear counters zeroes the counters");
        check(step_count == 64'(counted), "the step counter keeps running");

        if (errors != 0)
            $fatal(1, "step_scheduler_tb: FAIL, %0d errors", errors);
        $display("step_scheduler_tb: PASS, %0d steps", starts);
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "step_scheduler_tb: FAIL, time-out");
    end

endmodule

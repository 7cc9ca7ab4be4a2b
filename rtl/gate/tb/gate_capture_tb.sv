// Gate capture unit testbench

`timescale 1ps/1ps

module gate_capture_tb #(
    parameter int FIRST_WINDOW = 113
);

    // Periods in the exact ratio 5 to 3, so the phase between the clocks
    // stays where +gate_phase puts it.
    localparam int GATE_HALF = 3333;
    localparam int CORE_HALF = 5555;
    localparam int TICKS = 150;
    localparam int TRIP_LIMIT = 9;

    logic clk_gate = 1'b0;
    logic clk_core = 1'b0;
    logic power_on = 1'b1;
    logic gate_soft = 1'b0;
    logic rst_core;
    logic rst_gate;
    logic gate_in_reset;
    logic gate_reset_status;
    logic core_ack;

    logic [31:0] gate_pins = '0;
    logic [4:0] trip_out;
    logic enc_a, enc_b, enc_z;
    logic reg_valid = 1'b0;
    logic reg_write = 1'b0;
    logic [19:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ready;
    logic [31:0] reg_rdata;
    logic reg_error;
    logic target_bank = 1'b0;
    logic step_marker;
    logic frame_valid;
    logic frame_complete;
    logic frame_bank;
    logic [15:0] frame_shoot_through;
    logic [3:0] frame_group_a = '0;
    logic [3:0] frame_group_b = '0;
    logic [127:0] frame_counts_a;
    logic [127:0] frame_counts_b;

    int gate_phase;
    string corrupt;
    int passes = 0;
    int failures = 0;

    // clocks
    initial begin
        if (!$value$plusargs("gate_phase=%d", gate_phase))
            gate_phase = 0;
        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";
        #(gate_phase);
        forever #(GATE_HALF) clk_gate = !clk_gate;
    end

    always #(CORE_HALF) clk_core = !clk_core;

    // resets as in the image: a core reset also resets the gate domain
    reset_sync u_core_reset (.clk(clk_core), .arst(power_on), .rst(rst_core));

    domain_reset #(.PARTNERS(1)) u_gate_reset (
        .clk(clk_gate),
        .arst_request(power_on || gate_soft || rst_core),
        .partner_ack(core_ack),
        .rst(rst_gate),
        .crossing_clear(gate_in_reset),
        .in_reset(gate_reset_status)
    );

    // The core side must follow in_reset and not the crossing clear, which
    // waits for this side's acknowledge and would never rise.
    crossing_side u_core_side (
        .clk(clk_core),
        .rst(rst_core),
        .partner_in_reset(gate_reset_status),
        .open(),
        .clear(),
        .ack(core_ack)
    );

    gate_capture #(.FIRST_WINDOW(FIRST_WINDOW)) dut (.*);

    // check bookkeeping
    function automatic void check(input string name, input bit ok, input string detail);
        if (ok) begin
            passes++;
        end else begin
            failures++;
            $display("FAIL %s at %0t ps: %s", name, $time, detail);
        end
    endfunction

    function automatic bit corrupted(input string name);
        return corrupt == name;
    endfunction

    // stimulus, periodic in 150 ticks so every whole window counts the same

    int mode = 0;
    int unsigned tick = 0;
    logic [31:0] static_level = 32'h00A5_0F34;

    function automatic logic [31:0] levels(input int unsigned t, input int m);
        logic [31:0] v;
        int unsigned p;

        if (m == 2)
            return static_level;
        if (m == 3)
            return levels(t, 0) | 32'h3;
        v = '0;
        p = t % TICKS;
        v[0] = p < 60;
        v[1] = m == 1 ? (p >= 55 && p < 145) : (p >= 65 && p < 145);
        v[2] = (t % 75) < 30;
        v[3] = (t % 75) >= 35 && (t % 75) < 70;
        v[4] = (t % 50) < 20;
        v[5] = (t % 50) < 35;
        v[6] = (t % 50) >= 15 && (t % 50) < 40;
        v[7] = (t % 50) >= 38;
        v[8] = (t % 30) < 12;
        v[9] = (t % 25) < 10;
        v[10] = (t % 25) >= 12 && (t % 25) < 23;
        v[31] = (t % 3) == 0;
        return v;
    endfunction

    always_ff @(posedge clk_gate) begin
        tick <= tick + 1;
        gate_pins <= levels(tick + 1, mode);
    end

    // tables and forces as the testbench wrote them

    logic [1:0][15:0][31:0] group_word;
    logic [1:0][15:0][15:0] shoot_word;
    logic [31:0] force_en = '0;
    logic [31:0] force_val = '0;
    logic [15:0] group_force_en = '0;
    logic [15:0][3:0] group_force_pattern = '0;

    function automatic logic [3:0] group_pattern(input int bank, input int g, input logic [31:0] gates);
        logic [3:0] bits;

        if (group_force_en[g])
            return group_force_pattern[g];
        for (int slot = 0; slot < 4; slot++) begin
            logic [7:0] entry;

            entry = group_word[bank][g][8*slot +: 8];
            bits[slot] = entry[7] && gates[entry[4:0]];
        end
        return bits;
    endfunction

    typedef int count_table_t [16][16];

    function automatic void expected_counts(input int bank, input int m, output count_table_t counts);
        logic [31:0] gates;

        foreach (counts[g, p])
            counts[g][p] = 0;
        for (int t = 0; t < TICKS; t++) begin
            gates = (levels(t, m) & ~force_en) | (force_val & force_en);
            for (int g = 0; g < 16; g++)
                counts[g][group_pattern(bank, g, gates)]++;
        end
    endfunction

    function automatic logic [15:0] expected_shoot(input int bank, input int m);
        count_table_t counts;
        logic [15:0] groups;

        expected_counts(bank, m, counts);
        groups = '0;
        for (int g = 0; g < 16; g++)
            for (int p = 0; p < 16; p++)
                if (counts[g][p] != 0 && shoot_word[bank][g][p])
                    groups[g] = 1'b1;
        return groups;
    endfunction

    // step scheduler model, locked and fallback modes of the specification

    logic [6:0] cycle = '0;
    logic running = 1'b0;
    logic fallback = 1'b0;
    logic held = 1'b0;
    logic marker = 1'b0;
    logic step_start;
    logic frame_now;

    assign step_marker = marker;
    assign frame_now = frame_valid && frame_complete;
    assign step_start = ((frame_now || held) && (cycle >= 7'd89 || !running))
                        || (!(frame_now || held) && cycle >= (fallback ? 7'd90 : 7'd92));

    always_ff @(posedge clk_core)
        if (rst_core) begin
            cycle <= '0;
            running <= 1'b0;
            fallback <= 1'b0;
            held <= 1'b0;
            marker <= 1'b0;
        end else begin
            cycle <= step_start ? 7'd1 : (cycle == 7'd127 ? cycle : cycle + 7'd1);
            if (step_start) begin
                running <= 1'b1;
                marker <= !marker;
                fallback <= !(frame_now || held);
            end
            held <= step_start ? 1'b0 : (held || frame_now);
        end

    // frame checker

    logic check_counts = 1'b0;
    logic check_align = 1'b1;
    logic first_after_reset = 1'b1;
    logic expect_incomplete = 1'b1;
    int complete_frames = 0;
    int incomplete_frames = 0;
    int frames_in_reset = 0;
    int shorted_incomplete = 0;
    int tag_one_frames = 0;
    logic seen_tag_one = 1'b0;
    logic core_reset_in_read = 1'b0;
    logic core_ack_last = 1'b0;
    int ack_rises = 0;

    // present a group, take its counts in the next cycle
    task automatic read_frame(output count_table_t counts_a, output count_table_t counts_b);
        core_reset_in_read = 1'b0;
        for (int g = 0; g < 16; g++) begin
            frame_group_a = 4'(g);
            frame_group_b = 4'(15 - g);
            @(negedge clk_core);
            for (int p = 0; p < 16; p++) begin
                counts_a[g][p] = int'(frame_counts_a[8*p +: 8]);
                counts_b[15-g][p] = int'(frame_counts_b[8*p +: 8]);
            end
        end
    endtask

    // A frame already on its way when the reset starts is whole and may
    // still arrive, so the expectations start once the core side closes.
    always @(posedge clk_core) begin
        core_ack_last <= core_ack;
        if (core_ack && !core_ack_last) begin
            first_after_reset = 1'b1;
            expect_incomplete = 1'b1;
            ack_rises++;
        end
        if (rst_core)
            core_reset_in_read = 1'b1;
        if (frame_valid && core_ack)
            frames_in_reset++;
        if (frame_valid && !frame_complete)
            incomplete_frames++;
        if (frame_valid && !frame_complete && !rst_core) begin
            check("incomplete_shoot", (frame_shoot_through == '0) != corrupted("incomplete_shoot"),
                  $sformatf("incomplete frame carries shoot-through groups %h", frame_shoot_through));
            if (mode == 3)
                shorted_incomplete++;
        end
        if (frame_valid && expect_incomplete && !rst_core) begin
            check("incomplete_first", frame_complete == corrupted("incomplete_first"),
                  "first frame after a gate reset was marked complete");
            expect_incomplete = 1'b0;
        end
        if (frame_now && check_align) begin
            if (first_after_reset)
                check("alignment", (cycle == 7'd89 || cycle == 7'd90) != corrupted("alignment"),
                      $sformatf("first complete frame at cycle %0d of a fallback step", cycle));
            else
                check("locked", cycle >= 7'd89 + 7'(2 * int'(corrupted("locked"))) && cycle <= 7'd91,
                      $sformatf("complete frame at cycle %0d", cycle));
            if (first_after_reset)
                $display("  first complete frame at step cycle %0d", cycle);
            first_after_reset = 1'b0;
        end
    end

    initial begin
        count_table_t counts_a;
        count_table_t counts_b;
        count_table_t expected;
        logic tag;
        logic [15:0] shoot;

        forever begin
            @(negedge clk_core);
            if (frame_now) begin
                tag = frame_bank;
                shoot = frame_shoot_through;
                complete_frames++;
                if (tag) begin
                    seen_tag_one = 1'b1;
                    tag_one_frames++;
                end
                read_frame(counts_a, counts_b);

                // a core reset in the middle of the read leaves nothing to check
                if (core_reset_in_read) begin
                    core_reset_in_read = 1'b0;
                    continue;
                end
                for (int g = 0; g < 16; g++) begin
                    int sum;

                    sum = 0;
                    for (int p = 0; p < 16; p++)
                        sum += counts_a[g][p];
                    if (corrupted("sum") && g == 0)
                        sum++;
                    check("sum", sum == TICKS, $sformatf("group %0d counts add up to %0d", g, sum));
                end
                for (int g = 0; g < 16; g++)
                    for (int p = 0; p < 16; p++)
                        check("ports", counts_a[g][p] == counts_b[g][p] + int'(corrupted("ports")),
                              $sformatf("read ports differ at group %0d pattern %0d", g, p));
                if (check_counts) begin
                    expected_counts(int'(tag), mode, expected);
                    if (corrupted("counts"))
                        expected[2][5]++;
                    for (int g = 0; g < 16; g++)
                        for (int p = 0; p < 16; p++)
                            check("counts", counts_a[g][p] == expected[g][p],
                                  $sformatf("bank %0d group %0d pattern %0d: %0d, expected %0d",
                                            tag, g, p, counts_a[g][p], expected[g][p]));
                    check("shoot", shoot == (expected_shoot(int'(tag), mode) ^ 16'(corrupted("shoot"))),
                          $sformatf("shoot-through groups %h", shoot));
                end
            end
        end
    end

    // trip latency, from the pins to trip_out[0]

    int trip_edge = -1;
    int gate_edges = 0;
    int trip_latency = -1;
    logic trip_armed = 1'b0;

    always @(posedge clk_gate) begin
        gate_edges++;
        if (trip_armed && trip_edge < 0 && levels(tick + 1, mode) [1:0] == 2'b11)
            trip_edge = gate_edges;
        if (trip_edge >= 0 && trip_latency < 0 && trip_out[0])
            trip_latency = gate_edges - 1 - trip_edge;
    end

    // Testbench processes drive and sample on the falling edge, clear of
    // the register updates on the rising edge.
    task automatic reg_access(input logic write, input logic [19:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
        // wait for the register block's own reset copy, a cycle after rst_core
        @(negedge clk_core);
        while (rst_core || dut.rst_core_regs)
            @(negedge clk_core);
        reg_valid = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        @(negedge clk_core);
        reg_valid = 1'b0;
        while (!reg_ready)
            @(negedge clk_core);
        rdata = reg_rdata;
        error = reg_error;
    endtask

    task automatic reg_put(input logic [19:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        logic error;

        reg_access(1'b1, address, data, rdata, error);
        check("reg_write", error == corrupted("reg_write"), $sformatf("write to %h answered with ERROR", address));
    endtask

    task automatic reg_get(input logic [19:0] address, output logic [31:0] data);
        logic error;

        reg_access(1'b0, address, '0, data, error);
        check("reg_read", error == corrupted("reg_read"), $sformatf("read of %h answered with ERROR", address));
    endtask

    task automatic wait_frames(input int count);
        int target;

        target = complete_frames + count;
        while (complete_frames < target)
            @(negedge clk_core);
    endtask

    task automatic write_tables(input int bank);
        for (int g = 0; g < 16; g++) begin
            reg_put(20'(bank * 32'h10000 + g * 4), group_word[bank][g]);
            reg_put(20'(bank * 32'h10000 + 32'h100 + g * 4), {16'd0, shoot_word[bank][g]});
        end
    endtask

    // sequence

    initial begin
        logic [31:0] word;
        logic error;
        int frames_before;
        int acks_before;

        // bank 0: half bridges, an NPC leg, a single gate
        group_word = '0;
        shoot_word = '0;
        group_word[0][0] = 32'h0000_8180;
        group_word[0][1] = 32'h0000_8382;
        group_word[0][2] = 32'h8786_8584;
        group_word[0][3] = 32'h0000_0088;
        group_word[0][4] = 32'h0000_0000;
        group_word[0][15] = 32'h0000_009F;
        shoot_word[0][0] = 16'h0008;
        shoot_word[0][1] = 16'h0008;
        shoot_word[0][2] = 16'h8000;

        // bank 1: groups 0 and 1 swapped, a new group 5
        group_word[1] = group_word[0];
        shoot_word[1] = shoot_word[0];
        group_word[1][0] = 32'h0000_8382;
        group_word[1][1] = 32'h0000_8180;
        group_word[1][5] = 32'h0000_8A89;

        repeat (20) @(negedge clk_core);
        power_on = 1'b0;

        $display("gate_capture_tb: phase %0d ps, first window %0d", gate_phase, FIRST_WINDOW);

        // tables and readback
        $display("registers");
        write_tables(0);
        reg_get(20'h00008, word);
        check("readback", word == (group_word[0][2] ^ 32'(corrupted("readback"))), $sformatf("GROUP 2 reads %h", word));
        reg_get(20'h00104, word);
        check("readback", word == {16'd0, shoot_word[0][1]}, $sformatf("SHOOT_MASK 1 reads %h", word));
        reg_access(1'b1, 20'h8001C, 32'h1, word, error);
        check("read_only", error != corrupted("read_only"), "write to GATE_LEVEL not refused");
        reg_access(1'b0, 20'h80020, '0, word, error);
        check("unmapped", error != corrupted("unmapped"), "read of an unmapped offset not refused");
        reg_access(1'b0, 20'h00200, '0, word, error);
        check("unmapped", error, "read of an unmapped banked offset not refused");
        reg_put(20'h10000, 32'hFFFF_FFFF);
        reg_get(20'h10000, word);
        check("unused_bits", word == (32'h9F9F_9F9F ^ 32'(corrupted("unused_bits"))), $sformatf("GROUP 0 of bank 1 reads %h", word));

        // alignment after power-on and counts of bank 0
        $display("alignment after power-on");
        wait_frames(2);
        check_counts = 1'b1;
        $display("counts, bank 0");
        wait_frames(4);
        check("frames", incomplete_frames == 1 + int'(corrupted("frames")), $sformatf("%0d incomplete frames after power-on", incomplete_frames));

        // gate levels
        $display("gate levels");
        check_counts = 1'b0;
        mode = 2;
        repeat (20) @(negedge clk_core);
        reg_get(20'h8001C, word);
        check("gate_level", word == (static_level ^ 32'(corrupted("gate_level"))),
              $sformatf("GATE_LEVEL reads %h, pins %h", word, static_level));
        mode = 0;
        wait_frames(2);
        check_counts = 1'b1;

        // forces
        $display("gate and group forces");
        check_counts = 1'b0;
        force_en = 32'h0000_0100;
        force_val = 32'h0000_0100;
        group_force_en = 16'h0010;
        group_force_pattern[4] = 4'hA;
        reg_put(20'h80000, force_en);
        reg_put(20'h80004, force_val);
        reg_put(20'h80008, {16'd0, group_force_en});
        reg_put(20'h80050, 32'hA);
        wait_frames(2);
        check_counts = 1'b1;
        wait_frames(3);
        check_counts = 1'b0;
        force_en = '0;
        force_val = '0;
        group_force_en = '0;
        reg_put(20'h80000, '0);
        reg_put(20'h80004, '0);
        reg_put(20'h80008, '0);
        wait_frames(2);
        check_counts = 1'b1;

        // shoot-through and trip
        $display("shoot-through and trip");
        reg_put(20'h80010, 32'h0000_01A1);
        repeat (30) @(negedge clk_core);
        check("trip_levels", trip_out == (5'b11010 ^ 5'(corrupted("trip_levels"))), $sformatf("trip_out %b before any shoot-through", trip_out));
        check_counts = 1'b0;
        trip_armed = 1'b1;
        mode = 1;
        wait_frames(2);
        check_counts = 1'b1;
        wait_frames(3);
        check("trip_latency", trip_latency >= 0 && trip_latency <= TRIP_LIMIT - 4 * int'(corrupted("trip_latency")),
              $sformatf("trip_out[0] %0d gate cycles after the pins", trip_latency));
        $display("  trip_out[0] rose %0d gate cycles after the pins", trip_latency);
        check("trip_out", trip_out[0] != corrupted("trip_out"), "trip_out[0] not set");
        reg_get(20'h80018, word);
        check("trip_status", word == (32'h0001_0001 ^ 32'(corrupted("trip_status"))),
              $sformatf("TRIP_STATUS reads %h", word));
        check_counts = 1'b0;
        mode = 0;
        wait_frames(2);
        check_counts = 1'b1;
        check("trip_held", trip_out[0] != corrupted("trip_held"), "trip released without TRIP_CLEAR");
        reg_put(20'h80014, 32'h1);
        repeat (30) @(negedge clk_core);
        check("trip_clear", trip_out[0] == corrupted("trip_clear"), "trip_out[0] still set after TRIP_CLEAR");
        reg_get(20'h80018, word);
        check("trip_status", word == 32'h0, $sformatf("TRIP_STATUS reads %h after clear", word));
        reg_put(20'h80010, 32'h0);

        // commit to bank 1 and tagging
        $display("commit to bank 1");
        write_tables(1);
        frames_before = complete_frames;
        target_bank = 1'b1;
        wait_frames(4);
        check("tag", seen_tag_one != corrupted("tag"), "no frame tagged with bank 1 after a commit");
        check("tag", tag_one_frames >= complete_frames - frames_before - 2,
              $sformatf("%0d of %0d frames tagged with bank 1", tag_one_frames, complete_frames - frames_before));

        // a write to the bank in use, which the bus would refuse
        if ($test$plusargs("write_active")) begin
            $display("write to the bank in use");
            reg_put(20'h10000, 32'h0000_0081);
            wait_frames(2);
        end

        // gate reset in the middle of a window, then an access right after
        $display("gate reset in mid-window");
        repeat (37) @(negedge clk_core);
        frames_in_reset = 0;
        incomplete_frames = 0;
        acks_before = ack_rises;
        gate_soft = 1'b1;
        repeat (300) @(negedge clk_core);
        gate_soft = 1'b0;
        while (core_ack)
            @(negedge clk_core);
        check("handshake", ack_rises == acks_before + 1 - int'(corrupted("handshake")),
              $sformatf("core side acknowledged the gate reset %0d times", ack_rises - acks_before));
        reg_put(20'h80058, 32'h5);
        reg_put(20'h80008, 32'h0000_0040);
        group_force_en = 16'h0040;
        group_force_pattern[6] = 4'h5;
        check("in_reset", frames_in_reset == int'(corrupted("in_reset")), $sformatf("%0d frames while the gate domain was in reset", frames_in_reset));
        wait_frames(4);
        check("incomplete", incomplete_frames == 1 + int'(corrupted("incomplete")), $sformatf("%0d incomplete frames after the reset", incomplete_frames));
        check("tag_after_reset", frame_bank != corrupted("tag_after_reset"), "gate domain fell back to bank 0 after its reset");

        // short gate resets at every seventh cycle of a step
        $display("gate resets across the step");
        for (int offset = 0; offset < 90; offset += 7) begin
            repeat (offset) @(negedge clk_core);
            frames_in_reset = 0;
            incomplete_frames = 0;
            acks_before = ack_rises;
            gate_soft = 1'b1;
            repeat (40) @(negedge clk_core);
            gate_soft = 1'b0;
            while (core_ack)
                @(negedge clk_core);
            check("handshake", ack_rises == acks_before + 1 - int'(corrupted("handshake")),
                  $sformatf("core side acknowledged the gate reset %0d times", ack_rises - acks_before));
            wait_frames(3);
            check("in_reset", frames_in_reset == int'(corrupted("in_reset")), $sformatf("%0d frames while the gate domain was in reset", frames_in_reset));
            check("incomplete", incomplete_frames == 1 + int'(corrupted("incomplete")), $sformatf("%0d incomplete frames after the reset", incomplete_frames));
        end

        // shoot-through held across a gate reset
        $display("shoot-through in the first window after a gate reset");
        check_counts = 1'b0;
        mode = 3;
        wait_frames(2);
        check_counts = 1'b1;
        wait_frames(1);
        shorted_incomplete = 0;
        gate_soft = 1'b1;
        repeat (40) @(negedge clk_core);
        gate_soft = 1'b0;
        while (core_ack)
            @(negedge clk_core);
        wait_frames(3);
        check("incomplete_shoot", shorted_incomplete == 1,
              $sformatf("%0d incomplete frames with the short held", shorted_incomplete));
        check_counts = 1'b0;
        mode = 0;

        // clear the trip that the held short latched
        reg_put(20'h80014, 32'h1);
        wait_frames(2);
        check_counts = 1'b1;

        // core reset, which takes the gate domain with it
        $display("core reset");
        check_counts = 1'b0;
        power_on = 1'b1;
        repeat (5) @(negedge clk_core);
        power_on = 1'b0;
        group_force_en = '0;
        wait_frames(2);
        check_counts = 1'b1;
        wait_frames(3);

        $display("gate_capture_tb: %0d checks passed, %0d failed", passes, failures);
        $fflush();
        if (failures != 0)
            $fatal(1, "gate_capture_tb failed");
        $finish;
    end

    // time-out
    initial begin
        #(200_000_000);
        $display("FAIL time-out at %0t ps, %0d complete frames", $time, complete_frames);
        $fflush();
        $fatal(1, "gate_capture_tb: time-out");
    end

endmodule

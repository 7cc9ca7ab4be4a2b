// Event producers, epoch order and link loss in hil_core

`timescale 1ps/1ps

module hil_core_events_tb;

    localparam logic [31:0] SOFT_RESET = 32'h00000C;
    localparam logic [31:0] COMMIT = 32'h000010;
    localparam logic [31:0] EPOCH = 32'h000030;
    localparam logic [31:0] EVENT_LOW = 32'h000100;
    localparam logic [31:0] EVENT_HIGH = 32'h000104;
    localparam logic [31:0] BANKED_WRITE = 32'h100000;
    localparam logic [31:0] TRIP_CONTROL = 32'h380010;
    localparam logic [31:0] CAPTURE_CONTROL = 32'h680040;
    localparam logic [31:0] DAC_OFFSET_3 = 32'h400038;
    localparam logic [31:0] DAC_OFFSET_12 = 32'h4000C8;
    localparam logic [31:0] DAC_SAT_COUNT = 32'h400100;

    // clocks, each one stoppable as when its PLL loses lock
    logic clk_core = 1'b0;
    logic clk_gate = 1'b0;
    logic clk_dac = 1'b0;
    logic clk_sdram = 1'b0;
    logic clk_sdram_ps = 1'b1;
    logic clk_eth = 1'b0;
    logic clk_rx = 1'b0;
    bit run_a = 1;
    bit run_b = 1;
    bit run_c = 1;
    bit run_rx = 1;

    always #5556 if (run_a) clk_core = !clk_core; else clk_core = 1'b0;
    always #3333 if (run_b) clk_gate = !clk_gate; else clk_gate = 1'b0;
    always #10000 if (run_b) clk_dac = !clk_dac; else clk_dac = 1'b0;
    always #5000 if (run_b) clk_sdram = !clk_sdram; else clk_sdram = 1'b0;
    always #5000 if (run_b) clk_sdram_ps = !clk_sdram_ps; else clk_sdram_ps = 1'b1;
    always #4000 if (run_c) clk_eth = !clk_eth; else clk_eth = 1'b0;
    always #4001 if (run_rx) clk_rx = !clk_rx; else clk_rx = 1'b0;

    logic power_on_reset = 1'b1;
    logic [2:0] pll_lock = 3'b111;

    // register bus master
    logic req_valid = 1'b0;
    logic req_ready;
    logic req_write = 1'b0;
    logic [31:0] req_addr = '0;
    logic [31:0] req_wdata = '0;
    logic rsp_valid;
    logic [31:0] rsp_rdata;
    logic [1:0] rsp_status;

    // RGMII receive, idle unless a test drives a frame
    logic [3:0] rx_rise = '0;
    logic [3:0] rx_fall = '0;
    logic rx_ctl = 1'b0;

    logic rst_core;
    logic rst_eth;
    logic [31:0] epoch;
    logic [4:0] trip_out;
    logic [15:0] dac_sdi;
    logic dac_sync_n;
    logic sdram_clk_enable;
    logic sdram_cke;
    logic sdram_ras_n;
    logic sdram_cas_n;
    logic sdram_we_n;
    logic [12:0] sdram_a;
    logic [1:0] sdram_ba;
    logic [1:0] sdram_dqm;
    logic [15:0] sdram_dq_out;
    logic sdram_dq_oe;
    logic [15:0] sdram_dq_in;

    hil_core dut (
        .clk_core(clk_core),
        .clk_gate(clk_gate),
        .clk_dac(clk_dac),
        .clk_sdram(clk_sdram),
        .clk_sdram_ps(clk_sdram_ps),
        .clk_eth(clk_eth),
        .clk_rx(clk_rx),
        .power_on_reset(power_on_reset),
        .pll_lock(pll_lock),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .rsp_valid(rsp_valid),
        .rsp_rdata(rsp_rdata),
        .rsp_status(rsp_status),
        .rst_core(rst_core),
        .rst_eth(rst_eth),
        .core_eth_open(),
        .core_eth_clear(),
        .eth_core_open(),
        .eth_core_clear(),
        .epoch(epoch),
        .udp_rx_valid(),
        .udp_rx_data(),
        .udp_rx_last(),
        .udp_tx_valid(1'b0),
        .udp_tx_ready(),
        .udp_tx_data(8'd0),
        .udp_tx_last(1'b0),
        .capture_request_valid(1'b0),
        .capture_request_ready(),
        .capture_request_first('0),
        .capture_request_count('0),
        .capture_answer_valid(),
        .capture_answer_ready(1'b1),
        .capture_answer_data(),
        .capture_answer_last(),
        .gate_pins('0),
        .trip_out(trip_out),
        .enc_a(),
        .enc_b(),
        .enc_z(),
        .dac_sdi(dac_sdi),
        .dac_sync_n(dac_sync_n),
        .rgmii_rx_data_rise(rx_rise),
        .rgmii_rx_data_fall(rx_fall),
        .rgmii_rx_ctl_rise(rx_ctl),
        .rgmii_rx_ctl_fall(rx_ctl),
        .rgmii_tx_data_rise(),
        .rgmii_tx_data_fall(),
        .rgmii_tx_ctl_rise(),
        .rgmii_tx_ctl_fall(),
        .phy_mdc(),
        .phy_mdio_out(),
        .phy_mdio_oe(),
        .phy_mdio_in(1'b1),
        .phy_reset_n(),
        .sdram_clk_enable(sdram_clk_enable),
        .sdram_cke(sdram_cke),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_a(sdram_a),
        .sdram_ba(sdram_ba),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in),
        .flash_cs_n(),
        .flash_mosi(),
        .flash_sck(),
        .flash_sck_hiz(),
        .flash_miso(1'b1)
    );

    sdram_board u_board (
        .clk_sdram(clk_sdram),
        .clk_sdram_ps(clk_sdram_ps),
        .sdram_clk_enable(sdram_clk_enable),
        .sdram_cke(sdram_cke),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_a(sdram_a),
        .sdram_ba(sdram_ba),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in)
    );

    string test;
    string corrupt;
    int passes = 0;
    int failures = 0;

    function automatic void check(bit ok, string name, string text);
        if (ok) begin
            passes++;
        end else begin
            failures++;
            if (failures <= 25)
                $display("FAIL %s: %s at %0t", name, text, $time);
        end
    endfunction

    function automatic bit corrupting(string name);
        return corrupt == name;
    endfunction

    // register access, driven and sampled on the falling edge
    task automatic bus(logic write, logic [31:0] address, logic [31:0] value,
                       output logic [31:0] result, output logic [1:0] status);
        @(negedge clk_core);
        req_valid = 1'b1;
        req_write = write;
        req_addr = address;
        req_wdata = value;
        while (!req_ready)
            @(negedge clk_core);
        @(negedge clk_core);
        req_valid = 1'b0;
        while (!rsp_valid)
            @(negedge clk_core);
        result = rsp_rdata;
        status = rsp_status;
    endtask

    task automatic write_word(logic [31:0] address, logic [31:0] value);
        logic [31:0] ignored;
        logic [1:0] status;

        bus(1'b1, address, value, ignored, status);
        check(status == 2'd0, "bus", $sformatf("write of %06h answered %0d", address, status));
    endtask

    task automatic read_word(logic [31:0] address, output logic [31:0] value);
        logic [1:0] status;

        bus(1'b0, address, '0, value, status);
        check(status == 2'd0, "bus", $sformatf("read of %06h answered %0d", address, status));
    endtask

    task automatic wait_us(int count);
        #(64'(count) * 64'd1_000_000);
    endtask

    // the event log, drained into a list of codes and arguments
    typedef struct {
        logic [7:0] code;
        logic [15:0] argument;
        logic [31:0] step;
    } event_t;

    event_t logged [$];

    task automatic drain_log();
        logic [31:0] low;
        logic [31:0] high;

        forever begin
            read_word(EVENT_LOW, low);
            read_word(EVENT_HIGH, high);
            if (high[15:8] == 8'd0)
                break;
            logged.push_back('{high[15:8], high[31:16], low});
        end
    endtask

    function automatic int count_of(logic [7:0] code, int argument = -1);
        int found = 0;

        foreach (logged[i])
            if (logged[i].code == code && (argument < 0 || int'(logged[i].argument) == argument))
                found++;
        return found;
    endfunction

    // Expect exactly `count` entries of a code (and argument) since the last clear.
    task automatic expect_events(string name, logic [7:0] code, int argument, int count, string what);
        int found;

        found = count_of(code, argument);
        if (corrupting(name))
            found++;
        check(found == count, name, $sformatf("%s: %0d entries of code %02h argument %0d, expected %0d",
                                              what, found, code, argument, count));
    endtask

    // Stepping and the DAC frames are watched all along: outside the resets
    // that stop the core or the DAC clock, a step starts within 92 cycles of
    // the last one and a DAC frame follows every step.
    int step_gap = 0;
    int worst_step_gap = 0;
    int dac_gap = 0;
    int worst_dac_gap = 0;
    int steps = 0;
    int frames = 0;
    bit watch = 0;
    logic sync_last = 1'b1;

    always @(posedge clk_core) begin
        step_gap++;
        if (dut.step_start) begin
            steps++;
            if (watch && step_gap > worst_step_gap)
                worst_step_gap = step_gap;
            step_gap = 0;
        end
        if (!watch)
            step_gap = 0;
    end

    always @(posedge clk_dac) begin
        dac_gap++;
        if (!dac_sync_n && sync_last) begin
            frames++;
            if (watch && dac_gap > worst_dac_gap)
                worst_dac_gap = dac_gap;
            dac_gap = 0;
        end
        sync_last <= dac_sync_n;
        if (!watch)
            dac_gap = 0;
    end

    task automatic expect_running(string what);
        int steps_before;
        int frames_before;

        steps_before = steps;
        frames_before = frames;
        wait_us(5);
        check(steps - steps_before >= 4 && frames - frames_before >= 4, "running",
              $sformatf("%s: %0d steps and %0d DAC frames in 5 us", what, steps - steps_before, frames - frames_before));
        check(worst_step_gap <= 92 && worst_dac_gap <= 52 && !corrupting("running"), "running",
              $sformatf("%s: longest step gap %0d core cycles, DAC frame gap %0d DAC cycles", what,
                        worst_step_gap, worst_dac_gap));
        $display("running: %s, %0d steps and %0d DAC frames in 5 us, longest gaps %0d core and %0d DAC cycles so far",
                 what, steps - steps_before, frames - frames_before, worst_step_gap, worst_dac_gap);
    endtask

    // tests
    task automatic test_power_on();
        drain_log();
        for (int d = 0; d < 5; d++)
            expect_events("reset_ended", 8'h06, d, 1, "power-on");
        expect_events("pll", 8'h07, -1, 0, "power-on");
        check(count_of(8'h01) >= 1 && !corrupting("fallback"), "fallback",
              "no step started by the fallback timebase after power-on");
        $display("power_on: %0d entries, every domain reset ended once", logged.size());
        logged.delete();
    endtask

    task automatic test_trip_and_trigger();
        // trip_out[4:0] follow TRIP_CONTROL[8:4] while nothing is tripped
        write_word(TRIP_CONTROL, 32'h1A0);
        wait_us(1);
        write_word(TRIP_CONTROL, 32'h1E0);
        write_word(CAPTURE_CONTROL, 32'h1);
        write_word(CAPTURE_CONTROL, 32'h3);
        write_word(CAPTURE_CONTROL, 32'h7);
        wait_us(3);
        drain_log();
        expect_events("trip", 8'h0A, 16'h1A, 1, "trip lines 1, 3 and 4 raised");
        expect_events("trip", 8'h0A, 16'h04, 1, "trip line 2 raised");
        expect_events("trigger", 8'h0C, 16'h4, 1, "host trigger");
        $display("trip_and_trigger: %0d entries", logged.size());
        logged.delete();
        write_word(TRIP_CONTROL, 32'h0);
    endtask

    task automatic test_commit();
        logic [31:0] value;

        write_word(COMMIT, 32'h1);
        wait_us(3);
        read_word(COMMIT, value);
        check(value == 32'h1, "commit", $sformatf("COMMIT reads %0h after the swap", value));
        drain_log();
        expect_events("commit", 8'h08, 1, 1, "swap to bank 1");
        logged.delete();
    endtask

    // note the step of every clamp event and of the scaling pass that raised it
    logic [31:0] pass_step = '0;
    logic [31:0] clamp_steps [$];
    int clamp_in_next_step = 0;

    always @(posedge clk_core) begin
        if (dut.outputs_done)
            pass_step <= dut.step_count[31:0];
        if (dut.dac_clamp_event) begin
            clamp_steps.push_back(dut.step_count[31:0]);
            if (dut.step_count[31:0] == pass_step + 32'd1)
                clamp_in_next_step++;
        end
    end

    // Offsets beyond either end of the code range clamp every step, since
    // no coefficient set is loaded and the selected output row stays zero.
    task automatic test_dac_clamp();
        logic [31:0] count_before;
        logic [31:0] count_after;
        int clamped_codes;
        int both;
        int stray;

        drain_log();
        logged.delete();
        clamp_steps.delete();
        clamp_in_next_step = 0;
        read_word(DAC_SAT_COUNT, count_before);
        write_word(DAC_OFFSET_3, 32'd70000);
        wait_us(4);
        write_word(DAC_OFFSET_12, 32'h3FFFF);
        wait_us(4);
        write_word(DAC_OFFSET_3, 32'd32768);
        write_word(DAC_OFFSET_12, 32'd32768);
        wait_us(2);
        read_word(DAC_SAT_COUNT, count_after);
        drain_log();

        // add up the channels of every entry against DAC_SAT_COUNT
        clamped_codes = 0;
        both = 0;
        stray = 0;
        foreach (logged[i])
            if (logged[i].code == 8'h0D) begin
                clamped_codes += $countones(logged[i].argument);
                both += int'(logged[i].argument == 16'h1008);
                stray += int'((logged[i].argument & ~16'h1008) != 16'h0 || logged[i].argument == 16'h0);
            end
        if (corrupting("clamp"))
            clamped_codes++;
        check(clamped_codes == int'(count_after - count_before), "clamp",
              $sformatf("0x0D entries name %0d clamped codes, DAC_SAT_COUNT rose by %0d", clamped_codes,
                        count_after - count_before));
        check(count_of(8'h0D, 16'h0008) >= 3 && both >= 3 && stray == 0, "clamp",
              $sformatf("%0d entries for channel 3, %0d for channels 3 and 12, %0d others",
                        count_of(8'h0D, 16'h0008), both, stray));

        // every entry carries the step after its scaling pass
        check(count_of(8'h0D) == clamp_steps.size() && clamp_in_next_step == clamp_steps.size(), "clamp",
              $sformatf("%0d entries for %0d clamp events, %0d of them in the step after their pass",
                        count_of(8'h0D), clamp_steps.size(), clamp_in_next_step));
        foreach (logged[i])
            if (logged[i].code == 8'h0D && clamp_steps.size() != 0)
                check(logged[i].step == clamp_steps.pop_front(), "clamp",
                      $sformatf("0x0D entry with step %0d", logged[i].step));
        $display("dac_clamp: %0d entries of 0x0D for %0d clamped codes, %0d of them for channels 3 and 12",
                 count_of(8'h0D), clamped_codes, both);
        logged.delete();
    endtask

    // A bank write held by a pending commit is answered BUSY, and an eth
    // reset that ends while it is held does not count until the answer.
    task automatic test_epoch_order();
        logic [31:0] epoch_before;
        logic [31:0] epoch_after;
        logic [31:0] result;
        logic [1:0] status;
        longint busy_time;
        longint epoch_time = 0;

        read_word(EPOCH, epoch_before);
        write_word(SOFT_RESET, 32'h1);
        wait_us(1);
        write_word(COMMIT, 32'h0);

        fork
            begin
                bus(1'b1, BANKED_WRITE, 32'h1, result, status);
                busy_time = $time;
            end
            begin
                // PLL C loses lock for 300 ns while the write is held
                #(64'd200_000);
                pll_lock[2] = 1'b0;
                #(64'd300_000);
                pll_lock[2] = 1'b1;
            end
            repeat (900) begin
                @(posedge clk_core);
                if (epoch != epoch_before && epoch_time == 0)
                    epoch_time = $time;
            end
        join
        check(status == 2'd2, "busy", $sformatf("held bank write answered %0d", status));
        check(epoch == epoch_before + (corrupting("epoch") ? 2 : 1), "epoch",
              $sformatf("EPOCH went from %0d to %0d", epoch_before, epoch));
        check(epoch_time > busy_time, "epoch", $sformatf("EPOCH counted the eth reset %0d ps before the held write was answered",
                                                        busy_time - epoch_time));
        read_word(EPOCH, epoch_after);
        check(epoch_after == epoch_before + 1, "epoch", $sformatf("EPOCH reads %0d", epoch_after));

        write_word(SOFT_RESET, 32'h0);
        wait_us(3);
        drain_log();
        expect_events("busy", 8'h09, -1, 1, "held bank write");
        expect_events("pll", 8'h07, 2, 1, "PLL C lost lock");
        expect_events("reset_ended", 8'h06, 3, 1, "eth reset");
        expect_events("reset_ended", 8'h06, 4, 1, "rx reset");
        expect_events("reset_ended", 8'h06, 0, 1, "gate reset");
        check(count_of(8'h01) > 3 && !corrupting("fallback"), "fallback",
              "no fallback steps while the gate domain was held");
        $display("epoch_order: EPOCH %0d to %0d, %0d ns after the BUSY answer", epoch_before, epoch_after,
                 (epoch_time - busy_time) / 1000);
        logged.delete();
        write_word(COMMIT, 32'h0);
        wait_us(3);
    endtask

    // RXC stops in the middle of a frame, and the host is silent
    task automatic test_link_loss();
        @(negedge clk_rx);
        rx_ctl = 1'b1;
        for (int i = 0; i < 200; i++) begin
            rx_rise = 4'h5;
            rx_fall = i == 7 ? 4'hD : i < 7 ? 4'h5 : 4'(i);
            @(negedge clk_rx);
        end
        run_rx = 0;
        rx_ctl = 1'b0;
        wait_us(4);
        run_rx = 1;
        wait_us(4);
        expect_running("RXC stopped in a frame");
        drain_log();
        expect_events("rxc", 8'h0B, 0, 1, "RXC stopped");
        expect_events("reset_ended", 8'h06, 4, 1, "rx reset after RXC returned");
        expect_events("reset_ended", 8'h06, 3, 0, "eth did not reset");
        logged.delete();

        // host silent and the eth domain held in reset
        write_word(SOFT_RESET, 32'h8);
        wait_us(10);
        expect_running("eth domain held in reset");
        write_word(SOFT_RESET, 32'h0);
        wait_us(3);
        drain_log();
        logged.delete();
    endtask

    task automatic test_pll_b();
        watch = 0;
        pll_lock[1] = 1'b0;
        run_b = 0;
        wait_us(2);
        run_b = 1;
        pll_lock[1] = 1'b1;
        wait_us(5);
        drain_log();
        expect_events("pll", 8'h07, 1, 1, "PLL B lost lock");
        for (int d = 0; d < 3; d++)
            expect_events("reset_ended", 8'h06, d, 1, "PLL B domains");
        logged.delete();
        worst_step_gap = 0;
        worst_dac_gap = 0;
        watch = 1;
    endtask

    task automatic test_pll_a();
        watch = 0;
        pll_lock[0] = 1'b0;
        run_a = 0;
        wait_us(2);
        run_a = 1;
        pll_lock[0] = 1'b1;
        while (rst_core)
            @(negedge clk_core);
        wait_us(5);
        drain_log();
        expect_events("pll", 8'h07, 0, 1, "PLL A lost lock, logged after the core reset");
        for (int d = 0; d < 5; d++)
            expect_events("reset_ended", 8'h06, d, 1, "every domain after the core reset");
        logged.delete();
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "all";
        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";
        $display("hil_core_events_tb test %s", test);
        #(64'd2_000_000);
        power_on_reset = 1'b0;
        while (rst_core || rst_eth)
            @(negedge clk_core);
        wait_us(5);
        watch = 1;

        test_power_on();
        test_trip_and_trigger();
        test_commit();
        test_dac_clamp();
        test_epoch_order();
        test_link_loss();
        test_pll_b();
        test_pll_a();

        $display("events: %0d steps and %0d DAC frames in the run", steps, frames);
        check(u_board.u_sdram.errors == 0, "sdram", $sformatf("%0d SDRAM model errors", u_board.u_sdram.errors));
        if (failures == 0) begin
            $display("PASS events: %0d checks passed", passes);
            $finish;
        end else begin
            $display("FAIL events: %0d of %0d checks failed", failures, passes + failures);
            $fatal(1);
        end
    end

    initial begin
        #(64'd5_000_000_000);
        $display("FAIL timeout");
        $fatal(1);
    end

endmodule

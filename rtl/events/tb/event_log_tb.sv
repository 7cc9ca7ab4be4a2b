// Event log testbench

`timescale 1ps/1ps

module event_log_tb;

    localparam logic [19:0] EVENT_LOW = 20'h00100;
    localparam logic [19:0] EVENT_HIGH = 20'h00104;
    localparam logic [19:0] EVENT_DROPPED = 20'h00108;
    localparam int GATE = 0;
    localparam int DAC = 1;
    localparam int SDRAM = 2;
    localparam int ETH = 3;
    localparam int RX = 4;

    logic clk_core = 1'b0;
    logic rst_core = 1'b1;
    logic [4:0] clk_domain = '0;

    logic reg_valid = 1'b0;
    logic reg_write = 1'b0;
    logic [19:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ready;
    logic [31:0] reg_rdata;
    logic reg_error;

    logic [63:0] step_count = '0;
    logic [15:0] core_events = '0;
    logic [15:0][15:0] core_arguments = '0;
    logic [4:0] toggle = '0;
    logic [4:0][23:0] word = '0;
    logic rx_in_reset = 1'b0;
    logic rx_open;
    logic rx_clear;
    logic rx_event_open;
    logic rx_event_clear;
    logic [7:0] event_code;
    logic event_valid;

    int passes = 0;
    int failures = 0;
    string corrupt;
    int cycle_in_step = 0;
    int emitted = 0;

    // entries the log must hold, oldest first
    typedef struct {
        logic [39:0] step;
        logic [7:0] code;
        logic [15:0] argument;
    } entry_t;
    entry_t expected [$];

    // clocks: core 90 MHz, gate 150, dac 50, sdram 100, eth 125, rx 125 plus 250 ppm
    always #5555 clk_core = !clk_core;
    always #3333 clk_domain[GATE] = !clk_domain[GATE];
    always #10000 clk_domain[DAC] = !clk_domain[DAC];
    always #5000 clk_domain[SDRAM] = !clk_domain[SDRAM];
    always #4000 clk_domain[ETH] = !clk_domain[ETH];
    always #4001 clk_domain[RX] = !clk_domain[RX];

    // steps of 90 core cycles
    always @(posedge clk_core) begin
        cycle_in_step <= cycle_in_step == 89 ? 0 : cycle_in_step + 1;
        if (cycle_in_step == 89)
            step_count <= step_count + 1'b1;
    end

    // core side of the rx crossing, the guard of the rx toggle
    crossing_side u_rx_side (.clk(clk_core), .rst(rst_core), .partner_in_reset(rx_in_reset),
                             .open(rx_open), .clear(rx_clear), .ack());

    assign rx_event_open = corrupt == "guard" ? 1'b1 : rx_open;
    assign rx_event_clear = corrupt == "guard" ? 1'b0 : rx_clear;

    event_log dut (
        .clk_core(clk_core), .rst_core(rst_core),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error),
        .step_count(step_count), .core_events(core_events), .core_arguments(core_arguments),
        .gate_event_toggle(toggle[GATE]), .gate_event_word(word[GATE]),
        .dac_event_toggle(toggle[DAC]), .dac_event_word(word[DAC]),
        .sdram_event_toggle(toggle[SDRAM]), .sdram_event_word(word[SDRAM]),
        .eth_event_toggle(toggle[ETH]), .eth_event_word(word[ETH]),
        .rx_event_toggle(toggle[RX]), .rx_event_word(word[RX]),
        .rx_event_open(rx_event_open), .rx_event_clear(rx_event_clear),
        .event_code(event_code), .event_valid(event_valid)
    );

    // codes handed to the capture trigger
    logic [7:0] captured [$];

    always @(posedge clk_core)
        if (event_valid) begin
            emitted++;
            captured.push_back(event_code);
        end

    function automatic void check(input string name, input bit ok, input string detail);
        if (ok) begin
            passes++;
        end else begin
            failures++;
            if (failures < 20)
                $display("FAIL %s at %0t ps: %s", name, $time, detail);
        end
    endfunction

    task automatic core_cycle();
        @(posedge clk_core);
        #1000;
    endtask

    task automatic access(input bit write, input logic [19:0] at, output logic [31:0] rdata, output bit error);
        int cycles;

        core_cycle();
        reg_valid = corrupt != "answer" || at != EVENT_DROPPED;
        reg_write = write;
        reg_addr = at;
        reg_wdata = 32'hFFFF_FFFF;
        core_cycle();
        reg_valid = 1'b0;
        cycles = 0;
        while (!reg_ready && cycles < 20) begin
            core_cycle();
            cycles++;
        end
        check("answer", reg_ready, $sformatf("no answer to 0x%05h", at));
        rdata = reg_rdata;
        error = reg_error;
    endtask

    task automatic pop(output logic [63:0] entry);
        logic [31:0] low;
        logic [31:0] high;
        bit error;

        access(1'b0, EVENT_LOW, low, error);
        check("register", !error, "EVENT_LOW answered ERROR");
        access(1'b0, EVENT_HIGH, high, error);
        check("register", !error, "EVENT_HIGH answered ERROR");
        entry = {high, low};
    endtask

    task automatic read_dropped(output logic [31:0] count);
        bit error;

        access(1'b0, EVENT_DROPPED, count, error);
        check("register", !error, "EVENT_DROPPED answered ERROR");
    endtask

    // compare the log with the expected entries, and empty it
    task automatic drain(input string name);
        logic [63:0] entry;
        int wrong;
        int count;
        int trigger_wrong;

        wrong = 0;
        count = expected.size();
        if (corrupt == name && count > 0)
            expected[0].step = expected[0].step + 1;
        if (corrupt == "trigger" && captured.size() > 0)
            captured[0] = captured[0] ^ 8'h01;

        // the trigger sees the codes in the order of the log
        trigger_wrong = 0;
        for (int i = 0; i < count && i < captured.size(); i++)
            if (captured[i] != expected[i].code)
                trigger_wrong++;
        check("trigger", trigger_wrong == 0 && captured.size() >= count,
              $sformatf("%0d of %0d codes at the trigger differ", trigger_wrong, captured.size()));
        captured.delete();

        while (expected.size() > 0) begin
            entry_t want;

            want = expected.pop_front();
            pop(entry);
            if (entry !== {want.argument, want.code, want.step}) begin
                wrong++;
                if (wrong < 5)
                    $display("%s: entry 0x%016h, expected step %0d code 0x%02h argument 0x%04h", name, entry,
                             want.step, want.code, want.argument);
            end
        end
        pop(entry);
        check(name, wrong == 0, $sformatf("%0d of %0d entries differ", wrong, count));
        check(name, entry == 64'd0, $sformatf("empty log read 0x%016h", entry));
    endtask

    task automatic wait_step_cycle(input int cycle);
        do
            core_cycle();
        while (cycle_in_step != cycle);
    endtask

    task automatic expect_entry(input logic [39:0] step, input logic [7:0] code, input logic [15:0] argument);
        entry_t item;

        item.step = step;
        item.code = code;
        item.argument = argument;
        expected.push_back(item);
    endtask

    // one pulse of core line code with its argument
    task automatic core_pulse(input int code, input logic [15:0] argument);
        core_events[code] = 1'b1;
        core_arguments[code] = argument;
        expect_entry(step_count[39:0], 8'(code), argument);
        core_cycle();
        core_events[code] = 1'b0;
        core_arguments[code] = '0;
    endtask

    // an event of another domain, word and toggle on its own clock
    task automatic domain_event(input int domain, input logic [7:0] code, input logic [15:0] argument);
        @(posedge clk_domain[domain]);
        #200;
        word[domain] = {code, argument};
        toggle[domain] = !toggle[domain];
    endtask

    // events spread over steps, from every source in turn
    task automatic ordering();
        $display("ordering: core and domain events one at a time over 40 steps");
        for (int round = 0; round < 40; round++) begin
            wait_step_cycle(10 + round % 7);
            core_pulse(1 + round % 15, 16'(round * 3));
            wait_step_cycle(40);
            domain_event(round % 5, 8'h06, 16'(round % 5));
            expect_entry(step_count[39:0], 8'h06, 16'(round % 5));
            wait_step_cycle(70);
        end
        repeat (10) core_cycle();
        drain("ordering");

        $display("ordering: every core line in one cycle, just before a step starts");
        wait_step_cycle(88);
        for (int code = 1; code < 16; code++) begin
            core_events[code] = 1'b1;
            core_arguments[code] = 16'(16'hA000 + code);
            expect_entry(step_count[39:0], 8'(code), 16'(16'hA000 + code));
        end
        core_cycle();
        core_events = '0;
        core_arguments = '0;
        repeat (40) core_cycle();
        drain("same_cycle");
    endtask

    // a line that pulses again while it still waits is counted as dropped
    task automatic overflow();
        logic [31:0] earlier;
        logic [31:0] later;

        $display("a waiting line pulses again");
        read_dropped(earlier);
        wait_step_cycle(20);
        for (int code = 1; code < 16; code++) begin
            core_events[code] = 1'b1;
            expect_entry(step_count[39:0], 8'(code), 16'd0);
        end
        core_cycle();
        core_events = '0;
        core_events[15] = 1'b1;
        core_cycle();
        core_events = '0;
        repeat (40) core_cycle();
        drain("overflow");
        read_dropped(later);
        check("overflow", later == earlier + 1 + (corrupt == "dropped" ? 1 : 0),
              $sformatf("EVENT_DROPPED %0d then %0d", earlier, later));
    endtask

    // 300 events into a log of 256
    task automatic full_log();
        logic [31:0] dropped;
        logic [31:0] earlier;
        int kept;

        $display("full log: 300 events without a read");
        read_dropped(earlier);
        kept = 0;
        for (int i = 0; i < 300; i++) begin
            core_events[1 + i % 15] = 1'b1;
            core_arguments[1 + i % 15] = 16'(i);
            if (kept < 256)
                expect_entry(step_count[39:0], 8'(1 + i % 15), 16'(i));
            kept++;
            core_cycle();
            core_events = '0;
            core_arguments = '0;
            repeat (2) core_cycle();
        end
        repeat (10) core_cycle();
        read_dropped(dropped);
        check("full", dropped == earlier + 44 + (corrupt == "full_dropped" ? 1 : 0), $sformatf("EVENT_DROPPED %0d after 300 events, %0d earlier",
                                                         dropped, earlier));
        check("full", emitted >= 300, $sformatf("%0d events emitted to the capture trigger", emitted));
        drain("full");

        $display("full log: one more event after the log was emptied");
        core_pulse(9, 16'h1234);
        repeat (10) core_cycle();
        drain("after_full");
    endtask

    // toggles from every domain, close together on unrelated clocks
    task automatic toggles();
        logic [63:0] entry;
        int seen [5];
        int wrong;

        $display("toggles: 50 events from each domain on its own clock");
        fork
            for (int i = 0; i < 50; i++) begin
                domain_event(GATE, 8'h0A, 16'(i));
                repeat (23) @(posedge clk_domain[GATE]);
            end
            for (int i = 0; i < 50; i++) begin
                domain_event(DAC, 8'h0D, 16'(i));
                repeat (9) @(posedge clk_domain[DAC]);
            end
            for (int i = 0; i < 50; i++) begin
                domain_event(SDRAM, 8'h0C, 16'(i));
                repeat (15) @(posedge clk_domain[SDRAM]);
            end
            for (int i = 0; i < 50; i++) begin
                domain_event(ETH, 8'h0B, 16'(i));
                repeat (19) @(posedge clk_domain[ETH]);
            end
            for (int i = 0; i < 50; i++) begin
                domain_event(RX, 8'h07, 16'(i));
                repeat (17) @(posedge clk_domain[RX]);
            end
        join
        repeat (20) core_cycle();

        // each domain's own events arrive in order with their own words
        seen = '{default: 0};
        if (corrupt == "toggles")
            seen[GATE] = 1;
        wrong = 0;
        for (int i = 0; i < 250; i++) begin
            int domain;

            pop(entry);
            case (entry[47:40])
                8'h0A: domain = GATE;
                8'h0D: domain = DAC;
                8'h0C: domain = SDRAM;
                8'h0B: domain = ETH;
                8'h07: domain = RX;
                default: domain = -1;
            endcase
            if (domain < 0 || entry[63:48] != 16'(seen[domain]))
                wrong++;
            else
                seen[domain]++;
        end
        check("toggles", wrong == 0, $sformatf("%0d entries out of order or unknown", wrong));
        pop(entry);
        check("toggles", entry == 0, $sformatf("extra entry 0x%016h", entry));
    endtask

    // RXC stops in the middle of an event and the stopping clock upsets the
    // source's toggle flop while the rx domain is in reset
    task automatic source_reset();
        logic [63:0] entry;
        int logged;
        int wrong;
        int last;

        $display("source reset: RXC stops 0 to 3 cycles after each of 20 events and upsets the toggle");
        logged = 0;
        wrong = 0;
        last = -1;
        for (int round = 0; round < 20; round++) begin
            wait_step_cycle(10);
            domain_event(RX, 8'h06, 16'(round));
            repeat (round % 4) @(posedge clk_domain[RX]);
            #100;
            rx_in_reset = 1'b1;
            repeat (10) core_cycle();
            toggle[RX] = !toggle[RX];
            repeat (20) core_cycle();
            rx_in_reset = 1'b0;
            repeat (30) core_cycle();
        end
        repeat (10) core_cycle();
        forever begin
            pop(entry);
            if (entry == 0)
                break;
            logged++;
            if (entry[47:40] != 8'h06 || int'(entry[63:48]) <= last)
                wrong++;
            last = int'(entry[63:48]);
        end
        check("phantom", logged <= 20 && wrong == 0,
              $sformatf("%0d entries from 20 events, %0d repeated or unknown", logged, wrong));
        $display("source reset: %0d of 20 events logged, the rest dropped whole", logged);

        $display("source reset: gate reset in the middle of an event, toggle and word off the reset");
        captured.delete();
        wait_step_cycle(30);
        domain_event(GATE, 8'h02, 16'h0003);
        expect_entry(step_count[39:0], 8'h02, 16'h0003);
        repeat (20) core_cycle();
        drain("gate_reset");
    endtask

    // register rules and an access in the first cycle after a core reset
    task automatic register_rules();
        logic [31:0] data;
        bit error;

        $display("register port answers");
        access(corrupt != "register", EVENT_LOW, data, error);
        check("register", error, "write to EVENT_LOW");
        access(1'b1, EVENT_DROPPED, data, error);
        check("register", error, "write to EVENT_DROPPED");
        access(1'b0, 20'h0010C, data, error);
        check("register", error && data == 0, "read of 0x10C");
        access(1'b0, 20'h000FC, data, error);
        check("register", error, "read of 0x0FC");

        $display("core reset with entries in the log");
        core_pulse(3, 16'h0001);
        repeat (5) core_cycle();
        rst_core = corrupt != "reset";
        repeat (5) core_cycle();
        rst_core = 1'b0;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = EVENT_DROPPED;
        core_cycle();
        reg_valid = 1'b0;
        repeat (3) begin
            if (!reg_ready)
                core_cycle();
        end
        check("reset", reg_ready && !reg_error && reg_rdata == 0,
              $sformatf("first access after reset: ready %0b error %0b data %0d", reg_ready, reg_error, reg_rdata));
        expected.delete();
        drain("reset");
    endtask

    initial begin
        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";

        repeat (10) core_cycle();
        rst_core = 1'b0;
        repeat (5) core_cycle();

        ordering();
        overflow();
        full_log();
        toggles();
        source_reset();
        register_rules();

        if (failures != 0)
            $fatal(1, "event log: %0d checks FAILED, %0d passed", failures, passes);
        $display("event log: %0d checks passed", passes);
        $finish;
    end

    initial begin
        #200_000_000_000;
        $fatal(1, "FAIL time-out of the testbench");
    end

endmodule

// Encoder emulation testbench

`timescale 1ps/1ps

module encoder_tb;

    localparam logic [19:0] ENC_LINES = 20'h80100;
    localparam logic [19:0] ENC_SPEED_SCALE = 20'h80104;
    localparam logic [19:0] ENC_RATE = 20'h80108;
    localparam logic [127:0] RATE_CONSTANT = 128'd9556935;
    localparam real PI = 3.14159265358979;

    logic clk_core = 1'b0;
    logic clk_gate = 1'b0;
    logic rst_core = 1'b1;
    logic rst_gate = 1'b1;
    logic gate_in_reset = 1'b1;
    logic core_clear;

    logic reg_valid = 1'b0;
    logic reg_write = 1'b0;
    logic [19:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ready;
    logic [31:0] reg_rdata;
    logic reg_error;

    logic step_start = 1'b0;
    logic signed [17:0] speed = '0;
    logic enc_a;
    logic enc_b;
    logic enc_z;

    int passes = 0;
    int failures = 0;
    string corrupt;

    // core 90 MHz and gate 150 MHz, unrelated phases
    always #5555 clk_core = !clk_core;
    initial begin
        #1234;
        forever #3333 clk_gate = !clk_gate;
    end

    crossing_side u_core_side (.clk(clk_core), .rst(rst_core), .partner_in_reset(gate_in_reset),
                               .open(), .clear(core_clear), .ack());

    encoder dut (
        .clk_core(clk_core), .rst_core(rst_core), .core_clear(core_clear),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error),
        .step_start(step_start), .speed(speed),
        .clk_gate(clk_gate), .rst_gate(rst_gate), .gate_clear(gate_in_reset),
        .enc_a(enc_a), .enc_b(enc_b), .enc_z(enc_z)
    );

    function automatic void check(input string name, input bit ok, input string detail);
        if (ok) begin
            passes++;
        end else begin
            failures++;
            if (failures < 20)
                $display("FAIL %s at %0t ps: %s", name, $time, detail);
        end
    endfunction

    // steps of 90 core cycles
    int step = 0;

    always @(posedge clk_core) begin
        static int cycle = 0;

        cycle = cycle == 89 ? 0 : cycle + 1;
        step_start <= cycle == 0 && !rst_core;
        if (cycle == 0)
            step++;
    end

    // quadrature decoder on the gate clock
    longint position = 0;
    longint z_position [$];
    int invalid = 0;
    int z_outside = 0;
    longint gate_cycles = 0;
    logic [1:0] last_lines = 2'b00;
    logic last_z = 1'b0;

    function automatic int quarter(input logic [1:0] lines);
        case (lines)
            2'b11: return 0;
            2'b10: return 1;
            2'b00: return 2;
            default: return 3;
        endcase
    endfunction

    always @(posedge clk_gate) begin
        logic [1:0] lines;
        int move;

        #100;
        gate_cycles++;
        lines = {enc_b, enc_a};
        if (!rst_gate && lines != last_lines) begin
            move = (quarter(lines) - quarter(last_lines) + 4) % 4;
            if (move == 1)
                position++;
            else if (move == 3)
                position--;
            else
                invalid++;
        end
        if (enc_z && lines != 2'b11)
            z_outside++;
        if (enc_z && !last_z)
            z_position.push_back(position);
        last_lines = lines;
        last_z = enc_z;
    end

    task automatic access(input bit write, input logic [19:0] at, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
        int cycles;

        @(posedge clk_core);
        #1000;
        reg_valid = corrupt != "answer" || at != 20'h8010C;
        reg_write = write;
        reg_addr = at;
        reg_wdata = data;
        @(posedge clk_core);
        #1000;
        reg_valid = 1'b0;
        cycles = 0;
        while (!reg_ready && cycles < 20) begin
            @(posedge clk_core);
            #1000;
            cycles++;
        end
        check("answer", reg_ready, $sformatf("no answer to 0x%05h", at));
        rdata = reg_rdata;
        error = reg_error;
    endtask

    task automatic write_ok(input logic [19:0] at, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;

        access(1'b1, at, data, rdata, error);
        check("register", !error && rdata == 0, $sformatf("write to 0x%05h answered ERROR or data", at));
    endtask

    // the rate rule of the encoder chapter, at full width
    function automatic logic signed [31:0] model_rate(input logic signed [17:0] b, input logic [15:0] lines,
                                                     input logic [31:0] scale);
        logic [127:0] magnitude;
        logic [127:0] gain;
        logic [127:0] rate;

        magnitude = b < 0 ? 128'(-b) : 128'(b);
        gain = (128'(scale) * 128'(lines) * (corrupt == "constant" ? RATE_CONSTANT + 1 : RATE_CONSTANT)) >> 24;
        rate = (magnitude * gain) >> 28;
        if (rate > 128'h7FFF_FFFF)
            rate = 128'h7FFF_FFFF;
        return b < 0 ? -32'(rate) : 32'(rate);
    endfunction

    task automatic wait_steps(input int count);
        int target;

        target = step + count;
        while (step < target)
            @(posedge clk_core);
    endtask

    // a constant speed for a while, then the edge count against the physics
    task automatic run_speed(input string name, input logic signed [17:0] b, input logic [15:0] lines,
                             input logic [31:0] scale, input int steps, output longint edges);
        logic [31:0] rate;
        bit error;
        longint start_position;
        longint start_cycles;
        real expected;
        real full_scale;
        int z_before;

        $display("%s: speed %0d of 131072, %0d lines, full scale %.1f rad/s, %0d steps", name, b, lines,
                 real'(scale) / 65536.0, steps);
        write_ok(ENC_LINES, 32'(lines));
        write_ok(ENC_SPEED_SCALE, scale);
        speed = b;
        wait_steps(3);
        access(1'b0, ENC_RATE, '0, rate, error);
        check("rate", !error && rate == model_rate(b, lines, scale),
              $sformatf("ENC_RATE %0d, rule gives %0d", $signed(rate), model_rate(b, lines, scale)));

        z_before = z_position.size();
        start_position = position;
        start_cycles = gate_cycles;
        wait_steps(steps);
        edges = position - start_position;

        // edges at 4 lines per line and revolution, over the gate cycles seen
        full_scale = real'(scale) / 65536.0;
        expected = real'(b) / 131072.0 * full_scale / (2.0 * PI) * 4.0 * real'(lines)
                   * real'(gate_cycles - start_cycles) / 150.0e6;
        check(name, (edges - expected) <= 2.0 + 1.0e-4 * (expected < 0 ? -expected : expected) &&
                    (expected - edges) <= 2.0 + 1.0e-4 * (expected < 0 ? -expected : expected),
              $sformatf("%0d edges, %.1f expected", edges, expected));
        check("quadrature", invalid == 0, $sformatf("%0d steps of two quarters", invalid));
        check("index", z_outside == 0, $sformatf("Z high outside quarter 0 in %0d cycles", z_outside));

        // Z once per revolution, 4 x lines edges apart
        for (int i = z_before + 1; i < z_position.size(); i++) begin
            longint apart;

            apart = z_position[i] - z_position[i - 1];
            check("index", apart == 4 * longint'(lines) || apart == -4 * longint'(lines),
                  $sformatf("Z pulses %0d edges apart", apart));
        end
        $display("%s: %0d edges against %.1f, %0d index pulses", name, edges, expected,
                 z_position.size() - z_before);
    endtask

    initial begin
        logic [31:0] rdata;
        bit error;
        longint held;
        logic signed [17:0] fast;
        logic [1:0] lines_low;
        longint edges;

        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";

        repeat (10) @(posedge clk_core);
        #1000;
        rst_core = 1'b0;
        repeat (20) @(posedge clk_gate);
        #100;
        rst_gate = 1'b0;
        gate_in_reset = 1'b0;

        $display("registers");
        write_ok(ENC_LINES, 32'd256);
        write_ok(ENC_SPEED_SCALE, 32'd4000 * 32'd65536);
        access(1'b0, ENC_LINES, '0, rdata, error);
        check("register", !error && rdata == 256, $sformatf("ENC_LINES reads %0d", rdata));
        access(corrupt != "register", ENC_RATE, 32'd5, rdata, error);
        check("register", error, "write to ENC_RATE");
        access(1'b0, 20'h8010C, '0, rdata, error);
        check("register", error, "read of 0x8010C");
        access(1'b0, 20'h80000, '0, rdata, error);
        check("register", error, "read of MACHINE_SPEED offset");

        fast = corrupt == "direction" ? -18'sd100000 : 18'sd100000;
        run_speed("forward", fast, 16'd256, 32'd4000 * 32'd65536, 5000, edges);
        check("direction", z_position.size() >= 2 && z_position[1] > z_position[0],
              "positive speed did not count up");
        run_speed("reverse", -18'sd100000, 16'd256, 32'd4000 * 32'd65536, 5000, edges);
        check("direction", z_position[z_position.size()-1] < z_position[z_position.size()-2],
              "negative speed did not count down");
        run_speed("slow", 18'sd1500, 16'd1024, 32'd300 * 32'd65536, 10000, edges);
        run_speed("zero", corrupt == "zero" ? 18'sd5000 : 18'sd0, 16'd256, 32'd4000 * 32'd65536, 2000, edges);
        check("zero", edges == 0, $sformatf("%0d edges at zero speed", edges));

        $display("clamp: speed at full scale with 65535 lines");
        write_ok(ENC_LINES, 32'd65535);
        write_ok(ENC_SPEED_SCALE, 32'hFFFF_FFFF);
        speed = -18'sd131072;
        wait_steps(3);
        access(1'b0, ENC_RATE, '0, rdata, error);
        check("clamp", rdata == 32'h8000_0001, $sformatf("ENC_RATE 0x%08h", rdata));

        $display("lines 0: every line low");
        write_ok(ENC_LINES, corrupt == "disabled" ? 32'd4 : 32'd0);
        speed = 18'sd100000;
        wait_steps(5);
        held = position;
        wait_steps(50);
        check("disabled", !enc_a && !enc_b && !enc_z && position == held,
              $sformatf("lines %b%b%b and %0d edges with 0 lines", enc_a, enc_b, enc_z, position - held));

        $display("gate reset in mid-run");
        write_ok(ENC_LINES, 32'd64);
        write_ok(ENC_SPEED_SCALE, 32'd4000 * 32'd65536);
        wait_steps(20);
        @(posedge clk_gate);
        #100;
        rst_gate = corrupt != "gate_reset";
        gate_in_reset = 1'b1;
        repeat (3) @(posedge clk_gate);
        #100;
        lines_low = {enc_a || enc_b, enc_z};
        wait_steps(20);
        check("gate_reset", lines_low == 2'b00 && !enc_a && !enc_b && !enc_z,
              $sformatf("lines %b%b%b in reset", enc_a, enc_b, enc_z));
        @(posedge clk_gate);
        #100;
        rst_gate = 1'b0;
        gate_in_reset = 1'b0;
        invalid = 0;
        position = 0;
        z_position.delete();
        run_speed("after_reset", 18'sd100000, 16'd64, 32'd4000 * 32'd65536, 1000, edges);

        $display("core reset, then an access in the first cycle after it");
        rst_core = corrupt != "reset";
        rst_gate = 1'b1;
        gate_in_reset = 1'b1;
        repeat (10) @(posedge clk_core);
        #1000;
        rst_core = 1'b0;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = ENC_LINES;
        @(posedge clk_core);
        #1000;
        reg_valid = 1'b0;
        if (!reg_ready) begin
            @(posedge clk_core);
            #1000;
        end
        check("reset", reg_ready && !reg_error && reg_rdata == 0,
              $sformatf("first access: ready %0b error %0b ENC_LINES %0d", reg_ready, reg_error, reg_rdata));

        if (failures != 0)
            $fatal(1, "encoder: %0d checks FAILED, %0d passed", failures, passes);
        $display("encoder: %0d checks passed", passes);
        $finish;
    end

    initial begin
        #100_000_000_000;
        $fatal(1, "FAIL time-out of the testbench");
    end

endmodule

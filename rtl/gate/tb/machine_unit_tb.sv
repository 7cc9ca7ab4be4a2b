// Machine unit testbench

`timescale 1ps/1ps

module machine_unit_tb;

    localparam int STEPS = 400;
    localparam int READY_BY = 87;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic reg_valid = 1'b0;
    logic reg_write = 1'b0;
    logic [19:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ready;
    logic [31:0] reg_rdata;
    logic reg_error;
    logic step_start = 1'b0;
    logic step_bank = 1'b0;
    logic [15:0][17:0] state_bcast_a = '0;
    logic [15:0][17:0] state_bcast_b = '0;
    logic [3:0][17:0] machine_out;

    int passes = 0;
    int failures = 0;
    string corrupt;

    always #5555 clk = !clk;

    machine_unit dut (.*);

    function automatic void check(input string name, input bit ok, input string detail);
        if (ok) begin
            passes++;
        end else begin
            failures++;
            if (failures < 20)
                $display("FAIL %s at %0t ps: %s", name, $time, detail);
        end
    endfunction

    // reference arithmetic of the solver chapter, in 64 bits
    function automatic longint rnd(input longint value, input int shift);
        if (shift == 0)
            return value;
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint sat(input longint value, input int width);
        longint high;
        longint low;

        high = (64'sd1 <<< (width - 1)) - 1;
        low = -(64'sd1 <<< (width - 1));
        return value > high ? high : (value < low ? low : value);
    endfunction

    function automatic longint bcast(input longint state);
        longint rounded;

        rounded = rnd(state, 14);
        return rounded > 131071 ? 131071 : rounded;
    endfunction

    function automatic longint s18(input logic [17:0] value);
        return longint'($signed(value));
    endfunction

    // Testbench processes drive and sample on the falling edge, clear of
    // the register updates on the rising edge.
    task automatic reg_access(input logic write, input logic [19:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        @(negedge clk);
        reg_valid = 1'b0;
        while (!reg_ready)
            @(negedge clk);
        rdata = reg_rdata;
        error = reg_error;
    endtask

    task automatic reg_put(input logic [19:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        logic error;

        reg_access(1'b1, address, data, rdata, error);
        check("reg_write", error == (corrupt == "reg_write"), $sformatf("write to %h refused", address));
    endtask

    // random values with the ends of each range mixed in
    function automatic logic [17:0] pick18();
        case ($urandom_range(0, 7))
            0: return 18'h1FFFF;
            1: return 18'h20000;
            default: return 18'($urandom);
        endcase
    endfunction

    function automatic logic [31:0] pick32();
        case ($urandom_range(0, 7))
            0: return 32'h7FFF_FFFF;
            1: return 32'h8000_0000;
            2: return 32'h7FFF_E000;
            default: return $urandom;
        endcase
    endfunction

    initial begin
        logic [1:0][3:0][4:0] select;
        logic [1:0][17:0] kte, kf, kload;
        logic [1:0][3:0] rw;
        logic [31:0] word;
        logic error;
        longint w, w1, e, ia, ib, pa, pb, expect_out [4];
        int bank;

        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";
        repeat (5) @(negedge clk);
        rst = 1'b0;
        $display("machine_unit_tb: %0d steps", STEPS);

        // register map
        reg_access(1'b1, 20'h80004, 32'h1, word, error);
        check("read_only", error != (corrupt == "read_only"), "write to MACHINE_TORQUE not refused");
        reg_access(1'b0, 20'h00020, '0, word, error);
        check("unmapped", error != (corrupt == "unmapped"), "read of an unmapped offset not refused");
        reg_put(20'h1000C, 32'h0000_00B1);
        reg_access(1'b0, 20'h1000C, '0, word, error);
        check("readback", !error && word == (32'h0000_00B1 ^ 32'(corrupt == "readback")), $sformatf("MACHINE_SELECT 3 of bank 1 reads %h", word));

        for (int step = 0; step < STEPS; step++) begin
            // new settings every 16 steps, in both banks
            if (step % 16 == 0) begin
                for (int b = 0; b < 2; b++) begin
                    for (int n = 0; n < 4; n++) begin
                        select[b][n] = 5'($urandom);
                        reg_put(20'(b * 32'h10000 + n * 4), {24'd0, select[b][n][3:0], 3'd0, select[b][n][4]});
                    end
                    kte[b] = pick18();
                    kf[b] = pick18();
                    kload[b] = pick18();
                    rw[b] = 4'($urandom);
                    reg_put(20'(b * 32'h10000 + 32'h10), {14'd0, kte[b]});
                    reg_put(20'(b * 32'h10000 + 32'h14), {14'd0, kf[b]});
                    reg_put(20'(b * 32'h10000 + 32'h18), {14'd0, kload[b]});
                    reg_put(20'(b * 32'h10000 + 32'h1C), {28'd0, rw[b]});
                end
                reg_put(20'h80000, pick32());
            end
            for (int s = 0; s < 16; s++) begin
                state_bcast_a[s] = pick18();
                state_bcast_b[s] = pick18();
            end
            bank = $urandom_range(0, 1);

            // expected step from the speed the unit holds
            reg_access(1'b0, 20'h80000, '0, word, error);
            w = longint'($signed(word));
            ia = s18(select[bank][0][4] ? state_bcast_b[select[bank][0][3:0]] : state_bcast_a[select[bank][0][3:0]]);
            ib = s18(select[bank][1][4] ? state_bcast_b[select[bank][1][3:0]] : state_bcast_a[select[bank][1][3:0]]);
            pa = s18(select[bank][2][4] ? state_bcast_b[select[bank][2][3:0]] : state_bcast_a[select[bank][2][3:0]]);
            pb = s18(select[bank][3][4] ? state_bcast_b[select[bank][3][3:0]] : state_bcast_a[select[bank][3][3:0]]);
            e = sat(rnd(pa * ib - pb * ia, 17), 18);
            w1 = sat(w + rnd(s18(kte[bank]) * e + s18(kf[bank]) * bcast(w) + s18(kload[bank]) * 131071,
                             int'(rw[bank])), 32);
            expect_out[0] = sat(rnd(bcast(w1) * pb, 17), 18);
            expect_out[1] = sat(rnd(bcast(w1) * pa, 17), 18);
            expect_out[2] = bcast(w1);
            expect_out[3] = e;
            if (corrupt == "machine" && step == STEPS / 2)
                expect_out[3] = expect_out[3] + 1;

            // step, with the inputs changing right after cycle 0
            @(negedge clk);
            step_start = 1'b1;
            step_bank = 1'(bank);
            @(negedge clk);
            step_start = 1'b0;
            step_bank = 1'($urandom);
            for (int s = 0; s < 16; s++) begin
                state_bcast_a[s] = 18'($urandom);
                state_bcast_b[s] = 18'($urandom);
            end
            repeat (READY_BY - 1) @(negedge clk);
            for (int n = 0; n < 4; n++)
                check("machine", s18(machine_out[n]) == expect_out[n],
                      $sformatf("step %0d output %0d is %0d, expected %0d", step, n, s18(machine_out[n]), expect_out[n]));
            reg_access(1'b0, 20'h80000, '0, word, error);
            check("speed", longint'($signed(word)) == w1 + longint'(corrupt == "speed"), $sformatf("step %0d speed %0d, expected %0d", step, $signed(word), w1));
            reg_access(1'b0, 20'h80004, '0, word, error);
            check("torque", word == ({14'd0, 18'(e)} ^ 32'(corrupt == "torque")), $sformatf("step %0d torque %h", step, word));
        end

        // a host write inside a step wins over the step's speed
        @(negedge clk);
        step_start = 1'b1;
        @(negedge clk);
        step_start = 1'b0;
        reg_put(20'h80000, 32'h0000_1234);
        repeat (20) @(negedge clk);
        reg_access(1'b0, 20'h80000, '0, word, error);
        check("speed_write", word == (32'h0000_1234 ^ 32'(corrupt == "speed_write")), $sformatf("MACHINE_SPEED reads %h after a write inside a step", word));

        $display("machine_unit_tb: %0d checks passed, %0d failed", passes, failures);
        $fflush();
        if (failures != 0)
            $fatal(1, "machine_unit_tb failed");
        $finish;
    end

endmodule

// Domain reset testbench

`timescale 1ns / 1ps

module hil_resets_tb;

    logic clk_core = 1'b0;
    logic clk_gate = 1'b0;
    logic clk_dac = 1'b0;
    logic clk_sdram = 1'b0;
    logic clk_eth = 1'b0;
    logic clk_rx = 1'b0;
    bit run_b = 1'b1;
    bit run_rx = 1'b1;

    logic power_on_reset = 1'b1;
    logic [2:0] pll_lock = 3'b000;
    logic [3:0] soft_reset = '0;
    logic rx_active;
    logic rst_core, rst_gate, rst_dac, rst_sdram, rst_eth, rst_rx;
    logic core_in_reset, gate_in_reset, dac_in_reset, sdram_in_reset, eth_in_reset, rx_in_reset;
    logic core_gate_open, core_gate_clear, core_gate_ack;
    logic core_dac_open, core_dac_clear, core_sdram_open, core_sdram_clear;
    logic core_eth_open, core_eth_clear, core_rx_open, core_rx_clear;
    logic gate_core_open, gate_core_clear, dac_core_open, dac_core_clear;
    logic sdram_core_open, sdram_core_clear, sdram_eth_open, sdram_eth_clear;
    logic eth_core_open, eth_core_clear, eth_sdram_open, eth_sdram_clear;
    logic eth_rx_open, eth_rx_clear, rx_eth_open, rx_eth_clear, rx_core_open, rx_core_clear;

    hil_resets dut (.*);

    always #5.5555 clk_core = !clk_core;
    always #3.3333 if (run_b) clk_gate = !clk_gate; else clk_gate = 1'b0;
    always #10.0 if (run_b) clk_dac = !clk_dac; else clk_dac = 1'b0;
    always #5.0 if (run_b) clk_sdram = !clk_sdram; else clk_sdram = 1'b0;
    always #4.0 clk_eth = !clk_eth;
    always #4.0004 if (run_rx) clk_rx = !clk_rx; else clk_rx = 1'b0;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("  FAIL at %0t: %s", $time, message);
        end
    endtask

    // A side may be open only while the partner's reset is over: sampled
    // on the core clock, a domain in reset never sees the core side open
    // after the handshake has had two core cycles to close it.
    int gate_reset_cycles = 0;
    int dac_reset_cycles = 0;
    int eth_reset_cycles = 0;

    always @(posedge clk_core) begin
        gate_reset_cycles = gate_in_reset ? gate_reset_cycles + 1 : 0;
        dac_reset_cycles = dac_in_reset ? dac_reset_cycles + 1 : 0;
        eth_reset_cycles = eth_in_reset ? eth_reset_cycles + 1 : 0;
        if (!rst_core) begin
            check(!(gate_reset_cycles > 3 && core_gate_open), "core side open while gate in reset");
            check(!(dac_reset_cycles > 3 && core_dac_open), "core side open while dac in reset");
            check(!(eth_reset_cycles > 3 && core_eth_open), "core side open while eth in reset");
        end
    end

    // Check the clear order between clock edges too. A domain that clears its
    // own side while a partner side is still open shows that partner a
    // transfer that was never made.
    always #0.5 begin
        if (!$isunknown({core_in_reset, gate_in_reset, dac_in_reset, sdram_in_reset, eth_in_reset, rx_in_reset})) begin
            check(!(core_in_reset && (gate_core_open || dac_core_open || sdram_core_open || eth_core_open
                                      || rx_core_open)), "core clears its crossings while a partner side is open");
            check(!(gate_in_reset && core_gate_open), "gate clears its crossing while the core side is open");
            check(!(dac_in_reset && core_dac_open), "dac clears its crossing while the core side is open");
            check(!(sdram_in_reset && (core_sdram_open || eth_sdram_open)),
                  "sdram clears its crossings while a partner side is open");
            check(!(eth_in_reset && (core_eth_open || sdram_eth_open || rx_eth_open)),
                  "eth clears its crossings while a partner side is open");
            check(!(rx_in_reset && (eth_rx_open || core_rx_open)),
                  "rx clears its crossings while a partner side is open");
        end
    end

    // count releases of each domain
    int releases [6];
    logic [5:0] last_rst = '1;

    always @(negedge clk_core) begin
        logic [5:0] now_rst;

        now_rst = {rst_rx, rst_eth, rst_sdram, rst_dac, rst_gate, rst_core};
        for (int d = 0; d < 6; d++)
            if (last_rst[d] && !now_rst[d])
                releases[d]++;
        last_rst = now_rst;
    end

    task automatic settle();
        #3us;
    endtask

    task automatic expect_releases(input int core, input int gate, input int dac, input int sdram,
                                   input int eth, input int rx, input string what);
        check(releases[0] == core && releases[1] == gate && releases[2] == dac && releases[3] == sdram
              && releases[4] == eth && releases[5] == rx,
              $sformatf("%s: releases core %0d gate %0d dac %0d sdram %0d eth %0d rx %0d", what,
                        releases[0], releases[1], releases[2], releases[3], releases[4], releases[5]));
    endtask

    task automatic expect_all_open(input string what);
        check(!rst_core && !rst_gate && !rst_dac && !rst_sdram && !rst_eth && !rst_rx, {what, ": all out of reset"});
        check(core_gate_open && core_dac_open && core_sdram_open && core_eth_open && core_rx_open,
              {what, ": core sides open"});
        check(gate_core_open && dac_core_open && sdram_core_open && sdram_eth_open && eth_core_open
              && eth_sdram_open && eth_rx_open && rx_eth_open && rx_core_open, {what, ": far sides open"});
        check(!core_gate_clear && !dac_core_clear && !eth_rx_clear && !rx_eth_clear, {what, ": no side clearing"});
    endtask

    initial begin
        realtime core_release;

        $display("hil_resets_tb: power-on with the PLLs locking");
        #500ns;
        pll_lock = 3'b111;
        #200ns;
        power_on_reset = 1'b0;
        wait (!rst_core);
        core_release = $realtime;
        check(rst_gate && rst_dac && rst_eth, "other domains still in reset when the core leaves its reset");
        settle();
        expect_releases(1, 1, 1, 1, 1, 1, "power-on");
        expect_all_open("power-on");
        check(rx_active, "RXC seen running");

        $display("hil_resets_tb: each soft reset alone");
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            int earlier [6];

            earlier = releases;
            @(negedge clk_core);
            soft_reset[bit_index] = 1'b1;
            #1us;
            case (bit_index)
                0: check(rst_gate && !core_gate_open && core_gate_ack, "gate held, core side closed and acknowledged");
                1: check(rst_dac && !core_dac_open && dac_in_reset, "dac held, core side closed");
                2: check(rst_sdram && !core_sdram_open && !eth_sdram_open, "sdram held, both partners closed");
                default: check(rst_eth && rst_rx && !core_eth_open && !sdram_eth_open, "eth and rx held");
            endcase
            @(negedge clk_core);
            soft_reset[bit_index] = 1'b0;
            settle();
            check(releases[0] == earlier[0], "core not reset by a soft reset");
            check(releases[1] == earlier[1] + int'(bit_index == 0), "gate released once if it was reset");
            check(releases[2] == earlier[2] + int'(bit_index == 1), "dac released once if it was reset");
            check(releases[3] == earlier[3] + int'(bit_index == 2), "sdram released once if it was reset");
            check(releases[4] == earlier[4] + int'(bit_index == 3), "eth released once if it was reset");
            check(releases[5] == earlier[5] + int'(bit_index == 3), "rx released with eth");
            expect_all_open($sformatf("after soft reset bit %0d", bit_index));
        end

        $display("hil_resets_tb: RXC stops and returns");
        run_rx = 1'b0;
        #2us;
        check(!rx_active && rst_rx && !rst_eth, "rx held while RXC is stopped, eth runs");
        check(!eth_rx_open && !core_rx_open, "partners of rx closed");
        run_rx = 1'b1;
        settle();
        expect_all_open("after RXC returned");

        $display("hil_resets_tb: PLL B loses lock and its clocks stop at once");
        pll_lock[1] = 1'b0;
        run_b = 1'b0;
        #3us;
        check(!rst_core && !rst_eth, "core and eth keep running");
        check(!core_gate_open && !core_dac_open && !core_sdram_open && !eth_sdram_open,
              "sides facing the stopped domains closed");

        $display("hil_resets_tb: PLL A loses lock while PLL B is still down");
        pll_lock[0] = 1'b0;
        #1us;
        pll_lock[0] = 1'b1;
        settle();
        check(!rst_core, "core leaves its reset although gate, dac and sdram cannot acknowledge");
        check(!rst_eth && !rst_rx, "eth and rx leave their reset");

        $display("hil_resets_tb: PLL B locks again");
        run_b = 1'b1;
        #200ns;
        pll_lock[1] = 1'b1;
        settle();
        expect_all_open("after PLL B returned");

        if (errors != 0)
            $fatal(1, "hil_resets_tb: FAIL, %0d errors", errors);
        $display("hil_resets_tb: PASS");
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "hil_resets_tb: FAIL, time-out");
    end

endmodule

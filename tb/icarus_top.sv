// Four-state run of hil_core

`timescale 1ps / 1ps

module icarus_top;

    logic clk_core;
    logic clk_gate;
    logic clk_dac;
    logic clk_sdram;
    logic clk_sdram_ps;
    logic clk_eth;
    logic clk_rx;
    logic power_on_reset;
    logic [2:0] pll_lock = 3'b111;

    logic req_valid;
    logic req_ready;
    logic req_write;
    logic [31:0] req_addr;
    logic [31:0] req_wdata;
    logic rsp_valid;
    logic [31:0] rsp_rdata;
    logic [1:0] rsp_status;
    logic [31:0] gate_pins;
    logic [4:0] trip_out;
    logic enc_a;
    logic enc_b;
    logic enc_z;
    logic [15:0] dac_sdi;
    logic dac_sync_n;

    // clocks at their own rates, phases apart
    task automatic run_clock(ref logic clock, input int phase, input int half);
        clock = 1'b0;
        #phase;
        forever #half clock = !clock;
    endtask

    initial run_clock(clk_core, 0, 5556);
    initial run_clock(clk_gate, 1234, 3333);
    initial run_clock(clk_dac, 777, 10000);
    initial run_clock(clk_sdram, 333, 5000);
    initial run_clock(clk_sdram_ps, 2833, 5000);
    initial run_clock(clk_eth, 555, 4000);
    initial run_clock(clk_rx, 2100, 4000);

    /* verilator lint_off PINCONNECTEMPTY */
    hil_core u_core (
        .clk_core(clk_core), .clk_gate(clk_gate), .clk_dac(clk_dac), .clk_sdram(clk_sdram),
        .clk_sdram_ps(clk_sdram_ps), .clk_eth(clk_eth), .clk_rx(clk_rx),
        .power_on_reset(power_on_reset), .pll_lock(pll_lock),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_addr(req_addr),
        .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata), .rsp_status(rsp_status),
        .rst_core(), .rst_eth(), .core_eth_open(), .core_eth_clear(), .eth_core_open(), .eth_core_clear(),
        .epoch(), .udp_rx_valid(), .udp_rx_data(), .udp_rx_last(), .udp_tx_valid(1'b0), .udp_tx_ready(),
        .udp_tx_data(8'd0), .udp_tx_last(1'b0),
        .gate_pins(gate_pins), .trip_out(trip_out), .enc_a(enc_a), .enc_b(enc_b), .enc_z(enc_z),
        .dac_sdi(dac_sdi), .dac_sync_n(dac_sync_n),
        .rgmii_rx_data_rise(4'd0), .rgmii_rx_data_fall(4'd0), .rgmii_rx_ctl_rise(1'b0), .rgmii_rx_ctl_fall(1'b0),
        .rgmii_tx_data_rise(), .rgmii_tx_data_fall(), .rgmii_tx_ctl_rise(), .rgmii_tx_ctl_fall(),
        .phy_mdc(), .phy_mdio_out(), .phy_mdio_oe(), .phy_mdio_in(1'b1), .phy_reset_n(),
        .sdram_clk_enable(), .sdram_cke(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(), .sdram_a(),
        .sdram_ba(), .sdram_dqm(), .sdram_dq_out(), .sdram_dq_oe(), .sdram_dq_in(16'd0),
        .flash_cs_n(), .flash_mosi(), .flash_sck(), .flash_sck_hiz(), .flash_miso(1'b1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // gate pins toggle like a 100 kHz PWM on gate 0 and 1
    initial begin
        gate_pins = '0;
        #50ns;
        forever begin
            gate_pins = 32'h1;
            #4us gate_pins = 32'h2;
            #6us;
        end
    end

    int checks = 0;
    int errors = 0;

    // control outputs after the core reset, on every clock that drives them
    task automatic check_outputs(input string clock_name);
        if ($isunknown({trip_out, dac_sync_n, dac_sdi, enc_a, enc_b, enc_z, rsp_valid, req_ready})) begin
            errors++;
            if (errors <= 10)
                $display("icarus: unknown control output at %0t ps (%s edge): trip_out %b dac_sync_n %b dac_sdi %b enc %b%b%b rsp_valid %b req_ready %b",
                         $time, clock_name, trip_out, dac_sync_n, dac_sdi, enc_a, enc_b, enc_z, rsp_valid, req_ready);
        end
        checks++;
    endtask

    logic checking;
    always @(posedge clk_core) if (checking) check_outputs("core");
    always @(posedge clk_gate) if (checking) check_outputs("gate");
    always @(negedge clk_dac) if (checking) check_outputs("dac");

    // one bus transfer, then idle
    task automatic transfer(input logic write, input logic [31:0] address, input logic [31:0] data);
        @(negedge clk_core);
        req_valid = 1'b1;
        req_write = write;
        req_addr = address;
        req_wdata = data;
        do @(posedge clk_core); while (!req_ready);
        @(negedge clk_core);
        req_valid = 1'b0;
        while (!rsp_valid) @(negedge clk_core);
        $display("icarus: %s 0x%06h answered status %0d data 0x%08h", write ? "write" : "read", address,
                 rsp_status, rsp_rdata);
    endtask

    initial begin
        #200us;
        $display("icarus: FAIL, the run did not finish in 200 us");
        $finish;
    end

    initial begin
        checking = 1'b0;
        power_on_reset = 1'b1;
        {req_valid, req_write, req_addr, req_wdata} = '0;
        #1us power_on_reset = 1'b0;
        wait (u_core.rst_core === 1'b0);
        $display("icarus: core reset ended at %0t ps", $time);
        checking = 1'b1;
        transfer(1'b0, 32'h000000, 32'd0);
        transfer(1'b1, 32'h380010, 32'h60);
        #30us;
        if (checks == 0)
            $display("icarus: FAIL, no output was checked");
        else if (errors != 0)
            $display("icarus: FAIL, %0d of %0d checks saw X or Z on a control output", errors, checks);
        else
            $display("icarus: pass, %0d checks without X or Z on a control output", checks);
        $finish;
    end

endmodule

// Testbench top for Verilator

module tb_top (
    input  logic               clk_core,
    input  logic               clk_gate,
    input  logic               clk_dac,
    input  logic               clk_sdram,
    input  logic               clk_sdram_ps,
    input  logic               clk_eth,
    input  logic               clk_rx,
    input  logic               power_on_reset,
    input  logic [2:0]         pll_lock,

    input  logic               req_valid,
    output logic               req_ready,
    input  logic               req_write,
    input  logic [31:0]        req_addr,
    input  logic [31:0]        req_wdata,
    output logic               rsp_valid,
    output logic [31:0]        rsp_rdata,
    output logic [1:0]         rsp_status,

    input  logic [31:0]        gate_pins,
    output logic [4:0]         trip_out,
    output logic               enc_a,
    output logic               enc_b,
    output logic               enc_z,
    output logic [15:0]        dac_sdi,
    output logic               dac_sync_n,

    // probes, core domain
    output logic               probe_step_start,
    output logic               probe_step_done_a,
    output logic               probe_step_done_b,
    output logic               probe_outputs_done,
    output logic               probe_frame_valid,
    output logic               probe_frame_complete,
    output logic               probe_frame_bank,
    output logic [3:0]         probe_frame_group_a,
    output logic [3:0]         probe_frame_group_b,
    output logic [127:0]       probe_frame_counts_a,
    output logic [127:0]       probe_frame_counts_b,
    output logic [11:0][17:0]  probe_out_rows_a,
    output logic [11:0][17:0]  probe_out_rows_b,
    output logic [15:0][17:0]  probe_state_bcast_a,
    output logic [15:0][17:0]  probe_state_bcast_b,
    output logic [15:0][31:0]  probe_state_a,
    output logic [15:0][31:0]  probe_state_b,
    output logic               probe_rst_core,
    output logic               probe_core_gate_ack,

    // probes, gate domain
    output logic               probe_window_run,
    output logic               probe_window_start,
    output logic               probe_window_last,
    output logic               probe_window_complete,
    output logic               probe_window_bank,

    // probes, domain resets
    output logic               probe_rst_gate,
    output logic               probe_rst_dac,
    output logic               probe_rst_sdram,
    output logic               probe_rst_eth,
    output logic               probe_rst_rx,
    output logic               probe_gate_in_reset,
    output logic               probe_dac_in_reset,
    output logic               probe_sdram_in_reset,
    output logic               probe_eth_in_reset,
    output logic               probe_rx_in_reset
);

    logic rst_core;
    logic rst_eth;

    // Inputs of the ports that the testbench does not drive are tied off.
    /* verilator lint_off PINCONNECTEMPTY */
    hil_core u_core (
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
        .epoch(),
        .udp_rx_valid(),
        .udp_rx_data(),
        .udp_rx_last(),
        .udp_tx_valid(1'b0),
        .udp_tx_ready(),
        .udp_tx_data(8'd0),
        .udp_tx_last(1'b0),
        .gate_pins(gate_pins),
        .trip_out(trip_out),
        .enc_a(enc_a),
        .enc_b(enc_b),
        .enc_z(enc_z),
        .dac_sdi(dac_sdi),
        .dac_sync_n(dac_sync_n),
        .rgmii_rx_data_rise(4'd0),
        .rgmii_rx_data_fall(4'd0),
        .rgmii_rx_ctl_rise(1'b0),
        .rgmii_rx_ctl_fall(1'b0),
        .rgmii_tx_data_rise(),
        .rgmii_tx_data_fall(),
        .rgmii_tx_ctl_rise(),
        .rgmii_tx_ctl_fall(),
        .phy_mdc(),
        .phy_mdio_out(),
        .phy_mdio_oe(),
        .phy_mdio_in(1'b1),
        .phy_reset_n(),
        .sdram_clk_enable(),
        .sdram_cke(),
        .sdram_ras_n(),
        .sdram_cas_n(),
        .sdram_we_n(),
        .sdram_a(),
        .sdram_ba(),
        .sdram_dqm(),
        .sdram_dq_out(),
        .sdram_dq_oe(),
        .sdram_dq_in(16'd0),
        .flash_cs_n(),
        .flash_mosi(),
        .flash_sck(),
        .flash_sck_hiz(),
        .flash_miso(1'b1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // core domain
    assign probe_step_start = u_core.step_start;
    assign probe_step_done_a = u_core.step_done_a;
    assign probe_step_done_b = u_core.step_done_b;
    assign probe_outputs_done = u_core.outputs_done;
    assign probe_frame_valid = u_core.frame_valid;
    assign probe_frame_complete = u_core.frame_complete;
    assign probe_frame_bank = u_core.frame_bank;
    assign probe_frame_group_a = u_core.frame_group_a;
    assign probe_frame_group_b = u_core.frame_group_b;
    assign probe_frame_counts_a = u_core.frame_counts_a;
    assign probe_frame_counts_b = u_core.frame_counts_b;
    assign probe_out_rows_a = u_core.out_rows_a;
    assign probe_out_rows_b = u_core.out_rows_b;
    assign probe_state_bcast_a = u_core.state_bcast_a;
    assign probe_state_bcast_b = u_core.state_bcast_b;
    assign probe_state_a = u_core.u_partition_a.`TB_STATE_STORAGE;
    assign probe_state_b = u_core.u_partition_b.`TB_STATE_STORAGE;
    assign probe_rst_core = rst_core;
    assign probe_core_gate_ack = u_core.core_gate_ack;

    // gate window counter
    assign probe_window_run = u_core.u_gate.u_window.run;
    assign probe_window_start = u_core.u_gate.u_window.start;
    assign probe_window_last = u_core.u_gate.u_window.last;
    assign probe_window_complete = u_core.u_gate.u_window.complete;
    assign probe_window_bank = u_core.u_gate.u_window.bank;

    // domain resets
    assign probe_rst_gate = u_core.rst_gate;
    assign probe_rst_dac = u_core.rst_dac;
    assign probe_rst_sdram = u_core.rst_sdram;
    assign probe_rst_eth = rst_eth;
    assign probe_rst_rx = u_core.rst_rx;
    assign probe_gate_in_reset = u_core.gate_in_reset;
    assign probe_dac_in_reset = u_core.dac_in_reset;
    assign probe_sdram_in_reset = u_core.sdram_in_reset;
    assign probe_eth_in_reset = u_core.eth_in_reset;
    assign probe_rx_in_reset = u_core.rx_in_reset;

endmodule

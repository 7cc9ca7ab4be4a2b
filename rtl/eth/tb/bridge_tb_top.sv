// Bridge testbench top

module bridge_tb_top (
    input  logic        clk_core,
    input  logic        clk_eth,
    input  logic        clk_rx,
    input  logic        power_on_reset,
    input  logic        soft_reset_eth,

    input  logic        commit_taken,
    input  logic        unit_delay_long,
    input  logic [63:0] capture_head,
    input  logic [63:0] capture_floor,
    input  logic        sdram_slow,

    input  logic [3:0]  rx_data_rise,
    input  logic [3:0]  rx_data_fall,
    input  logic        rx_ctl_rise,
    input  logic        rx_ctl_fall,
    output logic [3:0]  tx_data_rise,
    output logic [3:0]  tx_data_fall,
    output logic        tx_ctl_rise,
    output logic        tx_ctl_fall,
    output logic        phy_reset_n,

    output logic [31:0] probe_epoch,
    output logic        probe_active_bank,
    output logic        probe_commit_pending,
    output logic        probe_bus_request,
    output logic        probe_bus_write,
    output logic [31:0] probe_bus_address,
    output logic [31:0] probe_bus_data,
    output logic        probe_sdram_read,
    output logic        probe_capture_request,

    output logic        probe_rst_core,
    output logic        probe_rst_eth,
    output logic        probe_rst_rx
);

    logic rst_core;
    logic rst_sdram;
    logic rst_eth;
    logic rst_rx;
    logic eth_in_reset;
    logic rx_in_reset;
    logic sdram_in_reset;
    logic eth_rx_open;
    logic eth_rx_clear;
    logic eth_sdram_open;
    logic rx_eth_open;
    logic rx_eth_clear;
    logic rx_core_open;
    logic rx_core_clear;
    logic core_eth_open;
    logic core_eth_clear;
    logic eth_core_open;
    logic eth_core_clear;
    logic [3:0] soft_reset;
    logic udp_rx_valid;
    logic [7:0] udp_rx_data;
    logic udp_rx_last;
    logic udp_tx_valid;
    logic udp_tx_ready;
    logic [7:0] udp_tx_data;
    logic udp_tx_last;

    // the reset logic of the image, with the sdram domain on clk_core
    hil_resets u_resets (
        .clk_core(clk_core),
        .clk_gate(clk_core),
        .clk_dac(clk_core),
        .clk_sdram(clk_core),
        .clk_eth(clk_eth),
        .clk_rx(clk_rx),
        .power_on_reset(power_on_reset),
        .pll_lock(3'b111),
        .soft_reset({soft_reset[3] || soft_reset_eth, soft_reset[2:0]}),
        .rx_active(),
        .rst_core(rst_core),
        .rst_gate(),
        .rst_dac(),
        .rst_sdram(rst_sdram),
        .rst_eth(rst_eth),
        .rst_rx(rst_rx),
        .core_in_reset(),
        .gate_in_reset(),
        .dac_in_reset(),
        .sdram_in_reset(sdram_in_reset),
        .eth_in_reset(eth_in_reset),
        .rx_in_reset(rx_in_reset),
        .core_gate_open(),
        .core_gate_clear(),
        .core_gate_ack(),
        .core_dac_open(),
        .core_dac_clear(),
        .core_sdram_open(),
        .core_sdram_clear(),
        .core_eth_open(core_eth_open),
        .core_eth_clear(core_eth_clear),
        .core_rx_open(),
        .core_rx_clear(),
        .gate_core_open(),
        .gate_core_clear(),
        .dac_core_open(),
        .dac_core_clear(),
        .sdram_core_open(),
        .sdram_core_clear(),
        .sdram_eth_open(),
        .sdram_eth_clear(),
        .eth_core_open(eth_core_open),
        .eth_core_clear(eth_core_clear),
        .eth_sdram_open(eth_sdram_open),
        .eth_sdram_clear(),
        .eth_rx_open(eth_rx_open),
        .eth_rx_clear(eth_rx_clear),
        .rx_eth_open(rx_eth_open),
        .rx_eth_clear(rx_eth_clear),
        .rx_core_open(rx_core_open),
        .rx_core_clear(rx_core_clear)
    );

    // wired as in hil_core
    eth_mac u_mac (
        .clk_rx(clk_rx),
        .rst_rx(rst_rx),
        .rx_open(rx_eth_open),
        .rx_clear(rx_eth_clear || rx_in_reset),
        .rx_event_open(rx_core_open),
        .rx_event_clear(rx_core_clear || rx_in_reset),
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .eth_open(eth_rx_open),
        .eth_clear(eth_rx_clear || eth_in_reset),
        .clk_core(clk_core),
        .rst_core(rst_core),
        .reg_valid(unit_valid[8]),
        .reg_write(unit_write),
        .reg_addr(unit_addr),
        .reg_wdata(unit_wdata),
        .reg_ready(unit_ready[8]),
        .reg_rdata(unit_rdata[8]),
        .reg_error(unit_error[8]),
        .rx_data_rise(rx_data_rise),
        .rx_data_fall(rx_data_fall),
        .rx_ctl_rise(rx_ctl_rise),
        .rx_ctl_fall(rx_ctl_fall),
        .tx_data_rise(tx_data_rise),
        .tx_data_fall(tx_data_fall),
        .tx_ctl_rise(tx_ctl_rise),
        .tx_ctl_fall(tx_ctl_fall),
        .phy_mdc(),
        .phy_mdio_out(),
        .phy_mdio_oe(),
        .phy_mdio_in(1'b1),
        .phy_reset_n(phy_reset_n),
        .udp_rx_valid(udp_rx_valid),
        .udp_rx_data(udp_rx_data),
        .udp_rx_last(udp_rx_last),
        .udp_tx_valid(udp_tx_valid),
        .udp_tx_ready(udp_tx_ready),
        .udp_tx_data(udp_tx_data),
        .udp_tx_last(udp_tx_last)
    );

    // register bus with the system registers, the MAC settings and simple units
    localparam int UNITS = 9;

    logic req_valid;
    logic req_ready;
    logic req_write;
    logic [31:0] req_addr;
    logic [31:0] req_wdata;
    logic rsp_valid;
    logic [31:0] rsp_rdata;
    logic [1:0] rsp_status;
    logic [31:0] epoch;
    logic [UNITS-1:0] unit_valid;
    logic unit_write;
    logic [19:0] unit_addr;
    logic [31:0] unit_wdata;
    logic [UNITS-1:0] unit_ready;
    logic [UNITS-1:0][31:0] unit_rdata;
    logic [UNITS-1:0] unit_error;
    logic active_bank;
    logic commit_pending;
    logic busy_answer;
    logic transfer_outstanding;
    logic capture_request_valid;
    logic capture_request_ready;
    logic [63:0] capture_request_first;
    logic [31:0] capture_request_count;
    logic capture_answer_valid;
    logic capture_answer_ready;
    logic [7:0] capture_answer_data;
    logic capture_answer_last;

    reg_bridge u_bridge (
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .eth_open(eth_core_open),
        .eth_clear(eth_core_clear),
        .clk_core(clk_core),
        .rst_core(rst_core),
        .core_open(core_eth_open),
        .core_clear(core_eth_clear),
        .epoch(epoch),
        .udp_rx_valid(udp_rx_valid),
        .udp_rx_data(udp_rx_data),
        .udp_rx_last(udp_rx_last),
        .udp_tx_valid(udp_tx_valid),
        .udp_tx_ready(udp_tx_ready),
        .udp_tx_data(udp_tx_data),
        .udp_tx_last(udp_tx_last),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .rsp_valid(rsp_valid),
        .rsp_rdata(rsp_rdata),
        .rsp_status(rsp_status),
        .capture_request_valid(capture_request_valid),
        .capture_request_ready(capture_request_ready),
        .capture_request_first(capture_request_first),
        .capture_request_count(capture_request_count),
        .capture_answer_valid(capture_answer_valid),
        .capture_answer_ready(capture_answer_ready),
        .capture_answer_data(capture_answer_data),
        .capture_answer_last(capture_answer_last)
    );

    reg_bus #(.UNITS(UNITS)) u_bus (
        .clk(clk_core), .rst(rst_core),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_addr(req_addr),
        .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata), .rsp_status(rsp_status),
        .active_bank(active_bank), .commit_pending(commit_pending), .busy_answer(busy_answer),
        .unit_valid(unit_valid), .unit_write(unit_write), .unit_addr(unit_addr), .unit_wdata(unit_wdata),
        .unit_ready(unit_ready), .unit_rdata(unit_rdata), .unit_error(unit_error)
    );

    system_regs #(.NIN(8)) u_system (
        .clk(clk_core), .rst(rst_core),
        .reg_valid(unit_valid[0]), .reg_write(unit_write), .reg_addr(unit_addr), .reg_wdata(unit_wdata),
        .reg_ready(unit_ready[0]), .reg_rdata(unit_rdata[0]), .reg_error(unit_error[0]),
        .active_bank(active_bank), .commit_pending(commit_pending), .pending_bank(),
        .target_bank(), .commit_taken(commit_taken),
        .clear_states(), .clear_counters(), .soft_reset(soft_reset),
        .pll_lock(3'b111), .gate_in_reset(1'b0), .eth_in_reset(eth_in_reset),
        .timed_by_frames(1'b1), .fallback(1'b0), .step_count(64'd0),
        .overrun_count(32'd0), .missing_frame_count(32'd0), .shoot_through_count(32'd0),
        .latency_max(32'd0), .busy_answer(busy_answer),
        .transfer_busy(req_valid || transfer_outstanding), .transfer_done(rsp_valid), .epoch(epoch)
    );

    // track the bus transfer in flight, as hil_core does
    always_ff @(posedge clk_core)
        if (rst_core)
            transfer_outstanding <= 1'b0;
        else
            transfer_outstanding <= (transfer_outstanding || req_valid && req_ready) && !rsp_valid;

    for (genvar u = 1; u < 8; u++) begin : g_unit
        tb_register_unit u_unit (
            .clk(clk_core), .rst(rst_core), .long_delay(unit_delay_long),
            .reg_valid(unit_valid[u]), .reg_write(unit_write), .reg_addr(unit_addr), .reg_wdata(unit_wdata),
            .reg_ready(unit_ready[u]), .reg_rdata(unit_rdata[u]), .reg_error(unit_error[u])
        );
    end

    // capture readback as in hil_core, the sdram domain on clk_core
    logic readback_request_valid;
    logic readback_request_ready;
    logic [63:0] readback_first;
    logic [5:0] readback_count;
    logic read_valid;
    logic read_ready;
    logic [23:0] read_address;
    logic read_data_valid;
    logic [15:0] read_data;
    logic answer_data_valid;
    logic [15:0] answer_data;
    logic header_valid;
    logic [63:0] header_first;
    logic [15:0] header_records;
    logic [15:0] header_flags;
    logic [63:0] header_head;

    capture_answer u_answer (
        .clk_eth(clk_eth), .rst_eth(rst_eth), .eth_open(eth_sdram_open),
        .request_valid(capture_request_valid), .request_ready(capture_request_ready),
        .request_first(capture_request_first), .request_count(capture_request_count),
        .answer_valid(capture_answer_valid), .answer_ready(capture_answer_ready),
        .answer_data(capture_answer_data), .answer_last(capture_answer_last),
        .clk_sdram(clk_core), .rst_sdram(rst_sdram), .sdram_clear(sdram_in_reset),
        .readback_valid(readback_request_valid), .readback_ready(readback_request_ready),
        .readback_first(readback_first), .readback_count(readback_count),
        .data_valid(answer_data_valid), .data(answer_data),
        .header_valid(header_valid), .header_first(header_first), .header_records(header_records),
        .header_flags(header_flags), .header_head(header_head)
    );

    capture_readback u_readback (
        .clk_sdram(clk_core), .rst_sdram(rst_sdram),
        .request_valid(readback_request_valid), .request_ready(readback_request_ready),
        .request_first(readback_first), .request_count(readback_count),
        .write_head(capture_head), .write_floor(capture_floor),
        .read_valid(read_valid), .read_ready(read_ready), .read_address(read_address),
        .read_data_valid(read_data_valid), .read_data(read_data),
        .data_valid(answer_data_valid), .data(answer_data),
        .header_valid(header_valid), .header_first(header_first), .header_records(header_records),
        .header_flags(header_flags), .header_head(header_head)
    );

    // SDRAM read port: each word is a function of its address and arrives
    // four cycles after it is taken. sdram_slow takes one read in eight.
    logic [2:0] read_turn;
    logic [3:0] read_pipe;
    logic [3:0][15:0] read_pipe_data;

    assign read_ready = !sdram_slow || read_turn == '0;
    assign read_data_valid = read_pipe[3];
    assign read_data = read_pipe_data[3];

    always_ff @(posedge clk_core)
        if (rst_sdram) begin
            read_turn <= '0;
            read_pipe <= '0;
        end else begin
            read_turn <= read_turn + 3'd1;
            read_pipe <= {read_pipe[2:0], read_valid && read_ready};
            read_pipe_data <= {read_pipe_data[2:0], read_address[15:0] ^ {read_address[23:16], 8'h3c}};
        end

    assign probe_sdram_read = read_valid && read_ready;
    assign probe_capture_request = readback_request_valid && readback_request_ready;
    assign probe_epoch = epoch;
    assign probe_active_bank = active_bank;
    assign probe_commit_pending = commit_pending;
    assign probe_bus_request = req_valid && req_ready;
    assign probe_bus_write = req_write;
    assign probe_bus_address = req_addr;
    assign probe_bus_data = req_wdata;
    assign probe_rst_core = rst_core;
    assign probe_rst_eth = rst_eth;
    assign probe_rst_rx = rst_rx;

endmodule

// SDRAM controller

module sdram_controller #(
    parameter int INIT_CYCLES = 20000,
    parameter int INIT_REFRESHES = 8,
    parameter int REFRESH_INTERVAL = 750,
    parameter int MAX_BURST = 32,
    parameter int CAS_LATENCY = 2,
    parameter int CAPTURE_STAGE = CAS_LATENCY + 2,
    parameter int T_RCD = 3,
    parameter int T_RP = 3,
    parameter int T_RAS = 5,
    parameter int T_RC = 7,
    parameter int T_RFC = 7,
    parameter int T_WR = 2,
    parameter int T_MRD = 2
) (
    input  logic        clk_sdram,
    input  logic        clk_sdram_ps,
    input  logic        rst_sdram,

    input  logic        write_valid,
    output logic        write_ready,
    input  logic [23:0] write_address,
    input  logic [15:0] write_data,

    input  logic        read_valid,
    output logic        read_ready,
    input  logic [23:0] read_address,
    output logic        read_data_valid,
    output logic [15:0] read_data,

    output logic        sdram_clk_enable,
    output logic        sdram_cke,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_ba,
    output logic [1:0]  sdram_dqm,
    output logic [15:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [15:0] sdram_dq_in
);

    // commands as {ras_n, cas_n, we_n}, chip select tied low on the board
    localparam logic [2:0] CMD_NOP = 3'b111;
    localparam logic [2:0] CMD_ACTIVE = 3'b011;
    localparam logic [2:0] CMD_READ = 3'b101;
    localparam logic [2:0] CMD_WRITE = 3'b100;
    localparam logic [2:0] CMD_PRECHARGE = 3'b010;
    localparam logic [2:0] CMD_REFRESH = 3'b001;
    localparam logic [2:0] CMD_MODE = 3'b000;

    // burst length 1, sequential, write bursts as programmed
    localparam logic [12:0] MODE_WORD = 13'((CAS_LATENCY & 7) << 4);

    typedef enum logic [2:0] {
        S_POWER_UP,
        S_INIT_PRECHARGE,
        S_INIT_REFRESH,
        S_INIT_MODE,
        S_IDLE,
        S_ACCESS,
        S_CLOSE
    } state_t;

    state_t state;
    logic [$clog2(INIT_CYCLES+1)-1:0] power_up_count;
    logic power_up_end;
    logic [3:0] init_refreshes;
    logic [$clog2(REFRESH_INTERVAL+1)-1:0] refresh_count;
    logic [3:0] refresh_pending;
    logic write_port;
    logic last_write;
    logic [14:0] open_row;
    logic [$clog2(MAX_BURST+1)-1:0] burst_count;

    // cycles since each kind of command, saturating
    logic [3:0] since_active;
    logic [3:0] since_precharge;
    logic [3:0] since_refresh;
    logic [3:0] since_write;
    logic [3:0] since_read;
    logic [3:0] since_mode;

    // port of the open row
    logic port_valid;
    logic [23:0] port_address;
    logic hit;
    logic issue;
    logic row_free;
    logic close_ok;
    logic [2:0] command;
    logic [12:0] address;
    logic [1:0] bank;
    logic init_precharge;
    logic init_refresh;
    logic init_mode;
    logic start_refresh;
    logic start_row;
    logic close_row;
    logic write_issue;
    logic read_issue;

    assign port_valid = write_port ? write_valid : read_valid;
    assign port_address = write_port ? write_address : read_address;
    assign hit = port_valid && port_address[23:9] == open_row && burst_count != MAX_BURST[$bits(burst_count)-1:0];
    assign issue = state == S_ACCESS && hit && since_active >= 4'(T_RCD) && !rst_sdram;
    assign write_ready = issue && write_port;
    assign read_ready = issue && !write_port;
    assign close_ok = since_active >= 4'(T_RAS) && since_write >= 4'(T_WR) && since_read >= 4'd1;

    // A new row may open only once every earlier command has run its course.
    assign row_free = since_precharge >= 4'(T_RP) && since_refresh >= 4'(T_RFC)
                   && since_active >= 4'(T_RC) && since_mode >= 4'(T_MRD);

    // take turns when both ports wait
    logic take_write;

    assign take_write = write_valid && (!read_valid || !last_write);

    // refresh timer
    logic refresh_due;
    logic refresh_done;

    assign refresh_due = refresh_count == ($bits(refresh_count))'(REFRESH_INTERVAL - 1);
    assign refresh_done = start_refresh;

    always_ff @(posedge clk_sdram)
        if (rst_sdram || state == S_POWER_UP) begin
            refresh_count <= '0;
            refresh_pending <= '0;
        end else begin
            refresh_count <= refresh_due ? '0 : refresh_count + 1'b1;
            if (refresh_due && !refresh_done && refresh_pending != 4'hF)
                refresh_pending <= refresh_pending + 1'b1;
            else if (refresh_done && !refresh_due)
                refresh_pending <= refresh_pending - 1'b1;
        end

    // decisions of this cycle
    assign init_precharge = state == S_INIT_PRECHARGE;
    assign init_refresh = state == S_INIT_REFRESH && since_precharge >= 4'(T_RP) && since_refresh >= 4'(T_RFC);
    assign init_mode = state == S_INIT_MODE && since_refresh >= 4'(T_RFC);
    assign start_refresh = state == S_IDLE && row_free && refresh_pending != '0;
    assign start_row = state == S_IDLE && row_free && refresh_pending == '0 && (write_valid || read_valid);
    assign close_row = close_ok && (state == S_CLOSE || state == S_ACCESS && !hit && since_active >= 4'(T_RCD));
    assign write_issue = issue && write_port;
    assign read_issue = issue && !write_port;

    // command sequencer
    always_comb begin
        command = CMD_NOP;
        address = {4'd0, port_address[8:0]};
        bank = port_address[10:9];

        if (issue) begin
            command = write_port ? CMD_WRITE : CMD_READ;
        end else if (init_precharge || close_row) begin
            command = CMD_PRECHARGE;
            address = 13'h0400;
        end else if (init_refresh || start_refresh) begin
            command = CMD_REFRESH;
        end else if (init_mode) begin
            command = CMD_MODE;
            address = MODE_WORD;
            bank = 2'd0;
        end else if (start_row) begin
            command = CMD_ACTIVE;
            address = take_write ? write_address[23:11] : read_address[23:11];
            bank = take_write ? write_address[10:9] : read_address[10:9];
        end
    end

    // state
    always_ff @(posedge clk_sdram)
        if (rst_sdram) begin
            state <= S_POWER_UP;
            power_up_count <= ($bits(power_up_count))'(INIT_CYCLES);
            power_up_end <= 1'b0;
            init_refreshes <= '0;
            write_port <= 1'b0;
            last_write <= 1'b0;
            open_row <= '0;
            burst_count <= '0;
        end else begin
            case (state)
                // The last cycle of the wait is flagged one cycle ahead, so the
                // state register takes a flip-flop rather than the counter's
                // compare, whose carry chain the placer can put far from it
                // (11.49 ns on seed 2 of floorplan attempt 8).
                S_POWER_UP: begin
                    power_up_count <= power_up_count - 1'b1;
                    power_up_end <= power_up_count == 2;
                    if (power_up_end)
                        state <= S_INIT_PRECHARGE;
                end
                S_INIT_PRECHARGE:
                    state <= S_INIT_REFRESH;
                S_INIT_REFRESH:
                    if (init_refresh) begin
                        init_refreshes <= init_refreshes + 1'b1;
                        if (init_refreshes == 4'(INIT_REFRESHES - 1))
                            state <= S_INIT_MODE;
                    end
                S_INIT_MODE:
                    if (init_mode)
                        state <= S_IDLE;
                S_IDLE:
                    if (start_row) begin
                        state <= S_ACCESS;
                        write_port <= take_write;
                        last_write <= take_write;
                        open_row <= take_write ? write_address[23:9] : read_address[23:9];
                        burst_count <= '0;
                    end
                S_ACCESS: begin
                    if (issue)
                        burst_count <= burst_count + 1'b1;
                    if (close_row)
                        state <= S_IDLE;
                    else if (!hit && since_active >= 4'(T_RCD))
                        state <= S_CLOSE;
                end
                S_CLOSE:
                    if (close_row)
                        state <= S_IDLE;
                default:
                    state <= S_POWER_UP;
            endcase
        end

    // command timers
    always_ff @(posedge clk_sdram)
        if (rst_sdram) begin
            since_active <= 4'hF;
            since_precharge <= 4'hF;
            since_refresh <= 4'hF;
            since_write <= 4'hF;
            since_read <= 4'hF;
            since_mode <= 4'hF;
        end else begin
            since_active <= start_row ? 4'd1 : since_active + (since_active != 4'hF ? 4'd1 : 4'd0);
            since_precharge <= init_precharge || close_row ? 4'd1 : since_precharge + (since_precharge != 4'hF ? 4'd1 : 4'd0);
            since_refresh <= init_refresh || start_refresh ? 4'd1 : since_refresh + (since_refresh != 4'hF ? 4'd1 : 4'd0);
            since_write <= write_issue ? 4'd1 : since_write + (since_write != 4'hF ? 4'd1 : 4'd0);
            since_read <= read_issue ? 4'd1 : since_read + (since_read != 4'hF ? 4'd1 : 4'd0);
            since_mode <= init_mode ? 4'd1 : since_mode + (since_mode != 4'hF ? 4'd1 : 4'd0);
        end

    // registered pin drivers, one more register in each I/O cell
    always_ff @(posedge clk_sdram)
        if (rst_sdram) begin
            sdram_clk_enable <= 1'b0;
            sdram_cke <= 1'b0;
            sdram_ras_n <= 1'b1;
            sdram_cas_n <= 1'b1;
            sdram_we_n <= 1'b1;
            sdram_a <= '0;
            sdram_ba <= '0;
            sdram_dqm <= 2'b11;
            sdram_dq_out <= '0;
            sdram_dq_oe <= 1'b0;
        end else begin
            sdram_clk_enable <= 1'b1;
            if (state != S_POWER_UP || power_up_count < ($bits(power_up_count))'(INIT_CYCLES / 2))
                sdram_cke <= 1'b1;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
            sdram_a <= address;
            sdram_ba <= bank;
            sdram_dqm <= state == S_IDLE || state == S_ACCESS || state == S_CLOSE ? 2'b00 : 2'b11;
            sdram_dq_out <= write_data;
            sdram_dq_oe <= write_issue;
        end

    // read data
    // A READ leaves the command register at edge 0 and the I/O register at
    // edge 1. At CL2, with the SDRAM clock 180 to 240 degrees behind
    // clk_sdram, the input I/O register takes its word at edge 4 and
    // read_data at edge 5.
    logic [CAPTURE_STAGE:0] read_pipe;

    always_ff @(posedge clk_sdram)
        if (rst_sdram) begin
            read_pipe <= '0;
            read_data_valid <= 1'b0;
        end else begin
            read_pipe <= {read_pipe[CAPTURE_STAGE-1:0], read_issue};
            read_data_valid <= read_pipe[CAPTURE_STAGE];
        end

    always_ff @(posedge clk_sdram)
        read_data <= sdram_dq_in;

endmodule

// Behavioral SDR SDRAM, 4 banks x 8192 rows x 512 columns x 16

`timescale 1ps/1ps

module sdram_model #(
    parameter int T_RCD = 2,
    parameter int T_RP = 2,
    parameter int T_RAS = 5,
    parameter int T_RC = 7,
    parameter int T_RFC = 7,
    parameter int T_WR = 2,
    parameter int T_MRD = 2,
    parameter int CAS_LATENCY = 2,
    parameter int POWER_UP_CYCLES = 10000,
    parameter int INIT_REFRESHES = 8,
    // 64 ms / 8192 rows at 100 MHz is 781.25 cycles, kept here in quarters
    parameter int REFRESH_QUARTERS = 3125,
    // The controller's own budget, the cycle column of the SDRAM chapter's
    // timing table. tRCD and tRP take three cycles where the part needs two
    // at 100 MHz, so that a fast oscillator keeps 20 ns; a controller that
    // waits two passes the part's figures above and fails only here.
    parameter int BUDGET_RCD = 3,
    parameter int BUDGET_RP = 3,
    parameter int BUDGET_RAS = 5,
    parameter int BUDGET_RC = 7,
    parameter int BUDGET_RFC = 7,
    parameter int BUDGET_WR = 2
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [12:0] a,
    input  logic [1:0]  ba,
    input  logic [1:0]  dqm,
    input  logic [15:0] dq_from_fpga,
    input  logic        fpga_drives,
    output logic [15:0] dq_to_fpga,
    output logic        sdram_drives
);

    localparam logic [2:0] CMD_NOP = 3'b111;
    localparam logic [2:0] CMD_ACTIVE = 3'b011;
    localparam logic [2:0] CMD_READ = 3'b101;
    localparam logic [2:0] CMD_WRITE = 3'b100;
    localparam logic [2:0] CMD_PRECHARGE = 3'b010;
    localparam logic [2:0] CMD_REFRESH = 3'b001;
    localparam logic [2:0] CMD_MODE = 3'b000;
    localparam logic [2:0] CMD_STOP = 3'b110;

    logic [15:0] memory [int unsigned];

    longint now = 0;
    int errors = 0;
    int refreshes = 0;
    int activates = 0;
    int reads = 0;
    int writes = 0;
    int mode_sets = 0;
    longint init_start = 0;
    longint first_command = -1;
    int init_refreshes = 0;
    bit precharged_all = 0;
    bit ready = 0;
    longint ready_at = 0;
    longint refresh_debt = 0;
    longint refresh_debt_max = 0;
    string corrupt = "";

    bit open_bank [4];
    logic [12:0] open_row [4];
    longint last_active [4];
    longint last_precharge [4];
    longint last_write [4];
    longint last_refresh = -1000;
    longint last_mode = -1000;
    longint last_precharge_any = -1000;

    // read data pipeline, one slot per cycle of latency
    logic [15:0] read_word [8];
    bit read_slot [8];

    initial begin
        for (int b = 0; b < 4; b++) begin
            open_bank[b] = 0;
            open_row[b] = '0;
            last_active[b] = -1000;
            last_precharge[b] = -1000;
            last_write[b] = -1000;
        end
        for (int i = 0; i < 8; i++)
            read_slot[i] = 0;
        void'($value$plusargs("corrupt=%s", corrupt));
        dq_to_fpga = '0;
        sdram_drives = 1'b0;
    end

    int part_errors = 0;

    function automatic void fail(string check, string text);
        errors++;
        part_errors++;
        if (part_errors <= 20)
            $display("FAIL sdram %s: %s at SDRAM cycle %0d", check, text, now);
    endfunction

    // Budget messages and the part's failures have limits of their own, so
    // that neither kind crowds out the other.
    int budget_errors = 0;

    function automatic void budget(string check, string what, string after, longint since, int limit);
        if (now - since < longint'(limit)) begin
            errors++;
            budget_errors++;
            if (budget_errors <= 20)
                $display("FAIL sdram budget: %s %0d cycles after %s, the controller's %s is %0d cycles at SDRAM cycle %0d",
                         what, now - since, after, check, limit, now);
        end
    endfunction

    function automatic int unsigned word_index(logic [1:0] b, logic [12:0] row, logic [8:0] column);
        return {7'd0, row, b, column};
    endfunction

    always @(posedge clk) begin
        logic [2:0] command;

        now++;
        command = {ras_n, cas_n, we_n};

        // shift the read pipeline, slot 0 is on the pins from this edge
        for (int i = 0; i < 7; i++) begin
            read_slot[i] = read_slot[i + 1];
            read_word[i] = read_word[i + 1];
        end
        read_slot[7] = 0;

        // power-up and re-start with CKE low
        if (!cke) begin
            if (ready || first_command >= 0)
                $display("sdram restart with CKE low at SDRAM cycle %0d", now);
            ready = 0;
            first_command = -1;
            init_start = now;
            init_refreshes = 0;
            precharged_all = 0;
            refresh_debt = 0;
            for (int i = 0; i < 8; i++)
                read_slot[i] = 0;
            if (command != CMD_NOP)
                fail("init", "command while CKE is low");
        end else if ($isunknown({ras_n, cas_n, we_n})) begin
            fail("command", "unknown command lines");
        end else begin
            if (command != CMD_NOP && first_command < 0) begin
                first_command = now;
                if (now - init_start < longint'(POWER_UP_CYCLES))
                    fail("init", $sformatf("first command after %0d cycles, %0d needed",
                                           now - init_start, POWER_UP_CYCLES));
            end

            // refresh rate: never more than one interval behind 64 ms / 8192
            if (ready) begin
                refresh_debt += 4;
                if (refresh_debt > refresh_debt_max)
                    refresh_debt_max = refresh_debt;
                if (refresh_debt > 2 * longint'(REFRESH_QUARTERS))
                    fail("refresh", $sformatf("%0d refresh intervals behind", refresh_debt / REFRESH_QUARTERS));
            end

            case (command)
                CMD_ACTIVE: begin
                    activates++;
                    if (!ready)
                        fail("init", "ACTIVE before the mode register is set");
                    if (open_bank[ba])
                        fail("row", "ACTIVE to an open bank");
                    if (now - last_precharge[ba] < T_RP)
                        fail("tRP", $sformatf("ACTIVE %0d cycles after PRECHARGE", now - last_precharge[ba]));
                    if (now - last_active[ba] < T_RC)
                        fail("tRC", $sformatf("ACTIVE %0d cycles after ACTIVE", now - last_active[ba]));
                    if (now - last_refresh < T_RFC)
                        fail("tRFC", $sformatf("ACTIVE %0d cycles after REFRESH", now - last_refresh));
                    if (now - last_mode < T_MRD)
                        fail("tMRD", "ACTIVE too soon after LOAD MODE");
                    budget("tRP", "ACTIVE", "PRECHARGE", last_precharge[ba], BUDGET_RP);
                    budget("tRC", "ACTIVE", "ACTIVE", last_active[ba], BUDGET_RC);
                    budget("tRFC", "ACTIVE", "REFRESH", last_refresh, BUDGET_RFC);
                    open_bank[ba] = 1;
                    open_row[ba] = a;
                    last_active[ba] = now;
                end
                CMD_READ, CMD_WRITE: begin
                    if (!ready)
                        fail("init", "access before the mode register is set");
                    if (!open_bank[ba])
                        fail("row", "access to a closed bank");
                    if (now - last_active[ba] < T_RCD)
                        fail("tRCD", $sformatf("access %0d cycles after ACTIVE", now - last_active[ba]));
                    budget("tRCD", "access", "ACTIVE", last_active[ba], BUDGET_RCD);
                    if (a[10])
                        fail("command", "auto precharge is not used by this controller");
                    if (command == CMD_WRITE) begin
                        writes++;
                        if (!fpga_drives)
                            fail("bus", "WRITE without data driven");
                        if (!dqm[0])
                            memory[word_index(ba, open_row[ba], a[8:0])][7:0] = dq_from_fpga[7:0];
                        if (!dqm[1])
                            memory[word_index(ba, open_row[ba], a[8:0])][15:8] = dq_from_fpga[15:8];
                        last_write[ba] = now;
                    end else begin
                        logic [15:0] word;

                        reads++;
                        word = memory.exists(word_index(ba, open_row[ba], a[8:0]))
                             ? memory[word_index(ba, open_row[ba], a[8:0])] : 16'hDEAD;
                        if (corrupt == "sdram_data")
                            word = word ^ 16'h0100;
                        read_slot[CAS_LATENCY] = 1;
                        read_word[CAS_LATENCY] = word;
                    end
                end
                CMD_PRECHARGE: begin
                    for (int b = 0; b < 4; b++)
                        if (a[10] || ba == 2'(b)) begin
                            if (open_bank[b] && now - last_active[b] < T_RAS)
                                fail("tRAS", $sformatf("PRECHARGE %0d cycles after ACTIVE", now - last_active[b]));
                            if (open_bank[b] && now - last_write[b] < T_WR)
                                fail("tWR", $sformatf("PRECHARGE %0d cycles after WRITE", now - last_write[b]));
                            if (open_bank[b]) begin
                                budget("tRAS", "PRECHARGE", "ACTIVE", last_active[b], BUDGET_RAS);
                                budget("tWR", "PRECHARGE", "WRITE", last_write[b], BUDGET_WR);
                            end
                            open_bank[b] = 0;
                            last_precharge[b] = now;
                        end
                    last_precharge_any = now;
                    if (a[10] && first_command == now)
                        precharged_all = 1;
                end
                CMD_REFRESH: begin
                    refreshes++;
                    if (open_bank[0] || open_bank[1] || open_bank[2] || open_bank[3])
                        fail("refresh", "AUTO REFRESH with a bank open");
                    if (now - last_precharge_any < T_RP)
                        fail("tRP", "AUTO REFRESH too soon after PRECHARGE");
                    if (now - last_refresh < T_RFC)
                        fail("tRFC", $sformatf("AUTO REFRESH %0d cycles after REFRESH", now - last_refresh));
                    budget("tRP", "AUTO REFRESH", "PRECHARGE", last_precharge_any, BUDGET_RP);
                    budget("tRFC", "AUTO REFRESH", "REFRESH", last_refresh, BUDGET_RFC);
                    if (!precharged_all)
                        fail("init", "AUTO REFRESH before the first PRECHARGE ALL");
                    if (!ready)
                        init_refreshes++;
                    else
                        refresh_debt -= longint'(REFRESH_QUARTERS);
                    last_refresh = now;
                end
                CMD_MODE: begin
                    mode_sets++;
                    if (open_bank[0] || open_bank[1] || open_bank[2] || open_bank[3])
                        fail("init", "LOAD MODE with a bank open");
                    if (now - last_refresh < T_RFC)
                        fail("tRFC", "LOAD MODE too soon after REFRESH");
                    budget("tRFC", "LOAD MODE", "REFRESH", last_refresh, BUDGET_RFC);
                    if (init_refreshes < INIT_REFRESHES)
                        fail("init", $sformatf("LOAD MODE after %0d refreshes, %0d needed",
                                               init_refreshes, INIT_REFRESHES));
                    if (a[6:4] != 3'(CAS_LATENCY))
                        fail("CL", $sformatf("mode register sets CAS latency %0d, the budget needs %0d",
                                             a[6:4], CAS_LATENCY));
                    if (a[2:0] != 3'd0 || a[3] != 1'b0)
                        fail("mode", "burst length other than 1");
                    last_mode = now;
                    ready = 1;
                    ready_at = now;
                end
                CMD_STOP:
                    fail("command", "BURST TERMINATE is not used by this controller");
                default: ;
            endcase
        end

        // data bus
        // A word is valid for the cycle after its edge, and the pins count as
        // driven from one edge earlier, when the output turns on.
        sdram_drives = read_slot[0] || read_slot[1];
        dq_to_fpga = read_slot[0] ? read_word[0] : 16'($urandom);
        if (sdram_drives && fpga_drives)
            fail("bus", "FPGA and SDRAM drive DQ together");
    end

    always @(negedge clk)
        if (sdram_drives && fpga_drives)
            fail("bus", "FPGA and SDRAM drive DQ together");

endmodule

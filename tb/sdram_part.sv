// SDR SDRAM on the board, 256 Mbit x16

`timescale 1ps/1ps

// The model keeps its state in variables that each edge updates at once, and
// its read data leaves through timed threads.
// verilator lint_off BLKSEQ
// verilator lint_off SYNCASYNCNET
// verilator lint_off ZERODLY

module sdram_part #(
    // assumed figures of a -7E or -75 grade part, as no part is chosen yet
    parameter longint T_RCD_PS = 20_000,
    parameter longint T_RP_PS = 20_000,
    parameter longint T_RAS_PS = 44_000,
    parameter longint T_RC_PS = 66_000,
    parameter longint T_RFC_PS = 66_000,
    parameter longint T_WR_PS = 15_000,
    parameter int T_MRD_CYCLES = 2,
    parameter int CAS_LATENCY = 2,
    parameter longint T_CK_MIN_PS = 7_500,
    parameter longint T_IS_PS = 1_500,
    parameter longint T_IH_PS = 800,
    parameter longint POWER_UP_PS = 100_000_000,
    parameter int INIT_REFRESHES = 2,
    parameter longint REFRESH_PERIOD_PS = 64'd64_000_000_000,
    parameter int REFRESH_ROWS = 8192,
    // The controller's own budget in clk_sdram cycles, from the cycle column
    // of the SDRAM chapter's timing table. tRCD and tRP take three cycles
    // although two are exactly 20 ns, so that a fast oscillator keeps the
    // part's figure; a controller that waits two passes the figures in ps at
    // the nominal clock, and only this check sees it.
    parameter int T_RCD_CYCLES = 3,
    parameter int T_RP_CYCLES = 3,
    parameter int T_RAS_CYCLES = 5,
    parameter int T_RC_CYCLES = 7,
    parameter int T_RFC_CYCLES = 7,
    parameter int T_WR_CYCLES = 2,
    // read data at the FPGA pin after the edges at this clock pin, with the
    // slowest and fastest I/O and board delays of the pin budget
    parameter longint DATA_VALID_PS = 12_000,
    parameter longint DATA_HOLD_PS = 5_000,
    parameter longint OUTPUT_ON_PS = 4_300,
    parameter longint OUTPUT_OFF_PS = 11_500
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [12:0] a,
    input  logic [1:0]  ba,
    input  logic [1:0]  dqm,
    input  logic [15:0] dq_pins,
    input  logic        fpga_drives,
    output logic [15:0] dq_to_fpga,
    output logic        sdram_drives
);

    import "DPI-C" function void tb_sdram_fault(input string check, input string message);
    import "DPI-C" function void tb_sdram_command(input int command, input int bank, input int row, input int column,
                                                  input int data);

    localparam logic [2:0] CMD_NOP = 3'b111;
    localparam logic [2:0] CMD_ACTIVE = 3'b011;
    localparam logic [2:0] CMD_READ = 3'b101;
    localparam logic [2:0] CMD_WRITE = 3'b100;
    localparam logic [2:0] CMD_PRECHARGE = 3'b010;
    localparam logic [2:0] CMD_REFRESH = 3'b001;
    localparam logic [2:0] CMD_MODE = 3'b000;
    localparam logic [2:0] CMD_STOP = 3'b110;
    localparam longint NEVER = -64'sd1_000_000_000_000;

    // burst length 1, sequential, CAS latency, standard operation
    localparam logic [12:0] MODE_WORD = 13'(CAS_LATENCY << 4);

    logic [15:0] memory [int];

    // The figures are held in variables, so that a negative test can make
    // one of them stricter than the controller through tb_sdram_spoil.
    longint t_rcd;
    longint t_rp;
    longint t_ras;
    longint t_rc;
    longint t_rfc;
    longint t_wr;
    longint t_mrd;
    longint t_ck;
    longint t_is;
    longint t_ih;
    longint power_up;
    int init_needed;
    longint refresh_interval_ps;
    int cas_latency;
    int burst_code;
    bit write_burst_single;
    string spoil;
    int rcd_cycles;
    int rp_cycles;
    int ras_cycles;
    int rc_cycles;
    int rfc_cycles;
    int wr_cycles;

    // power-up and initialization
    longint clock_start;
    bit started;
    bit commanded;
    bit precharged;
    int init_refreshes;
    bit ready;
    longint ready_at;
    longint refreshes;
    longint last_edge;
    longint period;
    longint cycle;
    int faults;

    // banks and command history
    bit open_bank [4];
    logic [12:0] open_row [4];
    longint last_active [4];
    longint last_precharge [4];
    longint last_write [4];
    longint last_refresh;
    longint last_precharge_any;
    longint last_mode_cycle;
    longint last_pin_change;
    longint active_cycle [4];
    longint precharge_cycle [4];
    longint write_cycle [4];
    longint refresh_cycle;
    longint precharge_any_cycle;

    initial begin
        t_rcd = T_RCD_PS;
        t_rp = T_RP_PS;
        t_ras = T_RAS_PS;
        t_rc = T_RC_PS;
        t_rfc = T_RFC_PS;
        t_wr = T_WR_PS;
        t_mrd = longint'(T_MRD_CYCLES);
        t_ck = T_CK_MIN_PS;
        t_is = T_IS_PS;
        t_ih = T_IH_PS;
        power_up = POWER_UP_PS;
        init_needed = INIT_REFRESHES;
        refresh_interval_ps = REFRESH_PERIOD_PS / longint'(REFRESH_ROWS);
        cas_latency = CAS_LATENCY;
        burst_code = 0;
        write_burst_single = 1'b0;
        spoil = "";
        rcd_cycles = T_RCD_CYCLES;
        rp_cycles = T_RP_CYCLES;
        ras_cycles = T_RAS_CYCLES;
        rc_cycles = T_RC_CYCLES;
        rfc_cycles = T_RFC_CYCLES;
        wr_cycles = T_WR_CYCLES;
        forget_cycles();
        clock_start = NEVER;
        started = 1'b0;
        commanded = 1'b0;
        precharged = 1'b0;
        init_refreshes = 0;
        ready = 1'b0;
        ready_at = 0;
        refreshes = 0;
        last_edge = NEVER;
        period = 10_000;
        cycle = 0;
        faults = 0;
        last_refresh = NEVER;
        last_precharge_any = NEVER;
        last_mode_cycle = -1000;
        last_pin_change = NEVER;
        for (int bank = 0; bank < 4; bank++) begin
            open_bank[bank] = 1'b0;
            open_row[bank] = '0;
            last_active[bank] = NEVER;
            last_precharge[bank] = NEVER;
            last_write[bank] = NEVER;
        end
        dq_to_fpga = '0;
        sdram_drives = 1'b0;
        words_out = 0;
    end

    function automatic void fault(input string check, input string text);
        faults++;
        if (faults <= 10)
            tb_sdram_fault(check, $sformatf("%s at %0t ps", text, $time));
    endfunction

    // no command has a cycle number yet
    function automatic void forget_cycles();
        refresh_cycle = -1000;
        precharge_any_cycle = -1000;
        for (int bank = 0; bank < 4; bank++) begin
            active_cycle[bank] = -1000;
            precharge_cycle[bank] = -1000;
            write_cycle[bank] = -1000;
        end
    endfunction

    // the same pairs counted in clock cycles against the controller's budget
    function automatic void too_few(input string check, input string what, input string after, input longint since,
                                    input int limit);
        if (cycle - since < longint'(limit))
            fault("cycles", $sformatf("%s %0d cycles after %s, the controller's %s is %0d cycles", what, cycle - since,
                                      after, check, limit));
    endfunction

    function automatic void too_soon(input string check, input string what, input string after, input longint since,
                                     input longint limit);
        if ($time - since < limit)
            fault(check, $sformatf("%s %0d ps after %s, %s is %0d ps", what, $time - since, after, check, limit));
    endfunction

    function automatic int word_address(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
        return int'({row, bank, column});
    endfunction

    export "DPI-C" function tb_sdram_spoil;

    function int tb_sdram_spoil(input string name);
        case (name)
            "tRCD": t_rcd = 31_000;
            "tRP": t_rp = 31_000;
            "tRAS": t_ras = 210_000;
            "tRC": t_rc = 600_000;
            "tRFC": t_rfc = 75_000;
            "tWR": t_wr = 25_000;
            "tMRD": t_mrd = 3;
            "tCK": t_ck = 10_500;
            "tIS": t_is = 7_000;
            "tIH": t_ih = 3_500;
            "power_up": power_up = 250_000_000;
            "init_refreshes": init_needed = 9;
            "refresh": refresh_interval_ps = 7_000_000;
            "CL": cas_latency = 3;
            "burst": burst_code = 1;
            "mode": write_burst_single = 1'b1;
            "tRCD_cycles": rcd_cycles = T_RCD_CYCLES + 1;
            "tRP_cycles": rp_cycles = T_RP_CYCLES + 1;
            "tRAS_cycles": ras_cycles = T_RAS_CYCLES + 16;
            "tRC_cycles": rc_cycles = T_RC_CYCLES + 53;
            "tRFC_cycles": rfc_cycles = T_RFC_CYCLES + 1;
            "tWR_cycles": wr_cycles = T_WR_CYCLES + 1;
            "row", "contention", "a10": spoil = name;
            default: return 0;
        endcase
        return 1;
    endfunction

    // setup and hold of the inputs against the clock pin, no board delay
    always @(ras_n, cas_n, we_n, a, ba, dqm, cke) begin
        if (started && $time - last_edge < t_ih && $time != last_edge)
            fault("tIH", $sformatf("command lines changed %0d ps after the clock edge, tIH is %0d ps",
                                   $time - last_edge, t_ih));
        last_pin_change = $time;
    end

    // read data pipeline, one entry per word on its way out
    typedef struct {
        longint due_cycle;
        logic [15:0] word;
    } pending_t;

    pending_t pending [$];

    always @(posedge clk) begin
        logic [2:0] command;

        command = {ras_n, cas_n, we_n};
        cycle++;

        // clock period and start
        if (last_edge != NEVER && $time - last_edge < t_ck)
            fault("tCK", $sformatf("clock period of %0d ps, CAS latency %0d needs %0d ps", $time - last_edge,
                                   CAS_LATENCY, t_ck));
        if (started && $time != last_pin_change && $time - last_pin_change < t_is)
            fault("tIS", $sformatf("command lines changed %0d ps before the clock edge, tIS is %0d ps",
                                   $time - last_pin_change, t_is));
        if (!started) begin
            started = 1'b1;
            clock_start = $time;
        end
        // The cycle budget counts the edges of a running clock. When PLL B
        // stops, the clock pin and the controller's clock stop at different
        // edges, and a command held on the pins can meet the first edge
        // after the restart one edge early in this count, long after its
        // figure in ps. Pairs across a stop are judged in ps only.
        if (last_edge != NEVER && $time - last_edge > period + period / 2)
            forget_cycles();
        if (last_edge != NEVER && $time - last_edge < 1_000_000)
            period = $time - last_edge;
        last_edge = $time;

        // CKE low restarts the part, and what it held is lost
        if (!cke) begin
            if (ready || commanded)
                $display("sdram part: CKE low at %0t ps, the part starts over and its contents are lost", $time);
            if (command != CMD_NOP && commanded)
                fault("init", "command with CKE low");
            if (ready || commanded) begin
                clock_start = $time;
                memory.delete();
                pending.delete();
            end
            ready = 1'b0;
            commanded = 1'b0;
            precharged = 1'b0;
            init_refreshes = 0;
            for (int bank = 0; bank < 4; bank++)
                open_bank[bank] = 1'b0;
        end else begin
            if (command != CMD_NOP && !commanded) begin
                commanded = 1'b1;
                if ($time - clock_start < power_up)
                    fault("init", $sformatf("first command %0d ps after the clock started, %0d ps needed",
                                            $time - clock_start, power_up));
            end

            // one interval behind 64 ms / 8192 at most
            if (ready && $time - ready_at > (refreshes + 1) * refresh_interval_ps)
                fault("refresh", $sformatf("%0d AUTO REFRESH commands in %0d ps since LOAD MODE, below one per %0d ps",
                                           refreshes, $time - ready_at, refresh_interval_ps));

            case (command)
                CMD_ACTIVE: begin
                    if (!ready)
                        fault("init", "ACTIVE before LOAD MODE");
                    if (open_bank[ba])
                        fault("row", $sformatf("ACTIVE to bank %0d whose row is open", ba));
                    too_soon("tRP", "ACTIVE", "PRECHARGE", last_precharge[ba], t_rp);
                    too_soon("tRC", "ACTIVE", "ACTIVE", last_active[ba], t_rc);
                    too_soon("tRFC", "ACTIVE", "AUTO REFRESH", last_refresh, t_rfc);
                    too_few("tRP", "ACTIVE", "PRECHARGE", precharge_cycle[ba], rp_cycles);
                    too_few("tRC", "ACTIVE", "ACTIVE", active_cycle[ba], rc_cycles);
                    too_few("tRFC", "ACTIVE", "AUTO REFRESH", refresh_cycle, rfc_cycles);
                    if (cycle - last_mode_cycle < t_mrd)
                        fault("tMRD", $sformatf("ACTIVE %0d cycles after LOAD MODE", cycle - last_mode_cycle));
                    open_bank[ba] = 1'b1;
                    open_row[ba] = a;
                    last_active[ba] = $time;
                    active_cycle[ba] = cycle;
                    tb_sdram_command(1, int'(ba), int'(a), 0, 0);
                end
                CMD_READ, CMD_WRITE: begin
                    int at;

                    if (!ready)
                        fault("init", "READ or WRITE before LOAD MODE");
                    if (!open_bank[ba])
                        fault("row", $sformatf("access to bank %0d with no open row", ba));
                    too_soon("tRCD", command == CMD_WRITE ? "WRITE" : "READ", "ACTIVE", last_active[ba], t_rcd);
                    too_few("tRCD", command == CMD_WRITE ? "WRITE" : "READ", "ACTIVE", active_cycle[ba], rcd_cycles);
                    if (a[10] || spoil == "a10")
                        fault("command", "auto precharge, which the controller does not use");
                    if (a[12:11] != 2'd0 || a[9] != 1'b0)
                        fault("command", $sformatf("column address 0x%04x above the 512 columns", a));
                    at = word_address(ba, open_row[ba], a[8:0]);
                    if (command == CMD_WRITE) begin
                        logic [15:0] word;

                        if (!fpga_drives)
                            fault("bus", "WRITE with DQ not driven by the FPGA");
                        if (spoil == "contention") begin
                            drive_word(16'h0000);
                            spoil = "";
                        end
                        word = memory.exists(at) ? memory[at] : 16'($urandom);
                        if (!dqm[0])
                            word[7:0] = dq_pins[7:0];
                        if (!dqm[1])
                            word[15:8] = dq_pins[15:8];
                        memory[at] = word;
                        last_write[ba] = $time;
                        write_cycle[ba] = cycle;
                        tb_sdram_command(3, int'(ba), int'(open_row[ba]), int'(a[8:0]), int'(dq_pins));
                    end else begin
                        if (dqm != 2'b00)
                            fault("command", "READ with a data mask, which the controller does not use");
                        pending.push_back('{cycle + longint'(cas_latency) - 1,
                                           memory.exists(at) ? memory[at] : 16'($urandom)});
                        tb_sdram_command(2, int'(ba), int'(open_row[ba]), int'(a[8:0]), 0);
                    end
                end
                CMD_PRECHARGE: if (spoil == "row" && ready) begin
                    spoil = "";
                end else begin
                    for (int bank = 0; bank < 4; bank++)
                        if (a[10] || ba == 2'(bank)) begin
                            if (open_bank[bank]) begin
                                too_soon("tRAS", "PRECHARGE", "ACTIVE", last_active[bank], t_ras);
                                too_soon("tWR", "PRECHARGE", "the last WRITE", last_write[bank], t_wr);
                                too_few("tRAS", "PRECHARGE", "ACTIVE", active_cycle[bank], ras_cycles);
                                too_few("tWR", "PRECHARGE", "the last WRITE", write_cycle[bank], wr_cycles);
                            end
                            open_bank[bank] = 1'b0;
                            last_precharge[bank] = $time;
                            precharge_cycle[bank] = cycle;
                        end
                    last_precharge_any = $time;
                    precharge_any_cycle = cycle;
                    if (a[10] && !ready)
                        precharged = 1'b1;
                    tb_sdram_command(4, int'(ba), 0, 0, 0);
                end
                CMD_REFRESH: begin
                    if (open_bank[0] || open_bank[1] || open_bank[2] || open_bank[3])
                        fault("row", "AUTO REFRESH with a row open");
                    too_soon("tRP", "AUTO REFRESH", "PRECHARGE", last_precharge_any, t_rp);
                    too_soon("tRFC", "AUTO REFRESH", "AUTO REFRESH", last_refresh, t_rfc);
                    too_few("tRP", "AUTO REFRESH", "PRECHARGE", precharge_any_cycle, rp_cycles);
                    too_few("tRFC", "AUTO REFRESH", "AUTO REFRESH", refresh_cycle, rfc_cycles);
                    if (!ready && !precharged)
                        fault("init", "AUTO REFRESH before PRECHARGE ALL");
                    if (ready)
                        refreshes++;
                    else
                        init_refreshes++;
                    last_refresh = $time;
                    refresh_cycle = cycle;
                    tb_sdram_command(5, 0, 0, 0, 0);
                end
                CMD_MODE: begin
                    if (open_bank[0] || open_bank[1] || open_bank[2] || open_bank[3])
                        fault("row", "LOAD MODE with a row open");
                    too_soon("tRP", "LOAD MODE", "PRECHARGE", last_precharge_any, t_rp);
                    too_soon("tRFC", "LOAD MODE", "AUTO REFRESH", last_refresh, t_rfc);
                    too_few("tRP", "LOAD MODE", "PRECHARGE", precharge_any_cycle, rp_cycles);
                    too_few("tRFC", "LOAD MODE", "AUTO REFRESH", refresh_cycle, rfc_cycles);
                    if (init_refreshes < init_needed)
                        fault("init", $sformatf("LOAD MODE after %0d AUTO REFRESH commands, %0d needed",
                                                init_refreshes, init_needed));
                    if (a[6:4] != 3'(cas_latency))
                        fault("CL", $sformatf("mode register sets CAS latency %0d, the budget is for %0d", a[6:4],
                                              cas_latency));
                    if (a[2:0] != 3'(burst_code))
                        fault("burst", $sformatf("mode register sets burst length code %0d, expected %0d", a[2:0],
                                                 burst_code));
                    if (ba != 2'd0 || a[12:10] != 3'd0 || a[9] != write_burst_single || a[8:7] != 2'd0 || a[3])
                        fault("mode", $sformatf("mode register word 0x%04x in bank %0d, expected 0x%04x", a, ba,
                                                MODE_WORD | 13'(write_burst_single) << 9));
                    last_mode_cycle = cycle;
                    if (!ready) begin
                        ready = 1'b1;
                        ready_at = $time;
                        refreshes = 0;
                    end
                    tb_sdram_command(6, 0, 0, 0, int'(a));
                end
                CMD_STOP:
                    fault("command", "BURST TERMINATE, which the controller does not use");
                default: ;
            endcase
        end

        // a word leaves at the edge after its READ for CAS latency 2
        while (pending.size() != 0 && pending[0].due_cycle == cycle) begin
            drive_word(pending[0].word);
            void'(pending.pop_front());
        end
    end

    // The output turns on after OUTPUT_ON_PS, carries the word from
    // DATA_VALID_PS after this edge to DATA_HOLD_PS after the next one, and
    // turns off OUTPUT_OFF_PS after that edge. Outside the valid window it
    // carries the inverted word, so a capture at the wrong edge reads wrong data.
    int words_out;

    task automatic drive_word(input logic [15:0] word);
        longint next_edge;

        next_edge = period;
        words_out++;
        fork
            begin
                #(OUTPUT_ON_PS);
                if (!sdram_drives) begin
                    sdram_drives = 1'b1;
                    dq_to_fpga = ~word;
                end
                #(DATA_VALID_PS - OUTPUT_ON_PS);
                dq_to_fpga = word;
                #(next_edge + DATA_HOLD_PS - DATA_VALID_PS);
                if (dq_to_fpga == word)
                    dq_to_fpga = ~word;
                #(OUTPUT_OFF_PS - DATA_HOLD_PS);
                words_out--;
                if (words_out == 0)
                    sdram_drives = 1'b0;
            end
        join_none
    endtask

    // the FPGA and the part never drive DQ together
    always @(fpga_drives, sdram_drives)
        if (fpga_drives && sdram_drives)
            fault("bus", "the FPGA and the SDRAM drive DQ together");

endmodule

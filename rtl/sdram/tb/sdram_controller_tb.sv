// SDRAM controller testbench

`timescale 1ps/1ps

module sdram_controller_tb #(
    parameter int INIT_CYCLES = 20000,
    parameter int REFRESH_INTERVAL = 750,
    parameter int CAS_LATENCY = 2,
    parameter int CAPTURE_STAGE = CAS_LATENCY + 2,
    parameter int T_RCD = 3,
    parameter int T_RP = 3,
    parameter int T_RAS = 5,
    parameter int T_RC = 7,
    parameter int T_RFC = 7,
    parameter int T_WR = 2,
    parameter int T_MRD = 2
);

    localparam int HALF = 5000;
    localparam int RECORD_WORDS = 16;
    localparam int RECORD_PERIOD = 100;

    logic clk_sdram = 1'b0;
    logic clk_sdram_ps = 1'b1;
    logic rst_sdram = 1'b1;

    logic write_valid = 1'b0;
    logic write_ready;
    logic [23:0] write_address = '0;
    logic [15:0] write_data = '0;
    logic read_valid = 1'b0;
    logic read_ready;
    logic [23:0] read_address = '0;
    logic read_data_valid;
    logic [15:0] read_data;

    logic sdram_clk_enable;
    logic sdram_cke;
    logic sdram_ras_n;
    logic sdram_cas_n;
    logic sdram_we_n;
    logic [12:0] sdram_a;
    logic [1:0] sdram_ba;
    logic [1:0] sdram_dqm;
    logic [15:0] sdram_dq_out;
    logic sdram_dq_oe;
    logic [15:0] sdram_dq_in;

    string test;
    string corrupt;
    int passes = 0;
    int failures = 0;
    longint cycle = 0;

    // clocks, clk_sdram_ps 180 degrees behind
    always #(HALF) clk_sdram = !clk_sdram;
    always #(HALF) clk_sdram_ps = !clk_sdram_ps;

    always @(posedge clk_sdram)
        cycle <= cycle + 1;

    sdram_controller #(
        .INIT_CYCLES(INIT_CYCLES),
        .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .CAS_LATENCY(CAS_LATENCY),
        .CAPTURE_STAGE(CAPTURE_STAGE),
        .T_RCD(T_RCD),
        .T_RP(T_RP),
        .T_RAS(T_RAS),
        .T_RC(T_RC),
        .T_RFC(T_RFC),
        .T_WR(T_WR),
        .T_MRD(T_MRD)
    ) dut (
        .clk_sdram(clk_sdram),
        .clk_sdram_ps(clk_sdram_ps),
        .rst_sdram(rst_sdram),
        .write_valid(write_valid),
        .write_ready(write_ready),
        .write_address(write_address),
        .write_data(write_data),
        .read_valid(read_valid),
        .read_ready(read_ready),
        .read_address(read_address),
        .read_data_valid(read_data_valid),
        .read_data(read_data),
        .sdram_clk_enable(sdram_clk_enable),
        .sdram_cke(sdram_cke),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_a(sdram_a),
        .sdram_ba(sdram_ba),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in)
    );

    // +corrupt=bus drives DQ all the time
    logic drive_always = 1'b0;
    logic board_dq_oe;

    assign board_dq_oe = sdram_dq_oe || drive_always;

    sdram_board u_board (
        .clk_sdram(clk_sdram),
        .clk_sdram_ps(clk_sdram_ps),
        .sdram_clk_enable(sdram_clk_enable),
        .sdram_cke(sdram_cke),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_a(sdram_a),
        .sdram_ba(sdram_ba),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(board_dq_oe),
        .sdram_dq_in(sdram_dq_in)
    );

    // expected memory and port queues
    logic [15:0] expected [int unsigned];
    logic [23:0] write_queue_address [$];
    logic [15:0] write_queue_data [$];
    longint write_queue_time [$];
    logic [23:0] read_queue [$];
    longint read_queue_time [$];
    logic [23:0] outstanding [$];
    logic [15:0] outstanding_word [$];
    longint outstanding_time [$];
    longint words_written = 0;
    longint words_read = 0;
    longint write_wait_max = 0;
    longint read_wait_max = 0;
    int write_backlog_max = 0;
    int read_backlog_max = 0;
    int data_errors = 0;

    function automatic void check(bit ok, string name, string text);
        if (ok) begin
            passes++;
        end else begin
            failures++;
            if (failures <= 20)
                $display("FAIL %s: %s", name, text);
        end
    endfunction

    // write port driver, +corrupt=slow_port pauses 4 cycles after every word
    int write_pause = 0;

    always @(posedge clk_sdram) begin
        if (write_pause > 0)
            write_pause--;
        if (write_valid && write_ready) begin
            if (corrupt == "slow_port")
                write_pause = 4;
            expected[int'(write_queue_address[0])] = write_queue_data[0];
            if (cycle - write_queue_time[0] > write_wait_max)
                write_wait_max = cycle - write_queue_time[0];
            void'(write_queue_address.pop_front());
            void'(write_queue_data.pop_front());
            void'(write_queue_time.pop_front());
            words_written++;
        end
        if (write_queue_address.size() > write_backlog_max)
            write_backlog_max = write_queue_address.size();
        write_valid <= write_queue_address.size() > 0 && !rst_sdram && write_pause == 0;
        write_address <= write_queue_address.size() > 0 ? write_queue_address[0] : '0;
        write_data <= write_queue_data.size() > 0 ? write_queue_data[0] : '0;
    end

    // read port driver and checker
    always @(posedge clk_sdram) begin
        // the word expected is fixed when the READ is issued
        if (read_valid && read_ready) begin
            outstanding.push_back(read_queue[0]);
            outstanding_word.push_back(expected.exists(int'(read_queue[0])) ? expected[int'(read_queue[0])] : 16'hDEAD);
            outstanding_time.push_back(read_queue_time[0]);
            void'(read_queue.pop_front());
            void'(read_queue_time.pop_front());
        end
        if (read_data_valid) begin
            if (outstanding.size() == 0) begin
                check(0, "count", "read data without a request");
            end else begin
                logic [15:0] want;

                want = outstanding_word[0];
                if (corrupt == "expected")
                    want = want ^ 16'h0001;
                if (read_data !== want) begin
                    data_errors++;
                    if (data_errors <= 10)
                        $display("FAIL data: address %06h read %04h expected %04h", outstanding[0], read_data, want);
                end
                if (cycle - outstanding_time[0] > read_wait_max)
                    read_wait_max = cycle - outstanding_time[0];
                void'(outstanding.pop_front());
                void'(outstanding_word.pop_front());
                void'(outstanding_time.pop_front());
                words_read++;
            end
        end
        if (read_queue.size() > read_backlog_max)
            read_backlog_max = read_queue.size();
        read_valid <= read_queue.size() > 0 && !rst_sdram;
        read_address <= read_queue.size() > 0 ? read_queue[0] : '0;
    end

    task automatic queue_write(logic [23:0] address, logic [15:0] data);
        write_queue_address.push_back(address);
        write_queue_data.push_back(data);
        write_queue_time.push_back(cycle);
    endtask

    task automatic queue_read(logic [23:0] address);
        read_queue.push_back(address);
        read_queue_time.push_back(cycle);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_sdram);
    endtask

    task automatic wait_drained(int limit);
        int waited = 0;

        while ((write_queue_address.size() > 0 || read_queue.size() > 0 || outstanding.size() > 0)
               && waited < limit) begin
            @(posedge clk_sdram);
            waited++;
        end
        check(waited < limit, "count", $sformatf("ports not drained after %0d cycles", limit));
    endtask

    task automatic wait_ready();
        wait_cycles(INIT_CYCLES + 200);
        check(u_board.u_sdram.ready, "init", "mode register not set after the power-up time");
    endtask

    // tests
    task automatic test_write_read();
        logic [23:0] addresses [$];
        int runs;

        // random runs of consecutive words, some across row ends
        for (runs = 0; runs < 150; runs++) begin
            logic [23:0] start;
            int length;

            start = 24'($urandom);
            if (runs % 5 == 0)
                start[8:0] = 9'd500;
            length = 1 + $urandom_range(0, 39);
            for (int i = 0; i < length; i++) begin
                queue_write(start + 24'(i), 16'($urandom));
                addresses.push_back(start + 24'(i));
            end
        end
        wait_drained(20000);
        addresses.shuffle();
        foreach (addresses[i])
            queue_read(addresses[i]);
        wait_drained(40000);
        check(words_read == longint'(addresses.size()), "count",
              $sformatf("%0d words read of %0d", words_read, addresses.size()));
        $display("write_read: %0d words written and read back", words_read);
    endtask

    // A capture record every microsecond on each port, 32 MB/s each way.
    task automatic test_rates(int records);
        longint start_cycle;
        longint start_written;
        longint start_read;
        real write_rate;
        real read_rate;

        start_cycle = cycle;
        start_written = words_written;
        start_read = words_read;
        for (int record = 0; record < records; record++) begin
            for (int i = 0; i < RECORD_WORDS; i++)
                queue_write(24'(record * RECORD_WORDS + i), 16'($urandom));
            if (record >= 4)
                for (int i = 0; i < RECORD_WORDS; i++)
                    queue_read(24'((record - 4) * RECORD_WORDS + i));
            wait_cycles(RECORD_PERIOD);
        end
        wait_drained(2000);
        write_rate = real'(words_written - start_written) * 2.0 / (real'(cycle - start_cycle) * 0.01);
        read_rate = real'(words_read - start_read) * 2.0 / (real'(cycle - start_cycle) * 0.01);
        $display("rates: %0d records, write %.1f MB/s, read %.1f MB/s, longest word wait %0d and %0d cycles, refreshes %0d",
                 records, write_rate, read_rate, write_wait_max, read_wait_max, u_board.u_sdram.refreshes);
        check(write_wait_max < RECORD_PERIOD, "rate",
              $sformatf("a write waited %0d cycles, a record period is %0d", write_wait_max, RECORD_PERIOD));
        check(read_wait_max < 2 * RECORD_PERIOD, "rate",
              $sformatf("a read waited %0d cycles", read_wait_max));
        check(write_rate > 31.0 && read_rate > 31.0, "rate", "below 32 MB/s on a port");
    endtask

    // Both ports always full, records of 16 words like capture and readback.
    task automatic test_saturate(int cycles);
        longint start_cycle;
        longint start_written;
        longint start_read;
        real write_rate;
        real read_rate;
        int record = 0;

        start_cycle = cycle;
        start_written = words_written;
        start_read = words_read;
        for (int step = 0; step < cycles / 8; step++) begin
            while (write_queue_address.size() < 2 * RECORD_WORDS) begin
                for (int i = 0; i < RECORD_WORDS; i++)
                    queue_write(24'(record * RECORD_WORDS + i), 16'(record + i));
                record++;
            end
            while (read_queue.size() < 2 * RECORD_WORDS) begin
                int pick;

                pick = $urandom_range(0, record - 1);
                for (int i = 0; i < RECORD_WORDS; i++)
                    queue_read(24'(pick * RECORD_WORDS + i));
            end
            wait_cycles(8);
        end
        write_rate = real'(words_written - start_written) * 2.0 / (real'(cycle - start_cycle) * 0.01);
        read_rate = real'(words_read - start_read) * 2.0 / (real'(cycle - start_cycle) * 0.01);
        wait_drained(5000);
        $display("saturate: write %.1f MB/s, read %.1f MB/s, total %.1f MB/s over %0d cycles",
                 write_rate, read_rate, write_rate + read_rate, cycles);
        check(write_rate + read_rate >= 140.0, "rate",
              $sformatf("%.1f MB/s in all, 140 needed", write_rate + read_rate));
        check(write_rate >= 32.0 && read_rate >= 32.0, "rate", "a port below 32 MB/s while the other is full");
    endtask

    // reset in mid-traffic, then a write in the first cycle after release
    task automatic test_reset();
        logic [15:0] word;
        int waited = 0;

        for (int i = 0; i < 64; i++)
            queue_write(24'(i), 16'($urandom));
        for (int i = 0; i < 64; i++)
            queue_read(24'(i));
        wait_cycles(37);
        rst_sdram = 1'b1;
        write_queue_address.delete();
        write_queue_data.delete();
        write_queue_time.delete();
        read_queue.delete();
        read_queue_time.delete();
        outstanding.delete();
        outstanding_word.delete();
        outstanding_time.delete();
        expected.delete();
        wait_cycles(20);
        rst_sdram <= 1'b0;
        word = 16'($urandom);
        queue_write(24'h123456, word);
        @(posedge clk_sdram);
        while (write_queue_address.size() > 0 && waited < INIT_CYCLES + 1000) begin
            check(u_board.u_sdram.ready || !(write_valid && write_ready), "init",
                  "write accepted before the SDRAM was initialized");
            @(posedge clk_sdram);
            waited++;
        end
        check(write_queue_address.size() == 0, "init", "write after reset never accepted");
        queue_read(24'h123456);
        wait_drained(1000);
        $display("reset: first write after release taken %0d cycles later", waited);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "write_read";
        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";
        $display("sdram_controller_tb test %s", test);
        drive_always = corrupt == "bus";
        wait_cycles(10);
        rst_sdram <= 1'b0;
        wait_ready();

        case (test)
            "write_read": test_write_read();
            "rates": test_rates(2000);
            "saturate": test_saturate(100000);
            "refresh_load": test_rates(12000);
            "reset": begin
                test_write_read();
                test_reset();
            end
            default: check(0, "test", {"unknown test ", test});
        endcase

        wait_cycles(50);
        check(data_errors == 0, "data", $sformatf("%0d words differ", data_errors));
        check(u_board.u_sdram.errors == 0, "sdram", $sformatf("%0d SDRAM model errors", u_board.u_sdram.errors));
        check(u_board.u_sdram.refreshes > 0, "refresh", "no refresh seen");
        $display("model: %0d activates, %0d writes, %0d reads, %0d refreshes, largest refresh debt %.2f intervals",
                 u_board.u_sdram.activates, u_board.u_sdram.writes, u_board.u_sdram.reads,
                 u_board.u_sdram.refreshes, real'(u_board.u_sdram.refresh_debt_max) / 3125.0);
        if (failures == 0 && u_board.u_sdram.errors == 0) begin
            $display("PASS %s: %0d checks passed", test, passes);
            $finish;
        end else begin
            $display("FAIL %s: %0d of %0d checks failed", test, failures, passes + failures);
            $fatal(1);
        end
    end

    // watchdog
    initial begin
        #(64'd20_000_000_000);
        $display("FAIL timeout");
        $fatal(1);
    end

endmodule

// Flash controller testbench

`timescale 1ps/1ps

module flash_controller_tb #(
    parameter int DESELECT_CYCLES = 9,
    parameter int POLL_LIMIT = 270_000_000,
    parameter logic [23:0] WRITABLE_END = 24'h400000
);

    localparam logic [19:0] COMMAND = 20'h00000;
    localparam logic [19:0] ADDRESS = 20'h00004;
    localparam logic [19:0] LENGTH = 20'h00008;
    localparam logic [19:0] STATUS = 20'h0000C;
    localparam logic [19:0] ID = 20'h00010;
    localparam logic [19:0] WINDOW = 20'h00100;

    localparam int READ_ID = 1;
    localparam int READ = 2;
    localparam int WRITE_ENABLE = 3;
    localparam int ERASE = 4;
    localparam int PROGRAM = 5;
    localparam int READ_STATUS = 6;

    logic clk_core = 1'b0;
    logic rst_core = 1'b1;
    logic reg_valid = 1'b0;
    logic reg_write = 1'b0;
    logic [19:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ready;
    logic [31:0] reg_rdata;
    logic reg_error;
    logic flash_cs_n;
    logic flash_mosi;
    logic flash_sck;
    logic flash_sck_hiz;
    logic flash_miso;

    int passes = 0;
    int failures = 0;
    int cs_falls = 0;
    string corrupt;

    always #5555 clk_core = !clk_core;

    flash_controller #(.DESELECT_CYCLES(DESELECT_CYCLES), .POLL_LIMIT(POLL_LIMIT), .WRITABLE_END(WRITABLE_END)) dut (.*);

    spi_flash_model flash (
        .cs_n(flash_cs_n), .sck(flash_sck_hiz ? 1'b0 : flash_sck), .mosi(flash_mosi), .miso(flash_miso)
    );

    always @(negedge flash_cs_n)
        if (!rst_core)
            cs_falls++;

    function automatic void check(input string name, input bit ok, input string detail);
        if (ok) begin
            passes++;
        end else begin
            failures++;
            if (failures < 20)
                $display("FAIL %s at %0t ps: %s", name, $time, detail);
        end
    endfunction

    // one register transfer, answered one or more cycles later
    task automatic access(input bit write, input logic [19:0] at, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
        int cycles;

        @(posedge clk_core);
        #1000;
        reg_valid = corrupt != "answer" || at != ID;
        reg_write = write;
        reg_addr = at;
        reg_wdata = data;
        @(posedge clk_core);
        #1000;
        reg_valid = 1'b0;
        cycles = 0;
        while (!reg_ready) begin
            @(posedge clk_core);
            #1000;
            cycles++;
            if (cycles > 20) begin
                check("answer", 1'b0, $sformatf("no answer to 0x%05h", at));
                break;
            end
        end
        rdata = reg_rdata;
        error = reg_error;
    endtask

    task automatic write_ok(input logic [19:0] at, input logic [31:0] data, input string name);
        logic [31:0] rdata;
        bit error;

        access(1'b1, at, data, rdata, error);
        check(name, !error, $sformatf("write 0x%08h to 0x%05h answered ERROR", data, at));
    endtask

    task automatic read_word(input logic [19:0] at, output logic [31:0] data);
        bit error;

        access(1'b0, at, '0, data, error);
        check("read", !error, $sformatf("read of 0x%05h answered ERROR", at));
    endtask

    task automatic wait_idle(input string name);
        logic [31:0] status;
        int polls;

        polls = 0;
        do begin
            read_word(STATUS, status);
            polls++;
        end while (status[0] && polls < 20000);
        check(name, !status[0], "controller stayed busy");
    endtask

    task automatic command(input int operation, input logic [23:0] at, input int length, input string name);
        write_ok(ADDRESS, 32'(at), name);
        write_ok(LENGTH, 32'(length), name);
        write_ok(COMMAND, 32'(operation), name);
        wait_idle(name);
    endtask

    function automatic logic [7:0] pattern(input int i, input int seed);
        return 8'((i * 37 + seed * 11 + (i >> 3)) ^ 8'h5A);
    endfunction

    task automatic fill_window(input int seed);
        for (int word = 0; word < 64; word++)
            write_ok(WINDOW + 20'(word * 4), {pattern(4*word+3, seed), pattern(4*word+2, seed),
                                              pattern(4*word+1, seed), pattern(4*word, seed)}, "window");
    endtask

    task automatic expect_window(input int seed, input int length, input string name);
        logic [31:0] data;
        int wrong;

        wrong = 0;
        for (int word = 0; word < (length + 3) / 4; word++) begin
            read_word(WINDOW + 20'(word * 4), data);
            for (int lane = 0; lane < 4; lane++)
                if (4 * word + lane < length && data[8*lane +: 8] !== pattern(4*word+lane, seed))
                    wrong++;
        end
        check(name, wrong == 0, $sformatf("%0d of %0d bytes differ", wrong, length));
    endtask

    // program and read back a page, then erase its sector
    task automatic program_and_erase();
        logic [31:0] data;
        int wrong;

        $display("program a page at 0x010000 and read it back");
        fill_window(1);
        command(WRITE_ENABLE, 0, 1, "program");
        command(PROGRAM, 24'h010000, 256, "program");
        check("program", flash.programs == 1, $sformatf("%0d programs reached the flash", flash.programs));
        wrong = 0;
        for (int i = 0; i < 256; i++)
            if (flash.read_byte(24'h010000 + 24'(i)) !== pattern(i, 1))
                wrong++;
        check("program", wrong == 0, $sformatf("%0d bytes of the page differ in the flash", wrong));
        if (corrupt == "memory")
            flash.memory[32'h010005] = 8'h00;
        fill_window(7);
        command(READ, 24'h010000, 256, "readback");
        expect_window(1, 256, "readback");

        $display("erase the sector at 0x010000");
        if (corrupt == "erase")
            flash.skip_erase = 1'b1;
        command(WRITE_ENABLE, 0, 1, "erase");
        command(ERASE, 24'h01ABCD, 1, "erase");
        flash.skip_erase = 1'b0;
        command(READ, 24'h010000, 256, "erase");
        wrong = 0;
        for (int word = 0; word < 64; word++) begin
            read_word(WINDOW + 20'(word * 4), data);
            if (data != 32'hFFFF_FFFF)
                wrong++;
        end
        check("erase", wrong == 0, $sformatf("%0d words of the sector not erased", wrong));

        $display("program a short run inside a page");
        fill_window(3);
        command(WRITE_ENABLE, 0, 1, "short");
        command(PROGRAM, 24'h0200F0, corrupt == "short" ? 15 : 16, "short");
        command(READ, 24'h0200F0, 16, "short");
        expect_window(3, 16, "short");
        check("short", flash.read_byte(24'h020100) == 8'hFF && flash.read_byte(24'h0200EF) == 8'hFF,
              "bytes outside the run changed");

        $display("a program without write enable changes nothing");
        fill_window(4);
        flash.ignore_enable = corrupt == "no_enable";
        command(PROGRAM, 24'h030000, 8, "no_enable");
        check("no_enable", flash.read_byte(24'h030000) == 8'hFF, "programmed without write enable");
    endtask

    // every protected range, refused on the bus and never at the pins
    task automatic protect();
        logic [23:0] targets [$] = '{24'h400000, 24'h5ABCDE, 24'h7FFFFF, 24'h800000, 24'h9F0123,
                                     24'hBFFFFF, 24'hC00000, 24'hFEFFFF, 24'hFF0000, 24'hFFFF00,
                                     24'hFFFFFF};
        logic [31:0] rdata;
        logic [31:0] status;
        bit error;
        int falls;
        int programs;
        int erases;

        $display("flash_protect: erase and program at %0d protected addresses", targets.size());
        programs = flash.programs;
        erases = flash.erases;
        foreach (targets[t])
            for (int operation = ERASE; operation <= PROGRAM; operation++) begin
                command(WRITE_ENABLE, 0, 1, "protect");
                write_ok(ADDRESS, 32'(targets[t]), "protect");
                write_ok(LENGTH, operation == PROGRAM && targets[t][7:0] == 8'd0 ? 32'd256 : 32'd1, "protect");
                falls = cs_falls;
                access(1'b1, COMMAND, 32'(operation), rdata, error);
                check("protect", error, $sformatf("op %0d at 0x%06h answered OK", operation, targets[t]));
                repeat (40) @(posedge clk_core);
                check("protect", cs_falls == falls,
                      $sformatf("op %0d at 0x%06h selected the flash", operation, targets[t]));
                read_word(STATUS, status);
                check("protect", status[1] && !status[0],
                      $sformatf("STATUS 0x%08h after a refused op at 0x%06h", status, targets[t]));
            end
        check("protect", flash.protected_hits == 0 && flash.programs == programs && flash.erases == erases,
              $sformatf("%0d erase or program commands to protected addresses reached the pins",
                        flash.protected_hits));

        $display("the last page and sector below the golden image are writable");
        command(WRITE_ENABLE, 0, 1, "writable");
        command(ERASE, 24'h3F0000, 1, "writable");
        fill_window(5);
        command(WRITE_ENABLE, 0, 1, "writable");
        command(PROGRAM, corrupt == "writable" ? 24'h3FFE00 : 24'h3FFF00, 256, "writable");
        read_word(STATUS, status);
        check("writable", !status[1], "program of 0x3FFF00 refused");
        check("writable", flash.read_byte(24'h3FFFFF) == pattern(255, 5), "last primary byte not programmed");
    endtask

    // answers of the register port
    task automatic bus_rules();
        logic [31:0] rdata;
        bit error;
        bit expect_error;

        $display("register port answers");
        expect_error = corrupt != "bus";
        access(1'b1, STATUS, 32'd1, rdata, error);
        check("bus", error == expect_error, "write to STATUS");
        access(1'b1, ID, 32'd1, rdata, error);
        check("bus", error, "write to ID");
        access(1'b0, 20'h00014, '0, rdata, error);
        check("bus", error && rdata == 0, "read of an unmapped offset");
        access(1'b1, COMMAND, 32'd0, rdata, error);
        check("bus", error, "operation 0");
        access(1'b1, COMMAND, 32'd7, rdata, error);
        check("bus", error, "operation 7");
        write_ok(LENGTH, 32'd0, "bus");
        access(1'b1, COMMAND, READ, rdata, error);
        check("bus", error, "read of length 0");
        write_ok(LENGTH, 32'd257, "bus");
        access(1'b1, COMMAND, READ, rdata, error);
        check("bus", error, "read of length 257");
        write_ok(ADDRESS, 32'h0000F0, "bus");
        write_ok(LENGTH, 32'd17, "bus");
        access(1'b1, COMMAND, PROGRAM, rdata, error);
        check("bus", error, "program across a page boundary");

        // a long read keeps the controller busy
        write_ok(ADDRESS, 32'h000000, "bus");
        write_ok(LENGTH, 32'd256, "bus");
        write_ok(COMMAND, READ, "bus");
        read_word(STATUS, rdata);
        check("bus", rdata[0] && !rdata[1], $sformatf("STATUS 0x%08h during a read", rdata));
        access(1'b1, ADDRESS, 32'h1000, rdata, error);
        check("bus", error, "address write while busy");
        access(1'b1, COMMAND, READ_ID, rdata, error);
        check("bus", error, "command while busy");
        access(1'b0, WINDOW, '0, rdata, error);
        check("bus", error, "window read while busy");
        read_word(ADDRESS, rdata);
        check("bus", rdata == 0, "address changed by a refused write");
        wait_idle("bus");
    endtask

    // a core reset in the middle of a read releases the flash at once
    task automatic reset_mid_read();
        logic [31:0] rdata;
        bit error;
        int cycles;

        $display("core reset in the middle of a read");
        write_ok(ADDRESS, 32'h000100, "reset");
        write_ok(LENGTH, 32'd64, "reset");
        write_ok(COMMAND, READ, "reset");
        repeat (300) @(posedge clk_core);
        check("reset", !flash_cs_n, "flash not selected during the read");
        #1000;
        rst_core = 1'b1;
        cycles = 0;
        while (!flash_cs_n && cycles < 10) begin
            @(posedge clk_core);
            cycles++;
        end
        check("reset", flash_cs_n && cycles <= 2, $sformatf("CS still low %0d cycles into reset", cycles));
        repeat (20) @(posedge clk_core);
        check("reset", flash_sck_hiz, "SCK driven during reset");
        #1000;
        rst_core = 1'b0;

        // access in the first cycle after the reset ends
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = STATUS;
        @(posedge clk_core);
        #1000;
        reg_valid = 1'b0;
        cycles = 0;
        while (!reg_ready && cycles < 20) begin
            @(posedge clk_core);
            #1000;
            cycles++;
        end
        check("reset", reg_ready && !reg_error && reg_rdata[2:0] == 3'd0,
              $sformatf("first access after reset: ready %0b error %0b data 0x%08h", reg_ready, reg_error, reg_rdata));
        command(READ_ID, 0, 1, "reset");
        read_word(ID, rdata);
        check("reset", rdata == 32'hEF4018, $sformatf("ID 0x%06h after reset", rdata));
        access(1'b0, STATUS, '0, rdata, error);
    endtask

    // a flash that never finishes an erase
    task automatic time_out();
        logic [31:0] status;

        $display("erase that outlasts the poll limit");
        command(WRITE_ENABLE, 0, 1, "timeout");
        command(ERASE, 24'h050000, 1, "timeout");
        read_word(STATUS, status);
        check("timeout", status[2] && status[1] && !status[0], $sformatf("STATUS 0x%08h", status));
        check("timeout", status[15:8] == 8'h01, $sformatf("flash status 0x%02h", status[15:8]));
    endtask

    initial begin
        logic [31:0] id;

        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";
        flash.wrong_id = corrupt == "id";
        flash.skip_program = corrupt == "program";
        if (corrupt == "busy")
            flash.erase_ps = 64'd1_000_000_000_000;
        if (corrupt == "slow_part")
            flash.min_half_period_ps = 25_000;

        repeat (10) @(posedge clk_core);
        #1000;
        rst_core = 1'b0;

        if ($test$plusargs("timeout")) begin
            time_out();
        end else begin
            $display("read ID");
            command(READ_ID, 0, 1, "id");
            read_word(corrupt == "read" ? 20'h00020 : ID, id);
            check("id", id == 32'hEF4018 || corrupt == "read", $sformatf("ID 0x%06h", id));
            if (corrupt == "status")
                command(WRITE_ENABLE, 0, 1, "status");
            command(READ_STATUS, 0, 1, "status");
            read_word(STATUS, id);
            check("status", id[15:8] == 8'h00 && id[1:0] == 2'b00, $sformatf("STATUS 0x%08h", id));

            program_and_erase();
            protect();
            bus_rules();
            reset_mid_read();
        end

        check("pins", flash.timing_errors == 0,
              $sformatf("%0d timing errors at the flash, last: %s", flash.timing_errors, flash.last_error));
        check("pins", flash.ignored == 0, $sformatf("%0d commands sent while the flash was busy", flash.ignored));

        if (failures != 0)
            $fatal(1, "flash controller: %0d checks FAILED, %0d passed", failures, passes);
        $display("flash controller: %0d checks passed", passes);
        $finish;
    end

    initial begin
        #2_000_000_000;
        $fatal(1, "FAIL time-out of the testbench");
    end

endmodule

// Pin-level testbench of hil_top

`timescale 1ps / 1fs

module pin_bench;

    localparam real OSC_PERIOD = 40000.0;
    localparam real RXC_PERIOD = 8000.0;
    localparam real RXC_PHASE = 2100.0;
    localparam real TICK_PERIOD = 1.0e6 / 150.0;
    localparam integer SAMPLE_PERIOD = 1000;
    localparam integer MAX_TICKS = 200000;
    localparam integer MAX_EDGES = 20000;

    localparam [7:0] OP_OPEN = 8'd1;
    localparam [7:0] OP_READ = 8'd2;
    localparam [7:0] OP_WRITE = 8'd3;
    localparam [7:0] OP_COMMIT = 8'd4;
    localparam [7:0] STATUS_OK = 8'd0;
    localparam [7:0] STATUS_EPOCH = 8'd3;

    // run settings
    string image_path = "";
    string stimulus_path = "";
    string trace_path = "";
    integer steps = 10;
    integer skip_zero = 0;
    integer timeout_us = 2000;
    integer trace_file = 0;

    // pins
    logic clk_osc = 1'b0;
    logic [31:0] gate_in = '0;
    logic rgmii_rxc = 1'b0;
    logic rgmii_rx_ctl = 1'b0;
    logic [3:0] rgmii_rxd = '0;
    wire rgmii_txc;
    wire rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire phy_mdc;
    wire phy_mdio;
    wire phy_reset_n;
    wire [15:0] dac_sdi;
    wire dac_sclk;
    wire dac_sync_n;
    wire [15:0] sdram_dq;
    wire [12:0] sdram_a;
    wire [1:0] sdram_ba;
    wire [1:0] sdram_dqm;
    wire sdram_clk;
    wire sdram_cke;
    wire sdram_ras_n;
    wire sdram_cas_n;
    wire sdram_we_n;
    wire flash_cs_n;
    wire flash_mosi;
    logic flash_miso = 1'b1;
    wire enc_a;
    wire enc_b;
    wire enc_z;
    wire [4:0] trip_out;

    // Pulls stand in for the board, so a line that the image leaves floating
    // reads as a level and only a driven X shows as X.
    pullup (phy_mdio);
    for (genvar i = 0; i < 16; i++) begin : g_dq_pull
        pulldown (sdram_dq[i]);
    end

    hil_top dut (
        .clk_osc(clk_osc),
        .gate_in(gate_in),
        .enc_a(enc_a),
        .enc_b(enc_b),
        .enc_z(enc_z),
        .trip_out(trip_out),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_reset_n(phy_reset_n),
        .dac_sdi(dac_sdi),
        .dac_sclk(dac_sclk),
        .dac_sync_n(dac_sync_n),
        .sdram_dq(sdram_dq),
        .sdram_a(sdram_a),
        .sdram_ba(sdram_ba),
        .sdram_dqm(sdram_dqm),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso)
    );

    // oscillator and RXC
    initial forever #(OSC_PERIOD / 2.0) clk_osc = !clk_osc;

    initial begin
        #(RXC_PHASE);
        forever #(RXC_PERIOD / 2.0) rgmii_rxc = !rgmii_rxc;
    end

    // give up on a hung run
    initial begin
        void'($value$plusargs("timeout_us=%d", timeout_us));
        #(timeout_us * 1.0e6);
        fail($sformatf("the run did not finish in %0d us", timeout_us));
    end

    integer failures = 0;

    task automatic fail(input string reason);
        $display("pin_bench: FAIL at %0.3f us, %0s", $realtime / 1.0e6, reason);
        failures++;
        finish_run();
    endtask

    // control outputs by the domain whose reset releases them

    logic [4:0] domain_released = '0;
    integer samples = 0;
    integer unknown_samples = 0;
    integer data_samples = 0;
    integer unknown_data = 0;

    localparam integer GATE = 0;
    localparam integer ETH = 1;
    localparam integer DAC = 2;
    localparam integer SDRAM = 3;
    localparam integer CORE = 4;

`ifdef NETLIST
    // The netlist has no domain resets to watch, so every group is checked
    // from the first bridge answer, which comes after every reset has ended.
    // Its instance names are not kept, so the flash clock is left out.
    logic bridge_answered = 1'b0;
    wire flash_sck = 1'b0;
    wire flash_sck_hiz = 1'b0;

    always @(posedge bridge_answered)
        domain_released = '1;
`else
    wire flash_sck = dut.u_flash_clock.USRMCLKI;
    wire flash_sck_hiz = dut.u_flash_clock.USRMCLKTS;

    always @(negedge dut.u_core.rst_gate) domain_released[GATE] = 1'b1;
    always @(negedge dut.u_core.rst_eth) domain_released[ETH] = 1'b1;
    always @(negedge dut.u_core.rst_dac) domain_released[DAC] = 1'b1;
    always @(negedge dut.u_core.rst_sdram) domain_released[SDRAM] = 1'b1;
    always @(negedge dut.u_core.rst_core) domain_released[CORE] = 1'b1;
`endif

    function automatic logic has_x(input logic [31:0] value);
        return ^value === 1'bx;
    endfunction

    // report the first few unknown samples by name
    task automatic note_unknown(input string name, input integer width, input logic [31:0] value);
        string bits;

        unknown_samples++;
        bits = $sformatf("%b", value);
        if (unknown_samples <= 20)
            $display("pin_bench: %0s is %0s at %0.3f us after its reset ended", name, bits.substr(32 - width, 31),
                     $realtime / 1.0e6);
    endtask

    // Sample every nanosecond, so an unknown level that lasts as long as
    // any clock phase of the image is seen, and zero-time glitches are not.
    initial begin
        #500;
        forever begin
            #(SAMPLE_PERIOD);
            if (domain_released[GATE]) begin
                samples++;
                if (has_x({enc_a, enc_b, enc_z})) note_unknown("enc_a, enc_b, enc_z", 3, {enc_a, enc_b, enc_z});
                if (has_x(trip_out)) note_unknown("trip_out", 5, trip_out);
            end
            if (domain_released[ETH]) begin
                samples++;
                if (has_x({rgmii_txc, rgmii_tx_ctl}))
                    note_unknown("rgmii_txc, rgmii_tx_ctl", 2, {rgmii_txc, rgmii_tx_ctl});
                if (has_x({phy_mdc, phy_mdio, phy_reset_n}))
                    note_unknown("phy_mdc, phy_mdio, phy_reset_n", 3, {phy_mdc, phy_mdio, phy_reset_n});
            end
            if (domain_released[DAC]) begin
                samples++;
                if (has_x({dac_sclk, dac_sync_n})) note_unknown("dac_sclk, dac_sync_n", 2, {dac_sclk, dac_sync_n});
            end
            if (domain_released[SDRAM]) begin
                samples++;
                if (has_x({sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n}))
                    note_unknown("sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n", 5,
                                 {sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n});
                if (has_x(sdram_dqm)) note_unknown("sdram_dqm", 2, sdram_dqm);
                if (has_x(sdram_dq)) note_unknown("sdram_dq", 16, sdram_dq);
            end
            if (domain_released[CORE]) begin
                samples++;
                if (has_x({flash_cs_n, flash_sck, flash_sck_hiz}))
                    note_unknown("flash_cs_n, flash_sck, flash_sck_hiz", 3, {flash_cs_n, flash_sck, flash_sck_hiz});
            end
        end
    end

    // frame helpers

    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;

        value = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++)
            value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
        return value;
    endfunction

    logic [7:0] request_frame [0:1599];
    logic [7:0] request_data [0:1471];
    integer request_length;

    logic [47:0] device_mac = 48'h0248494C0001;
    logic [47:0] host_mac = 48'h020000000002;
    logic [31:0] device_ip = 32'hC0A80132;
    logic [31:0] host_ip = 32'hC0A80102;
    logic [15:0] device_port = 16'd16700;
    logic [15:0] host_port = 16'd40000;

    // drive one byte, low nibble for the rising RXC edge and high nibble for the falling one
    task automatic send_byte(input logic [7:0] value);
        @(negedge rgmii_rxc);
        #(RXC_PERIOD / 4.0);
        rgmii_rxd = value[3:0];
        rgmii_rx_ctl = 1'b1;
        @(posedge rgmii_rxc);
        #(RXC_PERIOD / 4.0);
        rgmii_rxd = value[7:4];
    endtask

    task automatic send_frame(input integer length);
        logic [31:0] crc;

        crc = '1;
        for (int i = 0; i < 7; i++)
            send_byte(8'h55);
        send_byte(8'hD5);
        for (int i = 0; i < length; i++) begin
            send_byte(request_frame[i]);
            crc = crc_byte(crc, request_frame[i]);
        end
        crc = ~crc;
        for (int i = 0; i < 4; i++)
            send_byte(crc[8*i +: 8]);

        // hold the line idle for the inter-frame gap
        @(negedge rgmii_rxc);
        #(RXC_PERIOD / 4.0);
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd = '0;
        repeat (16) @(negedge rgmii_rxc);
    endtask

    // wrap request_data in UDP, IPv4 and Ethernet, and send it
    task automatic send_datagram(input integer length);
        integer udp_length;
        integer ip_length;
        integer frame_length;
        logic [31:0] sum;

        udp_length = length + 8;
        ip_length = udp_length + 20;
        for (int i = 0; i < 6; i++) begin
            request_frame[i] = device_mac[47 - 8*i -: 8];
            request_frame[6 + i] = host_mac[47 - 8*i -: 8];
        end
        request_frame[12] = 8'h08;
        request_frame[13] = 8'h00;

        // IPv4 header
        request_frame[14] = 8'h45;
        request_frame[15] = 8'h00;
        request_frame[16] = 8'(ip_length >> 8);
        request_frame[17] = 8'(ip_length);
        for (int i = 18; i < 22; i++)
            request_frame[i] = 8'h00;
        request_frame[22] = 8'd64;
        request_frame[23] = 8'd17;
        request_frame[24] = 8'h00;
        request_frame[25] = 8'h00;
        for (int i = 0; i < 4; i++) begin
            request_frame[26 + i] = host_ip[31 - 8*i -: 8];
            request_frame[30 + i] = device_ip[31 - 8*i -: 8];
        end
        sum = 0;
        for (int i = 14; i < 34; i += 2)
            sum += {request_frame[i], request_frame[i + 1]};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        request_frame[24] = ~sum[15:8];
        request_frame[25] = ~sum[7:0];

        // UDP header, checksum left at zero
        request_frame[34] = host_port[15:8];
        request_frame[35] = host_port[7:0];
        request_frame[36] = device_port[15:8];
        request_frame[37] = device_port[7:0];
        request_frame[38] = 8'(udp_length >> 8);
        request_frame[39] = 8'(udp_length);
        request_frame[40] = 8'h00;
        request_frame[41] = 8'h00;
        for (int i = 0; i < length; i++)
            request_frame[42 + i] = request_data[i];

        // pad to the 60-byte minimum
        frame_length = 42 + length;
        while (frame_length < 60) begin
            request_frame[frame_length] = 8'h00;
            frame_length++;
        end
        send_frame(frame_length);
    endtask

    // answers from the transmit pins

    logic [3:0] tx_low;
    logic tx_valid = 1'b0;
    integer tx_length = 0;
    logic [7:0] tx_frame [0:2047];

    integer answer_count = 0;
    logic [7:0] answer_opcode;
    logic [7:0] answer_status;
    logic [31:0] answer_session;
    logic [31:0] answer_sequence;
    logic [31:0] answer_epoch;
    logic [7:0] answer_data [0:1471];
    integer answer_length;

    always @(posedge rgmii_txc) begin
        tx_low = rgmii_txd;
        tx_valid = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc)
        if (tx_valid === 1'b1) begin
            data_samples++;
            if (has_x({rgmii_txd, tx_low}))
                unknown_data++;
            if (tx_length < 2048)
                tx_frame[tx_length] = {rgmii_txd, tx_low};
            tx_length++;
        end else if (tx_length != 0) begin
            take_answer(tx_length);
            tx_length = 0;
        end

    task automatic take_answer(input integer length);
        integer start;
        integer size;
        logic [31:0] crc;
        logic [31:0] fcs;
        integer udp_length;

        start = 0;
        while (start < length && tx_frame[start] === 8'h55)
            start++;
        if (start >= length || tx_frame[start] !== 8'hD5) begin
            fail($sformatf("a transmitted frame of %0d bytes has no SFD", length));
            return;
        end
        start++;
        size = length - start;
        if (size < 64 || length > 2048) begin
            fail($sformatf("a transmitted frame has %0d bytes after its SFD", size));
            return;
        end

        crc = '1;
        for (int i = 0; i < size - 4; i++)
            crc = crc_byte(crc, tx_frame[start + i]);
        for (int i = 0; i < 4; i++)
            fcs[8*i +: 8] = tx_frame[start + size - 4 + i];
        if (~crc !== fcs) begin
            fail($sformatf("a transmitted frame has FCS %08h, expected %08h", fcs, ~crc));
            return;
        end

        // keep only UDP from the bridge port
        if ({tx_frame[start + 12], tx_frame[start + 13]} !== 16'h0800 || tx_frame[start + 23] !== 8'd17
            || {tx_frame[start + 34], tx_frame[start + 35]} !== device_port)
            return;
        udp_length = {tx_frame[start + 38], tx_frame[start + 39]};
        answer_length = udp_length - 8 - 16;
        if (answer_length < 0 || 42 + 16 + answer_length > size - 4) begin
            fail($sformatf("an answer has UDP length %0d in a frame of %0d bytes", udp_length, size));
            return;
        end
        answer_opcode = tx_frame[start + 43];
        answer_status = tx_frame[start + 44];
        for (int i = 0; i < 4; i++) begin
            answer_session[31 - 8*i -: 8] = tx_frame[start + 46 + i];
            answer_sequence[31 - 8*i -: 8] = tx_frame[start + 50 + i];
            answer_epoch[31 - 8*i -: 8] = tx_frame[start + 54 + i];
        end
        for (int i = 0; i < answer_length; i++)
            answer_data[i] = tx_frame[start + 58 + i];

        if (trace_file != 0) begin
            $fwrite(trace_file, "answer op %0d status %0d session %0d sequence %0d epoch %0d data",
                    answer_opcode, answer_status, answer_session, answer_sequence, answer_epoch);
            for (int i = 0; i < answer_length; i++)
                $fwrite(trace_file, " %02h", answer_data[i]);
            $fwrite(trace_file, "\n");
        end
`ifdef NETLIST
        bridge_answered = 1'b1;
`endif
        answer_count++;
    endtask

    // host protocol

    logic [31:0] session = 0;
    logic [31:0] host_sequence = 0;
    logic [31:0] epoch = 0;

    task automatic put_word(input integer offset, input logic [31:0] value);
        for (int i = 0; i < 4; i++)
            request_data[offset + i] = value[31 - 8*i -: 8];
    endtask

    function automatic logic [31:0] answer_word(input integer offset);
        return {answer_data[offset], answer_data[offset + 1], answer_data[offset + 2], answer_data[offset + 3]};
    endfunction

    // send one request and wait for its answer
    task automatic request(input logic [7:0] opcode, input integer payload_length, input real wait_us);
        integer seen;
        real deadline;

        request_data[0] = 8'd1;
        request_data[1] = opcode;
        request_data[2] = 8'd0;
        request_data[3] = 8'd0;
        put_word(4, session);
        put_word(8, host_sequence);
        put_word(12, epoch);
        seen = answer_count;
        send_datagram(16 + payload_length);

        deadline = $realtime + wait_us * 1.0e6;
        while (answer_count == seen || answer_session !== session || answer_sequence !== host_sequence) begin
            if ($realtime > deadline) begin
                fail($sformatf("no answer to opcode %0d sequence %0d within %0.0f us", opcode, host_sequence, wait_us));
                return;
            end
            seen = answer_count;
            #(SAMPLE_PERIOD * 10);
        end
    endtask

    task automatic expect_ok(input string what);
        if (answer_status !== STATUS_OK)
            fail($sformatf("%0s answered status %0d", what, answer_status));
    endtask

    // read up to 256 registers into read_value
    logic [31:0] read_address [0:255];
    logic [31:0] read_value [0:255];

    task automatic read_registers(input integer count, input string what);
        host_sequence++;
        for (int i = 0; i < count; i++)
            put_word(16 + 4*i, read_address[i]);
        request(OP_READ, 4 * count, 100.0);
        expect_ok(what);
        for (int i = 0; i < count; i++)
            read_value[i] = answer_word(4 * i);
    endtask

    logic [31:0] write_address [0:127];
    logic [31:0] write_value [0:127];

    task automatic write_registers(input integer count, input string what);
        host_sequence++;
        for (int i = 0; i < count; i++) begin
            put_word(16 + 8*i, write_address[i]);
            put_word(20 + 8*i, write_value[i]);
        end
        request(OP_WRITE, 8 * count, 100.0);
        expect_ok(what);
        if (answer_word(0) !== count)
            fail($sformatf("%0s did %0d of %0d writes", what, answer_word(0), count));
    endtask

    // open a session, learning the epoch from the first answer
    task automatic open_session();
        session = 1;
        host_sequence = 0;
        epoch = 0;
        request(OP_OPEN, 0, 200.0);
        if (answer_status !== STATUS_EPOCH)
            fail($sformatf("OPEN with epoch 0 answered status %0d", answer_status));
        epoch = answer_epoch;
        request(OP_OPEN, 0, 100.0);
        expect_ok("OPEN");
        $display("pin_bench: session %0d open, epoch %0d, at %0.3f us", session, epoch, $realtime / 1.0e6);
    endtask

    // Load the image into bank 1 as the Verilator testbench does. With
    // +skip_zero the zero words of banked tables are left out, because bank 1
    // holds zeros from configuration until it is first written. That cuts the
    // load from about 35 WRITE requests to two.
    integer image_writes = 0;
    integer image_skipped = 0;

    task automatic load_image();
        integer file;
        integer count;
        integer line_number;
        string line;
        logic [31:0] address;
        logic [31:0] value;
        logic banked;

        file = $fopen(image_path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read image %0s", image_path));
            return;
        end
        line_number = 1;
        if ($fgets(line, file) == 0 || line != "# aventurine image 1\n") begin
            fail($sformatf("%0s does not start with '# aventurine image 1'", image_path));
            return;
        end

        count = 0;
        while (!$feof(file) && $fgets(line, file) != 0) begin
            line_number++;
            if (line.len() == 0 || line[0] == "#" || line == "\n")
                continue;
            if ($sscanf(line, "%h %h", address, value) != 2 || line.len() < 17) begin
                fail($sformatf("%0s line %0d does not parse", image_path, line_number));
                return;
            end

            // move banked tables to bank 1
            banked = !address[19] && (address[23:20] == 4'd1 || address[23:20] == 4'd2 || address[23:20] == 4'd3
                                     || address[23:20] == 4'd5);
            if (banked && address[16]) begin
                fail($sformatf("%0s line %0d: banked address with bit 16 set", image_path, line_number));
                return;
            end
            if (banked)
                address[16] = 1'b1;
            if (banked && skip_zero != 0 && value == 0) begin
                image_skipped++;
                continue;
            end

            write_address[count] = address;
            write_value[count] = value;
            count++;
            image_writes++;
            if (count == 128) begin
                write_registers(count, "image WRITE");
                count = 0;
            end
        end
        if (count != 0)
            write_registers(count, "image WRITE");
        $fclose(file);
        $display("pin_bench: %0d image writes into bank 1 done at %0.3f us, %0d zero words skipped", image_writes,
                 $realtime / 1.0e6, image_skipped);
    endtask

    // gate stimulus, pin levels at 150 MHz ticks from an origin

    integer edge_tick [0:MAX_EDGES-1];
    logic [31:0] edge_level [0:MAX_EDGES-1];
    integer edge_count = 0;

    task automatic read_stimulus();
        integer file;
        integer tick;
        logic [31:0] level;
        string line;

        file = $fopen(stimulus_path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read stimulus %0s", stimulus_path));
            return;
        end
        if ($fgets(line, file) == 0 || line != "# aventurine stimulus 1\n") begin
            fail($sformatf("%0s does not start with '# aventurine stimulus 1'", stimulus_path));
            return;
        end
        while (!$feof(file) && $fgets(line, file) != 0 && edge_count < MAX_EDGES) begin
            if (line.len() == 0 || line[0] == "#" || line == "\n")
                continue;
            if ($sscanf(line, "%d %h", tick, level) != 2) begin
                fail($sformatf("%0s has a line that does not parse: %0s", stimulus_path, line));
                return;
            end
            if (tick > MAX_TICKS)
                break;
            edge_tick[edge_count] = tick;
            edge_level[edge_count] = level;
            edge_count++;
        end
        $fclose(file);
    endtask

    task automatic play_stimulus();
        real origin;

        origin = $realtime;
        for (int i = 0; i < edge_count; i++) begin
            #(origin + edge_tick[i] * TICK_PERIOD - $realtime);
            gate_in = edge_level[i];
        end
    endtask

    // DAC frames from the pins

    logic [15:0] shift_codes [0:15];
    integer frame_bits = 0;
    integer dac_frames = 0;
    logic recording = 1'b0;

    always @(posedge dac_sclk)
        if (dac_sync_n === 1'b0) begin
            data_samples++;
            if (has_x(dac_sdi))
                unknown_data++;
            for (int ch = 0; ch < 16; ch++)
                shift_codes[ch] = {shift_codes[ch][14:0], dac_sdi[ch]};
            frame_bits++;
        end

    always @(posedge dac_sync_n)
        if (frame_bits != 0) begin
            if (recording) begin
                if (frame_bits != 16)
                    fail($sformatf("a DAC frame has %0d bits", frame_bits));
                if (trace_file != 0) begin
                    $fwrite(trace_file, "dac %0d", dac_frames);
                    for (int ch = 0; ch < 16; ch++)
                        $fwrite(trace_file, " %04h", shift_codes[ch]);
                    $fwrite(trace_file, "\n");
                end
                dac_frames++;
            end
            frame_bits = 0;
        end

    // results read at the end

    task automatic read_results();
        integer count;

        count = 0;
        read_address[count++] = 32'h000018;
        read_address[count++] = 32'h000010;
        read_address[count++] = 32'h000020;
        read_address[count++] = 32'h000024;
        read_address[count++] = 32'h000028;
        read_address[count++] = 32'h400100;
        for (int unit = 1; unit <= 2; unit++) begin
            read_address[count++] = 32'(unit) << 20 | 32'h80400;
            read_address[count++] = 32'(unit) << 20 | 32'h80404;
            read_address[count++] = 32'(unit) << 20 | 32'h80408;
            for (int s = 0; s < 16; s++)
                read_address[count++] = 32'(unit) << 20 | 32'h80100 | 32'(4 * s);
            for (int o = 0; o < 12; o++)
                read_address[count++] = 32'(unit) << 20 | 32'h80200 | 32'(4 * o);
        end
        read_registers(count, "READ of the results");
        $display("pin_bench: STEP_LO %0d COMMIT %0h OVERRUN_COUNT %0d MISSING_FRAME_COUNT %0d DAC_SAT_COUNT %0d",
                 read_value[0], read_value[1], read_value[2], read_value[3], read_value[5]);
        $display("pin_bench: partition A NONCONV %0d SAT %0d PASS %0d, B NONCONV %0d SAT %0d PASS %0d",
                 read_value[6], read_value[7], read_value[8], read_value[37], read_value[38], read_value[39]);
        if (read_value[2] !== 0)
            fail($sformatf("OVERRUN_COUNT is %0d", read_value[2]));
    endtask

    // run

    task automatic finish_run();
        if (trace_file != 0)
            $fclose(trace_file);
        if (samples == 0)
            $display("pin_bench: FAIL, no control output was sampled after its reset");
        else if (unknown_samples != 0)
            $display("pin_bench: FAIL, %0d of %0d samples saw X or Z on a control output", unknown_samples, samples);
        else if (failures == 0)
            $display("pin_bench: pass, %0d control samples without X or Z, %0d DAC frames", samples, dac_frames);

        // data lines are reported, not judged
        $display("pin_bench: %0d of %0d DAC and RGMII data samples taken at their strobes saw X or Z", unknown_data,
                 data_samples);
        $finish;
    endtask

    initial begin
        void'($value$plusargs("image=%s", image_path));
        void'($value$plusargs("stimulus=%s", stimulus_path));
        void'($value$plusargs("trace=%s", trace_path));
        void'($value$plusargs("steps=%d", steps));
        void'($value$plusargs("skip_zero=%d", skip_zero));
        if (trace_path != "") begin
            trace_file = $fopen(trace_path, "w");
            if (trace_file == 0)
                fail($sformatf("cannot write %0s", trace_path));
        end
        if (stimulus_path != "")
            read_stimulus();

        // wait for the image to come out of reset
        @(posedge phy_reset_n);
        $display("pin_bench: PHY reset released at %0.3f us", $realtime / 1.0e6);
        repeat (20) @(posedge rgmii_rxc);

        open_session();

        // read the identity, set a trip level
        read_address[0] = 32'h000000;
        read_address[1] = 32'h000004;
        read_address[2] = 32'h000030;
        read_registers(3, "READ of ID, VERSION and EPOCH");
        $display("pin_bench: ID %08h VERSION %08h EPOCH %0d", read_value[0], read_value[1], read_value[2]);
        write_address[0] = 32'h380010;
        write_value[0] = 32'h60;
        write_registers(1, "WRITE of TRIP_CONTROL");

        if (image_path != "") begin
            load_image();
            host_sequence++;
            put_word(16, 1);
            request(OP_COMMIT, 4, 100.0);
            expect_ok("COMMIT 1");
            $display("pin_bench: COMMIT 1 answered at %0.3f us", $realtime / 1.0e6);
        end

        // run the steps with the stimulus on the gate pins
        recording = 1'b1;
        fork
            play_stimulus();
        join_none
        wait (dac_frames >= steps);
        $display("pin_bench: %0d DAC frames recorded at %0.3f us", dac_frames, $realtime / 1.0e6);
        read_results();
        finish_run();
    end

endmodule

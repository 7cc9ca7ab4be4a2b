// Frame transmitter

module eth_tx
    import eth_pkg::*;
(
    input  logic         clk_eth,
    input  logic         rst_eth,

    input  logic [47:0]  my_mac,
    input  logic [31:0]  my_ip,
    input  logic [15:0]  my_port,

    input  logic         arp_valid,
    input  logic [47:0]  arp_mac,
    input  logic [31:0]  arp_ip,

    output logic         echo_free,
    input  logic         echo_write,
    input  logic [10:0]  echo_address,
    input  logic [7:0]   echo_data,
    input  logic         echo_valid,
    input  logic [47:0]  echo_mac,
    input  logic [31:0]  echo_ip,
    input  logic [10:0]  echo_length,
    input  logic [15:0]  echo_checksum,

    input  logic         reply_valid,
    input  logic [47:0]  reply_mac,
    input  logic [31:0]  reply_ip,
    input  logic [15:0]  reply_port,

    input  logic         udp_tx_valid,
    output logic         udp_tx_ready,
    input  logic [7:0]   udp_tx_data,
    input  logic         udp_tx_last,

    output logic [3:0]   tx_data_rise,
    output logic [3:0]   tx_data_fall,
    output logic         tx_ctl_rise,
    output logic         tx_ctl_fall,

    output logic         sent_udp
);

    localparam int MAX_PAYLOAD = 1472;
    localparam int HEADER = 42;

    typedef enum logic [1:0] {KIND_ARP, KIND_ECHO, KIND_UDP} kind_t;
    typedef enum logic [2:0] {IDLE, SUM, PREAMBLE_BYTES, HEADER_BYTES, BODY, PAD, FCS, GAP} state_t;
    typedef enum logic [2:0] {C_IDLE, C_PREAMBLE, C_DATA, C_BODY, C_FCS} command_t;

    // pending requests
    logic arp_pending;
    logic [47:0] arp_target_mac;
    logic [31:0] arp_target_ip;
    logic echo_pending;
    logic [47:0] echo_target_mac;
    logic [31:0] echo_target_ip;
    logic [10:0] echo_bytes;
    logic [15:0] echo_request_checksum;
    logic [47:0] udp_target_mac;
    logic [31:0] udp_target_ip;
    logic [15:0] udp_target_port;
    logic udp_full;
    logic [10:0] udp_bytes;
    logic frame_done;
    kind_t kind;

    assign echo_free = !echo_pending;
    assign udp_tx_ready = !udp_full && !rst_eth;

    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            arp_pending <= 1'b0;
            echo_pending <= 1'b0;
        end else begin
            if (arp_valid && !arp_pending) begin
                arp_pending <= 1'b1;
                arp_target_mac <= arp_mac;
                arp_target_ip <= arp_ip;
            end else if (frame_done && kind == KIND_ARP) begin
                arp_pending <= 1'b0;
            end

            if (echo_valid && !echo_pending) begin
                echo_pending <= 1'b1;
                echo_target_mac <= echo_mac;
                echo_target_ip <= echo_ip;
                echo_bytes <= echo_length;
                echo_request_checksum <= echo_checksum;
            end else if (frame_done && kind == KIND_ECHO) begin
                echo_pending <= 1'b0;
            end

            if (reply_valid) begin
                udp_target_mac <= reply_mac;
                udp_target_ip <= reply_ip;
                udp_target_port <= reply_port;
            end
        end

    // Neither buffer is read while it is written, so the read-during-write
    // bypass that Yosys would add in front of the block RAM output is left out.
    (* no_rw_check *) logic [7:0] echo_memory [2048];
    (* no_rw_check *) logic [7:0] udp_memory [2048];
    logic [10:0] read_address;
    logic [7:0] echo_read;
    logic [7:0] udp_read;
    logic udp_write;
    logic [10:0] udp_write_address;
    logic [7:0] udp_write_data;

    always_ff @(posedge clk_eth)
        if (echo_write)
            echo_memory[echo_address] <= echo_data;

    always_ff @(posedge clk_eth)
        if (udp_write)
            udp_memory[udp_write_address] <= udp_write_data;

    always_ff @(posedge clk_eth) begin
        echo_read <= echo_memory[read_address];
        udp_read <= udp_memory[read_address];
    end

    // take one answer of the bridge; bytes past the largest payload are dropped
    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            udp_full <= 1'b0;
            udp_bytes <= '0;
            udp_write <= 1'b0;
        end else begin
            udp_write <= 1'b0;
            if (udp_tx_valid && udp_tx_ready) begin
                udp_write <= udp_bytes != 11'(MAX_PAYLOAD);
                udp_write_address <= udp_bytes;
                udp_write_data <= udp_tx_data;
                if (udp_bytes != 11'(MAX_PAYLOAD))
                    udp_bytes <= udp_bytes + 11'd1;
                if (udp_tx_last)
                    udp_full <= 1'b1;
            end else if (frame_done && kind == KIND_UDP) begin
                udp_full <= 1'b0;
                udp_bytes <= '0;
            end
        end

    // frame sequencer
    state_t state;
    logic [3:0] step;
    logic [10:0] count;
    logic [10:0] frame_bytes;
    logic [10:0] body_bytes;
    logic [5:0] header_bytes;
    logic [47:0] target_mac;
    logic [31:0] target_ip;
    logic [15:0] ip_length;
    logic [7:0] protocol;
    logic [19:0] sum;
    logic [16:0] icmp_sum;
    logic [7:0] header [HEADER];
    command_t command;
    logic [7:0] command_byte;

    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            state <= IDLE;
            command <= C_IDLE;
            frame_done <= 1'b0;
            sent_udp <= 1'b0;
        end else begin
            command <= C_IDLE;
            frame_done <= 1'b0;
            sent_udp <= 1'b0;

            case (state)
                IDLE: begin
                    step <= '0;
                    if (arp_pending) begin
                        kind <= KIND_ARP;
                        state <= SUM;
                    end else if (udp_full) begin
                        kind <= KIND_UDP;
                        state <= SUM;
                    end else if (echo_pending) begin
                        kind <= KIND_ECHO;
                        state <= SUM;
                    end
                end

                // IPv4 header checksum, one word per cycle
                SUM: begin
                    step <= step + 4'd1;
                    case (step)
                        4'd0: begin
                            target_mac <= kind == KIND_ARP ? arp_target_mac : kind == KIND_ECHO ? echo_target_mac : udp_target_mac;
                            target_ip <= kind == KIND_ECHO ? echo_target_ip : udp_target_ip;
                            ip_length <= kind == KIND_ECHO ? 16'd20 + 16'(echo_bytes) : 16'd28 + 16'(udp_bytes);
                            protocol <= kind == KIND_ECHO ? 8'd1 : 8'd17;
                            body_bytes <= kind == KIND_ECHO ? echo_bytes - 11'd4 : kind == KIND_UDP ? udp_bytes : 11'd0;
                            header_bytes <= kind == KIND_ECHO ? 6'd38 : 6'd42;
                            icmp_sum <= {1'b0, ~echo_request_checksum} + 17'h0F7FF;
                            sum <= 20'h04500;
                        end
                        4'd1: sum <= sum + {4'd0, ip_length};
                        4'd2: sum <= sum + {4'd0, 8'h40, protocol};
                        4'd3: sum <= sum + {4'd0, my_ip[31:16]};
                        4'd4: sum <= sum + {4'd0, my_ip[15:0]};
                        4'd5: sum <= sum + {4'd0, target_ip[31:16]};
                        4'd6: sum <= sum + {4'd0, target_ip[15:0]};
                        4'd7: begin
                            sum <= {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
                            icmp_sum <= {1'b0, icmp_sum[15:0]} + {16'd0, icmp_sum[16]};
                        end
                        4'd8: sum <= {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
                        default: begin
                            state <= PREAMBLE_BYTES;
                            count <= '0;
                        end
                    endcase
                end

                PREAMBLE_BYTES: begin
                    command <= C_PREAMBLE;
                    command_byte <= count == 11'd7 ? SFD : PREAMBLE;
                    count <= count + 11'd1;
                    frame_bytes <= '0;
                    if (count == 11'd7) begin
                        count <= '0;
                        state <= HEADER_BYTES;
                    end
                end

                HEADER_BYTES: begin
                    command <= C_DATA;
                    command_byte <= header[0];
                    for (int i = 0; i < HEADER - 1; i++)
                        header[i] <= header[i+1];
                    count <= count + 11'd1;
                    frame_bytes <= frame_bytes + 11'd1;
                    read_address <= kind == KIND_ECHO ? 11'd4 : 11'd0;
                    if (count == 11'(header_bytes) - 11'd1) begin
                        count <= '0;
                        state <= state_t'(body_bytes == '0 ? PAD : BODY);
                    end
                end

                BODY: begin
                    command <= C_BODY;
                    read_address <= read_address + 11'd1;
                    count <= count + 11'd1;
                    frame_bytes <= frame_bytes + 11'd1;
                    if (count == body_bytes - 11'd1)
                        state <= PAD;
                end

                PAD:
                    if (frame_bytes < 11'(MIN_FRAME - 4)) begin
                        command <= C_DATA;
                        command_byte <= 8'd0;
                        frame_bytes <= frame_bytes + 11'd1;
                    end else begin
                        command <= C_FCS;
                        count <= 11'd1;
                        state <= FCS;
                    end

                FCS: begin
                    command <= C_FCS;
                    count <= count + 11'd1;
                    if (count == 11'd3) begin
                        count <= '0;
                        state <= GAP;
                    end
                end

                // inter-frame gap, with the pipeline drained
                default: begin
                    count <= count + 11'd1;
                    if (count == 11'd14) begin
                        frame_done <= 1'b1;
                        sent_udp <= kind == KIND_UDP;
                    end
                    if (count == 11'd15)
                        state <= IDLE;
                end
            endcase

            // load the header once the checksum is known
            if (state == SUM && step == 4'd9) begin
                header[0] <= target_mac[47:40];
                header[1] <= target_mac[39:32];
                header[2] <= target_mac[31:24];
                header[3] <= target_mac[23:16];
                header[4] <= target_mac[15:8];
                header[5] <= target_mac[7:0];
                header[6] <= my_mac[47:40];
                header[7] <= my_mac[39:32];
                header[8] <= my_mac[31:24];
                header[9] <= my_mac[23:16];
                header[10] <= my_mac[15:8];
                header[11] <= my_mac[7:0];
                if (kind == KIND_ARP) begin
                    {header[12], header[13]} <= 16'h0806;
                    {header[14], header[15], header[16], header[17]} <= 32'h0001_0800;
                    {header[18], header[19], header[20], header[21]} <= 32'h0604_0002;
                    {header[22], header[23], header[24], header[25], header[26], header[27]} <= my_mac;
                    {header[28], header[29], header[30], header[31]} <= my_ip;
                    {header[32], header[33], header[34], header[35], header[36], header[37]} <= arp_target_mac;
                    {header[38], header[39], header[40], header[41]} <= arp_target_ip;
                end else begin
                    {header[12], header[13]} <= 16'h0800;
                    {header[14], header[15], header[16], header[17]} <= {16'h4500, ip_length};
                    {header[18], header[19], header[20], header[21]} <= 32'd0;
                    {header[22], header[23], header[24], header[25]} <= {8'h40, protocol, ~sum[15:0]};
                    {header[26], header[27], header[28], header[29]} <= my_ip;
                    {header[30], header[31], header[32], header[33]} <= target_ip;
                    if (kind == KIND_ECHO) begin
                        {header[34], header[35], header[36], header[37]} <= {16'h0000, ~icmp_sum[15:0]};
                        {header[38], header[39], header[40], header[41]} <= 32'd0;
                    end else begin
                        {header[34], header[35], header[36], header[37]} <= {my_port, udp_target_port};
                        {header[38], header[39], header[40], header[41]} <= {ip_length - 16'd20, 16'h0000};
                    end
                end
            end
        end

    // command pipeline, matched to the buffer read
    command_t command_1;
    command_t command_2;
    logic [7:0] byte_1;
    logic [7:0] byte_2;
    logic [7:0] echo_1;
    logic [7:0] udp_1;
    logic echo_body;
    logic [31:0] crc;
    logic [7:0] out_byte;
    logic out_enable;

    always_ff @(posedge clk_eth) begin
        if (rst_eth) begin
            command_1 <= C_IDLE;
            command_2 <= C_IDLE;
        end else begin
            command_1 <= command;
            command_2 <= command_1;
        end
        byte_1 <= command_byte;
        echo_1 <= echo_read;
        udp_1 <= udp_read;
        echo_body <= kind == KIND_ECHO;
        byte_2 <= command_1 == C_BODY ? (echo_body ? echo_1 : udp_1) : byte_1;
    end

    // FCS after the data, complemented and least significant byte first
    always_comb
        case (command_2)
            C_PREAMBLE, C_DATA, C_BODY: out_byte = byte_2;
            C_FCS: out_byte = ~crc[7:0];
            default: out_byte = 8'd0;
        endcase
    assign out_enable = command_2 != C_IDLE;

    always_ff @(posedge clk_eth) begin
        case (command_2)
            C_PREAMBLE: crc <= '1;
            C_DATA, C_BODY: crc <= crc32_byte(crc, byte_2);
            C_FCS: crc <= {8'hFF, crc[31:8]};
            default: ;
        endcase

        tx_data_rise <= out_byte[3:0];
        tx_data_fall <= out_byte[7:4];
        tx_ctl_rise <= out_enable;
        tx_ctl_fall <= out_enable;
    end

endmodule

// Receive frame parser

module eth_rx_parse (
    input  logic         clk_eth,
    input  logic         rst_eth,

    input  logic         entry_valid,
    input  logic [8:0]   entry,

    input  logic [47:0]  my_mac,
    input  logic [31:0]  my_ip,
    input  logic [15:0]  my_port,

    output logic         arp_valid,
    output logic [47:0]  arp_mac,
    output logic [31:0]  arp_ip,

    input  logic         echo_free,
    output logic         echo_write,
    output logic [10:0]  echo_address,
    output logic [7:0]   echo_data,
    output logic         echo_valid,
    output logic [47:0]  echo_mac,
    output logic [31:0]  echo_ip,
    output logic [10:0]  echo_length,
    output logic [15:0]  echo_checksum,

    output logic         reply_valid,
    output logic [47:0]  reply_mac,
    output logic [31:0]  reply_ip,
    output logic [15:0]  reply_port,

    output logic         udp_rx_valid,
    output logic [7:0]   udp_rx_data,
    output logic         udp_rx_last
);

    localparam int HEADER = 42;

    typedef enum logic [1:0] {SYNC, LENGTH, BODY} state_t;

    state_t state;
    logic [2:0] length_high;
    logic [10:0] offset;
    logic [10:0] last_offset;
    logic [10:0] ip_limit;

    logic byte_valid;
    logic [7:0] byte_data;
    logic [10:0] byte_offset;
    logic byte_last;

    // split the entry stream into frames
    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            state <= SYNC;
            byte_valid <= 1'b0;
            byte_last <= 1'b0;
        end else begin
            byte_valid <= 1'b0;
            byte_last <= 1'b0;
            if (entry_valid) begin
                if (entry[8]) begin
                    length_high <= entry[2:0];
                    state <= LENGTH;
                end else begin
                    case (state)
                        LENGTH: begin
                            last_offset <= {length_high, entry[7:0]} - 11'd1;
                            ip_limit <= {length_high, entry[7:0]} - 11'd18;
                            offset <= '0;
                            state <= BODY;
                        end
                        BODY: begin
                            byte_valid <= 1'b1;
                            byte_data <= entry[7:0];
                            byte_offset <= offset;
                            byte_last <= offset == last_offset;
                            offset <= offset + 11'd1;
                            if (offset == last_offset)
                                state <= SYNC;
                        end
                        default: ;
                    endcase
                end
            end
        end

    // header bytes 0 to 41 by shifting
    logic [7:0] header [HEADER];
    logic header_done;
    logic [7:0] sum_high;
    logic [19:0] ip_sum;
    logic [16:0] ip_fold;

    always_ff @(posedge clk_eth) begin
        header_done <= byte_valid && byte_offset == 11'(HEADER - 1);

        if (byte_valid && byte_offset < 11'(HEADER)) begin
            for (int i = 0; i < HEADER - 1; i++)
                header[i] <= header[i+1];
            header[HEADER-1] <= byte_data;
        end

        // sum the IPv4 header words as they pass
        if (byte_valid && byte_offset == 11'd0)
            ip_sum <= '0;
        else if (byte_valid && byte_offset >= 11'd14 && byte_offset <= 11'd33) begin
            if (!byte_offset[0])
                sum_high <= byte_data;
            else
                ip_sum <= ip_sum + {4'd0, sum_high, byte_data};
        end
        if (byte_valid && byte_offset == 11'd36)
            ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    end

    // header fields
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic [15:0] ether_type;
    logic [63:0] arp_fixed;
    logic [31:0] arp_target_ip;
    logic [15:0] ip_length;
    logic [13:0] ip_fragment;
    logic [31:0] ip_source;
    logic [31:0] ip_destination;
    logic [15:0] udp_source_port;
    logic [15:0] udp_destination_port;
    logic [15:0] udp_length;

    assign destination_mac = {header[0], header[1], header[2], header[3], header[4], header[5]};
    assign source_mac = {header[6], header[7], header[8], header[9], header[10], header[11]};
    assign ether_type = {header[12], header[13]};
    assign arp_fixed = {header[14], header[15], header[16], header[17], header[18], header[19], header[20], header[21]};
    assign arp_target_ip = {header[38], header[39], header[40], header[41]};
    assign ip_length = {header[16], header[17]};
    assign ip_fragment = {header[20][5:0], header[21]};
    assign ip_source = {header[26], header[27], header[28], header[29]};
    assign ip_destination = {header[30], header[31], header[32], header[33]};
    assign udp_source_port = {header[34], header[35]};
    assign udp_destination_port = {header[36], header[37]};
    assign udp_length = {header[38], header[39]};

    // check the header in two registered steps
    logic checked;
    logic mac_ok;
    logic arp_ok;
    logic ip_ok;
    logic udp_ok;
    logic icmp_ok;
    logic ip_length_ok;
    logic udp_length_ok;
    logic [10:0] udp_end;
    logic [10:0] udp_last;
    logic arp_hit;
    logic udp_hit;
    logic icmp_hit;

    always_ff @(posedge clk_eth) begin
        checked <= header_done;
        mac_ok <= destination_mac == my_mac || destination_mac == '1;
        arp_ok <= ether_type == 16'h0806 && arp_fixed == 64'h0001_0800_0604_0001 && arp_target_ip == my_ip;
        ip_ok <= ether_type == 16'h0800 && header[14] == 8'h45 && ip_fragment == '0
                 && ip_destination == my_ip && ip_fold == 17'h0FFFF;
        udp_ok <= header[23] == 8'd17 && udp_destination_port == my_port;
        icmp_ok <= header[23] == 8'd1 && header[34] == 8'd8 && header[35] == 8'd0;
        ip_length_ok <= ip_length >= 16'd28 && ip_length <= {5'd0, ip_limit};
        udp_length_ok <= udp_length == ip_length - 16'd20 && udp_length > 16'd8;
        udp_end <= udp_length[10:0] + 11'd33;
    end

    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            arp_hit <= 1'b0;
            udp_hit <= 1'b0;
            icmp_hit <= 1'b0;
            reply_valid <= 1'b0;
        end else begin
            reply_valid <= 1'b0;
            if (checked) begin
                arp_hit <= mac_ok && arp_ok;
                udp_hit <= mac_ok && ip_ok && udp_ok && ip_length_ok && udp_length_ok;
                icmp_hit <= mac_ok && ip_ok && icmp_ok && ip_length_ok;
                reply_valid <= mac_ok && ip_ok && udp_ok && ip_length_ok && udp_length_ok;
                udp_last <= udp_end;
                reply_mac <= source_mac;
                reply_ip <= ip_source;
                reply_port <= udp_source_port;
            end
        end

    // copy the ICMP message
    logic echo_take;

    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            echo_take <= 1'b0;
            echo_write <= 1'b0;
        end else begin
            if (byte_valid && byte_offset == 11'd0)
                echo_take <= echo_free;
            echo_write <= byte_valid && byte_offset >= 11'd34 && echo_take;
            echo_address <= byte_offset - 11'd34;
            echo_data <= byte_data;
        end

    // answer ARP and echo at frame end
    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            arp_valid <= 1'b0;
            echo_valid <= 1'b0;
        end else begin
            arp_valid <= byte_last && arp_hit;
            echo_valid <= byte_last && icmp_hit && echo_take;
            arp_mac <= {header[22], header[23], header[24], header[25], header[26], header[27]};
            arp_ip <= {header[28], header[29], header[30], header[31]};
            echo_mac <= source_mac;
            echo_ip <= ip_source;
            echo_length <= ip_length[10:0] - 11'd20;
            echo_checksum <= {header[36], header[37]};
        end

    // delay the UDP payload past the checks
    logic [2:0] delay_valid;
    logic [2:0][7:0] delay_data;
    logic [2:0][10:0] delay_offset;

    always_ff @(posedge clk_eth) begin
        delay_valid <= {delay_valid[1:0], byte_valid};
        delay_data <= {delay_data[1:0], byte_data};
        delay_offset <= {delay_offset[1:0], byte_offset};
    end

    always_ff @(posedge clk_eth)
        if (rst_eth) begin
            udp_rx_valid <= 1'b0;
            udp_rx_last <= 1'b0;
        end else begin
            udp_rx_valid <= delay_valid[2] && udp_hit && delay_offset[2] >= 11'(HEADER) && delay_offset[2] <= udp_last;
            udp_rx_last <= delay_valid[2] && udp_hit && delay_offset[2] == udp_last;
            udp_rx_data <= delay_data[2];
        end

endmodule

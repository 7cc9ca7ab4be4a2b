// Capture readback by record number

module capture_readback #(
    parameter int RING_BITS = 20
) (
    input  logic        clk_sdram,
    input  logic        rst_sdram,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic [63:0] request_first,
    input  logic [5:0]  request_count,

    input  logic [63:0] write_head,
    input  logic [63:0] write_floor,

    output logic        read_valid,
    input  logic        read_ready,
    output logic [23:0] read_address,
    input  logic        read_data_valid,
    input  logic [15:0] read_data,

    output logic        data_valid,
    output logic [15:0] data,

    output logic        header_valid,
    output logic [63:0] header_first,
    output logic [15:0] header_records,
    output logic [15:0] header_flags,
    output logic [63:0] header_head
);

    localparam logic [15:0] FLAG_OVERWRITTEN = 16'h0001;
    localparam logic [15:0] FLAG_NOT_WRITTEN = 16'h0002;

    typedef enum logic [2:0] {
        S_IDLE,
        S_COMPARE,
        S_DECIDE,
        S_READ,
        S_DRAIN,
        S_FINISH,
        S_FLAG
    } state_t;

    state_t state;
    logic [63:0] first;
    logic [5:0] count;
    logic [63:0] head_at_request;
    logic below_floor;
    logic not_written;
    logic [63:0] available;
    logic short;
    logic [5:0] records;
    logic cut;
    logic [RING_BITS-1:0] ring;
    logic [3:0] word;
    logic [5:0] records_issued;
    logic [9:0] words_left;

    assign request_ready = state == S_IDLE && !rst_sdram;
    assign short = available[63:6] == '0 && available[5:0] < count;

    // reads, record by record, in ring order
    assign read_valid = state == S_READ;
    assign read_address = {20'(ring), word};

    always_ff @(posedge clk_sdram)
        if (rst_sdram) begin
            state <= S_IDLE;
            header_valid <= 1'b0;
            first <= '0;
            count <= '0;
            head_at_request <= '0;
            below_floor <= 1'b0;
            not_written <= 1'b0;
            available <= '0;
            records <= '0;
            cut <= 1'b0;
            ring <= '0;
            word <= '0;
            records_issued <= '0;
            words_left <= '0;
            header_first <= '0;
            header_records <= '0;
            header_flags <= '0;
            header_head <= '0;
        end else begin
            header_valid <= 1'b0;
            if (read_data_valid && words_left != '0)
                words_left <= words_left - 1'b1;

            case (state)
                S_IDLE:
                    if (request_valid) begin
                        state <= S_COMPARE;
                        first <= request_first;
                        count <= request_count > 6'd32 ? 6'd32 : request_count;
                        head_at_request <= write_head;
                    end

                // write_floor lags write_head by a cycle, so the floor of the
                // request cycle arrives here
                S_COMPARE: begin
                    below_floor <= first < write_floor;
                    not_written <= first >= head_at_request;
                    available <= head_at_request - first;
                    state <= S_DECIDE;
                end

                S_DECIDE: begin
                    header_first <= first;
                    header_head <= head_at_request;
                    ring <= first[RING_BITS-1:0];
                    word <= '0;
                    records_issued <= '0;
                    if (count == '0) begin
                        header_records <= '0;
                        header_flags <= '0;
                        header_valid <= 1'b1;
                        state <= S_IDLE;
                    end else if (below_floor) begin
                        header_records <= '0;
                        header_flags <= FLAG_OVERWRITTEN;
                        header_valid <= 1'b1;
                        state <= S_IDLE;
                    end else if (not_written) begin
                        header_records <= '0;
                        header_flags <= FLAG_NOT_WRITTEN;
                        header_valid <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        records <= short ? available[5:0] : count;
                        cut <= short;
                        words_left <= short ? {available[5:0], 4'd0} : {count, 4'd0};
                        state <= S_READ;
                    end
                end
                S_READ:
                    if (read_ready) begin
                        word <= word + 4'd1;
                        if (word == 4'd15) begin
                            ring <= ring + 1'b1;
                            records_issued <= records_issued + 6'd1;
                            if (records_issued + 6'd1 == records)
                                state <= S_DRAIN;
                        end
                    end
                S_DRAIN:
                    if (words_left == '0 || words_left == 10'd1 && read_data_valid)
                        state <= S_FINISH;

                // decide only now that the last word is in, with the head of
                // this cycle and, a cycle later, the floor of this cycle
                S_FINISH: begin
                    header_records <= 16'(records);
                    header_head <= write_head;
                    state <= S_FLAG;
                end
                default: begin
                    header_flags <= (cut ? FLAG_NOT_WRITTEN : '0)
                                  | (first < write_floor ? FLAG_OVERWRITTEN : '0);
                    header_valid <= 1'b1;
                    state <= S_IDLE;
                end
            endcase
        end

    always_ff @(posedge clk_sdram) begin
        data_valid <= read_data_valid && !rst_sdram;
        data <= read_data;
    end

endmodule

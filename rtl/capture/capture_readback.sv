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
        S_DECIDE,
        S_READ,
        S_DRAIN,
        S_FINISH
    } state_t;

    state_t state;
    logic [63:0] first;
    logic [5:0] count;
    logic [63:0] head_at_request;
    logic [63:0] floor_at_request;
    logic [63:0] available;
    logic [5:0] records;
    logic cut;
    logic [RING_BITS-1:0] ring;
    logic [3:0] word;
    logic [5:0] records_issued;
    logic [9:0] words_left;

    assign request_ready = state == S_IDLE && !rst_sdram;
    assign available = head_at_request - first;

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
            floor_at_request <= '0;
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
                        state <= S_DECIDE;
                        first <= request_first;
                        count <= request_count > 6'd32 ? 6'd32 : request_count;
                        head_at_request <= write_head;
                        floor_at_request <= write_floor;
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
                    end else if (first < floor_at_request) begin
                        header_records <= '0;
                        header_flags <= FLAG_OVERWRITTEN;
                        header_valid <= 1'b1;
                        state <= S_IDLE;
                    end else if (first >= head_at_request) begin
                        header_records <= '0;
                        header_flags <= FLAG_NOT_WRITTEN;
                        header_valid <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        records <= available < 64'(count) ? 6'(available) : count;
                        cut <= available < 64'(count);
                        words_left <= available < 64'(count) ? {available[5:0], 4'd0} : {count, 4'd0};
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
                default: begin
                    // decided only now that the last word is in
                    header_records <= 16'(records);
                    header_flags <= (cut ? FLAG_NOT_WRITTEN : '0)
                                  | (first < write_floor ? FLAG_OVERWRITTEN : '0);
                    header_head <= write_head;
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

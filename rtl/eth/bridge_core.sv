// Register bus master of the bridge

module bridge_core (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        core_open,
    input  logic        core_clear,
    input  logic [31:0] epoch,

    input  logic        request_empty,
    input  logic [64:0] request,
    output logic        request_read,
    input  logic        answer_full,
    output logic        answer_write,
    output logic [34:0] answer,

    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [31:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic [1:0]  rsp_status
);

    typedef enum logic [1:0] {IDLE, ISSUE, WAIT, ANSWER} state_t;

    state_t state;
    logic orphan;
    logic [31:0] epoch_sent;
    logic notice_due;
    logic [2:0] settle;
    logic [1:0] status;
    logic [31:0] data;

    // Requests left in the FIFO by a reset of the eth side are read and
    // dropped. The eth side writes no new request before it has the notice
    // of the new epoch, which is sent only after the clear.
    assign request_read = !request_empty && (core_clear || (state == IDLE && core_open && !notice_due));

    always_ff @(posedge clk_core)
        if (rst_core) begin
            state <= IDLE;
            orphan <= 1'b0;
            notice_due <= 1'b1;
            settle <= '0;
            epoch_sent <= '0;
            req_valid <= 1'b0;
            answer_write <= 1'b0;
        end else begin
            answer_write <= 1'b0;

            case (state)
                IDLE:
                    if (request_read && !core_clear) begin
                        req_valid <= 1'b1;
                        {req_write, req_addr, req_wdata} <= request;
                        state <= ISSUE;
                    end

                ISSUE:
                    if (req_ready) begin
                        req_valid <= 1'b0;
                        state <= WAIT;
                    end

                WAIT:
                    if (rsp_valid) begin
                        status <= rsp_status;
                        data <= rsp_rdata;
                        state <= state_t'(orphan ? IDLE : ANSWER);
                        orphan <= 1'b0;
                    end

                default:
                    if (!answer_full) begin
                        answer_write <= 1'b1;
                        answer <= {1'b0, status, data};
                        state <= IDLE;
                    end
            endcase

            // A transfer started before a reset of the eth side runs to its
            // end, because the bus has no abort, and its answer is dropped.
            if (core_clear) begin
                notice_due <= 1'b1;
                settle <= '0;
                if (state == WAIT || state == ISSUE)
                    orphan <= 1'b1;
                if (state == ANSWER)
                    state <= IDLE;
            end

            // The epoch counts the end of the eth reset one or two cycles
            // either side of the end of the clear, so the notice waits 6 cycles.
            if (!core_clear && state == IDLE && !answer_write && !answer_full) begin
                if (notice_due && settle != 3'd6) begin
                    settle <= settle + 3'd1;
                end else if (notice_due || epoch != epoch_sent) begin
                    answer_write <= 1'b1;
                    answer <= {1'b1, 2'd0, epoch};
                    epoch_sent <= epoch;
                    notice_due <= 1'b0;
                end
            end
        end

endmodule

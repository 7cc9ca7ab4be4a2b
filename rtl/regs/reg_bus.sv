// Register bus decoder

module reg_bus #(
    parameter int UNITS = 9,
    parameter logic [UNITS-1:0] BANKED = 9'b0_0010_1110,
    parameter int BUSY_CYCLES = 180
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  req_valid,
    output logic                  req_ready,
    input  logic                  req_write,
    input  logic [31:0]           req_addr,
    input  logic [31:0]           req_wdata,
    output logic                  rsp_valid,
    output logic [31:0]           rsp_rdata,
    output logic [1:0]            rsp_status,

    input  logic                  active_bank,
    input  logic                  commit_pending,
    output logic                  busy_answer,

    output logic [UNITS-1:0]      unit_valid,
    output logic                  unit_write,
    output logic [19:0]           unit_addr,
    output logic [31:0]           unit_wdata,
    input  logic [UNITS-1:0]      unit_ready,
    input  logic [UNITS-1:0][31:0] unit_rdata,
    input  logic [UNITS-1:0]      unit_error
);

    localparam logic [1:0] OK = 2'd0;
    localparam logic [1:0] ERROR = 2'd1;
    localparam logic [1:0] BUSY = 2'd2;

    typedef enum logic [1:0] {IDLE, HOLD, WAIT_UNIT} state_t;

    state_t state;
    logic [3:0] unit;
    logic [7:0] hold_cycles;
    logic mapped;
    logic banked_write;

    assign req_ready = state == IDLE && !rst;

    // address checks
    assign mapped = req_addr[31:24] == 8'd0 && req_addr[1:0] == 2'd0 && 32'(req_addr[23:20]) < UNITS;
    assign banked_write = req_write && !req_addr[19] && BANKED[req_addr[23:20]];

    always_ff @(posedge clk)
        if (rst) begin
            state <= IDLE;
            unit <= '0;
            hold_cycles <= '0;
            unit_valid <= '0;
            unit_write <= 1'b0;
            unit_addr <= '0;
            unit_wdata <= '0;
            rsp_valid <= 1'b0;
            rsp_rdata <= '0;
            rsp_status <= OK;
            busy_answer <= 1'b0;
        end else begin
            unit_valid <= '0;
            rsp_valid <= 1'b0;
            busy_answer <= 1'b0;

            case (state)
                IDLE:
                    if (req_valid) begin
                        unit <= req_addr[23:20];
                        unit_write <= req_write;
                        unit_addr <= req_addr[19:0];
                        unit_wdata <= req_wdata;
                        hold_cycles <= '0;

                        if (!mapped) begin
                            rsp_valid <= 1'b1;
                            rsp_rdata <= '0;
                            rsp_status <= ERROR;
                        end else if (banked_write && commit_pending) begin
                            state <= HOLD;
                        end else if (banked_write && req_addr[16] == active_bank) begin
                            rsp_valid <= 1'b1;
                            rsp_rdata <= '0;
                            rsp_status <= ERROR;
                        end else begin
                            unit_valid[req_addr[23:20]] <= 1'b1;
                            state <= WAIT_UNIT;
                        end
                    end

                // bank write waits for the swap
                HOLD:
                    if (!commit_pending) begin
                        if (unit_addr[16] == active_bank) begin
                            rsp_valid <= 1'b1;
                            rsp_rdata <= '0;
                            rsp_status <= ERROR;
                            state <= IDLE;
                        end else begin
                            unit_valid[unit] <= 1'b1;
                            state <= WAIT_UNIT;
                        end
                    end else if (32'(hold_cycles) == BUSY_CYCLES - 1) begin
                        rsp_valid <= 1'b1;
                        rsp_rdata <= '0;
                        rsp_status <= BUSY;
                        busy_answer <= 1'b1;
                        state <= IDLE;
                    end else begin
                        hold_cycles <= hold_cycles + 8'd1;
                    end

                WAIT_UNIT:
                    if (unit_ready[unit]) begin
                        rsp_valid <= 1'b1;
                        rsp_rdata <= unit_error[unit] ? 32'd0 : unit_rdata[unit];
                        rsp_status <= unit_error[unit] ? ERROR : OK;
                        state <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase
        end

endmodule

// Capture and trigger, not built

module capture_stub (
    input  logic                clk_core,
    input  logic                rst_core,
    input  logic                core_open,
    input  logic                core_clear,
    input  logic                clk_sdram,
    input  logic                rst_sdram,
    input  logic                sdram_open,
    input  logic                sdram_clear,

    input  logic                reg_valid,
    input  logic                reg_write,
    input  logic [19:0]         reg_addr,
    input  logic [31:0]         reg_wdata,
    output logic                reg_ready,
    output logic [31:0]         reg_rdata,
    output logic                reg_error,

    input  logic                outputs_done,
    input  logic [11:0][17:0]   out_rows_a,
    input  logic [11:0][17:0]   out_rows_b,
    input  logic [15:0][17:0]   state_bcast_a,
    input  logic [15:0][17:0]   state_bcast_b,
    input  logic [7:0]          event_code,
    input  logic                event_valid,

    output logic                write_valid,
    input  logic                write_ready,
    output logic [23:0]         write_address,
    output logic [15:0]         write_data
);

    reg_error_window u_window (.clk(clk_core), .rst(rst_core), .reg_valid(reg_valid),
                               .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error));

    assign write_valid = 1'b0;
    assign write_address = '0;
    assign write_data = '0;

endmodule

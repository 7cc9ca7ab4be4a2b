// Flash controller, not built

module flash_controller_stub (
    input  logic        clk_core,
    input  logic        rst_core,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ready,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    output logic        flash_sck,
    output logic        flash_sck_hiz,
    input  logic        flash_miso
);

    reg_error_window u_window (.clk(clk_core), .rst(rst_core), .reg_valid(reg_valid),
                               .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error));

    // deselected, clock pin left to the configuration logic
    assign flash_cs_n = 1'b1;
    assign flash_mosi = 1'b0;
    assign flash_sck = 1'b0;
    assign flash_sck_hiz = 1'b1;

endmodule

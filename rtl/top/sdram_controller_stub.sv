// SDRAM controller, not built

module sdram_controller_stub (
    input  logic        clk_sdram,
    input  logic        clk_sdram_ps,
    input  logic        rst_sdram,

    input  logic        write_valid,
    output logic        write_ready,
    input  logic [23:0] write_address,
    input  logic [15:0] write_data,

    input  logic        read_valid,
    output logic        read_ready,
    input  logic [23:0] read_address,
    output logic        read_data_valid,
    output logic [15:0] read_data,

    output logic        sdram_clk_enable,
    output logic        sdram_cke,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_ba,
    output logic [1:0]  sdram_dqm,
    output logic [15:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [15:0] sdram_dq_in
);

    // idle bus, clock stopped and CKE low
    assign write_ready = 1'b0;
    assign read_ready = 1'b0;
    assign read_data_valid = 1'b0;
    assign read_data = '0;
    assign sdram_clk_enable = 1'b0;
    assign sdram_cke = 1'b0;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_a = '0;
    assign sdram_ba = '0;
    assign sdram_dqm = 2'b11;
    assign sdram_dq_out = '0;
    assign sdram_dq_oe = 1'b0;

endmodule

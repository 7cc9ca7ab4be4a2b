// I/O cells and SDRAM as hil_top connects them

`timescale 1ps/1ps

module sdram_board #(
    parameter int INIT_REFRESHES = 8
) (
    input  logic        clk_sdram,
    input  logic        clk_sdram_ps,
    input  logic        sdram_clk_enable,
    input  logic        sdram_cke,
    input  logic        sdram_ras_n,
    input  logic        sdram_cas_n,
    input  logic        sdram_we_n,
    input  logic [12:0] sdram_a,
    input  logic [1:0]  sdram_ba,
    input  logic [1:0]  sdram_dqm,
    input  logic [15:0] sdram_dq_out,
    input  logic        sdram_dq_oe,
    output logic [15:0] sdram_dq_in
);

    // output registers in the I/O cells, command lines preset high
    logic cke = 1'b0;
    logic ras_n = 1'b1;
    logic cas_n = 1'b1;
    logic we_n = 1'b1;
    logic [12:0] address = '0;
    logic [1:0] bank = '0;
    logic [1:0] mask = 2'b11;
    logic [15:0] pad_out = '0;
    logic dq_hiz = 1'b1;
    logic clock_enable = 1'b0;

    always @(posedge clk_sdram) begin
        cke <= sdram_cke;
        ras_n <= sdram_ras_n;
        cas_n <= sdram_cas_n;
        we_n <= sdram_we_n;
        address <= sdram_a;
        bank <= sdram_ba;
        mask <= sdram_dqm;
        pad_out <= sdram_dq_out;
        dq_hiz <= !sdram_dq_oe;
    end

    // clock pin through the ODDR on clk_sdram_ps
    logic sdram_clk;

    always @(posedge clk_sdram_ps)
        clock_enable <= sdram_clk_enable;

    assign sdram_clk = clock_enable && clk_sdram_ps;

    // the part
    logic [15:0] dq_from_sdram;
    logic sdram_drives;

    sdram_model #(.INIT_REFRESHES(INIT_REFRESHES)) u_sdram (
        .clk(sdram_clk),
        .cke(cke),
        .ras_n(ras_n),
        .cas_n(cas_n),
        .we_n(we_n),
        .a(address),
        .ba(bank),
        .dqm(mask),
        .dq_from_fpga(pad_out),
        .fpga_drives(!dq_hiz),
        .dq_to_fpga(dq_from_sdram),
        .sdram_drives(sdram_drives)
    );

    // input register in the I/O cell on clk_sdram
    logic [15:0] pad;

    assign pad = !dq_hiz ? pad_out : dq_from_sdram;

    always @(posedge clk_sdram)
        sdram_dq_in <= pad;

endmodule

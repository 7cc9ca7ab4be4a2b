// Encoder emulation

module encoder (
    input  logic               clk_core,
    input  logic               rst_core,
    input  logic               core_clear,

    input  logic               reg_valid,
    input  logic               reg_write,
    input  logic [19:0]        reg_addr,
    input  logic [31:0]        reg_wdata,
    output logic               reg_ready,
    output logic [31:0]        reg_rdata,
    output logic               reg_error,

    input  logic               step_start,
    input  logic signed [17:0] speed,

    input  logic               clk_gate,
    input  logic               rst_gate,
    input  logic               gate_clear,
    output logic               enc_a,
    output logic               enc_b,
    output logic               enc_z
);

    logic [1:0][47:0] link_word;
    logic link_select;

    encoder_rate u_rate (
        .clk_core(clk_core),
        .rst_core(rst_core),
        .core_clear(core_clear),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ready(reg_ready),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error),
        .step_start(step_start),
        .speed(speed),
        .link_word(link_word),
        .link_select(link_select)
    );

    encoder_lines u_lines (
        .clk_gate(clk_gate),
        .rst_gate(rst_gate),
        .gate_clear(gate_clear),
        .link_word(link_word),
        .link_select(link_select),
        .enc_a(enc_a),
        .enc_b(enc_b),
        .enc_z(enc_z)
    );

endmodule

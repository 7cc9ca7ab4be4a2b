// Register unit model for the bridge testbench

module tb_register_unit (
    input  logic        clk,
    input  logic        rst,
    input  logic        long_delay,
    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ready,
    output logic [31:0] reg_rdata,
    output logic        reg_error
);

    logic [31:0] memory [256];
    logic [5:0] delay;
    logic write;
    logic [7:0] index;
    logic [31:0] data;
    logic unmapped;

    // answer 2 cycles after the request, or 40 with long_delay; bit 16 selects the bank
    always_ff @(posedge clk)
        if (rst) begin
            delay <= '0;
            reg_ready <= 1'b0;
            reg_error <= 1'b0;
        end else begin
            reg_ready <= 1'b0;
            reg_error <= 1'b0;
            if (reg_valid) begin
                delay <= long_delay ? 6'd40 : 6'd2;
                write <= reg_write;
                index <= {reg_addr[16], reg_addr[8:2]};
                data <= reg_wdata;
                unmapped <= reg_addr[15:9] != '0 || reg_addr[18:17] != '0;
            end else if (delay != '0) begin
                delay <= delay - 6'd1;
                if (delay == 6'd1) begin
                    reg_ready <= 1'b1;
                    reg_error <= unmapped;
                    reg_rdata <= write || unmapped ? 32'd0 : memory[index];
                    if (write && !unmapped)
                        memory[index] <= data;
                end
            end
        end

endmodule

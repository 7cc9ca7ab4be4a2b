// Two solver lanes and their coefficient memory

module solver_lane_pair (
    input  logic             clk,
    input  logic [8:0]       read_address,
    input  logic [17:0]      value,
    input  logic             clear,
    input  logic             write_enable,
    input  logic             write_high,
    input  logic [8:0]       write_address,
    input  logic [17:0]      write_data,
    output logic [35:0]      coefficients,
    output logic [1:0][47:0] acc
);

    // Collisions between the host write and the lane read never matter, because the
    // host only writes the bank that no step is reading.
    (* no_rw_check *) logic [35:0] memory [512];
    logic [35:0] read_data;

    // coefficient memory, one 18-bit half per lane
    always_ff @(posedge clk) begin
        if (write_enable && !write_high)
            memory[write_address][17:0] <= write_data;
        if (write_enable && write_high)
            memory[write_address][35:18] <= write_data;
    end

    always_ff @(posedge clk) begin
        read_data <= memory[read_address];
        coefficients <= read_data;
    end

    // The operand register sits beside the multipliers, one stage after the branch.
    logic [17:0] operand;
    logic        clear_operand, clear_product;
    logic signed [35:0] product [2];

    (* keep *)
    always_ff @(posedge clk) begin
        operand <= value;
        clear_operand <= clear;
    end

    always_ff @(posedge clk) begin
        clear_product <= clear_operand;
        product[0] <= $signed(operand) * $signed(coefficients[17:0]);
        product[1] <= $signed(operand) * $signed(coefficients[35:18]);
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        always_ff @(posedge clk)
            if (clear_product)
                acc[lane] <= '0;
            else
                acc[lane] <= acc[lane] + 48'($signed(product[lane]));
    end

endmodule

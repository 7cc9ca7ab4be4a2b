// Broadcast branch with its lane pairs

module solver_branch #(
    parameter int PAIRS = 5
) (
    input  logic                     clk,
    input  logic [8:0]               read_address,
    input  logic [17:0]              value,
    input  logic                     clear,
    input  logic                     write_enable,
    input  logic [PAIRS-1:0]         write_pair,
    input  logic                     write_high,
    input  logic [8:0]               write_address,
    input  logic [17:0]              write_data,
    output logic [PAIRS-1:0][35:0]   coefficients,
    output logic [2*PAIRS-1:0][47:0] acc
);

    logic [8:0]       branch_address;
    logic [17:0]      branch_value;
    logic             branch_clear;
    logic [PAIRS-1:0] branch_write;
    logic             branch_high;
    logic [8:0]       branch_write_address;
    logic [17:0]      branch_write_data;

    // Every branch keeps its own copy of the broadcast registers, placed in its region of
    // the band. The keep attribute stops synthesis from merging the four copies.
    (* keep *)
    always_ff @(posedge clk) begin
        branch_address <= read_address;
        branch_value <= value;
        branch_clear <= clear;
        branch_write <= write_enable ? write_pair : '0;
        branch_high <= write_high;
        branch_write_address <= write_address;
        branch_write_data <= write_data;
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        solver_lane_pair u_pair (
            .clk          (clk),
            .read_address (branch_address),
            .value        (branch_value),
            .clear        (branch_clear),
            .write_enable (branch_write[pair]),
            .write_high   (branch_high),
            .write_address(branch_write_address),
            .write_data   (branch_write_data),
            .coefficients (coefficients[pair]),
            .acc          (acc[2*pair +: 2])
        );
    end

endmodule

// Solver partition constants and select cells

package solver_pkg;

    localparam int TESTS = 12;
    localparam int COLUMNS = 44;
    localparam int PAIRS = 20;
    localparam int BRANCHES = 4;
    localparam int PAIRS_PER_BRANCH = PAIRS / BRANCHES;

    localparam int FIRST_TEST_ROW = 16;
    localparam int FIRST_OUTPUT_ROW = 28;
    localparam int FIRST_INPUT_COLUMN = 16;
    localparam int FIRST_SOURCE_COLUMN = 28;

    // ready cycles of the full pass
    localparam int STATE_READY = 2;
    localparam int INPUT_READY = 4;
    localparam int SOURCE_READY = 13;

    // pass schedule
    localparam int DECISION_LATENCY = 8;
    localparam int SPLIT_LATENCY = 22;
    localparam int FIRST_DECISION_FLOOR = 36;
`ifdef SOLVER_LATE_WINDOW
    // planted fault for the unit test: passes may end after the write-back has started
    localparam int LAST_PASS_END = 90;
`else
    localparam int LAST_PASS_END = 84;
`endif
    localparam int WRITEBACK_CYCLE = 81;
    localparam int DONE_CYCLE = 88;

endpackage

// Yosys maps a binary select of four or more inputs to generic wide LUTs, four LUT4 for
// each 4:1 step. The slice muxes do the upper select bits at no LUT cost, so the wide
// datapath selects of the partition are built from them directly in synthesis. INPUTS is
// 1 << BITS, or 12 with BITS = 4, where inputs 12 to 15 read zero.
/* verilator lint_off DECLFILENAME */
module solver_select #(
    parameter int WIDTH = 1,
    parameter int BITS = 2,
    parameter int INPUTS = 1 << BITS
) (
    input  logic [INPUTS-1:0][WIDTH-1:0] data,
    input  logic [BITS-1:0]              select,
    output logic [WIDTH-1:0]             out
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        logic [INPUTS/2-1:0] pair;
        logic [INPUTS/4-1:0] quad;

        // first select bit in the LUTs, the second in the slice mux
        for (genvar index = 0; index < INPUTS / 2; index++) begin : g_pair
            LUT4 #(.INIT(16'hcaca)) u_lut (
                .A(data[2 * index][bit_index]),
                .B(data[2 * index + 1][bit_index]),
                .C(select[0]),
                .D(1'b0),
                .Z(pair[index])
            );
        end

        for (genvar index = 0; index < INPUTS / 4; index++) begin : g_quad
            PFUMX u_mux (.ALUT(pair[2 * index + 1]), .BLUT(pair[2 * index]), .C0(select[1]), .Z(quad[index]));
        end

        // third and fourth select bits in the muxes between slices
        if (BITS == 2) begin : g_four
            assign out[bit_index] = quad[0];
        end else if (BITS == 3) begin : g_eight
            L6MUX21 u_mux (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(out[bit_index]));
        end else if (INPUTS == 12) begin : g_twelve
            logic low;

            L6MUX21 u_mux (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(low));
            assign out[bit_index] = select[3] ? !select[2] && quad[2] : low;
        end else begin : g_sixteen
            logic [1:0] octet;

            L6MUX21 u_low (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(octet[0]));
            L6MUX21 u_high (.D0(quad[2]), .D1(quad[3]), .SD(select[2]), .Z(octet[1]));
            L6MUX21 u_mux (.D0(octet[0]), .D1(octet[1]), .SD(select[3]), .Z(out[bit_index]));
        end
    end
`else
    always_comb
        if (32'(select) < INPUTS)
            out = data[select];
        else
            out = '0;
`endif

endmodule

`ifdef SYNTHESIS
// Stand-ins for the library cells, which synth_ecp5 replaces with its own models.
(* blackbox *)
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);
endmodule

(* blackbox *)
module PFUMX (
    input  logic ALUT,
    input  logic BLUT,
    input  logic C0,
    output logic Z
);
endmodule

(* blackbox *)
module L6MUX21 (
    input  logic D0,
    input  logic D1,
    input  logic SD,
    output logic Z
);
endmodule
`endif

// Solver partition constants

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

// Solver partition constants

package solver_pkg;

    localparam int TESTS = 12;
    localparam int PAIRS = 20;
    localparam int BRANCHES = 4;
    localparam int PAIRS_PER_BRANCH = PAIRS / BRANCHES;

    localparam int FIRST_TEST_ROW = 16;
    localparam int FIRST_OUTPUT_ROW = 28;
    localparam int FIRST_SOURCE_COLUMN = 28;

    // nominal pass schedule
    localparam int PASS_LATENCY = 11;
    localparam int SPLIT_PASS_LATENCY = 16;
`ifdef SOLVER_LATE_WINDOW
    // planted fault for the unit test: passes may end after the write-back has started
    localparam int LAST_DECISION = 120;
`else
    localparam int LAST_DECISION = 84;
`endif
    localparam int DONE_CYCLE = 88;

    // physical pipeline, counted from the value root
    localparam int DECIDE_DELAY = 5;
    localparam int SPLIT_DELAY = 10;
    localparam int WRITEBACK_CYCLE = 76;

endpackage

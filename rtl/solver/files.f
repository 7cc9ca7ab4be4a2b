rtl/solver/solver_pkg.sv
rtl/solver/solver_lane_pair.sv
rtl/solver/solver_branch.sv
rtl/solver/solver_test_row.sv
rtl/solver/solver_split.sv
rtl/solver/solver_decision.sv
rtl/solver/solver_source.sv
rtl/solver/solver_issue.sv
rtl/solver/solver_writeback.sv
rtl/solver/solver_tables.sv
rtl/solver/solver_partition.sv

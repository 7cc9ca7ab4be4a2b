`verilator_config

// The testbench lint covers the testbench files; the RTL has its own lint stage.
lint_off -file "*/rtl/*"
lint_off -file "rtl/*"

// The cell models keep the vendor's cell names, parameters and power-up
// values. The PLL model schedules its edges with blocking assignments and
// has no dynamic phase, standby or output enables.
lint_off -rule DECLFILENAME -file "*tb/ecp5_*.sv"
lint_off -rule PROCASSINIT -file "*tb/ecp5_*.sv"
lint_off -rule UNUSEDPARAM -file "*tb/ecp5_*.sv"
lint_off -rule BLKSEQ -file "*tb/ecp5_pll.sv"
lint_off -rule ZERODLY -file "*tb/ecp5_pll.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/ecp5_pll.sv"

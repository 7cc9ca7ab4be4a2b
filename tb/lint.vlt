`verilator_config

// The testbench lint covers the testbench files; the RTL has its own lint stage.
lint_off -file "*/rtl/*"
lint_off -file "rtl/*"

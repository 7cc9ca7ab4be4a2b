`verilator_config

// FIFO pointers, toggles and their synchronizers start from FPGA initial values and have no reset
lint_off -rule PROCASSINIT -file "*rtl/capture/*"

// register words and addresses use only some of their bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_unit.sv" -match "*reg_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_unit.sv" -match "*reg_addr*"

// The capture readback port of hil_core is left open by the instances that
// have no bridge side for it yet. Its inputs have idle defaults.
lint_off -rule PINMISSING -file "*rtl/top/hil_top.sv" -match "*'capture_*"
lint_off -rule PINMISSING -file "*tb/icarus_top.sv" -match "*'capture_*"

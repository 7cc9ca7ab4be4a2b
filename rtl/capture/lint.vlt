`verilator_config

// FIFO pointers, toggles and their synchronizers start from FPGA initial values and have no reset
lint_off -rule PROCASSINIT -file "*rtl/capture/*"

// register words and addresses use only some of their bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_unit.sv" -match "*reg_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_unit.sv" -match "*reg_addr*"

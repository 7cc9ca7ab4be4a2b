`verilator_config

// power-up values of the synchronizers are FPGA initial values
lint_off -rule PROCASSINIT -file "*rtl/common/*"

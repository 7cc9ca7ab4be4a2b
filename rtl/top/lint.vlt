`verilator_config

// power-up values of synchronizers, monitors and the power-on counter are FPGA initial values
lint_off -rule PROCASSINIT -file "*rtl/common/*"
lint_off -rule PROCASSINIT -file "*rtl/top/hil_clocks.sv"
lint_off -rule PROCASSINIT -file "*rtl/top/hil_top.sv"

// unused outputs of the PLLs and of domain_reset are left open on purpose
lint_off -rule PINCONNECTEMPTY

// units not built yet ignore their inputs
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/*_stub.sv"

// register words use only their low bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/regs/system_regs.sv" -match "*reg_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/aout/analog_out.sv" -match "*reg_wdata*"

// the pass count of a step is summed inside each partition
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/hil_core.sv" -match "*passes_*"

// installed Yosys models of the ECP5 primitives, read only for hil_top
lint_off -file "*/share/yosys/ecp5/*"

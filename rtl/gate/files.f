rtl/gate/gate_link.sv
rtl/gate/gate_regs.sv
rtl/gate/gate_window.sv
rtl/gate/gate_patterns.sv
rtl/gate/gate_tally.sv
rtl/gate/gate_frame.sv
rtl/gate/gate_capture.sv
rtl/gate/machine_unit.sv

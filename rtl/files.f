rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/clear_copy.sv
rtl/common/domain_reset.sv
rtl/common/crossing_side.sv
rtl/common/clock_monitor.sv
rtl/regs/reg_bus.sv
rtl/regs/system_regs.sv
rtl/regs/reg_error_window.sv
rtl/sched/step_scheduler.sv
rtl/aout/dac_serializer.sv
rtl/aout/analog_out.sv
-f rtl/solver/files.f
-f rtl/gate/files.f
-f rtl/sdram/files.f
-f rtl/capture/files.f
-f rtl/eth/files.f
-f rtl/flash/files.f
-f rtl/events/files.f
-f rtl/encoder/files.f
rtl/top/hil_resets.sv
rtl/top/hil_core.sv
rtl/top/hil_clocks.sv
rtl/top/hil_top.sv

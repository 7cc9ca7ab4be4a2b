rtl/capture/capture_ram.sv
rtl/capture/capture_record.sv
rtl/capture/capture_writer.sv
rtl/capture/capture_readback.sv
rtl/capture/capture_answer.sv
rtl/capture/capture_unit.sv

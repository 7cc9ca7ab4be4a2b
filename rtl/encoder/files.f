rtl/encoder/encoder_rate.sv
rtl/encoder/encoder_lines.sv
rtl/encoder/encoder.sv

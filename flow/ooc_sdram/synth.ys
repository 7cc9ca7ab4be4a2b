# Out-of-context synthesis of the SDRAM controller, capture unit and readback
read_slang -f rtl/sdram/files.f --top sdram_controller
synth_ecp5 -top sdram_controller
tee -q -o build/sdram/ooc/sdram_controller_stat.txt stat
write_json build/sdram/ooc/sdram_controller.json
design -reset

read_slang -f rtl/capture/files.f --top capture_unit
synth_ecp5 -top capture_unit
tee -q -o build/sdram/ooc/capture_unit_stat.txt stat
write_json build/sdram/ooc/capture_unit.json
design -reset

read_slang -f rtl/capture/files.f --top capture_readback
synth_ecp5 -top capture_readback
tee -q -o build/sdram/ooc/capture_readback_stat.txt stat
write_json build/sdram/ooc/capture_readback.json
design -reset

read_slang rtl/common/sync_bit.sv -f rtl/capture/files.f --top capture_answer
synth_ecp5 -top capture_answer
tee -q -o build/sdram/ooc/capture_answer_stat.txt stat
write_json build/sdram/ooc/capture_answer.json

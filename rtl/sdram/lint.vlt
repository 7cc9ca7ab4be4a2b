`verilator_config

// hil_top forwards clk_sdram_ps to the clock pin, and read data is taken on clk_sdram
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_controller.sv" -match "*clk_sdram_ps*"

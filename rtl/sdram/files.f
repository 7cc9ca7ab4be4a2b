rtl/sdram/sdram_controller.sv

rtl/flash/flash_controller.sv

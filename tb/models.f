// Testbench models at the pins of hil_top, one file a line
tb/ecp5_io.sv
tb/ecp5_pll.sv
tb/sdram_part.sv
tb/spi_flash.sv
tb/phy_mdio.sv
tb/tb_board.sv

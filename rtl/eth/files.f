rtl/eth/eth_pkg.sv
rtl/eth/eth_event_counter.sv
rtl/eth/eth_settings.sv
rtl/eth/eth_rgmii_rx.sv
rtl/eth/eth_rx_fifo.sv
rtl/eth/eth_rx_parse.sv
rtl/eth/eth_tx.sv
rtl/eth/mdio_master.sv
rtl/eth/eth_mac.sv
rtl/eth/bridge_fifo.sv
rtl/eth/bridge_core.sv
rtl/eth/bridge_protocol.sv
rtl/eth/reg_bridge.sv

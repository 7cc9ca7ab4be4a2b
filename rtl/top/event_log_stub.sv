// Event log, not built

module event_log_stub (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic [63:0] step_count,
    input  logic [7:0]  core_events,
    input  logic        gate_event_toggle,
    input  logic        dac_event_toggle,
    input  logic        sdram_event_toggle,
    input  logic        eth_event_toggle,
    input  logic        rx_event_toggle,
    input  logic        rx_event_open,
    input  logic        rx_event_clear,
    output logic [7:0]  event_code,
    output logic        event_valid
);

    assign event_code = '0;
    assign event_valid = 1'b0;

endmodule

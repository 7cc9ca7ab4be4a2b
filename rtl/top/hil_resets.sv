// Domain resets and crossing handshakes

module hil_resets (
    input  logic       clk_core,
    input  logic       clk_gate,
    input  logic       clk_dac,
    input  logic       clk_sdram,
    input  logic       clk_eth,
    input  logic       clk_rx,

    input  logic       power_on_reset,
    input  logic [2:0] pll_lock,
    input  logic [3:0] soft_reset,
    output logic       rx_active,

    output logic       rst_core,
    output logic       rst_gate,
    output logic       rst_dac,
    output logic       rst_sdram,
    output logic       rst_eth,
    output logic       rst_rx,

    output logic       core_in_reset,
    output logic       gate_in_reset,
    output logic       dac_in_reset,
    output logic       sdram_in_reset,
    output logic       eth_in_reset,
    output logic       rx_in_reset,

    // core side of each crossing
    output logic       core_gate_open,
    output logic       core_gate_clear,
    output logic       core_gate_ack,
    output logic       core_dac_open,
    output logic       core_dac_clear,
    output logic       core_sdram_open,
    output logic       core_sdram_clear,
    output logic       core_eth_open,
    output logic       core_eth_clear,
    output logic       core_rx_open,
    output logic       core_rx_clear,

    // far sides
    output logic       gate_core_open,
    output logic       gate_core_clear,
    output logic       dac_core_open,
    output logic       dac_core_clear,
    output logic       sdram_core_open,
    output logic       sdram_core_clear,
    output logic       sdram_eth_open,
    output logic       sdram_eth_clear,
    output logic       eth_core_open,
    output logic       eth_core_clear,
    output logic       eth_sdram_open,
    output logic       eth_sdram_clear,
    output logic       eth_rx_open,
    output logic       eth_rx_clear,
    output logic       rx_eth_open,
    output logic       rx_eth_clear,
    output logic       rx_core_open,
    output logic       rx_core_clear
);

    logic lock_a;
    logic lock_b;
    logic lock_c;
    logic core_dac_ack;
    logic core_sdram_ack;
    logic core_eth_ack;
    logic core_rx_ack;
    logic gate_core_ack;
    logic dac_core_ack;
    logic sdram_core_ack;
    logic sdram_eth_ack;
    logic eth_core_ack;
    logic eth_sdram_ack;
    logic eth_rx_ack;
    logic rx_eth_ack;
    logic rx_core_ack;

    assign lock_a = pll_lock[0];
    assign lock_b = pll_lock[1];
    assign lock_c = pll_lock[2];

    clock_monitor u_rx_monitor (.clk(clk_eth), .monitored_clk(clk_rx), .active(rx_active));

    // domain resets
    // Partners see a reset at once through the status, while the own side of each
    // crossing (the *_in_reset outputs) is cleared only after every partner has closed.
    logic core_reset_status;
    logic gate_reset_status;
    logic dac_reset_status;
    logic sdram_reset_status;
    logic eth_reset_status;
    logic rx_reset_status;

    // Every domain is also held while the core is in reset, and rx while eth
    // is, so a crossing never reopens on one side before the other. A partner
    // whose clock is known to be stopped counts as having acknowledged,
    // because its side cannot answer and would otherwise hold this domain in
    // reset for as long as the clock is gone.
    domain_reset #(.PARTNERS(5)) u_core (
        .clk(clk_core),
        .arst_request(power_on_reset || !lock_a),
        .partner_ack({gate_core_ack || !lock_b, dac_core_ack || !lock_b, sdram_core_ack || !lock_b,
                      eth_core_ack || !lock_c, rx_core_ack || !rx_active}),
        .rst(rst_core),
        .crossing_clear(core_in_reset),
        .in_reset()
    );

    domain_reset #(.PARTNERS(1)) u_gate (
        .clk(clk_gate),
        .arst_request(power_on_reset || !lock_b || soft_reset[0] || rst_core),
        .partner_ack(core_gate_ack || !lock_a),
        .rst(rst_gate),
        .crossing_clear(gate_in_reset),
        .in_reset()
    );

    domain_reset #(.PARTNERS(1)) u_dac (
        .clk(clk_dac),
        .arst_request(power_on_reset || !lock_b || soft_reset[1] || rst_core),
        .partner_ack(core_dac_ack || !lock_a),
        .rst(rst_dac),
        .crossing_clear(dac_in_reset),
        .in_reset()
    );

    domain_reset #(.PARTNERS(2)) u_sdram (
        .clk(clk_sdram),
        .arst_request(power_on_reset || !lock_b || soft_reset[2] || rst_core),
        .partner_ack({core_sdram_ack || !lock_a, eth_sdram_ack || !lock_c}),
        .rst(rst_sdram),
        .crossing_clear(sdram_in_reset),
        .in_reset()
    );

    domain_reset #(.PARTNERS(3)) u_eth (
        .clk(clk_eth),
        .arst_request(power_on_reset || !lock_c || soft_reset[3] || rst_core),
        .partner_ack({core_eth_ack || !lock_a, sdram_eth_ack || !lock_b, rx_eth_ack || !rx_active}),
        .rst(rst_eth),
        .crossing_clear(eth_in_reset),
        .in_reset()
    );

    domain_reset #(.PARTNERS(2)) u_rx (
        .clk(clk_rx),
        .arst_request(power_on_reset || !lock_c || soft_reset[3] || !rx_active || rst_eth),
        .partner_ack({eth_rx_ack || !lock_c, core_rx_ack || !lock_a}),
        .rst(rst_rx),
        .crossing_clear(rx_in_reset),
        .in_reset()
    );

    // The units of each domain take a local copy of its reset, which releases
    // one cycle after the domain register. The crossing sides and the status
    // seen by partners take such a copy too, so that a partner never opens a
    // crossing while the units on this side are still held.

    logic rst_core_sides;
    logic rst_gate_sides;
    logic rst_dac_sides;
    logic rst_sdram_sides;
    logic rst_eth_sides;
    logic rst_rx_sides;

    reset_copy u_core_sides (.clk(clk_core), .rst_in(rst_core), .rst(rst_core_sides));
    reset_copy u_gate_sides (.clk(clk_gate), .rst_in(rst_gate), .rst(rst_gate_sides));
    reset_copy u_dac_sides (.clk(clk_dac), .rst_in(rst_dac), .rst(rst_dac_sides));
    reset_copy u_sdram_sides (.clk(clk_sdram), .rst_in(rst_sdram), .rst(rst_sdram_sides));
    reset_copy u_eth_sides (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_eth_sides));
    reset_copy u_rx_sides (.clk(clk_rx), .rst_in(rst_rx), .rst(rst_rx_sides));

    assign core_reset_status = rst_core_sides;
    assign gate_reset_status = rst_gate_sides;
    assign dac_reset_status = rst_dac_sides;
    assign sdram_reset_status = rst_sdram_sides;
    assign eth_reset_status = rst_eth_sides;
    assign rx_reset_status = rst_rx_sides;

    // partner sides in the core domain
    crossing_side u_core_gate (.clk(clk_core), .rst(rst_core_sides), .partner_in_reset(gate_reset_status),
                               .open(core_gate_open), .clear(core_gate_clear), .ack(core_gate_ack));
    crossing_side u_core_dac (.clk(clk_core), .rst(rst_core_sides), .partner_in_reset(dac_reset_status),
                              .open(core_dac_open), .clear(core_dac_clear), .ack(core_dac_ack));
    crossing_side u_core_sdram (.clk(clk_core), .rst(rst_core_sides), .partner_in_reset(sdram_reset_status),
                                .open(core_sdram_open), .clear(core_sdram_clear), .ack(core_sdram_ack));
    crossing_side u_core_eth (.clk(clk_core), .rst(rst_core_sides), .partner_in_reset(eth_reset_status),
                              .open(core_eth_open), .clear(core_eth_clear), .ack(core_eth_ack));
    crossing_side u_core_rx (.clk(clk_core), .rst(rst_core_sides), .partner_in_reset(rx_reset_status),
                             .open(core_rx_open), .clear(core_rx_clear), .ack(core_rx_ack));

    // partner sides in the other domains
    crossing_side u_gate_core (.clk(clk_gate), .rst(rst_gate_sides), .partner_in_reset(core_reset_status),
                               .open(gate_core_open), .clear(gate_core_clear), .ack(gate_core_ack));
    crossing_side u_dac_core (.clk(clk_dac), .rst(rst_dac_sides), .partner_in_reset(core_reset_status),
                              .open(dac_core_open), .clear(dac_core_clear), .ack(dac_core_ack));
    crossing_side u_sdram_core (.clk(clk_sdram), .rst(rst_sdram_sides), .partner_in_reset(core_reset_status),
                                .open(sdram_core_open), .clear(sdram_core_clear), .ack(sdram_core_ack));
    crossing_side u_sdram_eth (.clk(clk_sdram), .rst(rst_sdram_sides), .partner_in_reset(eth_reset_status),
                               .open(sdram_eth_open), .clear(sdram_eth_clear), .ack(sdram_eth_ack));
    crossing_side u_eth_core (.clk(clk_eth), .rst(rst_eth_sides), .partner_in_reset(core_reset_status),
                              .open(eth_core_open), .clear(eth_core_clear), .ack(eth_core_ack));
    crossing_side u_eth_sdram (.clk(clk_eth), .rst(rst_eth_sides), .partner_in_reset(sdram_reset_status),
                               .open(eth_sdram_open), .clear(eth_sdram_clear), .ack(eth_sdram_ack));
    crossing_side u_eth_rx (.clk(clk_eth), .rst(rst_eth_sides), .partner_in_reset(rx_reset_status),
                            .open(eth_rx_open), .clear(eth_rx_clear), .ack(eth_rx_ack));
    crossing_side u_rx_eth (.clk(clk_rx), .rst(rst_rx_sides), .partner_in_reset(eth_reset_status),
                            .open(rx_eth_open), .clear(rx_eth_clear), .ack(rx_eth_ack));
    crossing_side u_rx_core (.clk(clk_rx), .rst(rst_rx_sides), .partner_in_reset(core_reset_status),
                             .open(rx_core_open), .clear(rx_core_clear), .ack(rx_core_ack));

endmodule

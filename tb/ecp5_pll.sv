// ECP5 PLL model

`timescale 1ps/1ps

module EHXPLLL #(
    parameter int CLKI_DIV = 1,
    parameter int CLKFB_DIV = 1,
    parameter int CLKOP_DIV = 8,
    parameter int CLKOS_DIV = 8,
    parameter int CLKOS2_DIV = 8,
    parameter int CLKOS3_DIV = 8,
    parameter string CLKOP_ENABLE = "ENABLED",
    parameter string CLKOS_ENABLE = "DISABLED",
    parameter string CLKOS2_ENABLE = "DISABLED",
    parameter string CLKOS3_ENABLE = "DISABLED",
    parameter int CLKOP_CPHASE = 0,
    parameter int CLKOS_CPHASE = 0,
    parameter int CLKOS2_CPHASE = 0,
    parameter int CLKOS3_CPHASE = 0,
    parameter int CLKOP_FPHASE = 0,
    parameter int CLKOS_FPHASE = 0,
    parameter int CLKOS2_FPHASE = 0,
    parameter int CLKOS3_FPHASE = 0,
    parameter string FEEDBK_PATH = "CLKOP",
    parameter string OUTDIVIDER_MUXA = "DIVA",
    parameter string OUTDIVIDER_MUXB = "DIVB",
    parameter string OUTDIVIDER_MUXC = "DIVC",
    parameter string OUTDIVIDER_MUXD = "DIVD",
    parameter string STDBY_ENABLE = "DISABLED",
    parameter string DPHASE_SOURCE = "DISABLED",
    parameter string PLLRST_ENA = "DISABLED",
    parameter string INTFB_WAKE = "DISABLED"
) (
    input  logic CLKI,
    input  logic CLKFB,
    input  logic PHASESEL1,
    input  logic PHASESEL0,
    input  logic PHASEDIR,
    input  logic PHASESTEP,
    input  logic PHASELOADREG,
    input  logic STDBY,
    input  logic PLLWAKESYNC,
    input  logic RST,
    input  logic ENCLKOP,
    input  logic ENCLKOS,
    input  logic ENCLKOS2,
    input  logic ENCLKOS3,
    output logic CLKOP,
    output logic CLKOS,
    output logic CLKOS2,
    output logic CLKOS3,
    output logic LOCK = 1'b0,
    output logic INTLOCK,
    output logic REFCLK,
    output logic CLKINTFB
);

    import "DPI-C" function int tb_pll_attach(input string path);
    import "DPI-C" function int tb_pll_hold(input int pll);
    import "DPI-C" function real tb_pll_phase(input int pll);
    import "DPI-C" function real tb_pll_wander(input int pll, input real time_ps);
    import "DPI-C" function void tb_pll_error(input int pll, input string message);

    // VCO cycles in one phase detector cycle, and the reference cycles to lock
    localparam int VCO_PER_PFD = CLKFB_DIV * CLKOP_DIV;
    localparam int LOCK_CYCLES = 32;

    int pll = -1;
    int ref_count = 0;
    int stable_count = 0;
    real pfd_last = 0;
    real vco_ps = 0;
    real anchor_ps = 0;
    real offset_ps = 0;
    longint anchor_vco = 0;
    logic running = 1'b0;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    // Check the settings once, as the device tools would.
    initial begin
        pll = tb_pll_attach($sformatf("%m"));
        if (FEEDBK_PATH != "CLKOP")
            tb_pll_error(pll, "only FEEDBK_PATH CLKOP is modelled");
        if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC"
                || OUTDIVIDER_MUXD != "DIVD")
            tb_pll_error(pll, "only the direct output dividers are modelled");
        if (DPHASE_SOURCE != "DISABLED" || PLLRST_ENA != "DISABLED" || STDBY_ENABLE != "DISABLED")
            tb_pll_error(pll, "dynamic phase, reset and standby are not modelled");
        if (CLKOP_ENABLE != "ENABLED")
            tb_pll_error(pll, "CLKOP must be enabled because it is the feedback");
        for (int out = 0; out < 4; out++)
            if (enabled(out) && (2 * VCO_PER_PFD) % divider(out) != 0)
                tb_pll_error(pll, $sformatf("output %0d divider %0d does not fit the feedback divider", out,
                                            divider(out)));
    end

    function automatic int divider(int out);
        case (out)
            0: return CLKOP_DIV;
            1: return CLKOS_DIV;
            2: return CLKOS2_DIV;
            default: return CLKOS3_DIV;
        endcase
    endfunction

    // phase of an output after CLKOP in VCO cycles, an FPHASE step is an eighth
    function automatic real phase(int out);
        int cphase;
        int fphase;
        case (out)
            0: begin cphase = CLKOP_CPHASE; fphase = CLKOP_FPHASE; end
            1: begin cphase = CLKOS_CPHASE; fphase = CLKOS_FPHASE; end
            2: begin cphase = CLKOS2_CPHASE; fphase = CLKOS2_FPHASE; end
            default: begin cphase = CLKOS3_CPHASE; fphase = CLKOS3_FPHASE; end
        endcase
        return real'(cphase - CLKOP_CPHASE) + real'(fphase - CLKOP_FPHASE) / 8.0;
    endfunction

    function automatic bit enabled(int out);
        case (out)
            0: return CLKOP_ENABLE == "ENABLED";
            1: return CLKOS_ENABLE == "ENABLED";
            2: return CLKOS2_ENABLE == "ENABLED";
            default: return CLKOS3_ENABLE == "ENABLED";
        endcase
    endfunction

    // Track the reference at every phase detector cycle. The outputs are
    // computed from the last anchor, so drift of the reference carries over
    // without accumulated rounding.
    always @(posedge CLKI) begin
        real now_ps;
        now_ps = $realtime;

        if (tb_pll_hold(pll) != 0) begin
            running = 1'b0;
            LOCK = 1'b0;
            stable_count = 0;
            ref_count = 0;
        end else begin
            if (ref_count % CLKI_DIV == 0) begin
                if (ref_count > 0)
                    vco_ps = (now_ps - pfd_last) / real'(VCO_PER_PFD);
                if (running) begin
                    anchor_vco = anchor_vco + longint'(VCO_PER_PFD);
                    anchor_ps = now_ps;
                end
                pfd_last = now_ps;
            end
            ref_count = ref_count + 1;

            if (!running && ref_count > LOCK_CYCLES && ref_count % CLKI_DIV == 1 % CLKI_DIV) begin
                offset_ps = tb_pll_phase(pll);
                anchor_ps = now_ps;
                anchor_vco = 0;
                running = 1'b1;
            end
            if (running && !LOCK) begin
                stable_count = stable_count + 1;
                if (stable_count >= LOCK_CYCLES)
                    LOCK = 1'b1;
            end
        end
    end

    // Loss of lock is taken at the primary output too, so that a test can
    // place it at any cycle of that clock.
    always @(posedge CLKOP)
        if (running && tb_pll_hold(pll) != 0) begin
            running = 1'b0;
            LOCK = 1'b0;
            stable_count = 0;
            ref_count = 0;
        end

    // CLKFB must be the CLKOP net itself
    always @(posedge CLKI)
        if (running && CLKFB !== CLKOP)
            tb_pll_error(pll, "CLKFB is not connected to CLKOP");

    // time of a numbered toggle of an output
    function automatic real edge_time(int out, longint toggle);
        real vco_count;
        real time_ps;
        vco_count = phase(out) + real'(toggle) * real'(divider(out)) / 2.0;
        time_ps = anchor_ps + (vco_count - real'(anchor_vco)) * vco_ps + offset_ps;
        return time_ps + tb_pll_wander(pll, time_ps);
    endfunction

    for (genvar out = 0; out < 4; out++) begin : g_out
        logic clock = 1'b0;

        initial if (enabled(out)) begin
            longint toggle;
            real next_ps;

            forever begin
                clock = 1'b0;
                wait (running);

                // start at the anchor with a rising edge
                toggle = anchor_vco * 2 / longint'(divider(out));
                if (toggle % 2 != 0)
                    toggle = toggle + 1;
                while (running) begin
                    next_ps = edge_time(out, toggle);
                    if (next_ps > $realtime)
                        #(next_ps - $realtime);
                    if (!running)
                        break;
                    clock = toggle % 2 == 0;
                    toggle = toggle + 1;
                end
            end
        end
    end

    assign CLKOP = g_out[0].clock;
    assign CLKOS = g_out[1].clock;
    assign CLKOS2 = g_out[2].clock;
    assign CLKOS3 = g_out[3].clock;

endmodule

// Reset and PLL events of the core domain

module core_event_sources #(
    parameter int SPACING = 24
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        pll_lock_b,
    input  logic        pll_lock_c,
    input  logic [4:0]  domain_open,

    output logic        reset_event,
    output logic [15:0] reset_argument,
    output logic        pll_event,
    output logic [15:0] pll_argument
);

    logic [2:0] lock_sync;
    logic [2:0] lock_last;
    logic [4:0] open_last;
    logic [4:0] reset_waiting;
    logic [2:0] pll_waiting;
    logic [$clog2(SPACING+1)-1:0] reset_spacing;
    logic [$clog2(SPACING+1)-1:0] pll_spacing;
    logic rst_last;

    // A loss of lock of PLL A resets this domain and empties the log, so it
    // is reported after the reset, from a flag that only configuration clears.
    logic core_ran = 1'b0;

    sync_bit u_lock_b (.clk(clk), .in(pll_lock_b), .out(lock_sync[1]));
    sync_bit u_lock_c (.clk(clk), .in(pll_lock_c), .out(lock_sync[2]));
    assign lock_sync[0] = 1'b1;

    always_ff @(posedge clk) begin
        rst_last <= rst;
        if (!rst)
            core_ran <= 1'b1;
    end

    // Events of one line leave at least SPACING cycles apart, because the
    // log holds one waiting event per line and serves a line within 20 cycles.
    function automatic logic [2:0] lowest(input logic [4:0] bits);
        for (int i = 0; i < 5; i++)
            if (bits[i])
                return 3'(i);
        return 3'd0;
    endfunction

    always_ff @(posedge clk)
        if (rst) begin
            lock_last <= 3'b000;
            open_last <= '0;
            reset_waiting <= '0;
            pll_waiting <= '0;
            reset_spacing <= '0;
            pll_spacing <= '0;
            reset_event <= 1'b0;
            pll_event <= 1'b0;
            reset_argument <= '0;
            pll_argument <= '0;
        end else begin
            lock_last <= lock_sync;
            open_last <= domain_open;
            reset_event <= 1'b0;
            pll_event <= 1'b0;

            // gather rises of the open sides and falls of the locks
            reset_waiting <= reset_waiting | (domain_open & ~open_last);
            pll_waiting <= pll_waiting | (lock_last & ~lock_sync) | {2'b00, rst_last && core_ran};

            if (reset_spacing != '0)
                reset_spacing <= reset_spacing - 1'b1;
            else if (reset_waiting != '0) begin
                reset_event <= 1'b1;
                reset_argument <= 16'(lowest(reset_waiting));
                reset_waiting <= (reset_waiting & ~(5'd1 << lowest(reset_waiting))) | (domain_open & ~open_last);
                reset_spacing <= ($bits(reset_spacing))'(SPACING);
            end

            if (pll_spacing != '0)
                pll_spacing <= pll_spacing - 1'b1;
            else if (pll_waiting != '0) begin
                pll_event <= 1'b1;
                pll_argument <= 16'(lowest({2'b00, pll_waiting}));
                pll_waiting <= (pll_waiting & ~(3'd1 << lowest({2'b00, pll_waiting}))) | (lock_last & ~lock_sync);
                pll_spacing <= ($bits(pll_spacing))'(SPACING);
            end
        end

endmodule

// Event log

module event_log (
    input  logic              clk_core,
    input  logic              rst_core,

    // the log registers are read only, and line 0 and steps above 2^40 are unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic              reg_valid,
    input  logic              reg_write,
    input  logic [19:0]       reg_addr,
    input  logic [31:0]       reg_wdata,
    output logic              reg_ready,
    output logic [31:0]       reg_rdata,
    output logic              reg_error,

    input  logic [63:0]       step_count,
    input  logic [15:0]       core_events,
    input  logic [15:0][15:0] core_arguments,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              gate_event_toggle,
    input  logic [23:0]       gate_event_word,
    input  logic              dac_event_toggle,
    input  logic [23:0]       dac_event_word,
    input  logic              sdram_event_toggle,
    input  logic [23:0]       sdram_event_word,
    input  logic              eth_event_toggle,
    input  logic [23:0]       eth_event_word,
    input  logic              rx_event_toggle,
    input  logic [23:0]       rx_event_word,
    input  logic              rx_event_open,
    input  logic              rx_event_clear,
    output logic [7:0]        event_code,
    output logic              event_valid
);

    localparam int CORE = 16;
    localparam int DOMAINS = 5;
    localparam int SOURCES = CORE + DOMAINS;

    // log memory and pointers
    logic [63:0] memory [256];
    logic [7:0] write_pointer;
    logic [7:0] read_pointer;
    logic [8:0] fill;
    logic [63:0] head;
    logic [31:0] high_latch;
    logic [31:0] dropped;

    // sources waiting for the write port
    logic [SOURCES-1:0] arrive;
    logic [SOURCES-1:0] pending;
    logic [SOURCES-1:0] late;
    logic [SOURCES-1:0][23:0] arrive_word;
    logic [SOURCES-1:0][23:0] pending_word;
    logic [SOURCES-1:0] serve;
    logic [SOURCES-1:0] overflow;
    logic any_pending;
    logic [23:0] chosen_word;
    logic chosen_late;
    logic [SOURCES-1:0] overflow_seen;
    logic full_seen;
    logic store;
    logic pop;
    logic step_parity;
    logic step_started;
    logic [39:0] step_last;
    logic [39:0] step_before;
    logic [39:0] entry_step;
    logic [63:0] entry;
    logic write;
    logic [5:0] overflow_count;
    logic [5:0] lost;

    // other domains, toggles through two flops
    logic [DOMAINS-1:0] toggle_in;
    logic [DOMAINS-1:0] toggle_sync;
    logic [DOMAINS-1:0] toggle_seen;
    logic [DOMAINS-1:0][23:0] domain_word;
    logic [DOMAINS-1:0] domain_open;
    logic [DOMAINS-1:0] domain_clear;

    assign toggle_in = {rx_event_toggle, eth_event_toggle, sdram_event_toggle, dac_event_toggle,
                        gate_event_toggle};
    assign domain_word = {rx_event_word, eth_event_word, sdram_event_word, dac_event_word, gate_event_word};

    // Only the rx crossing has a reset handshake, because RXC can stop or
    // glitch while the core runs. While it is cleared the toggle is absorbed.
    assign domain_open = {rx_event_open, {(DOMAINS-1){1'b1}}};
    assign domain_clear = {rx_event_clear, {(DOMAINS-1){1'b0}}};

    for (genvar d = 0; d < DOMAINS; d++) begin : g_sync
        sync_bit u_toggle (.clk(clk_core), .in(toggle_in[d]), .out(toggle_sync[d]));
    end

    always_ff @(posedge clk_core)
        for (int d = 0; d < DOMAINS; d++)
            if (rst_core || domain_clear[d] || (domain_open[d] && toggle_sync[d] != toggle_seen[d]))
                toggle_seen[d] <= toggle_sync[d];

    // arrivals of this cycle
    always_comb begin
        arrive = '0;
        arrive_word = '0;
        for (int c = 1; c < CORE; c++) begin
            arrive[c] = core_events[c];
            arrive_word[c] = {8'(c), core_arguments[c]};
        end
        for (int d = 0; d < DOMAINS; d++) begin
            arrive[CORE + d] = !domain_clear[d] && domain_open[d] && toggle_sync[d] != toggle_seen[d];
            arrive_word[CORE + d] = domain_word[d];
        end
    end

    // serve the lowest waiting source, one per cycle, as a one-hot mux
    assign serve = pending & (~pending + 1'b1);
    assign any_pending = |pending;

    always_comb begin
        chosen_word = '0;
        chosen_late = 1'b0;
        for (int s = 0; s < SOURCES; s++)
            if (serve[s]) begin
                chosen_word = chosen_word | pending_word[s];
                chosen_late = chosen_late | late[s];
            end
    end

    assign store = any_pending && fill != 9'd256;
    assign overflow = arrive & pending & ~serve;

    // count losses from the registered overflow, a cycle late
    always_comb begin
        overflow_count = '0;
        for (int s = 0; s < SOURCES; s++)
            overflow_count = overflow_count + 6'(overflow_seen[s]);
    end

    // A waiting event that sees a step start keeps the step it occurred in,
    // which is the step before the start because no event waits for more
    // than SOURCES cycles.
    always_ff @(posedge clk_core)
        if (rst_core) begin
            pending <= '0;
            late <= '0;
        end else begin
            for (int s = 0; s < SOURCES; s++) begin
                if (arrive[s] && (!pending[s] || serve[s])) begin
                    pending[s] <= 1'b1;
                    late[s] <= 1'b0;
                end else if (serve[s]) begin
                    pending[s] <= 1'b0;
                end else if (step_started) begin
                    late[s] <= 1'b1;
                end
            end
        end

    always_ff @(posedge clk_core)
        for (int s = 0; s < SOURCES; s++)
            if (arrive[s] && (!pending[s] || serve[s]))
                pending_word[s] <= arrive_word[s];

    // steps seen by the log
    assign step_started = step_count[0] != step_parity;

    always_ff @(posedge clk_core) begin
        step_parity <= step_count[0];
        step_last <= step_count[39:0];
        if (step_started)
            step_before <= step_last;
    end

    always_comb begin
        if (step_started)
            entry_step = step_last;
        else if (chosen_late)
            entry_step = step_before;
        else
            entry_step = step_count[39:0];
    end

    // Write the chosen event a cycle later, and count losses a cycle later,
    // to keep the selection apart from the memory and the counter.
    always_ff @(posedge clk_core) begin
        entry <= {chosen_word[15:0], chosen_word[23:16], entry_step};
        if (write)
            memory[write_pointer] <= entry;
        head <= memory[read_pointer];
    end

    always_ff @(posedge clk_core)
        if (rst_core) begin
            write <= 1'b0;
            write_pointer <= '0;
            overflow_seen <= '0;
            full_seen <= 1'b0;
            lost <= '0;
            dropped <= '0;
            event_valid <= 1'b0;
            event_code <= '0;
        end else begin
            write <= store;
            event_valid <= any_pending;
            event_code <= chosen_word[23:16];
            if (write)
                write_pointer <= write_pointer + 1'b1;
            overflow_seen <= overflow;
            full_seen <= any_pending && !store;
            lost <= overflow_count + 6'(full_seen);
            dropped <= dropped + 32'(lost);
        end

    // register port, every answer two cycles after the request
    logic request;
    logic request_write;
    logic [1:0] request_register;
    logic request_mapped;
    logic request_empty;

    always_ff @(posedge clk_core)
        if (rst_core) begin
            request <= 1'b0;
            reg_ready <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
            high_latch <= '0;
            read_pointer <= '0;
            fill <= '0;
        end else begin
            request <= reg_valid;
            reg_ready <= request;
            reg_rdata <= '0;
            reg_error <= 1'b0;
            fill <= fill + 9'(store) - 9'(pop);
            if (pop)
                read_pointer <= read_pointer + 1'b1;

            if (request) begin
                reg_error <= request_write || !request_mapped;
                if (!request_write && request_mapped)
                    case (request_register)
                        2'd0: begin
                            reg_rdata <= request_empty ? 32'd0 : head[31:0];
                            high_latch <= request_empty ? 32'd0 : head[63:32];
                        end
                        2'd1: reg_rdata <= high_latch;
                        default: reg_rdata <= dropped;
                    endcase
            end
        end

    always_ff @(posedge clk_core)
        if (reg_valid) begin
            request_write <= reg_write;
            request_register <= reg_addr[3:2];
            request_mapped <= reg_addr[19:4] == 16'h0010 && reg_addr[1:0] == 2'd0 && reg_addr[3:2] != 2'd3;
            request_empty <= fill == 9'd0 || (fill == 9'd1 && write);
        end

    assign pop = request && !request_write && request_mapped && request_register == 2'd0 && !request_empty;

endmodule

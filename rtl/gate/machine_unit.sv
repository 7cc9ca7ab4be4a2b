// Machine unit

module machine_unit (
    input  logic              clk,
    input  logic              rst,

    input  logic              reg_valid,
    input  logic              reg_write,
    // the bus passes word addresses, bits 1 and 0 are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0]       reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]       reg_wdata,
    output logic              reg_ready,
    output logic [31:0]       reg_rdata,
    output logic              reg_error,

    input  logic              step_start,
    input  logic              step_bank,
    input  logic [15:0][17:0] state_bcast_a,
    input  logic [15:0][17:0] state_bcast_b,
    output logic [3:0][17:0]  machine_out
);

    // rnd(a, n) of the solver chapter, arithmetic shift with half up
    function automatic logic signed [37:0] round_shift(input logic signed [37:0] value,
                                                       input logic [4:0] shift);
        logic signed [38:0] biased;

        if (shift == 5'd0)
            return value;
        biased = 39'(value) + (39'sd1 <<< (shift - 5'd1));
        return 38'(biased >>> shift);
    endfunction

    function automatic logic signed [17:0] saturate18(input logic signed [37:0] value);
        if (value > 38'sd131071)
            return 18'sd131071;
        if (value < -38'sd131072)
            return -18'sd131072;
        return value[17:0];
    endfunction

    // b(x), the broadcast value of a 32-bit state
    function automatic logic signed [17:0] broadcast(input logic signed [31:0] state);
        logic signed [32:0] biased;
        logic signed [18:0] rounded;

        biased = 33'(state) + 33'sd8192;
        rounded = 19'(biased >>> 14);
        return rounded > 19'sd131071 ? 18'sd131071 : rounded[17:0];
    endfunction

    // banked settings
    logic [1:0][3:0][4:0] select;
    logic signed [17:0] kte [2];
    logic signed [17:0] kf [2];
    logic signed [17:0] kload [2];
    logic [3:0] rw [2];
    logic [3:0][4:0] bank_select;
    logic [3:0][4:0] select_write;
    logic [4:0] select_read;

    // state and pipeline
    logic signed [31:0] speed;
    logic signed [17:0] torque;
    logic speed_written;
    logic [12:0] stage;
    logic [31:0][17:0] snapshot;
    logic [4:0] snapshot_select;
    logic signed [17:0] selected;

    logic signed [17:0] ia, ib, pa, pb;
    logic [3:0][4:0] step_select;
    logic signed [17:0] step_kte, step_kf, step_kload;
    logic [3:0] step_rw;
    logic signed [31:0] speed_start;
    logic signed [17:0] speed_broadcast;
    logic signed [35:0] flux_ib, flux_ia, friction;
    logic signed [35:0] load_term;
    logic signed [17:0] e;
    logic signed [35:0] drive;
    logic signed [37:0] bias;
    logic signed [37:0] partial;
    logic signed [37:0] total;
    logic signed [37:0] delta;
    logic signed [31:0] speed_next;
    logic signed [17:0] speed_next_broadcast;
    logic signed [35:0] out_flux_b, out_flux_a;

    logic bank;
    logic [2:0] index;
    logic banked_hit;
    logic unbanked_hit;
    logic [31:0] read_word;

    // decode the address
    assign bank = reg_addr[16];
    assign index = reg_addr[4:2];
    assign banked_hit = !reg_addr[19] && reg_addr[18:17] == 2'd0 && reg_addr[15:5] == 11'd0;
    assign unbanked_hit = reg_addr[19] && reg_addr[18:3] == 16'd0;

    // Pick one level of the select table at a time, because Icarus accepts a
    // variable index only in the last dimension of a packed array.
    assign bank_select = select[bank];
    assign select_read = bank_select[index[1:0]];

    always_comb begin
        select_write = bank_select;
        select_write[index[1:0]] = {reg_wdata[0], reg_wdata[7:4]};
    end

    always_comb begin
        read_word = '0;
        if (banked_hit)
            case (index)
                3'd4: read_word = {14'd0, kte[bank]};
                3'd5: read_word = {14'd0, kf[bank]};
                3'd6: read_word = {14'd0, kload[bank]};
                3'd7: read_word = {28'd0, rw[bank]};
                default: read_word = {24'd0, select_read[3:0], 3'd0, select_read[4]};
            endcase
        else if (unbanked_hit)
            read_word = reg_addr[2] ? {14'd0, torque} : speed;
    end

    // answer the register port
    always_ff @(posedge clk)
        if (rst) begin
            reg_ready <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
        end else begin
            reg_ready <= reg_valid;
            reg_rdata <= reg_valid && !reg_write ? read_word : '0;
            reg_error <= reg_valid && (!(banked_hit || unbanked_hit) || (reg_write && unbanked_hit && reg_addr[2]));
        end

    always_ff @(posedge clk)
        if (rst) begin
            select <= '0;
            for (int i = 0; i < 2; i++) begin
                kte[i] <= '0;
                kf[i] <= '0;
                kload[i] <= '0;
                rw[i] <= '0;
            end
        end else if (reg_valid && reg_write && banked_hit) begin
            case (index)
                3'd4: kte[bank] <= reg_wdata[17:0];
                3'd5: kf[bank] <= reg_wdata[17:0];
                3'd6: kload[bank] <= reg_wdata[17:0];
                3'd7: rw[bank] <= reg_wdata[3:0];
                default: select[bank] <= select_write;
            endcase
        end

    // Latch every broadcast value and the bank's settings at cycle 0, then
    // pick the four signals one per cycle through a single mux.
    always_ff @(posedge clk)
        if (step_start)
            step_select <= select[step_bank];
        else
            step_select <= {5'd0, step_select[3:1]};

    always_ff @(posedge clk)
        if (step_start) begin
            snapshot <= {state_bcast_b, state_bcast_a};
            step_kte <= kte[step_bank];
            step_kf <= kf[step_bank];
            step_kload <= kload[step_bank];
            step_rw <= rw[step_bank];
            bias <= rw[step_bank] == 4'd0 ? 38'sd0 : 38'sd1 <<< (rw[step_bank] - 4'd1);
            speed_start <= speed;
            speed_broadcast <= broadcast(speed);
        end

    assign snapshot_select = step_select[0];
    assign selected = snapshot[snapshot_select];

    always_ff @(posedge clk) begin
        if (stage[0])
            ia <= selected;
        if (stage[1])
            ib <= selected;
        if (stage[2])
            pa <= selected;
        if (stage[3])
            pb <= selected;
    end

    // multiply flux and current, friction and load
    always_ff @(posedge clk) begin
        flux_ib <= pa * ib;
        flux_ia <= pb * ia;
        friction <= step_kf * speed_broadcast;
        load_term <= (36'(step_kload) <<< 17) - 36'(step_kload);
    end

    // form the torque signal
    always_ff @(posedge clk)
        e <= saturate18(round_shift(38'(flux_ib) - 38'(flux_ia), 5'd17));

    always_ff @(posedge clk)
        drive <= step_kte * e;

    // Add the rounding half of rnd(., rw) early, so the late sum only shifts.
    always_ff @(posedge clk)
        partial <= 38'(friction) + 38'(load_term) + bias;

    always_ff @(posedge clk)
        total <= 38'(drive) + partial;

    always_ff @(posedge clk)
        delta <= total >>> step_rw;

    // saturate the new speed at 32 bits
    always_ff @(posedge clk) begin
        logic signed [38:0] sum;

        sum = 39'(speed_start) + 39'(delta);
        if (sum > 39'sd2147483647)
            speed_next <= 32'sh7FFFFFFF;
        else if (sum < -39'sd2147483648)
            speed_next <= 32'sh80000000;
        else
            speed_next <= sum[31:0];
    end

    always_ff @(posedge clk)
        speed_next_broadcast <= broadcast(speed_next);

    always_ff @(posedge clk) begin
        out_flux_b <= speed_next_broadcast * pb;
        out_flux_a <= speed_next_broadcast * pa;
    end

    // track the stages, cycle 1 to 13 of the step
    always_ff @(posedge clk)
        if (rst)
            stage <= '0;
        else
            stage <= {stage[11:0], step_start};

    // A host write to MACHINE_SPEED inside a step wins over the step's new
    // speed, which was computed from the old value.
    always_ff @(posedge clk)
        if (rst) begin
            speed <= '0;
            torque <= '0;
            speed_written <= 1'b0;
            machine_out <= '0;
        end else begin
            if (step_start)
                speed_written <= 1'b0;
            if (stage[10] && !speed_written)
                speed <= speed_next;
            if (reg_valid && reg_write && unbanked_hit && !reg_addr[2]) begin
                speed <= reg_wdata;
                speed_written <= 1'b1;
            end
            if (stage[12]) begin
                machine_out[0] <= saturate18(round_shift(38'(out_flux_b), 5'd17));
                machine_out[1] <= saturate18(round_shift(38'(out_flux_a), 5'd17));
                machine_out[2] <= speed_next_broadcast;
                machine_out[3] <= e;
                torque <= e;
            end
        end

endmodule

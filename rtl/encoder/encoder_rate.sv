// Encoder rate on the core clock

module encoder_rate (
    input  logic               clk_core,
    input  logic               rst_core,
    input  logic               core_clear,

    input  logic               reg_valid,
    input  logic               reg_write,
    input  logic [19:0]        reg_addr,
    input  logic [31:0]        reg_wdata,
    output logic               reg_ready,
    output logic [31:0]        reg_rdata,
    output logic               reg_error,

    input  logic               step_start,
    input  logic signed [17:0] speed,

    output logic [1:0][47:0]   link_word,
    output logic               link_select
);

    // 2^52 / (pi * 150e6), the edge rate per gate cycle of one rad/s at one line
    localparam logic [23:0] RATE_CONSTANT = 24'd9556935;

    typedef enum logic [1:0] {IDLE, LINES, CONSTANT, SPEED} phase_t;

    logic [15:0] lines;
    logic [31:0] speed_scale;
    logic signed [31:0] rate;

    phase_t phase;
    logic negative;
    logic [17:0] magnitude;
    logic [71:0] multiplicand;
    logic [23:0] multiplier;
    logic [71:0] product;
    logic [5:0] count;
    logic [15:0] step_lines;
    logic [37:0] rate_magnitude;
    logic [31:0] rate_clamped;
    logic send;

    logic is_lines, is_scale, is_rate;

    // registers
    assign is_lines = reg_addr == 20'h80100;
    assign is_scale = reg_addr == 20'h80104;
    assign is_rate = reg_addr == 20'h80108;

    always_ff @(posedge clk_core)
        if (rst_core) begin
            reg_ready <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
            lines <= '0;
            speed_scale <= '0;
        end else begin
            reg_ready <= reg_valid;
            reg_rdata <= '0;
            reg_error <= reg_valid && !(is_lines || is_scale || (is_rate && !reg_write));
            if (reg_valid && reg_write) begin
                if (is_lines)
                    lines <= reg_wdata[15:0];
                if (is_scale)
                    speed_scale <= reg_wdata;
            end
            if (reg_valid && !reg_write)
                reg_rdata <= is_lines ? {16'd0, lines} : (is_scale ? speed_scale : (is_rate ? rate : 32'd0));
        end

    // Scale the speed by shift and add over three products, lines, the
    // constant and the speed, so no multiplier block is spent on it. Each
    // phase ends one cycle after its last add, when the multiplier is empty.
    always_ff @(posedge clk_core)
        if (rst_core) begin
            phase <= IDLE;
            send <= 1'b0;
            rate <= '0;
            count <= '0;
        end else begin
            send <= 1'b0;

            if (multiplier[0])
                product <= product + multiplicand;
            multiplicand <= multiplicand << 1;
            multiplier <= multiplier >> 1;
            count <= count - 1'b1;

            if (count == '1)
                case (phase)
                    LINES: begin
                        multiplicand <= product;
                        multiplier <= RATE_CONSTANT;
                        product <= '0;
                        count <= 6'd23;
                        phase <= CONSTANT;
                    end

                    CONSTANT: begin
                        multiplicand <= {24'd0, product[71:24]};
                        multiplier <= {6'd0, magnitude};
                        product <= '0;
                        count <= 6'd17;
                        phase <= SPEED;
                    end

                    SPEED: begin
                        rate <= negative ? -$signed(rate_clamped) : $signed(rate_clamped);
                        send <= 1'b1;
                        phase <= IDLE;
                    end

                    default: count <= '1;
                endcase

            // latch the speed at cycle 0 and start over
            if (step_start) begin
                negative <= speed[17];
                magnitude <= speed[17] ? 18'(-speed) : 18'(speed);
                step_lines <= lines;
                multiplicand <= {40'd0, speed_scale};
                multiplier <= {8'd0, lines};
                product <= '0;
                count <= 6'd15;
                phase <= LINES;
            end
        end

    assign rate_magnitude = 38'(product >> 28);
    assign rate_clamped = rate_magnitude > 38'h7FFF_FFFF ? 32'h7FFF_FFFF : rate_magnitude[31:0];

    // Write the idle buffer, then flip the select a cycle later. The select
    // is off every reset, and nothing is sent while the gate side is closed.
    /* verilator lint_off PROCASSINIT */
    logic flip = 1'b0;
    logic select = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_core) begin
        flip <= send && !core_clear;
        if (send && !core_clear)
            link_word[!select] <= {step_lines, rate};
        if (flip && !core_clear)
            select <= !select;
    end

    assign link_select = select;

endmodule

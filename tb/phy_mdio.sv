// Management interface of the Ethernet PHY

`timescale 1ps/1ps

// The model keeps its state in variables that each edge updates at once.
// verilator lint_off BLKSEQ

module phy_mdio #(
    // strapped PHY address (assumed)
    parameter logic [4:0] ADDRESS = 5'd1,
    // clause 22 timing: MDC period and pulse widths, station setup and hold,
    // and the PHY's output delay after a rising MDC edge
    parameter longint MDC_PERIOD_PS = 400_000,
    parameter longint MDC_PULSE_PS = 160_000,
    parameter longint SETUP_PS = 10_000,
    parameter longint HOLD_PS = 10_000,
    parameter longint OUTPUT_DELAY_PS = 300_000,
    // time from the release of the reset to the first frame the PHY takes
    // (assumed, real parts need longer)
    parameter longint READY_PS = 10_000_000,
    // a period measured between rising edges can be short by the rounding of
    // the clock models to picoseconds
    parameter longint ROUNDING_PS = 10
) (
    input  logic mdc,
    inout  wire  mdio,
    input  logic reset_n,
    input  logic station_drives
);

    import "DPI-C" function void tb_phy_fault(input string check, input string message);
    import "DPI-C" function void tb_phy_frame(input int write, input int phy, input int register_number,
                                              input int data, input int answered);

    // registers 0 to 31; 1, 2 and 3 are read only
    logic [15:0] registers [32];
    bit link_up = 1'b1;

    // limits, which the harness can tighten to see each check fail
    longint period_limit = MDC_PERIOD_PS;
    longint setup_limit = SETUP_PS;
    longint hold_limit = HOLD_PS;
    int preamble_limit = 32;
    bit answer_early = 1'b0;

    // frame in progress
    int ones;
    int bit_index;
    bit in_frame;
    bit writing;
    bit answering;
    logic [4:0] phy;
    logic [4:0] register_number;
    logic [15:0] data;
    logic [15:0] answer;
    logic drive;
    logic level;

    // pin history
    longint last_rise;
    longint last_fall;
    longint last_change;
    longint ready_at;
    int resets;
    int faults;

    assign mdio = drive ? level : 1'bz;

    function automatic logic [15:0] reset_value(input int number);
        case (number)
            0: return 16'h1140;
            1: return link_up ? 16'h796D : 16'h7949;
            2: return 16'h7A11;
            3: return 16'h0001;
            default: return 16'(16'h1100 + number);
        endcase
    endfunction

    function automatic void restore();
        for (int number = 0; number < 32; number++)
            registers[number] = reset_value(number);
    endfunction

    initial begin
        restore();
        drive = 1'b0;
        level = 1'b1;
        last_rise = -1_000_000_000;
        last_fall = -1_000_000_000;
        last_change = -1_000_000_000;
        ready_at = 0;
        resets = 0;
        faults = 0;
    end

    function automatic void fault(input string check, input string message);
        faults++;
        if (faults <= 10)
            tb_phy_fault(check, message);
    endfunction

    // harness access
    export "DPI-C" function tb_phy_register;
    export "DPI-C" function tb_phy_set_link;
    export "DPI-C" function tb_phy_resets;
    export "DPI-C" function tb_phy_spoil;

    function int tb_phy_register(input int number);
        return number == 1 ? int'(reset_value(1)) : int'(registers[number]);
    endfunction

    function void tb_phy_set_link(input int up);
        link_up = up != 0;
    endfunction

    function int tb_phy_resets();
        return resets;
    endfunction

    function void tb_phy_spoil(input string check);
        if (check == "mdc")
            period_limit = MDC_PERIOD_PS + 30_000;
        else if (check == "setup")
            setup_limit = 250_000;
        else if (check == "hold")
            hold_limit = 250_000;
        else if (check == "frame")
            preamble_limit = 33;
        else if (check == "bus")
            answer_early = 1'b1;
    endfunction

    // reset: registers back to their values, MDIO released, frames ignored
    always @(negedge reset_n) begin
        resets++;
        restore();
        in_frame = 1'b0;
        ones = 0;
        drive <= 1'b0;
    end

    always @(posedge reset_n)
        ready_at = $time + READY_PS;

    // Both sides driving MDIO at once is a fault whatever the levels. It is
    // looked for at every edge of MDC and every change of MDIO.
    function automatic void check_bus();
        if (station_drives && drive)
            fault("bus", $sformatf("the station and the PHY drive MDIO together at %0t ps", $time));
    endfunction

    // station timing around the rising edge
    always @(mdio) begin
        check_bus();
        if (station_drives && $time - last_rise < hold_limit)
            fault("hold", $sformatf("MDIO changed %0d ps after MDC rose at %0t ps, hold is %0d ps",
                                    $time - last_rise, $time, hold_limit));
        last_change = $time;
    end

    always @(negedge mdc) begin
        check_bus();
        if ((in_frame || ones > 0) && $time - last_rise < MDC_PULSE_PS - ROUNDING_PS)
            fault("mdc", $sformatf("MDC high for %0d ps at %0t ps", $time - last_rise, $time));
        last_fall = $time;
    end

    always @(posedge mdc) begin
        logic sample;

        sample = mdio === 1'b0 ? 1'b0 : 1'b1;
        check_bus();
        if ((in_frame || ones > 0) && $time - last_rise < period_limit - ROUNDING_PS)
            fault("mdc", $sformatf("MDC period of %0d ps at %0t ps", $time - last_rise, $time));
        if ((in_frame || ones > 0) && $time - last_fall < MDC_PULSE_PS - ROUNDING_PS)
            fault("mdc", $sformatf("MDC low for %0d ps at %0t ps", $time - last_fall, $time));
        if (station_drives && $time - last_change < setup_limit)
            fault("setup", $sformatf("MDIO changed %0d ps before MDC rose at %0t ps, setup is %0d ps",
                                     $time - last_change, $time, setup_limit));
        last_rise = $time;
        if (reset_n && $time >= ready_at)
            take_bit(sample);
    end

    // Bits after the preamble are numbered from the start pattern: 0 and 1
    // start, 2 and 3 operation, 4 to 8 PHY address, 9 to 13 register, 14 and
    // 15 turnaround, 16 to 31 data.
    task automatic take_bit(input logic value);
        if (!in_frame) begin
            if (value) begin
                ones++;
            end else begin
                if (ones < preamble_limit)
                    fault("frame", $sformatf("start pattern after %0d preamble bits at %0t ps", ones, $time));
                in_frame = 1'b1;
                bit_index = 0;
                answering = 1'b0;
            end
            return;
        end

        bit_index++;
        case (bit_index)
            1: if (!value) fault("frame", $sformatf("start pattern 00 at %0t ps", $time));
            2: writing = !value;
            3: begin
                if (writing == !value)
                    fault("frame", $sformatf("operation %0d%0d at %0t ps", !writing, value, $time));
            end
            4, 5, 6, 7, 8: phy = {phy[3:0], value};
            9, 10, 11, 12, 13: begin
                register_number = {register_number[3:0], value};
                if (bit_index == 13 && !writing && phy == ADDRESS) begin
                    answering = 1'b1;
                    answer = register_number == 5'd1 ? reset_value(1) : registers[register_number];
                    if (answer_early)
                        drive <= #1 1'b1;
                end
            end
            14: begin
                if (writing && !value)
                    fault("frame", $sformatf("write turnaround 0%0d at %0t ps", value, $time));
                if (answering)
                    drive_after(1'b0);
            end
            15: begin
                if (writing && value)
                    fault("frame", $sformatf("write turnaround 1%0d at %0t ps", value, $time));
                if (answering)
                    drive_after(answer[15]);
            end
            default: begin
                data = {data[14:0], value};
                if (answering && bit_index < 31)
                    drive_after(answer[30 - bit_index]);
                if (bit_index == 31) begin
                    if (answering)
                        release_after();
                    // BMCR bit 15 resets the PHY's registers and clears itself.
                    if (writing && phy == ADDRESS && register_number == 5'd0) begin
                        if (data[15])
                            restore();
                        else
                            registers[0] = data;
                    end else if (writing && phy == ADDRESS && register_number > 5'd3) begin
                        registers[register_number] = data;
                    end
                    tb_phy_frame(int'(writing), int'(phy), int'(register_number),
                                 writing ? int'(data) : (answering ? int'(answer) : 32'hFFFF), int'(answering));
                    in_frame = 1'b0;
                    ones = 0;
                end
            end
        endcase
    endtask

    // A read bit is driven the PHY's output delay after the rising edge.
    task automatic drive_after(input logic value);
        drive <= #(OUTPUT_DELAY_PS) 1'b1;
        level <= #(OUTPUT_DELAY_PS) value;
    endtask

    task automatic release_after();
        drive <= #(OUTPUT_DELAY_PS) 1'b0;
        level <= #(OUTPUT_DELAY_PS) 1'b1;
    endtask

endmodule

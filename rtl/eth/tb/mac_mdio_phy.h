// PHY model at the MDC and MDIO pins, clause 22 frames

#pragma once

#include <cstdint>
#include <string>
#include <vector>

struct MdioFrame {
    bool write;
    int phy;
    int register_number;
    uint16_t data;
    bool turnaround_ok;
};

// Call step() once per clock edge of the logic that drives MDC, with the
// pin levels after that edge. bus() is the level the MAC should see on MDIO:
// its own driver, the PHY's, or the pull-up.
class MdioPhy {
  public:
    explicit MdioPhy(int address) : address_(address) { reset_registers(); }

    void reset_registers() {
        for (int i = 0; i < 32; i++) registers_[i] = uint16_t(0x1000 + i);
        registers_[2] = 0x0022;
        registers_[3] = 0x1622;
    }

    uint16_t read_register(int number) const { return registers_[number & 31]; }
    void set_register(int number, uint16_t value) { registers_[number & 31] = value; }

    bool bus(bool mac_out, bool mac_oe) const {
        if (mac_oe) return mac_out;
        if (driving_) return drive_level_;
        return true;
    }

    void step(bool mdc, bool mac_out, bool mac_oe, bool in_reset, uint64_t cycle) {
        if (mac_oe && driving_) errors.push_back("MAC and PHY drive MDIO together at cycle " + std::to_string(cycle));

        // the MAC may change MDIO only while MDC is low, and never next to a rising edge
        bool level = bus(mac_out, mac_oe);
        if (mac_oe && level != last_level_ && mdc)
            errors.push_back("MDIO changed while MDC was high at cycle " + std::to_string(cycle));
        if (mac_oe && level != last_level_) last_change_ = cycle;
        last_level_ = level;

        if (in_reset) {
            reset_registers();
            state_ = IDLE;
            ones_ = 0;
            driving_ = false;
            last_mdc_ = mdc;
            return;
        }

        // MDC periods within a frame
        if (mdc && !last_mdc_) {
            if (last_rise_ != 0) periods.push_back(cycle - last_rise_);
            if (last_change_ + 1 >= cycle && mac_oe)
                errors.push_back("MDIO changed within one cycle of a rising MDC edge at cycle " + std::to_string(cycle));
            last_rise_ = cycle;
            rising(level);
            if (frame_ended_) last_rise_ = 0;
            frame_ended_ = false;
        }
        last_mdc_ = mdc;
    }

    std::vector<MdioFrame> frames;
    std::vector<std::string> errors;
    std::vector<uint64_t> periods;

  private:
    enum State { IDLE, START, OPCODE, ADDRESS, TURNAROUND, DATA };

    void rising(bool bit) {
        switch (state_) {
            case IDLE:
                // 32 ones of preamble, then the 0 of the start pattern
                if (bit) {
                    ones_++;
                } else {
                    if (ones_ >= 32) state_ = START;
                    ones_ = 0;
                }
                break;
            case START:
                state_ = bit ? OPCODE : IDLE;
                count_ = 0;
                shift_ = 0;
                break;
            case OPCODE:
                shift_ = (shift_ << 1) | bit;
                if (++count_ == 2) {
                    if (shift_ != 1 && shift_ != 2) {
                        state_ = IDLE;
                        break;
                    }
                    frame_ = MdioFrame{shift_ == 1, 0, 0, 0, true};
                    state_ = ADDRESS;
                    count_ = 0;
                    shift_ = 0;
                }
                break;
            case ADDRESS:
                shift_ = (shift_ << 1) | bit;
                if (++count_ == 10) {
                    frame_.phy = int(shift_ >> 5);
                    frame_.register_number = int(shift_ & 31);
                    state_ = TURNAROUND;
                    count_ = 0;
                }
                break;
            case TURNAROUND:
                if (frame_.write) frame_.turnaround_ok = frame_.turnaround_ok && bit == (count_ == 0);
                // a read turns the bus round: released for the first bit, 0 for the second
                if (!frame_.write && frame_.phy == address_ && count_ == 0) {
                    driving_ = true;
                    drive_level_ = false;
                }
                if (++count_ == 2) {
                    state_ = DATA;
                    count_ = 0;
                    shift_ = 0;
                    value_ = registers_[frame_.register_number];
                    if (driving_) drive_level_ = (value_ >> 15) & 1;
                }
                break;
            case DATA:
                shift_ = (shift_ << 1) | bit;
                count_++;
                if (driving_ && count_ < 16) drive_level_ = (value_ >> (15 - count_)) & 1;
                if (count_ == 16) {
                    frame_.data = uint16_t(shift_);
                    if (frame_.write && frame_.phy == address_) registers_[frame_.register_number] = frame_.data;
                    if (!frame_.write) frame_.data = frame_.phy == address_ ? value_ : 0xffff;
                    frames.push_back(frame_);
                    frame_ended_ = true;
                    driving_ = false;
                    state_ = IDLE;
                    ones_ = 0;
                }
                break;
        }
    }

    int address_;
    uint16_t registers_[32];
    State state_ = IDLE;
    int ones_ = 0;
    int count_ = 0;
    uint32_t shift_ = 0;
    uint16_t value_ = 0;
    MdioFrame frame_{};
    bool frame_ended_ = false;
    bool driving_ = false;
    bool drive_level_ = true;
    bool last_mdc_ = false;
    bool last_level_ = true;
    uint64_t last_change_ = 0;
    uint64_t last_rise_ = 0;
};

// Encoder and trip line checkers

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "bench.h"

namespace tb {

constexpr uint32_t kEncoderLines = 0x580100;
constexpr uint32_t kEncoderScale = 0x580104;
constexpr uint32_t kEncoderRate = 0x580108;
constexpr uint32_t kTripClear = 0x380014;
constexpr uint32_t kTripStatus = 0x380018;

// rate of the encoder chapter in 2^-32 quarter lines per gate cycle
int32_t encoder_rate(int32_t speed, uint32_t scale, uint32_t lines);

// Follows the encoder lines at every gate cycle. Each step's word (lines and
// rate from the model's speed) reaches the gate domain a fixed number of
// cycles after the step start, which the checker finds by keeping every
// delay that the pins have not contradicted.
class EncoderChecker : public Agent {
public:
    explicit EncoderChecker(uint32_t lines_error = 0) : lines_error_(lines_error) {}

    std::string name() const override { return "encoder"; }
    void observe(Bench &bench, const Edges &edges, const Sample &before) override;
    void finish(Bench &bench) override;

    // rate of a step, for the ENC_RATE reads; false while not yet known
    bool rate_of_step(uint64_t step, int32_t &rate) const;

    uint64_t quarter_moves() const { return moves_; }
    uint64_t index_pulses() const { return index_pulses_; }
    uint64_t words() const { return words_; }
    size_t candidates() const;
    std::string delay_text() const;

private:
    struct Word {
        uint32_t lines = 0;
        int32_t rate = 0;
    };

    struct Lines {
        uint32_t lines = 0;
        int32_t rate = 0;
        uint32_t last = 0;
        bool restart = true;
        bool resize = false;
        bool fold = false;
        uint32_t fraction = 0;
        bool up = false;
        bool down = false;
        uint32_t position = 2;
        uint8_t pins = 0;

        void clock(bool reset, bool changed, const Word &word);
    };

    struct Candidate {
        int core_delay = 0;
        int gate_delay = 0;
        uint64_t first_step = 0;
        Lines state;
        std::deque<std::pair<uint64_t, Word>> switches;
        bool alive = true;
    };

    struct StepStart {
        uint64_t index = 0;
        uint64_t start_cycle = 0;
        bool speed_known = false;
        int32_t speed = 0;
    };

    struct Pins {
        uint8_t lines = 0;
        bool reset = false;
    };

    void on_gate_rise(Bench &bench, bool reset);
    void on_core_rise(Bench &bench);
    void take_writes(Bench &bench);
    void release_words(Bench &bench, uint64_t core_cycle);
    void advance(Bench &bench, uint64_t until);
    void restart_after_reset(Bench &bench);
    uint64_t gate_at(uint64_t core_cycle) const;

    uint32_t lines_error_;
    static constexpr int kFirstCoreDelay = 30;
    static constexpr int kLastCoreDelay = 130;
    static constexpr int kGateDelays = 5;
    static constexpr size_t kRing = 4096;

    std::vector<Candidate> candidates_;
    std::string last_death_;
    std::vector<uint64_t> gate_at_core_ = std::vector<uint64_t>(kRing, 0);
    uint64_t gate_cycle_ = 0;
    uint64_t core_cycle_ = 0;
    std::deque<Pins> pins_;
    uint64_t pins_first_ = 1;
    uint64_t next_edge_ = 1;
    std::deque<StepStart> steps_;
    std::map<uint64_t, int32_t> rates_;

    // register writes as (update edge, address, value)
    std::deque<std::array<uint64_t, 3>> writes_;
    uint64_t transfers_seen_ = 0;
    uint32_t lines_ = 0;
    uint32_t scale_ = 0;

    bool reset_last_ = false;
    bool reset_level_ = false;
    uint64_t release_core_cycle_ = 0;
    bool awaiting_release_ = false;
    uint8_t pins_last_ = 0;
    uint64_t moves_ = 0;
    uint64_t index_pulses_ = 0;
    uint64_t words_ = 0;
};

// Checks every trip line against its cause: trip_out[0] against the
// shoot-through patterns of the pin samples and TRIP_CONTROL, the other
// lines against TRIP_CONTROL. A register write may take effect anywhere in
// its settling time.
class TripChecker : public Agent {
public:
    TripChecker(int delay, double settle_ns) : delay_(delay), settle_ps_(static_cast<uint64_t>(settle_ns * 1000)) {}

    std::string name() const override { return "trip lines"; }
    void observe(Bench &bench, const Edges &edges, const Sample &before) override;
    void finish(Bench &bench) override;

    struct Trip {
        uint64_t sample_cycle = 0;
        uint64_t rise_cycle = 0;
        uint64_t sample_ps = 0;
        uint32_t groups = 0;
    };
    const std::vector<Trip> &trips() const { return trips_; }
    bool latched() const { return latched_; }
    uint32_t first_groups() const { return first_groups_; }
    uint64_t shoot_samples() const { return shoot_samples_; }
    double longest_settle_ns() const { return longest_settle_ps_ / 1000.0; }

private:
    struct Change {
        uint64_t start_ps = 0;
        uint64_t end_ps = 0;
        uint32_t control = 0;
        bool clear = false;
        bool seen = false;
    };

    void refresh_tables(Bench &bench);
    uint32_t shoot_groups(uint32_t pins) const;
    uint8_t expected(uint32_t control, bool latched) const;

    int delay_;
    uint64_t settle_ps_;
    uint64_t gate_cycle_ = 0;
    uint64_t transfers_seen_ = 0;
    bool tables_known_ = false;
    std::array<uint32_t, hil::kGroups> group_{};
    std::array<uint32_t, hil::kGroups> mask_{};
    std::array<uint32_t, hil::kGroups> force_pattern_{};
    uint32_t gate_force_enable_ = 0;
    uint32_t gate_force_value_ = 0;
    uint32_t group_force_enable_ = 0;

    uint32_t control_ = 0;
    bool latched_ = false;
    uint64_t latch_cycle_ = 0;
    uint32_t first_groups_ = 0;
    std::deque<Change> changes_;
    bool in_reset_ = false;
    uint64_t release_ps_ = 0;
    uint8_t pins_last_ = 0;
    uint64_t shoot_samples_ = 0;
    uint64_t checked_cycles_ = 0;
    uint64_t longest_settle_ps_ = 0;
    std::vector<Trip> trips_;
};

}  // namespace tb

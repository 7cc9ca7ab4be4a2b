// Encoder and trip line checkers

#include "line_checks.h"

#include <cinttypes>
#include <cstdio>

#include "Vtb_top.h"
#include "tests.h"

namespace tb {

namespace {

// 2^52 / (pi * 150e6), rounded
constexpr unsigned __int128 kRateConstant = 9556935;

uint8_t line_bits(bool a, bool b, bool z) {
    return static_cast<uint8_t>(a | b << 1 | z << 2);
}

std::string line_text(uint8_t lines) {
    return format("A%d B%d Z%d", lines & 1, lines >> 1 & 1, lines >> 2 & 1);
}

}  // namespace

int32_t encoder_rate(int32_t speed, uint32_t scale, uint32_t lines) {
    unsigned __int128 gain = static_cast<unsigned __int128>(scale) * lines * kRateConstant >> 24;
    uint64_t magnitude = static_cast<uint64_t>(speed < 0 ? -static_cast<int64_t>(speed) : speed);
    unsigned __int128 rate = gain * magnitude >> 28;
    if (rate > 0x7FFFFFFF)
        rate = 0x7FFFFFFF;
    return speed < 0 ? -static_cast<int32_t>(rate) : static_cast<int32_t>(rate);
}

// encoder

// One gate clock edge of the line generator. The registers change together,
// so every right-hand side reads the values from before the edge.
void EncoderChecker::Lines::clock(bool reset, bool changed, const Word &word) {
    const Lines old = *this;

    if (reset) {
        lines = 0;
        rate = 0;
        last = 0;
        restart = true;
        resize = false;
    } else if (changed) {
        lines = word.lines;
        rate = word.rate;
        last = ((word.lines - 1) << 2 | 3) & 0x3FFFF;
        restart = word.lines == 0;
        resize = word.lines != old.lines;
    } else {
        restart = old.lines == 0;
        resize = false;
    }

    fold = old.resize && old.position > old.last;

    int64_t sum = static_cast<int64_t>(old.fraction) + old.rate;
    if (old.restart) {
        fraction = 0;
        up = false;
        down = false;
    } else {
        fraction = static_cast<uint32_t>(sum);
        up = sum >= (int64_t{1} << 32);
        down = sum < 0;
    }

    if (old.restart)
        position = 2;
    else if (old.fold)
        position = old.position & 3;
    else if (old.up)
        position = old.position == old.last ? 0 : (old.position + 1) & 0x3FFFF;
    else if (old.down)
        position = old.position == 0 ? old.last : old.position - 1;

    if (old.restart) {
        pins = 0;
    } else {
        uint32_t quarter = old.position & 3;
        pins = line_bits(quarter == 0 || quarter == 3, quarter == 0 || quarter == 1, old.position == 0);
    }
}

size_t EncoderChecker::candidates() const {
    size_t alive = 0;
    for (auto &candidate : candidates_)
        alive += candidate.alive;
    return alive;
}

std::string EncoderChecker::delay_text() const {
    std::string text;
    int shown = 0;
    for (auto &candidate : candidates_) {
        if (!candidate.alive)
            continue;
        if (shown++ < 4)
            text += format("%s%d core + %d gate cycles", text.empty() ? "" : ", ", candidate.core_delay,
                           candidate.gate_delay);
    }
    if (shown > 4)
        text += format(" and %d more", shown - 4);
    return text.empty() ? "none" : text;
}

bool EncoderChecker::rate_of_step(uint64_t step, int32_t &rate) const {
    auto found = rates_.find(step);
    if (found == rates_.end())
        return false;
    rate = found->second;
    return true;
}

uint64_t EncoderChecker::gate_at(uint64_t core_cycle) const {
    return gate_at_core_[core_cycle % kRing];
}

// The gate reset is asserted at any time and released on the gate clock, so
// each edge takes the level from the evaluation before it.
void EncoderChecker::observe(Bench &bench, const Edges &edges, const Sample &) {
    bool reset_before = reset_level_;
    reset_level_ = bench.top().probe_rst_gate || bench.top().probe_gate_in_reset;
    if (edges.rise[kGate])
        on_gate_rise(bench, reset_before);
    if (edges.rise[kCore])
        on_core_rise(bench);
}

void EncoderChecker::on_gate_rise(Bench &bench, bool reset) {
    Vtb_top &top = bench.top();
    gate_cycle_++;
    Pins sample;
    sample.lines = line_bits(top.enc_a, top.enc_b, top.enc_z);
    sample.reset = reset;
    pins_.push_back(sample);

    // count what the pins did, for the report
    uint8_t changed = sample.lines ^ pins_last_;
    if (changed & 3)
        moves_++;
    if (sample.lines & ~pins_last_ & 4)
        index_pulses_++;
    pins_last_ = sample.lines;

    // A gate reset restarts the lines, and the first word after it is the
    // first one that the core side sends after its side of the crossing opens.
    if (sample.reset && !reset_last_) {
        printf("  encoder: gate reset at %.3f us\n", bench.now() / 1e6);
        awaiting_release_ = true;
    }
    reset_last_ = sample.reset;
}

void EncoderChecker::on_core_rise(Bench &bench) {
    Vtb_top &top = bench.top();
    core_cycle_ = bench.core_cycle();
    gate_at_core_[core_cycle_ % kRing] = gate_cycle_;

    if (candidates_.empty()) {
        for (int core = kFirstCoreDelay; core <= kLastCoreDelay; core++)
            for (int gate = 0; gate < kGateDelays; gate++) {
                Candidate candidate;
                candidate.core_delay = core;
                candidate.gate_delay = gate;
                candidates_.push_back(candidate);
            }
        pins_first_ = gate_cycle_ + 1;
        next_edge_ = pins_first_;
        pins_.clear();
    }

    if (awaiting_release_ && !reset_last_) {
        awaiting_release_ = false;
        restart_after_reset(bench);
    }

    take_writes(bench);

    if (top.probe_step_start && !bench.steps().empty()) {
        StepStart start;
        start.index = bench.steps().back()->index;
        start.start_cycle = core_cycle_;
        if (bench.steps().size() >= 2) {
            const Step &previous = *bench.steps()[bench.steps().size() - 2];
            if (previous.compared) {
                start.speed_known = true;
                start.speed = previous.result.machine[2];
            }
        }
        steps_.push_back(start);
    }

    // A word is released once every delay of the candidates has passed and
    // every write that its step could latch has been answered.
    release_words(bench, core_cycle_);
    if (core_cycle_ > kLastCoreDelay + 8) {
        uint64_t safe = gate_at(core_cycle_ - kLastCoreDelay - 8 + kFirstCoreDelay);
        advance(bench, safe);
    }
}

// Writes to ENC_LINES and ENC_SPEED_SCALE change the register one core edge
// after the bus accepts them.
void EncoderChecker::take_writes(Bench &bench) {
    uint64_t count = bench.transfer_count();
    const auto &log = bench.transfers();
    for (uint64_t index = transfers_seen_; index < count; index++) {
        uint64_t back = count - index;
        if (back > log.size())
            continue;
        const Transfer &transfer = log[log.size() - back];
        if (!transfer.write || transfer.status != hil::kOk)
            continue;
        if (transfer.address == kEncoderLines || transfer.address == kEncoderScale)
            writes_.push_back({transfer.accept_cycle + 1, transfer.address,
                               transfer.address == kEncoderLines ? (transfer.data & 0xFFFF) : transfer.data});
    }
    transfers_seen_ = count;
}

void EncoderChecker::release_words(Bench &bench, uint64_t core_cycle) {
    while (!steps_.empty() && steps_.front().start_cycle + kLastCoreDelay + 6 <= core_cycle) {
        StepStart start = steps_.front();
        steps_.pop_front();

        // The step latches the registers at the edge after its start.
        while (!writes_.empty() && writes_.front()[0] <= start.start_cycle) {
            if (writes_.front()[1] == kEncoderLines)
                lines_ = static_cast<uint32_t>(writes_.front()[2]);
            else
                scale_ = static_cast<uint32_t>(writes_.front()[2]);
            writes_.pop_front();
        }

        Word word;
        word.lines = lines_;
        if (lines_ != 0 && !start.speed_known)
            fail("setup", format("the encoder is on at step %" PRIu64 " but the model does not run that step",
                                 start.index));
        word.rate = start.speed_known ? encoder_rate(start.speed, scale_, lines_ + lines_error_) : 0;
        rates_[start.index] = word.rate;
        while (rates_.size() > 4096)
            rates_.erase(rates_.begin());
        words_++;

        for (auto &candidate : candidates_) {
            if (!candidate.alive || start.index < candidate.first_step)
                continue;
            uint64_t edge = gate_at(start.start_cycle + static_cast<uint64_t>(candidate.core_delay)) +
                            static_cast<uint64_t>(candidate.gate_delay);
            candidate.switches.push_back({edge, word});
        }
    }
    (void)bench;
}

// Every candidate runs the line generator over the pin samples up to a gate
// edge that no word still to come can precede.
void EncoderChecker::advance(Bench &bench, uint64_t until) {
    if (until >= pins_first_ + pins_.size())
        until = pins_first_ + pins_.size() - 1;
    if (until < next_edge_)
        return;

    for (auto &candidate : candidates_) {
        if (!candidate.alive)
            continue;
        for (uint64_t edge = next_edge_; edge <= until; edge++) {
            const Pins &pins = pins_[edge - pins_first_];
            bool reset = pins.reset;
            bool changed = false;
            Word word;
            while (!candidate.switches.empty() && candidate.switches.front().first < edge)
                candidate.switches.pop_front();
            if (!candidate.switches.empty() && candidate.switches.front().first == edge) {
                changed = true;
                word = candidate.switches.front().second;
                candidate.switches.pop_front();
            }
            candidate.state.clock(reset, changed, word);
            if (candidate.state.pins != pins.lines) {
                candidate.alive = false;
                last_death_ = format("with a delay of %d core and %d gate cycles, gate cycle %" PRIu64
                                     " shows %s, expected %s at position %u, %u lines, rate %d",
                                     candidate.core_delay, candidate.gate_delay, edge, line_text(pins.lines).c_str(),
                                     line_text(candidate.state.pins).c_str(), candidate.state.position,
                                     candidate.state.lines, candidate.state.rate);
                break;
            }
        }
    }
    next_edge_ = until + 1;
    while (pins_first_ < next_edge_ - 1 && !pins_.empty()) {
        pins_.pop_front();
        pins_first_++;
    }
    if (candidates() == 0)
        fail("encoder", format("at %.3f us no delay of the step's word explains the encoder lines. Last: %s",
                               bench.now() / 1e6, last_death_.c_str()));
}

// After a gate reset the delay is known, but not which step sends the first
// word: each surviving delay is tried with the last step that started before
// the release and the four after it.
void EncoderChecker::restart_after_reset(Bench &bench) {
    advance(bench, pins_first_ + pins_.size() - 1);
    uint64_t next_step = bench.steps().empty() ? 0 : bench.steps().back()->index + 1;
    std::vector<Candidate> restarted;
    for (auto &candidate : candidates_) {
        if (!candidate.alive)
            continue;
        for (uint64_t first = 0; first < 5; first++) {
            Candidate copy = candidate;
            copy.first_step = next_step + first - 1;
            copy.switches.clear();
            restarted.push_back(copy);
        }
    }
    candidates_ = restarted;
}

void EncoderChecker::finish(Bench &bench) {
    advance(bench, pins_first_ + pins_.size() - 1);
    printf("  encoder: %" PRIu64 " words, %" PRIu64 " quarter-line moves and %" PRIu64
           " index pulses at the pins, word delay %s\n",
           words_, moves_, index_pulses_, delay_text().c_str());
}

// trip lines

void TripChecker::refresh_tables(Bench &bench) {
    hil::Model &model = bench.model();
    if (model.commit_pending())
        fail("setup", "the trip checker cannot follow the group tables while a commit is pending");
    uint32_t base = 0x300000 | (model.active_bank() ? 0x10000u : 0u);
    for (uint32_t group = 0; group < hil::kGroups; group++) {
        model.read(base + group * 4, group_[group]);
        model.read(base + 0x100 + group * 4, mask_[group]);
        model.read(0x380040 + group * 4, force_pattern_[group]);
    }
    model.read(0x380000, gate_force_enable_);
    model.read(0x380004, gate_force_value_);
    model.read(0x380008, group_force_enable_);
    tables_known_ = true;
}

uint32_t TripChecker::shoot_groups(uint32_t pins) const {
    pins = (pins & ~gate_force_enable_) | (gate_force_value_ & gate_force_enable_);
    uint32_t groups = 0;
    for (int group = 0; group < hil::kGroups; group++) {
        uint32_t pattern = 0;
        if (group_force_enable_ >> group & 1) {
            pattern = force_pattern_[group] & 0xF;
        } else {
            for (int slot = 0; slot < 4; slot++) {
                uint32_t entry = group_[group] >> (8 * slot) & 0xFF;
                if ((entry & 0x80) && (pins >> (entry & 0x1F) & 1))
                    pattern |= 1u << slot;
            }
        }
        if (mask_[group] >> pattern & 1)
            groups |= 1u << group;
    }
    return groups;
}

// trip_out[0] is high while tripped with TRIP_CONTROL[0] set, otherwise it
// follows TRIP_CONTROL[4]; trip_out[4:1] follow TRIP_CONTROL[8:5].
uint8_t TripChecker::expected(uint32_t control, bool tripped) const {
    uint8_t lines = static_cast<uint8_t>(control >> 4 & 0x1F);
    if (tripped && (control & 1))
        lines |= 1;
    return lines;
}

void TripChecker::observe(Bench &bench, const Edges &edges, const Sample &) {
    Vtb_top &top = bench.top();
    if (edges.rise[kCore] && top.probe_step_start)
        refresh_tables(bench);

    // take the TRIP_CONTROL and TRIP_CLEAR writes answered OK
    uint64_t count = bench.transfer_count();
    const auto &log = bench.transfers();
    for (uint64_t index = transfers_seen_; index < count; index++) {
        uint64_t back = count - index;
        if (back > log.size())
            continue;
        const Transfer &transfer = log[log.size() - back];
        if (!transfer.write || transfer.status != hil::kOk)
            continue;
        Change change;
        change.start_ps = transfer.accept_ps;
        change.end_ps = transfer.accept_ps + settle_ps_;
        if (transfer.address == kTripControl) {
            change.control = transfer.data & 0x1F1;
            changes_.push_back(change);
        } else if (transfer.address == kTripClear && (transfer.data & 1)) {
            change.clear = true;
            changes_.push_back(change);
        }
    }
    transfers_seen_ = count;

    if (!edges.rise[kGate] || !tables_known_)
        return;
    gate_cycle_ = bench.gate_ticks();
    uint64_t now = bench.now();

    // The sample that the I/O register took at this edge.
    uint32_t groups = shoot_groups(top.gate_in);
    if (groups) {
        shoot_samples_++;
        for (auto &change : changes_)
            if (change.clear)
                fail("setup", "a shoot-through pattern met a TRIP_CLEAR that had not settled");
        if (!latched_ && !in_reset_) {
            latched_ = true;
            latch_cycle_ = gate_cycle_;
            first_groups_ = groups;
            trips_.push_back(Trip{gate_cycle_, 0, now, groups});
        }
    }

    // A gate reset clears the latch and the settings, and the core sends the
    // settings again after the release.
    bool reset = top.probe_rst_gate || top.probe_gate_in_reset;
    if (reset) {
        in_reset_ = true;
        latched_ = false;
    } else if (in_reset_) {
        in_reset_ = false;
        release_ps_ = now;
    }

    // settled changes
    while (!changes_.empty() && changes_.front().end_ps <= now) {
        if (changes_.front().clear)
            latched_ = false;
        else
            control_ = changes_.front().control;
        changes_.pop_front();
    }

    // Every line must show the value of the settled state, or of the state
    // after some of the changes still settling.
    bool visible = latched_ && gate_cycle_ >= latch_cycle_ + static_cast<uint64_t>(delay_);
    uint8_t lines = static_cast<uint8_t>(top.trip_out & 0x1F);
    uint32_t control = control_;
    bool tripped = visible;
    bool allowed = lines == expected(control, tripped);
    for (auto &change : changes_) {
        if (change.start_ps > now)
            break;
        if (change.clear)
            tripped = false;
        else
            control = change.control;
        if (lines == expected(control, tripped)) {
            allowed = true;
            if (!change.seen && lines != expected(control_, visible)) {
                change.seen = true;
                longest_settle_ps_ = std::max(longest_settle_ps_, now - change.start_ps);
            }
        }
    }
    if (in_reset_ || now < release_ps_ + settle_ps_)
        allowed = allowed || lines == 0;
    if (!allowed)
        fail("trip", format("at %.3f us (gate cycle %" PRIu64 ") trip_out is 0x%02x, expected 0x%02x from TRIP_CONTROL "
                            "0x%03x%s",
                            now / 1e6, gate_cycle_, lines, expected(control_, visible), control_,
                            latched_ ? format(" and a shoot-through sampled %" PRIu64 " gate cycles earlier",
                                              gate_cycle_ - latch_cycle_).c_str()
                                     : " and no shoot-through latched"));
    if ((lines & 1) && !(pins_last_ & 1) && !trips_.empty() && trips_.back().rise_cycle == 0 && visible)
        trips_.back().rise_cycle = gate_cycle_;
    pins_last_ = lines;
    checked_cycles_++;
}

void TripChecker::finish(Bench &) {
    printf("  trip lines: %" PRIu64 " gate cycles checked, %" PRIu64 " shoot-through samples, %zu trips, longest "
           "settling of a write %.1f ns\n",
           checked_cycles_, shoot_samples_, trips_.size(), longest_settle_ps_ / 1000.0);
}

}  // namespace tb

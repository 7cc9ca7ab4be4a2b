// Reference step of one solver partition

#include "solver_reference.h"

#include <algorithm>
#include <cstdlib>

namespace solver_tb {

int64_t round_shift(int64_t value, int shift) {
    if (shift == 0)
        return value;
    return (value + (int64_t{1} << (shift - 1))) >> shift;
}

int64_t saturate(int64_t value, int width) {
    const int64_t high = (int64_t{1} << (width - 1)) - 1;
    const int64_t low = -(int64_t{1} << (width - 1));
    return value > high ? high : value < low ? low : value;
}

int32_t broadcast(int32_t state) {
    const int64_t value = round_shift(state, 14);
    return static_cast<int32_t>(value > 131071 ? 131071 : value);
}

bool column_issued(uint64_t mask, int column, int nin) {
    if (column >= 16 + nin && column < 28)
        return false;
    return (mask >> column) & 1;
}

int column_ready(int column) {
    if (column < 16)
        return 2;
    if (column < 28)
        return (column - 16) / 2 + 4;
    return column - 28 + 13;
}

int last_issue(uint64_t mask, int nin) {
    int previous = 1;
    int last = 0;
    for (int c = 0; c < 44; c++) {
        if (!column_issued(mask, c, nin))
            continue;
        previous = std::max(previous + 1, column_ready(c));
        last = previous;
    }
    return last;
}

int first_decision(uint64_t mask, int nin) {
    return std::max(last_issue(mask, nin) + 8, 36);
}

const char *outcome_name(Outcome outcome) {
    switch (outcome) {
    case Outcome::converged: return "converged";
    case Outcome::issued: return "pass issued";
    case Outcome::not_issued: return "applied, pass too late";
    case Outcome::unresolved: return "unresolved";
    }
    return "?";
}

namespace {

struct Group {
    int fraction = 0;
    int stage = 0;
    int anchor = 0;
    int64_t remembered = 0;
};

int ticks(int positive, int negative, int fraction) {
    return positive + static_cast<int>(round_shift(static_cast<int64_t>(negative - positive) * fraction, 8));
}

bool is_unresolved(int cycle, int splits) {
    if (splits == 0)
        return cycle + 1 + 8 > kLastPassEnd;
    return cycle + 1 + splits + 22 > kLastPassEnd;
}

}  // namespace

StepResult reference_step(const Tables &tables, const StepInput &input, int nin, Partition &partition,
                          Fault fault) {
    StepResult result;

    if (input.clear) {
        partition.state.fill(0);
        partition.fraction.fill(0);
    }

    // column values at cycle 0
    std::array<int64_t, 44> value{};
    for (int s = 0; s < 16; s++)
        value[s] = broadcast(partition.state[s]);
    std::array<int32_t, 12> external{};
    for (int i = 0; i < 12; i++) {
        const int index = tables.input_index[i];
        switch (tables.input_kind[i]) {
        case 0: external[i] = input.host[i]; break;
        case 1: external[i] = index < 12 ? input.coupling[index] : 0; break;
        case 2: external[i] = index < 4 ? input.machine[index] : 0; break;
        default: external[i] = 0; break;
        }
        value[16 + i] = external[i];
    }

    // destination ticks of each slot, diode-decided ticks of each group
    std::array<int, 16> positive{}, negative{}, signal{};
    for (int j = 0; j < 16; j++) {
        const Slot &slot = tables.slot[j];
        for (int p = 0; p < 16; p++) {
            if (tables.positive[slot.group][p] == slot.destination)
                positive[j] += input.counts[slot.group][p];
            if (tables.negative[slot.group][p] == slot.destination)
                negative[j] += input.counts[slot.group][p];
        }
        positive[j] &= 0xff;
        negative[j] &= 0xff;
        if (slot.select < 16)
            signal[j] = static_cast<int32_t>(value[slot.select]);
        else if (slot.select < 16 + nin)
            signal[j] = external[slot.select - 16];
        else if (slot.select == 63)
            signal[j] = slot.constant;
        else
            signal[j] = 0;
    }
    std::array<bool, 16> diode{};
    for (int g = 0; g < 16; g++)
        for (int p = 0; p < 16; p++)
            if (tables.positive[g][p] != tables.negative[g][p] && input.counts[g][p] != 0)
                diode[g] = true;

    auto source = [&](int j, int fraction) {
        return round_shift(static_cast<int64_t>(ticks(positive[j], negative[j], fraction)) * signal[j], 9);
    };

    std::array<int64_t, 16> streamed{};
    for (int j = 0; j < 16; j++) {
        streamed[j] = source(j, partition.fraction[tables.slot[j].group]);
        value[28 + j] = streamed[j];
    }

    // full pass over the masked columns
    std::array<bool, 44> issued{};
    for (int c = 0; c < 44; c++)
        issued[c] = column_issued(tables.column_mask, c, nin);
    std::array<int64_t, 40> acc{};
    for (int r = 0; r < 40; r++)
        for (int c = 0; c < 44; c++)
            if (issued[c])
                acc[r] += static_cast<int64_t>(tables.coef[r][c]) * value[c];
    result.last_issue = last_issue(tables.column_mask, nin);
    result.first_decision = first_decision(tables.column_mask, nin);

    auto test_value = [&](int k) { return saturate(round_shift(acc[16 + k], 14 + tables.shift[16 + k]), 18); };

    // decisions and correction passes
    std::array<Group, 16> group{};
    for (int g = 0; g < 16; g++)
        group[g].fraction = partition.fraction[g];
    int cycle = result.first_decision;
    bool first = true;
    while (true) {
        std::array<int64_t, 12> snapshot{};
        for (int k = 0; k < 12; k++)
            snapshot[k] = test_value(k);

        // decide every group on a copy
        std::array<Group, 16> next = group;
        Decision decision;
        decision.cycle = cycle;
        for (int g = 0; g < 16; g++) {
            if (!tables.enable[g])
                continue;
            const int row = tables.test_row[g];
            const int64_t t = row < 12 ? snapshot[row] : 0;
            const int64_t h = row < 12 ? tables.hysteresis[row] : 0;
            const bool above = fault == Fault::hysteresis_edge ? t >= h : t > h;
            const bool below = t < -h;
            Group &state = next[g];
            if (!diode[g]) {
                if (first)
                    state.fraction = above ? 0 : below ? 256 : state.fraction;
                continue;
            }
            bool consistent;
            if (state.fraction == 0)
                consistent = !below;
            else if (state.fraction == 256)
                consistent = !above;
            else
                consistent = !above && !below;
            if (consistent) {
                state.stage = 0;
                continue;
            }
            decision.moved++;
            if (state.stage == 1 && ((t < 0) != (state.remembered < 0))) {
                const int64_t a = std::llabs(state.remembered);
                const int64_t b = std::llabs(t);
                const int64_t den = a + b;
                int64_t q = (a * 256 + den / 2) / den;
                if (fault == Fault::split_rounding)
                    q = (a * 256) / den;
                state.fraction =
                    static_cast<int>(state.anchor + round_shift(static_cast<int64_t>(state.fraction - state.anchor) * q, 8));
                state.stage = 2;
                decision.splits++;
            } else {
                state.anchor = state.fraction;
                state.remembered = t;
                state.fraction = t < 0 ? 256 : 0;
                state.stage = 1;
            }
        }
        first = false;
        result.last_decision = cycle;
        result.most_splits = std::max(result.most_splits, decision.splits);

        // drop the decision when its shortest pass could not end in time
        if (fault != Fault::unresolved_rule && is_unresolved(cycle, decision.splits)) {
            decision.outcome = Outcome::unresolved;
            result.decisions.push_back(decision);
            result.unresolved = true;
            result.nonconv = decision.moved > 0;
            break;
        }
        group = next;
        if (decision.splits > 0)
            result.splits++;

        // changed masked source columns
        std::array<int64_t, 16> change{};
        for (int j = 0; j < 16; j++) {
            if (!issued[28 + j] && fault != Fault::column_mask)
                continue;
            change[j] = source(j, group[tables.slot[j].group].fraction) - streamed[j];
            if (change[j] != 0)
                decision.changed++;
        }
        const int last = fault == Fault::pass_window ? kLastPassEnd - 1 : kLastPassEnd;
        decision.end = decision.splits ? cycle + decision.changed + decision.splits + 22 : cycle + decision.changed + 8;
        if (decision.changed == 0) {
            decision.outcome = Outcome::converged;
            result.decisions.push_back(decision);
            break;
        }
        if (decision.end > last) {
            decision.outcome = Outcome::not_issued;
            result.decisions.push_back(decision);
            result.nonconv = true;
            break;
        }

        // correction pass
        decision.outcome = Outcome::issued;
        result.decisions.push_back(decision);
        for (int j = 0; j < 16; j++) {
            if (change[j] == 0)
                continue;
            for (int r = 0; r < 40; r++)
                acc[r] += static_cast<int64_t>(tables.coef[r][28 + j]) * change[j];
            streamed[j] += change[j];
        }
        result.passes++;
        cycle = decision.end;
    }
    for (int g = 0; g < 16; g++)
        partition.fraction[g] = group[g].fraction;

    // write-back
    for (int s = 0; s < 16; s++) {
        const int64_t total = partition.state[s] + round_shift(acc[s], tables.shift[s]);
        const int64_t clamped = saturate(total, 32);
        if (clamped != total)
            result.saturated = true;
        partition.state[s] = static_cast<int32_t>(clamped);
    }
    for (int o = 0; o < 12; o++) {
        const int64_t rounded = round_shift(acc[28 + o], 14 + tables.shift[28 + o]);
        const int64_t clamped = saturate(rounded, 18);
        if (clamped != rounded)
            result.saturated = true;
        partition.output[o] = static_cast<int32_t>(clamped);
    }
    return result;
}

}  // namespace solver_tb

// Reference step of one solver partition

#include "solver_reference.h"

#include <cstdlib>
#include <cstdio>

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

namespace {

struct Group {
    int stage = 0;
    int anchor = 0;
    int32_t remembered = 0;
};

int ticks(int positive, int negative, int fraction) {
    return positive + static_cast<int>(round_shift(static_cast<int64_t>(negative - positive) * fraction, 8));
}

}  // namespace

StepResult reference_step(const Tables &tables, const StepInput &input, int nin, Partition &partition,
                          Fault fault) {
    StepResult result;
    const int columns = 32 + nin;

    if (input.clear) {
        partition.state.fill(0);
        partition.fraction.fill(0);
    }

    // column values at the start of the step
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

    // destination ticks per slot and diode-decided ticks per group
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
#ifdef REF_DUMP
        std::printf("  ref slot %d: P %d N %d sig %d f %d st %lld\n", j, positive[j], negative[j], signal[j], partition.fraction[tables.slot[j].group], (long long)streamed[j]);
#endif
    }

    // full pass
    std::array<int64_t, 40> acc{};
    for (int r = 0; r < 40; r++)
        for (int c = 0; c < 44; c++)
            if (c < 16 + nin || c >= 28)
                acc[r] += static_cast<int64_t>(tables.coef[r][c]) * value[c];
    (void)columns;

    auto test_value = [&](int k) {
        return saturate(round_shift(acc[16 + k], 14 + tables.shift[16 + k]), 18);
    };

    // decisions and correction passes
    std::array<Group, 16> group{};
    int decision = columns + 8;
    bool first = true;
    while (true) {
        std::array<int64_t, 12> t{};
        for (int k = 0; k < 12; k++)
            t[k] = test_value(k);

        bool split = false;
        int splitting = 0;
        for (int g = 0; g < 16; g++) {
            if (!tables.enable[g])
                continue;
            const int k = tables.test_row[g];
            const int64_t tv = k < 12 ? t[k] : 0;
            int64_t h = k < 12 ? tables.hysteresis[k] : 0;
            const bool above = fault == Fault::hysteresis_edge ? tv >= h : tv > h;
            const bool below = tv < -h;
            int &f = partition.fraction[g];
            if (!diode[g]) {
                if (first)
                    f = above ? 0 : below ? 256 : f;
                continue;
            }
            bool consistent;
            if (f == 0)
                consistent = !below;
            else if (f == 256)
                consistent = !above;
            else
                consistent = !above && !below;
            Group &state = group[g];
            if (consistent) {
                state.stage = 0;
            } else if (state.stage == 1 && ((tv < 0) != (state.remembered < 0))) {
                const int64_t a = std::llabs(state.remembered);
                const int64_t b = std::llabs(tv);
                const int64_t den = a + b;
                int64_t q = (a * 256 + den / 2) / den;
                if (fault == Fault::split_rounding)
                    q = (a * 256) / den;
                f = static_cast<int>(state.anchor + round_shift((f - state.anchor) * q, 8));
                state.stage = 2;
                split = true;
                splitting++;
            } else {
                state.anchor = f;
                state.remembered = static_cast<int32_t>(tv);
                f = tv < 0 ? 256 : 0;
                state.stage = 1;
            }
        }
        first = false;
        if (split)
            result.splits++;
        if (splitting > result.most_splits)
            result.most_splits = splitting;

        std::array<int64_t, 16> change{};
        int changed = 0;
        for (int j = 0; j < 16; j++) {
            change[j] = source(j, partition.fraction[tables.slot[j].group]) - streamed[j];
            if (change[j] != 0)
                changed++;
        }
        result.last_decision = decision;
        const int finish = decision + (split ? 16 : 11) + changed;
        const int last = fault == Fault::pass_window ? 83 : 84;
        if (changed == 0)
            break;
        if (finish > last) {
            result.nonconv = true;
            break;
        }
        for (int j = 0; j < 16; j++) {
            if (change[j] == 0)
                continue;
            for (int r = 0; r < 40; r++)
                acc[r] += static_cast<int64_t>(tables.coef[r][28 + j]) * change[j];
            streamed[j] += change[j];
        }
        result.passes++;
        decision = finish;
    }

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

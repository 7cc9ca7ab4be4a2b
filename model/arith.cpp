// Step arithmetic

#include "hil_model.h"

#include <algorithm>
#include <cstdlib>

namespace hil {

int64_t rnd(int64_t value, int shift)
{
    if (shift == 0)
        return value;
    return (value + (int64_t(1) << (shift - 1))) >> shift;
}

int64_t sat(int64_t value, int width)
{
    const int64_t high = (int64_t(1) << (width - 1)) - 1;
    const int64_t low = -(int64_t(1) << (width - 1));
    if (value > high)
        return high;
    if (value < low)
        return low;
    return value;
}

int32_t broadcast(int32_t state)
{
    const int64_t rounded = rnd(state, 14);
    return int32_t(rounded > 131071 ? 131071 : rounded);
}

int64_t sign_extend(uint32_t field, int width)
{
    const uint32_t mask = (width == 32) ? 0xFFFFFFFFu : ((1u << width) - 1);
    const uint32_t sign = 1u << (width - 1);
    const uint32_t bits = field & mask;
    return (bits & sign) ? int64_t(bits) - (int64_t(1) << width) : int64_t(bits);
}

int destination_ticks(int positive, int negative, int fraction)
{
    return positive + int(rnd(int64_t(negative - positive) * fraction, 8));
}

int interpolate(int fraction, int fraction_a, int32_t test, int32_t test_a)
{
    const int64_t magnitude_a = std::llabs(test_a);
    const int64_t den = magnitude_a + std::llabs(test);
    const int64_t q = (magnitude_a * 256 + den / 2) / den;
    return fraction_a + int(rnd(int64_t(fraction - fraction_a) * q, 8));
}

// Schedule

uint64_t issued_columns(uint64_t column_mask, int num_inputs)
{
    const uint64_t states = (uint64_t(1) << kStates) - 1;
    const uint64_t inputs = ((uint64_t(1) << num_inputs) - 1) << kStates;
    const uint64_t sources = ((uint64_t(1) << kSources) - 1) << (kStates + kInputs);
    return column_mask & (states | inputs | sources);
}

int column_ready(int column)
{
    if (column < kStates)
        return kStateReady;
    if (column < kStates + kInputs)
        return kInputReady + (column - kStates) / 2;
    return kSourceReady + column - kStates - kInputs;
}

int last_issue(uint64_t issued)
{
    int cycle = 1;
    int last = 0;
    for (int column = 0; column < kColumns; ++column) {
        if (issued >> column & 1) {
            cycle = std::max(cycle + 1, column_ready(column));
            last = cycle;
        }
    }
    return last;
}

// The floor is set by the diode-decided tick flags of the frame, which come
// later than the last column of a sparse image.
int first_decision(uint64_t issued)
{
    return std::max(last_issue(issued) + kFirstDecisionLatency, kFirstDecisionFloor);
}

int pass_end(int decision_cycle, int changed_columns, int splits)
{
    if (splits == 0)
        return decision_cycle + kPassLatency + changed_columns;
    return decision_cycle + kSplitPassLatency + kSplitGroupCycles * (splits - 1) + changed_columns;
}

bool unresolved(int decision_cycle, int splits)
{
    return pass_end(decision_cycle, 1, splits) > kLastPassCycle;
}

uint16_t dac_code(int32_t value, int32_t gain, int32_t offset, bool *clamped)
{
    const int64_t code = rnd(int64_t(value) * gain, 17) + offset;
    const int64_t limited = code < 0 ? 0 : (code > 65535 ? 65535 : code);
    if (clamped)
        *clamped = (limited != code);
    return uint16_t(limited);
}

bool consistent(int fraction, int32_t test, int32_t hysteresis)
{
    if (fraction == 0)
        return test >= -hysteresis;
    if (fraction == kFractionOne)
        return test <= hysteresis;
    return test >= -hysteresis && test <= hysteresis;
}

Move decide(GroupDecision &group, int32_t test, int32_t hysteresis)
{
    if (consistent(group.fraction, test, hysteresis)) {
        group.stage = 0;
        return Move::kConsistent;
    }

    // interpolate across a sign change seen from stage 1
    const bool opposite = (test < 0) != (group.test_a < 0);
    if (group.stage == 1 && opposite) {
        group.fraction = interpolate(group.fraction, group.fraction_a, test, group.test_a);
        group.stage = 2;
        return Move::kInterpolated;
    }

    // remember the point and go to the end that the sign asks for
    group.fraction_a = group.fraction;
    group.test_a = test;
    group.fraction = test < 0 ? kFractionOne : 0;
    group.stage = 1;
    return Move::kToEnd;
}

}  // namespace hil

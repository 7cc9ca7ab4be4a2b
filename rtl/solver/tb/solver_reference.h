// Reference step of one solver partition

#pragma once

#include <array>
#include <cstdint>

namespace solver_tb {

struct Slot {
    int group = 0;
    int destination = 0;
    int select = 0;
    int32_t constant = 0;
};

struct Tables {
    std::array<std::array<int32_t, 44>, 40> coef{};
    std::array<int, 40> shift{};
    std::array<int32_t, 12> hysteresis{};
    std::array<Slot, 16> slot{};
    std::array<bool, 16> enable{};
    std::array<int, 16> test_row{};
    std::array<std::array<int, 16>, 16> positive{};
    std::array<std::array<int, 16>, 16> negative{};
    std::array<int, 12> input_kind{};
    std::array<int, 12> input_index{};
};

struct StepInput {
    std::array<std::array<int, 16>, 16> counts{};
    std::array<int32_t, 12> host{};
    std::array<int32_t, 12> coupling{};
    std::array<int32_t, 4> machine{};
    bool clear = false;
};

struct Partition {
    std::array<int32_t, 16> state{};
    std::array<int, 16> fraction{};
    std::array<int32_t, 12> output{};
};

struct StepResult {
    int passes = 0;
    int splits = 0;
    int last_decision = 0;
    int most_splits = 0;
    bool nonconv = false;
    bool saturated = false;
};

// Deliberate errors that the testbench must catch when it checks itself.
enum class Fault { none, split_rounding, hysteresis_edge, pass_window };

int64_t round_shift(int64_t value, int shift);
int64_t saturate(int64_t value, int width);
int32_t broadcast(int32_t state);

StepResult reference_step(const Tables &tables, const StepInput &input, int nin, Partition &partition,
                          Fault fault = Fault::none);

}  // namespace solver_tb

// Reference step of one solver partition

#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace solver_tb {

constexpr int kLastPassEnd = 84;
constexpr uint64_t kEveryColumn = (uint64_t{1} << 44) - 1;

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
    uint64_t column_mask = 0;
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

enum class Outcome { converged, issued, not_issued, unresolved };

struct Decision {
    int cycle = 0;
    int changed = 0;
    int splits = 0;
    int moved = 0;
    int end = 0;
    Outcome outcome = Outcome::converged;
};

struct StepResult {
    int last_issue = 0;
    int first_decision = 0;
    int passes = 0;
    int splits = 0;
    int most_splits = 0;
    int last_decision = 0;
    bool unresolved = false;
    bool nonconv = false;
    bool saturated = false;
    std::vector<Decision> decisions;
};

struct Counters {
    uint32_t nonconv = 0;
    uint32_t saturated = 0;
    uint32_t passes = 0;
};

// Deliberate errors that the testbench must catch when it checks itself.
enum class Fault { none, split_rounding, hysteresis_edge, pass_window, unresolved_rule, column_mask };

int64_t round_shift(int64_t value, int shift);
int64_t saturate(int64_t value, int width);
int32_t broadcast(int32_t state);

bool column_issued(uint64_t mask, int column, int nin);
int column_ready(int column);
int last_issue(uint64_t mask, int nin);
int first_decision(uint64_t mask, int nin);
const char *outcome_name(Outcome outcome);

StepResult reference_step(const Tables &tables, const StepInput &input, int nin, Partition &partition,
                          Fault fault = Fault::none);

}  // namespace solver_tb

// Bit-exact model of the HIL image

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace hil {

constexpr int kGroups = 16;
constexpr int kPatterns = 16;
constexpr int kStates = 16;
constexpr int kInputs = 12;
constexpr int kSources = 16;
constexpr int kTests = 12;
constexpr int kOutputs = 12;
constexpr int kRows = 40;
constexpr int kColumns = 44;
constexpr int kChannels = 16;
constexpr int kTicksPerStep = 150;

enum BusStatus : int { kOk = 0, kError = 1, kBusy = 2 };

struct GateFrame {
    std::array<std::array<uint8_t, kPatterns>, kGroups> count{};
    bool complete = true;
    int bank_tag = 0;
    uint32_t shoot_through_groups = 0;
};

struct PartitionResult {
    std::array<int32_t, kStates> state{};
    std::array<int32_t, kOutputs> output{};
    std::array<int32_t, kTests> test{};
    std::array<uint16_t, kGroups> fraction{};
    int passes = 0;
    int last_cycle = 0;
    bool converged = true;
    bool saturated = false;
};

struct StepResult {
    std::array<PartitionResult, 2> partition;
    std::array<uint16_t, kChannels> dac{};
    std::array<int32_t, 4> machine{};
    int active_bank = 0;
};

class Model {
public:
    explicit Model(int num_inputs = 8);

    // register bus, same map as the RTL
    int write(uint32_t address, uint32_t data);
    int read(uint32_t address, uint32_t &data) const;

    // image writes retargeted to one bank
    void load_image(const std::string &path, int bank);

    // gate side: one window of 150 ticks of pin levels, with the tables of a bank
    GateFrame build_frame(const std::array<uint32_t, kTicksPerStep> &levels, int bank_tag) const;

    // one solver step on a frame; a pending commit whose bank equals the tag swaps first
    StepResult step(const GateFrame &frame);

    int num_inputs() const;
    int active_bank() const;
    bool commit_pending() const;
};

// stimulus file reader: pin levels per gate tick
class Stimulus {
public:
    explicit Stimulus(const std::string &path);
    std::array<uint32_t, kTicksPerStep> window(uint64_t step) const;
};

}  // namespace hil

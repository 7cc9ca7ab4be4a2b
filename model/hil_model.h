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

constexpr int kFractionOne = 256;

// solver schedule, in core cycles from the step start
constexpr int kScheduleVersion = 1;
constexpr int kStateReady = 2;
constexpr int kInputReady = 4;         // input i at kInputReady + i / 2
constexpr int kSourceReady = 13;       // slot j at kSourceReady + j
constexpr int kFirstDecisionLatency = 8;
constexpr int kFirstDecisionFloor = 36;
constexpr int kPassLatency = 8;
constexpr int kSplitPassLatency = 23;  // one splitting group
constexpr int kSplitGroupCycles = 1;   // each further splitting group
constexpr int kLastPassCycle = 84;

enum BusStatus : int { kOk = 0, kError = 1, kBusy = 2 };

struct GateFrame {
    std::array<std::array<uint8_t, kPatterns>, kGroups> count{};
    bool complete = true;
    int bank_tag = 0;
    uint32_t shoot_through_groups = 0;
    // groups shorted at the first shoot-through tick, for TRIP_STATUS
    uint32_t first_shoot_through_groups = 0;
};

struct PartitionResult {
    std::array<int32_t, kStates> state{};
    std::array<int32_t, kOutputs> output{};
    std::array<int32_t, kTests> test{};
    std::array<uint16_t, kGroups> fraction{};
    int passes = 0;
    int first_cycle = 0;
    int last_cycle = 0;
    bool converged = true;
    bool unresolved = false;
    bool saturated = false;
};

struct StepResult {
    std::array<PartitionResult, 2> partition;
    std::array<uint16_t, kChannels> dac{};
    std::array<int32_t, 4> machine{};
    int active_bank = 0;
};

// step arithmetic, shared with the unit tests
int64_t rnd(int64_t value, int shift);
int64_t sat(int64_t value, int width);
int32_t broadcast(int32_t state);
int64_t sign_extend(uint32_t field, int width);
int destination_ticks(int positive, int negative, int fraction);
int interpolate(int fraction, int fraction_a, int32_t test, int32_t test_a);
uint64_t issued_columns(uint64_t column_mask, int num_inputs);
int column_ready(int column);
int last_issue(uint64_t issued);
int first_decision(uint64_t issued);
int pass_end(int decision_cycle, int changed_columns, int splits);
bool unresolved(int decision_cycle, int splits);
uint16_t dac_code(int32_t value, int32_t gain, int32_t offset, bool *clamped);

// conduction decision of one group with diode-decided ticks
struct GroupDecision {
    int fraction = 0;
    int stage = 0;
    int fraction_a = 0;
    int32_t test_a = 0;
};

enum class Move { kConsistent, kToEnd, kInterpolated };

bool consistent(int fraction, int32_t test, int32_t hysteresis);
Move decide(GroupDecision &group, int32_t test, int32_t hysteresis);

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

    // model-only views for the testbench
    int pending_bank() const;
    int frame_bank() const;
    uint64_t tag_error_count() const;
    uint64_t step_count() const;

private:
    struct PartitionTables {
        std::array<std::array<int32_t, kColumns>, kRows> coef{};
        std::array<uint8_t, kRows> row_shift{};
        std::array<int32_t, kTests> hysteresis{};
        std::array<uint32_t, kSources> slot{};
        std::array<int32_t, kSources> slot_const{};
        std::array<uint32_t, kGroups> conduction{};
        std::array<std::array<uint8_t, kPatterns>, kGroups> pattern{};
        std::array<uint32_t, kInputs> input_select{};
        uint64_t column_mask = 0;
    };

    struct Partition {
        std::array<PartitionTables, 2> bank;
        std::array<int32_t, kInputs> input_value{};
        std::array<int32_t, kStates> state{};
        std::array<int32_t, kOutputs> output{};
        std::array<uint16_t, kGroups> fraction{};
        uint32_t nonconv_count = 0;
        uint32_t sat_count = 0;
        uint32_t pass_count = 0;
    };

    struct GateTables {
        std::array<uint32_t, kGroups> group{};
        std::array<uint32_t, kGroups> shoot_mask{};
    };

    struct MachineTables {
        std::array<uint32_t, 4> select{};
        int32_t kte = 0;
        int32_t kf = 0;
        int32_t kload = 0;
        uint32_t shift = 0;
    };

    struct Channel {
        uint32_t select = 0;
        int32_t gain = 32768;
        int32_t offset = 32768;
    };

    struct Latched {
        std::array<int32_t, kStates> bcast{};
        std::array<int32_t, kInputs> input{};
    };

    int write_system(uint32_t offset, uint32_t data);
    int write_network(uint32_t offset, uint32_t data);
    int read_network(uint32_t offset, uint32_t &data) const;
    int write_partition(Partition &unit, uint32_t local, uint32_t data);
    int write_gate(uint32_t local, uint32_t data);
    int write_analog(uint32_t offset, uint32_t data);
    int write_machine(uint32_t local, uint32_t data);
    int read_system(uint32_t offset, uint32_t &data) const;
    int read_partition(const Partition &unit, uint32_t local, uint32_t &data) const;
    int read_gate(uint32_t local, uint32_t &data) const;
    int read_analog(uint32_t offset, uint32_t &data) const;
    int read_machine(uint32_t local, uint32_t &data) const;
    int bank_check(uint32_t local, int &bank, uint32_t &offset) const;

    Latched latch(const Partition &unit, int side) const;
    PartitionResult solve(Partition &unit, const Latched &in, const GateFrame &frame);
    void step_machine(const std::array<Latched, 2> &in);
    void clear_counters();

    int nin_;
    int active_ = 0;
    bool pending_ = false;
    int pending_bank_ = 0;
    uint64_t tag_errors_ = 0;

    std::array<Partition, 2> partition_;
    std::array<GateTables, 2> gate_bank_;
    std::array<MachineTables, 2> machine_bank_;
    std::array<Channel, kChannels> channel_;

    // system registers
    bool clear_states_ = false;
    bool clear_partition_counters_ = false;
    uint32_t soft_reset_ = 0;
    std::array<uint32_t, 4> network_{0x0248u, 0x494C0001u, 0xC0A80132u, 16700u};
    uint32_t mdio_command_ = 0;
    uint32_t phy_control_ = 0;
    uint64_t steps_ = 0;
    mutable uint32_t step_hi_latch_ = 0;
    uint32_t overrun_count_ = 0;
    uint32_t missing_frame_count_ = 0;
    uint32_t shoot_through_count_ = 0;
    uint32_t dac_sat_count_ = 0;

    // gate capture, unbanked
    uint32_t gate_force_en_ = 0;
    uint32_t gate_force_val_ = 0;
    uint32_t group_force_en_ = 0;
    std::array<uint32_t, kGroups> group_force_pattern_{};
    uint32_t trip_control_ = 0;
    bool trip_latched_ = false;
    uint32_t trip_groups_ = 0;

    // machine, unbanked
    int32_t speed_ = 0;
    int32_t torque_ = 0;
    std::array<int32_t, 4> machine_out_{};

    // previous complete frame, used when a frame is missing
    GateFrame last_frame_{};
};

// stimulus file reader: pin levels per gate tick
class Stimulus {
public:
    explicit Stimulus(const std::string &path);
    std::array<uint32_t, kTicksPerStep> window(uint64_t step) const;

private:
    std::vector<uint64_t> tick_;
    std::vector<uint32_t> level_;
};

}  // namespace hil

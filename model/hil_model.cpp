// Bit-exact model of the HIL image

#include "hil_model.h"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace hil {

namespace {

constexpr uint32_t kUnbanked = 0x80000;
constexpr uint32_t kIdentity = 0x41564849;
constexpr uint32_t kMapRevision = 1;

constexpr int kSelectConstant = 63;
constexpr int kKindHost = 0;
constexpr int kKindCoupling = 1;
constexpr int kKindMachine = 2;

bool banked_unit(uint32_t unit)
{
    return unit == 1 || unit == 2 || unit == 3 || unit == 5;
}

uint32_t field18(int32_t value)
{
    return uint32_t(value) & 0x3FFFF;
}

std::string trim(const std::string &text)
{
    const auto first = text.find_first_not_of(" \t\r\n");
    if (first == std::string::npos)
        return "";
    const auto last = text.find_last_not_of(" \t\r\n");
    return text.substr(first, last - first + 1);
}

bool parse_hex8(const std::string &text, uint32_t &value)
{
    if (text.size() != 8)
        return false;
    value = 0;
    for (char c : text) {
        int digit;
        if (c >= '0' && c <= '9')
            digit = c - '0';
        else if (c >= 'a' && c <= 'f')
            digit = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F')
            digit = c - 'A' + 10;
        else
            return false;
        value = (value << 4) | uint32_t(digit);
    }
    return true;
}

}  // namespace

Model::Model(int num_inputs) : nin_(num_inputs)
{
    if (num_inputs != 8 && num_inputs != 12)
        throw std::invalid_argument("external inputs per partition must be 8 or 12");
}

int Model::num_inputs() const { return nin_; }
int Model::active_bank() const { return active_; }
bool Model::commit_pending() const { return pending_; }
int Model::pending_bank() const { return pending_bank_; }
int Model::frame_bank() const { return pending_ ? pending_bank_ : active_; }
uint64_t Model::tag_error_count() const { return tag_errors_; }
uint64_t Model::step_count() const { return steps_; }

// Register bus

int Model::write(uint32_t address, uint32_t data)
{
    if ((address & 3) || (address >> 24))
        return kError;

    const uint32_t unit = (address >> 20) & 0xF;
    const uint32_t local = address & 0xFFFFF;
    switch (unit) {
    case 0:
        return write_system(local, data);
    case 1:
    case 2:
        return write_partition(partition_[unit - 1], local, data);
    case 3:
        return write_gate(local, data);
    case 4:
        return write_analog(local, data);
    case 5:
        return write_machine(local, data);
    case 8:
        return write_network(local, data);
    default:
        return kError;
    }
}

int Model::read(uint32_t address, uint32_t &data) const
{
    data = 0;
    if ((address & 3) || (address >> 24))
        return kError;

    const uint32_t unit = (address >> 20) & 0xF;
    const uint32_t local = address & 0xFFFFF;
    int status;
    switch (unit) {
    case 0:
        status = read_system(local, data);
        break;
    case 1:
    case 2:
        status = read_partition(partition_[unit - 1], local, data);
        break;
    case 3:
        status = read_gate(local, data);
        break;
    case 4:
        status = read_analog(local, data);
        break;
    case 5:
        status = read_machine(local, data);
        break;
    case 8:
        status = read_network(local, data);
        break;
    default:
        status = kError;
    }
    if (status != kOk)
        data = 0;
    return status;
}

int Model::bank_check(uint32_t local, int &bank, uint32_t &offset) const
{
    if (local & 0x60000)
        return kError;
    bank = int((local >> 16) & 1);
    offset = local & 0xFFFF;
    return kOk;
}

int Model::write_system(uint32_t offset, uint32_t data)
{
    switch (offset) {
    case 0x08:
        if (data & 1)
            clear_states_ = true;
        if (data & 2)
            clear_counters();
        return kOk;
    case 0x0C:
        soft_reset_ = data & 0xF;
        return kOk;
    case 0x10: {
        // A commit of the active bank while another is pending would undo it, so it is refused.
        const int bank = int(data & 1);
        if (pending_)
            return bank == pending_bank_ ? kOk : kError;
        if (bank != active_) {
            pending_ = true;
            pending_bank_ = bank;
        }
        return kOk;
    }
    default:
        return kError;
    }
}

int Model::read_system(uint32_t offset, uint32_t &data) const
{
    switch (offset) {
    case 0x00:
        data = kIdentity;
        break;
    case 0x04:
        data = (uint32_t(nin_) << 8) | kMapRevision;
        break;
    case 0x08:
        data = clear_states_ ? 1 : 0;
        break;
    case 0x0C:
        data = soft_reset_;
        break;
    case 0x10:
        data = uint32_t(active_) | (pending_ ? 2u | uint32_t(pending_bank_) << 2 : 0u);
        break;
    case 0x14:
        // PLL locks and frame timing, as seen by a running image
        data = 0xF;
        break;
    case 0x18:
        data = uint32_t(steps_);
        step_hi_latch_ = uint32_t(steps_ >> 32);
        break;
    case 0x1C:
        data = step_hi_latch_;
        break;
    case 0x20:
        data = overrun_count_;
        break;
    case 0x24:
        data = missing_frame_count_;
        break;
    case 0x28:
        data = shoot_through_count_;
        break;
    case 0x2C:
    case 0x30:
    case 0x34:
        data = 0;
        break;
    default:
        return kError;
    }
    return kOk;
}

int Model::write_partition(Partition &unit, uint32_t local, uint32_t data)
{
    if (local & kUnbanked) {
        const uint32_t offset = local - kUnbanked;
        if (offset < 0x030) {
            unit.input_value[offset / 4] = int32_t(sign_extend(data, 18));
            return kOk;
        }
        return kError;
    }

    int bank;
    uint32_t offset;
    if (bank_check(local, bank, offset) != kOk)
        return kError;

    // The model cannot hold a write until the swap, so the testbench must
    // present a banked write only once the RTL has answered it.
    if (pending_ || bank == active_)
        return kError;

    PartitionTables &tables = unit.bank[bank];
    if (offset < 0x2800) {
        const uint32_t row = offset / 256;
        const uint32_t column = (offset / 4) % 64;
        if (column >= uint32_t(kColumns))
            return kError;
        tables.coef[row][column] = int32_t(sign_extend(data, 18));
    } else if (offset >= 0x4000 && offset < 0x40A0) {
        tables.row_shift[(offset - 0x4000) / 4] = uint8_t(data & 0xF);
    } else if (offset >= 0x4100 && offset < 0x4130) {
        tables.hysteresis[(offset - 0x4100) / 4] = int32_t(data & 0x1FFFF);
    } else if (offset >= 0x4200 && offset < 0x4280) {
        const uint32_t slot = (offset - 0x4200) / 8;
        if (offset & 4)
            tables.slot_const[slot] = int32_t(sign_extend(data, 18));
        else
            tables.slot[slot] = data & 0x3F3F;
    } else if (offset >= 0x4300 && offset < 0x4340) {
        tables.conduction[(offset - 0x4300) / 4] = data & 0xF1;
    } else if (offset >= 0x4400 && offset < 0x4800) {
        const uint32_t index = (offset - 0x4400) / 4;
        tables.pattern[index / 16][index % 16] = uint8_t(data & 0xF);
    } else if (offset >= 0x4800 && offset < 0x4830) {
        tables.input_select[(offset - 0x4800) / 4] = data & 0xF03;
    } else if (offset == 0x4900) {
        tables.column_mask = (tables.column_mask & ~uint64_t(0xFFFFFFFF)) | data;
    } else if (offset == 0x4904) {
        tables.column_mask = (tables.column_mask & 0xFFFFFFFF) | uint64_t(data & 0xFFF) << 32;
    } else {
        return kError;
    }
    return kOk;
}

int Model::read_partition(const Partition &unit, uint32_t local, uint32_t &data) const
{
    if (local & kUnbanked) {
        const uint32_t offset = local - kUnbanked;
        if (offset < 0x030)
            data = field18(unit.input_value[offset / 4]);
        else if (offset >= 0x100 && offset < 0x140)
            data = uint32_t(unit.state[(offset - 0x100) / 4]);
        else if (offset >= 0x200 && offset < 0x230)
            data = field18(unit.output[(offset - 0x200) / 4]);
        else if (offset >= 0x300 && offset < 0x340)
            data = unit.fraction[(offset - 0x300) / 4];
        else if (offset == 0x400)
            data = unit.nonconv_count;
        else if (offset == 0x404)
            data = unit.sat_count;
        else if (offset == 0x408)
            data = unit.pass_count;
        else
            return kError;
        return kOk;
    }

    int bank;
    uint32_t offset;
    if (bank_check(local, bank, offset) != kOk)
        return kError;

    const PartitionTables &tables = unit.bank[bank];
    if (offset < 0x2800) {
        const uint32_t row = offset / 256;
        const uint32_t column = (offset / 4) % 64;
        if (column >= uint32_t(kColumns))
            return kError;
        data = field18(tables.coef[row][column]);
    } else if (offset >= 0x4000 && offset < 0x40A0) {
        data = tables.row_shift[(offset - 0x4000) / 4];
    } else if (offset >= 0x4100 && offset < 0x4130) {
        data = uint32_t(tables.hysteresis[(offset - 0x4100) / 4]);
    } else if (offset >= 0x4200 && offset < 0x4280) {
        const uint32_t slot = (offset - 0x4200) / 8;
        data = (offset & 4) ? field18(tables.slot_const[slot]) : tables.slot[slot];
    } else if (offset >= 0x4300 && offset < 0x4340) {
        data = tables.conduction[(offset - 0x4300) / 4];
    } else if (offset >= 0x4400 && offset < 0x4800) {
        const uint32_t index = (offset - 0x4400) / 4;
        data = tables.pattern[index / 16][index % 16];
    } else if (offset >= 0x4800 && offset < 0x4830) {
        data = tables.input_select[(offset - 0x4800) / 4];
    } else if (offset == 0x4900) {
        data = uint32_t(tables.column_mask);
    } else if (offset == 0x4904) {
        data = uint32_t(tables.column_mask >> 32);
    } else {
        return kError;
    }
    return kOk;
}

int Model::write_gate(uint32_t local, uint32_t data)
{
    if (local & kUnbanked) {
        const uint32_t offset = local - kUnbanked;
        switch (offset) {
        case 0x00:
            gate_force_en_ = data;
            return kOk;
        case 0x04:
            gate_force_val_ = data;
            return kOk;
        case 0x08:
            group_force_en_ = data & 0xFFFF;
            return kOk;
        case 0x10:
            trip_control_ = data & 0x1F1;
            return kOk;
        case 0x14:
            if (data & 1) {
                trip_latched_ = false;
                trip_groups_ = 0;
            }
            return kOk;
        default:
            if (offset >= 0x40 && offset < 0x80) {
                group_force_pattern_[(offset - 0x40) / 4] = data & 0xF;
                return kOk;
            }
            return kError;
        }
    }

    int bank;
    uint32_t offset;
    if (bank_check(local, bank, offset) != kOk)
        return kError;
    if (pending_ || bank == active_)
        return kError;

    GateTables &tables = gate_bank_[bank];
    if (offset < 0x40)
        tables.group[offset / 4] = data & 0x9F9F9F9F;
    else if (offset >= 0x100 && offset < 0x140)
        tables.shoot_mask[(offset - 0x100) / 4] = data & 0xFFFF;
    else
        return kError;
    return kOk;
}

int Model::read_gate(uint32_t local, uint32_t &data) const
{
    if (local & kUnbanked) {
        const uint32_t offset = local - kUnbanked;
        switch (offset) {
        case 0x00:
            data = gate_force_en_;
            return kOk;
        case 0x04:
            data = gate_force_val_;
            return kOk;
        case 0x08:
            data = group_force_en_;
            return kOk;
        case 0x10:
            data = trip_control_;
            return kOk;
        case 0x14:
            data = 0;
            return kOk;
        case 0x18:
            data = (trip_latched_ ? 1u : 0u) | (trip_groups_ << 16);
            return kOk;
        case 0x1C:
            // pin levels have no time in the model
            data = 0;
            return kOk;
        default:
            if (offset >= 0x40 && offset < 0x80) {
                data = group_force_pattern_[(offset - 0x40) / 4];
                return kOk;
            }
            return kError;
        }
    }

    int bank;
    uint32_t offset;
    if (bank_check(local, bank, offset) != kOk)
        return kError;

    const GateTables &tables = gate_bank_[bank];
    if (offset < 0x40)
        data = tables.group[offset / 4];
    else if (offset >= 0x100 && offset < 0x140)
        data = tables.shoot_mask[(offset - 0x100) / 4];
    else
        return kError;
    return kOk;
}

int Model::write_analog(uint32_t offset, uint32_t data)
{
    if (offset >= 0x100)
        return kError;

    Channel &channel = channel_[offset / 16];
    switch (offset % 16) {
    case 0:
        channel.select = data & 0x3F;
        return kOk;
    case 4:
        channel.gain = int32_t(sign_extend(data, 18));
        return kOk;
    case 8:
        channel.offset = int32_t(sign_extend(data, 18));
        return kOk;
    default:
        return kError;
    }
}

int Model::read_analog(uint32_t offset, uint32_t &data) const
{
    if (offset == 0x100) {
        data = dac_sat_count_;
        return kOk;
    }
    if (offset > 0x100)
        return kError;

    const Channel &channel = channel_[offset / 16];
    switch (offset % 16) {
    case 0:
        data = channel.select;
        return kOk;
    case 4:
        data = field18(channel.gain);
        return kOk;
    case 8:
        data = field18(channel.offset);
        return kOk;
    default:
        return kError;
    }
}

int Model::write_machine(uint32_t local, uint32_t data)
{
    if (local & kUnbanked) {
        if (local - kUnbanked == 0x00) {
            speed_ = int32_t(data);
            return kOk;
        }
        return kError;
    }

    int bank;
    uint32_t offset;
    if (bank_check(local, bank, offset) != kOk)
        return kError;
    if (pending_ || bank == active_)
        return kError;

    MachineTables &tables = machine_bank_[bank];
    switch (offset) {
    case 0x00:
    case 0x04:
    case 0x08:
    case 0x0C:
        tables.select[offset / 4] = data & 0xF1;
        return kOk;
    case 0x10:
        tables.kte = int32_t(sign_extend(data, 18));
        return kOk;
    case 0x14:
        tables.kf = int32_t(sign_extend(data, 18));
        return kOk;
    case 0x18:
        tables.kload = int32_t(sign_extend(data, 18));
        return kOk;
    case 0x1C:
        tables.shift = data & 0xF;
        return kOk;
    default:
        return kError;
    }
}

int Model::read_machine(uint32_t local, uint32_t &data) const
{
    if (local & kUnbanked) {
        const uint32_t offset = local - kUnbanked;
        if (offset == 0x00)
            data = uint32_t(speed_);
        else if (offset == 0x04)
            data = field18(torque_);
        else
            return kError;
        return kOk;
    }

    int bank;
    uint32_t offset;
    if (bank_check(local, bank, offset) != kOk)
        return kError;

    const MachineTables &tables = machine_bank_[bank];
    switch (offset) {
    case 0x00:
    case 0x04:
    case 0x08:
    case 0x0C:
        data = tables.select[offset / 4];
        return kOk;
    case 0x10:
        data = field18(tables.kte);
        return kOk;
    case 0x14:
        data = field18(tables.kf);
        return kOk;
    case 0x18:
        data = field18(tables.kload);
        return kOk;
    case 0x1C:
        data = tables.shift;
        return kOk;
    default:
        return kError;
    }
}

// The partition counters clear at the next step start, where the RTL applies it.
void Model::clear_counters()
{
    overrun_count_ = 0;
    missing_frame_count_ = 0;
    shoot_through_count_ = 0;
    dac_sat_count_ = 0;
    clear_partition_counters_ = true;
}

// Image loading

void Model::load_image(const std::string &path, int bank)
{
    if (bank != 0 && bank != 1)
        throw std::invalid_argument("image bank must be 0 or 1");

    std::ifstream file(path);
    if (!file)
        throw std::runtime_error(path + ": cannot open image");

    std::string line;
    if (!std::getline(file, line) || trim(line) != "# aventurine image 1")
        throw std::runtime_error(path + ":1: title line is not '# aventurine image 1'");

    int number = 1;
    while (std::getline(file, line)) {
        ++number;
        const std::string text = trim(line);
        if (text.empty() || text[0] == '#')
            continue;

        const std::string where = path + ":" + std::to_string(number) + ": ";
        std::istringstream fields(text);
        std::string address_text, value_text, extra;
        fields >> address_text >> value_text;
        uint32_t address, value;
        if ((fields >> extra) || !parse_hex8(address_text, address) || !parse_hex8(value_text, value))
            throw std::runtime_error(where + "expected two words of eight hex digits");

        // retarget banked tables to the requested bank
        const uint32_t unit = (address >> 20) & 0xF;
        const bool banked = (address >> 24) == 0 && banked_unit(unit) && !(address & kUnbanked);
        if (banked) {
            if (address & 0x10000)
                throw std::runtime_error(where + "banked address with bit 16 set");
            if (bank == 1)
                address |= 0x10000;
        }

        const int status = write(address, value);
        if (status != kOk)
            throw std::runtime_error(where + "write refused with status " + std::to_string(status));
    }
}

// Gate capture

GateFrame Model::build_frame(const std::array<uint32_t, kTicksPerStep> &levels, int bank_tag) const
{
    GateFrame frame;
    frame.bank_tag = bank_tag;
    const GateTables &tables = gate_bank_[bank_tag & 1];

    // Count runs of equal pin levels, so the crossbar is evaluated once per edge.
    int tick = 0;
    while (tick < kTicksPerStep) {
        const uint32_t level = levels[tick];
        int run = 1;
        while (tick + run < kTicksPerStep && levels[tick + run] == level)
            ++run;
        tick += run;

        const uint32_t pins = (level & ~gate_force_en_) | (gate_force_val_ & gate_force_en_);
        uint32_t shorted = 0;
        for (int group = 0; group < kGroups; ++group) {
            int pattern = 0;
            if (group_force_en_ >> group & 1) {
                pattern = int(group_force_pattern_[group]);
            } else {
                for (int slot = 0; slot < 4; ++slot) {
                    const uint32_t entry = tables.group[group] >> (8 * slot) & 0xFF;
                    if ((entry & 0x80) && (pins >> (entry & 0x1F) & 1))
                        pattern |= 1 << slot;
                }
            }
            frame.count[group][pattern] = uint8_t(frame.count[group][pattern] + run);
            if (tables.shoot_mask[group] >> pattern & 1)
                shorted |= 1u << group;
        }

        frame.shoot_through_groups |= shorted;
        if (frame.first_shoot_through_groups == 0)
            frame.first_shoot_through_groups = shorted;
    }
    return frame;
}

// Solver step

Model::Latched Model::latch(const Partition &unit, int side) const
{
    Latched in;
    for (int s = 0; s < kStates; ++s)
        in.bcast[s] = broadcast(unit.state[s]);

    const PartitionTables &tables = unit.bank[active_];
    const Partition &other = partition_[1 - side];
    for (int i = 0; i < nin_; ++i) {
        const uint32_t select = tables.input_select[i];
        const uint32_t kind = select & 3;
        const uint32_t index = select >> 8 & 0xF;
        if (kind == kKindHost)
            in.input[i] = unit.input_value[i];
        else if (kind == kKindCoupling && index < uint32_t(kOutputs))
            in.input[i] = other.output[index];
        else if (kind == kKindMachine && index < 4)
            in.input[i] = machine_out_[index];
        else
            in.input[i] = 0;
    }
    return in;
}

PartitionResult Model::solve(Partition &unit, const Latched &in, const GateFrame &frame)
{
    const PartitionTables &tables = unit.bank[active_];
    const uint64_t issued = issued_columns(tables.column_mask, nin_);
    PartitionResult result;

    // destination ticks of every group
    int positive[kGroups][4] = {};
    int negative[kGroups][4] = {};
    int diode[kGroups] = {};
    for (int g = 0; g < kGroups; ++g) {
        for (int p = 0; p < kPatterns; ++p) {
            const int ticks = frame.count[g][p];
            const int dpos = tables.pattern[g][p] & 3;
            const int dneg = tables.pattern[g][p] >> 2 & 3;
            positive[g][dpos] += ticks;
            negative[g][dneg] += ticks;
            if (dpos != dneg)
                diode[g] += ticks;
        }
    }

    // source values for a set of fractions
    std::array<GroupDecision, kGroups> group{};
    for (int g = 0; g < kGroups; ++g)
        group[g].fraction = unit.fraction[g];

    auto sources = [&](std::array<int64_t, kSources> &value) {
        for (int j = 0; j < kSources; ++j) {
            const uint32_t slot = tables.slot[j];
            const int g = int(slot & 0xF);
            const int d = int(slot >> 4 & 3);
            const int select = int(slot >> 8 & 0x3F);
            int64_t signal = 0;
            if (select < kStates)
                signal = in.bcast[select];
            else if (select < kStates + kInputs)
                signal = in.input[select - kStates];
            else if (select == kSelectConstant)
                signal = tables.slot_const[j];
            const int ticks = destination_ticks(positive[g][d], negative[g][d], group[g].fraction);
            value[j] = rnd(ticks * signal, 9);
        }
    };
    auto source_issued = [&](int j) { return (issued >> (kStates + kInputs + j) & 1) != 0; };

    // full pass over the issued columns
    std::array<int64_t, kSources> streamed{};
    sources(streamed);
    std::array<int64_t, kColumns> column_value{};
    for (int c = 0; c < kStates; ++c)
        column_value[c] = in.bcast[c];
    for (int i = 0; i < kInputs; ++i)
        column_value[kStates + i] = in.input[i];
    for (int j = 0; j < kSources; ++j)
        column_value[kStates + kInputs + j] = streamed[j];
    std::array<int64_t, kRows> acc{};
    for (int row = 0; row < kRows; ++row) {
        int64_t sum = 0;
        for (int c = 0; c < kColumns; ++c)
            if (issued >> c & 1)
                sum += int64_t(tables.coef[row][c]) * column_value[c];
        acc[row] = sum;
    }

    auto evaluate_tests = [&]() {
        for (int k = 0; k < kTests; ++k)
            result.test[k] = int32_t(sat(rnd(acc[16 + k], 14 + tables.row_shift[16 + k]), 18));
    };
    evaluate_tests();

    // decisions and correction passes
    int cycle = first_decision(issued);
    result.first_cycle = cycle;
    bool first = true;
    result.converged = false;
    for (;;) {
        const std::array<GroupDecision, kGroups> before = group;
        int splits = 0;
        bool moved = false;
        for (int g = 0; g < kGroups; ++g) {
            const uint32_t entry = tables.conduction[g];
            const uint32_t row = entry >> 4 & 0xF;
            if (!(entry & 1) || row >= uint32_t(kTests))
                continue;
            const int32_t test = result.test[row];
            const int32_t hysteresis = tables.hysteresis[row];

            // A group without diode-decided ticks only follows its sign, once.
            if (diode[g] == 0) {
                if (first) {
                    if (test > hysteresis)
                        group[g].fraction = 0;
                    else if (test < -hysteresis)
                        group[g].fraction = kFractionOne;
                }
                continue;
            }
            const Move move = decide(group[g], test, hysteresis);
            if (move != Move::kConsistent)
                moved = true;
            if (move == Move::kInterpolated)
                ++splits;
        }
        first = false;

        // Leave a decision unresolved when not even one column could follow it.
        if (unresolved(cycle, splits)) {
            group = before;
            result.unresolved = moved;
            result.converged = !moved;
            if (moved)
                ++unit.nonconv_count;
            break;
        }

        std::array<int64_t, kSources> next{};
        sources(next);
        int changed = 0;
        for (int j = 0; j < kSources; ++j)
            if (source_issued(j) && next[j] != streamed[j])
                ++changed;
        if (changed == 0) {
            result.converged = true;
            break;
        }

        const int end = pass_end(cycle, changed, splits);
        if (end > kLastPassCycle) {
            ++unit.nonconv_count;
            break;
        }

        // stream the changed columns as differences
        for (int j = 0; j < kSources; ++j) {
            const int64_t delta = next[j] - streamed[j];
            if (delta == 0 || !source_issued(j))
                continue;
            for (int row = 0; row < kRows; ++row)
                acc[row] += int64_t(tables.coef[row][kStates + kInputs + j]) * delta;
        }
        streamed = next;
        ++result.passes;
        ++unit.pass_count;
        cycle = end;
        evaluate_tests();
    }
    result.last_cycle = cycle;

    // write-back
    bool saturated = false;
    for (int s = 0; s < kStates; ++s) {
        const int64_t wide = int64_t(unit.state[s]) + rnd(acc[s], tables.row_shift[s]);
        const int64_t value = sat(wide, 32);
        saturated |= (value != wide);
        unit.state[s] = int32_t(value);
    }
    for (int o = 0; o < kOutputs; ++o) {
        const int64_t wide = rnd(acc[28 + o], 14 + tables.row_shift[28 + o]);
        const int64_t value = sat(wide, 18);
        saturated |= (value != wide);
        unit.output[o] = int32_t(value);
    }
    for (int g = 0; g < kGroups; ++g)
        unit.fraction[g] = uint16_t(group[g].fraction);
    if (saturated)
        ++unit.sat_count;

    result.state = unit.state;
    result.output = unit.output;
    result.fraction = unit.fraction;
    result.saturated = saturated;
    return result;
}

void Model::step_machine(const std::array<Latched, 2> &in)
{
    const MachineTables &tables = machine_bank_[active_];
    int64_t value[4];
    for (int n = 0; n < 4; ++n) {
        const uint32_t select = tables.select[n];
        value[n] = in[select & 1].bcast[select >> 4 & 0xF];
    }
    const int64_t ia = value[0], ib = value[1], pa = value[2], pb = value[3];

    const int64_t torque = sat(rnd(pa * ib - pb * ia, 17), 18);
    const int64_t speed_now = broadcast(speed_);
    const int64_t drive = int64_t(tables.kte) * torque + int64_t(tables.kf) * speed_now +
                          int64_t(tables.kload) * 131071;
    speed_ = int32_t(sat(speed_ + rnd(drive, int(tables.shift)), 32));

    const int64_t speed_next = broadcast(speed_);
    machine_out_[0] = int32_t(sat(rnd(speed_next * pb, 17), 18));
    machine_out_[1] = int32_t(sat(rnd(speed_next * pa, 17), 18));
    machine_out_[2] = int32_t(speed_next);
    machine_out_[3] = int32_t(torque);
    torque_ = int32_t(torque);
}

StepResult Model::step(const GateFrame &frame)
{
    // partition counters cleared by CONTROL[1]
    if (clear_partition_counters_) {
        for (Partition &unit : partition_) {
            unit.nonconv_count = 0;
            unit.sat_count = 0;
            unit.pass_count = 0;
        }
        clear_partition_counters_ = false;
    }

    // bank of the step and the frame it uses
    if (frame.complete) {
        if (pending_ && frame.bank_tag == pending_bank_) {
            active_ = pending_bank_;
            pending_ = false;
        } else if (frame.bank_tag != active_) {
            ++tag_errors_;
        }
        last_frame_ = frame;
        if (frame.shoot_through_groups) {
            ++shoot_through_count_;
            if (!trip_latched_) {
                trip_latched_ = true;
                trip_groups_ = frame.first_shoot_through_groups ? frame.first_shoot_through_groups
                                                                : frame.shoot_through_groups;
            }
        }
    } else {
        ++missing_frame_count_;
    }
    const GateFrame &used = last_frame_;

    // clear request taken at the step boundary
    if (clear_states_) {
        for (Partition &unit : partition_) {
            unit.state.fill(0);
            unit.fraction.fill(0);
        }
        clear_states_ = false;
    }

    // latch both sides before either writes back
    const std::array<Latched, 2> in = {latch(partition_[0], 0), latch(partition_[1], 1)};

    StepResult result;
    result.active_bank = active_;
    for (int side = 0; side < 2; ++side)
        result.partition[side] = solve(partition_[side], in[side], used);
    step_machine(in);
    result.machine = machine_out_;

    // analog output codes
    for (int ch = 0; ch < kChannels; ++ch) {
        const Channel &channel = channel_[ch];
        const uint32_t select = channel.select;
        int32_t value = 0;
        if (select < 12)
            value = partition_[0].output[select];
        else if (select >= 16 && select < 28)
            value = partition_[1].output[select - 16];
        else if (select >= 32 && select < 48)
            value = broadcast(partition_[0].state[select - 32]);
        else if (select >= 48)
            value = broadcast(partition_[1].state[select - 48]);
        bool clamped = false;
        result.dac[ch] = dac_code(value, channel.gain, channel.offset, &clamped);
        if (clamped)
            ++dac_sat_count_;
    }

    ++steps_;
    return result;
}

// Stimulus

Stimulus::Stimulus(const std::string &path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error(path + ": cannot open stimulus");

    std::string line;
    if (!std::getline(file, line) || trim(line) != "# aventurine stimulus 1")
        throw std::runtime_error(path + ":1: title line is not '# aventurine stimulus 1'");

    int number = 1;
    while (std::getline(file, line)) {
        ++number;
        const std::string text = trim(line);
        if (text.empty() || text[0] == '#')
            continue;

        const std::string where = path + ":" + std::to_string(number) + ": ";
        std::istringstream fields(text);
        std::string tick_text, level_text, extra;
        fields >> tick_text >> level_text;
        if ((fields >> extra) || tick_text.empty() || level_text.empty() || level_text.size() > 8 ||
            tick_text.find_first_not_of("0123456789") != std::string::npos ||
            level_text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            throw std::runtime_error(where + "expected a decimal tick and a hex level");

        const uint64_t tick = std::stoull(tick_text);
        if (!tick_.empty() && tick <= tick_.back())
            throw std::runtime_error(where + "ticks must increase strictly");
        tick_.push_back(tick);
        level_.push_back(uint32_t(std::stoul(level_text, nullptr, 16)));
    }
}

std::array<uint32_t, kTicksPerStep> Stimulus::window(uint64_t step) const
{
    std::array<uint32_t, kTicksPerStep> levels{};
    const uint64_t start = step * kTicksPerStep;

    // last edge at or before the window start
    size_t next = size_t(std::upper_bound(tick_.begin(), tick_.end(), start) - tick_.begin());
    uint32_t level = next > 0 ? level_[next - 1] : 0;

    for (int t = 0; t < kTicksPerStep; ++t) {
        while (next < tick_.size() && tick_[next] <= start + t)
            level = level_[next++];
        levels[t] = level;
    }
    return levels;
}

// Network settings

int Model::write_network(uint32_t offset, uint32_t data)
{
    switch (offset) {
    case 0x00:
        network_[0] = data & 0xFFFF;
        return kOk;
    case 0x04:
        network_[1] = data;
        return kOk;
    case 0x08:
        network_[2] = data;
        return kOk;
    case 0x0C:
        network_[3] = data & 0xFFFF;
        return kOk;
    case 0x24:
        mdio_command_ = data & 0x7FFFFFF;
        return kOk;
    case 0x2C:
        phy_control_ = data & 1;
        return kOk;
    default:
        return kError;
    }
}

// The frame counters and MDIO_STATUS read zero because the model sees no
// Ethernet traffic and no PHY.
int Model::read_network(uint32_t offset, uint32_t &data) const
{
    if (offset <= 0x0C) {
        data = network_[offset / 4];
        return kOk;
    }
    if (offset >= 0x10 && offset <= 0x20) {
        data = 0;
        return kOk;
    }
    switch (offset) {
    case 0x24:
        data = mdio_command_;
        return kOk;
    case 0x28:
        data = 0;
        return kOk;
    case 0x2C:
        data = phy_control_;
        return kOk;
    default:
        return kError;
    }
}

}  // namespace hil

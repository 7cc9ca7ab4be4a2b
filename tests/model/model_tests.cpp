// Unit tests of the bit-exact model

#include "hil_model.h"

#include <cstdio>
#include <cstring>
#include <exception>
#include <functional>
#include <string>
#include <vector>

using namespace hil;

namespace {

class Runner {
public:
    explicit Runner(bool verbose = true) : verbose_(verbose) {}

    void run(const std::string &name, const std::function<void(Runner &)> &test)
    {
        failures_ = 0;
        try {
            test(*this);
        } catch (const std::exception &error) {
            report(std::string("exception: ") + error.what());
        }
        if (failures_ == 0)
            ++passed;
        else
            ++failed;
        if (verbose_)
            std::printf("%s %s\n", failures_ == 0 ? "ok  " : "FAIL", name.c_str());
    }

    bool check(bool condition, const char *text, int line)
    {
        if (!condition)
            report("line " + std::to_string(line) + ": " + text);
        return condition;
    }

    bool equal(long long actual, long long expected, const char *text, int line)
    {
        if (actual != expected)
            report("line " + std::to_string(line) + ": " + text + " is " + std::to_string(actual) +
                   ", expected " + std::to_string(expected));
        return actual == expected;
    }

    int passed = 0;
    int failed = 0;

private:
    void report(const std::string &message)
    {
        ++failures_;
        if (verbose_)
            std::printf("    %s\n", message.c_str());
    }

    bool verbose_;
    int failures_ = 0;
};

#define CHECK(r, condition) (r).check((condition), #condition, __LINE__)
#define CHECK_EQ(r, actual, expected) (r).equal((long long)(actual), (long long)(expected), #actual, __LINE__)

std::string input_dir;

// register addresses

constexpr uint32_t kCommit = 0x000010;
constexpr uint32_t kControl = 0x000008;

uint32_t partition_base(int side) { return 0x100000u * uint32_t(side + 1); }
uint32_t coef_address(int side, int bank, int row, int column)
{
    return partition_base(side) + uint32_t(bank) * 0x10000 + uint32_t(row * 64 + column) * 4;
}
uint32_t shift_address(int side, int bank, int row) { return partition_base(side) + bank * 0x10000 + 0x4000 + row * 4; }
uint32_t hysteresis_address(int side, int bank, int k) { return partition_base(side) + bank * 0x10000 + 0x4100 + k * 4; }
uint32_t slot_address(int side, int bank, int j) { return partition_base(side) + bank * 0x10000 + 0x4200 + j * 8; }
uint32_t conduction_address(int side, int bank, int g) { return partition_base(side) + bank * 0x10000 + 0x4300 + g * 4; }
uint32_t pattern_address(int side, int bank, int g, int p)
{
    return partition_base(side) + bank * 0x10000 + 0x4400 + (g * 16 + p) * 4;
}
uint32_t input_select_address(int side, int bank, int i) { return partition_base(side) + bank * 0x10000 + 0x4800 + i * 4; }
uint32_t input_value_address(int side, int i) { return partition_base(side) + 0x80000 + i * 4; }
uint32_t state_address(int side, int s) { return partition_base(side) + 0x80100 + s * 4; }
uint32_t fraction_address(int side, int g) { return partition_base(side) + 0x80300 + g * 4; }
uint32_t counter_address(int side, int n) { return partition_base(side) + 0x80400 + n * 4; }

// Writes a register and expects OK.
void put(Runner &r, Model &model, uint32_t address, uint32_t data)
{
    const int status = model.write(address, data);
    if (status != kOk) {
        char text[80];
        std::snprintf(text, sizeof text, "write %06x <- %08x refused", address, data);
        r.check(false, text, __LINE__);
    }
}

uint32_t get(Model &model, uint32_t address)
{
    uint32_t data = 0;
    model.read(address, data);
    return data;
}

uint32_t slot_word(int group, int destination, int select)
{
    return uint32_t(group) | uint32_t(destination) << 4 | uint32_t(select) << 8;
}

uint32_t mask_address(int side, int bank, int word) { return partition_base(side) + bank * 0x10000 + 0x4900 + word * 4; }

// Parks every slot of a bank on the constant zero, so no slot counts as a
// changed column, and sets every column of the mask.
void park_slots(Runner &r, Model &model, int side, int bank)
{
    for (int j = 0; j < kSources; ++j) {
        put(r, model, slot_address(side, bank, j), slot_word(0, 0, 63));
        put(r, model, slot_address(side, bank, j) + 4, 0);
    }
    put(r, model, mask_address(side, bank, 0), 0xFFFFFFFF);
    put(r, model, mask_address(side, bank, 1), 0xFFF);
}

// Commits bank 1 and runs the step that swaps to it.
StepResult first_step(Runner &r, Model &model, const GateFrame &counts)
{
    put(r, model, kCommit, 1);
    GateFrame frame = counts;
    frame.bank_tag = model.frame_bank();
    StepResult result = model.step(frame);
    CHECK_EQ(r, model.active_bank(), 1);
    return result;
}

StepResult next_step(Model &model, const GateFrame &counts)
{
    GateFrame frame = counts;
    frame.bank_tag = model.frame_bank();
    return model.step(frame);
}

// Arithmetic rules

void test_round(Runner &r)
{
    CHECK_EQ(r, rnd(5, 0), 5);
    CHECK_EQ(r, rnd(-5, 0), -5);
    CHECK_EQ(r, rnd(1, 1), 1);
    CHECK_EQ(r, rnd(-1, 1), 0);
    CHECK_EQ(r, rnd(3, 1), 2);
    CHECK_EQ(r, rnd(-3, 1), -1);
    CHECK_EQ(r, rnd(8191, 14), 0);
    CHECK_EQ(r, rnd(8192, 14), 1);
    CHECK_EQ(r, rnd(-8192, 14), 0);
    CHECK_EQ(r, rnd(-8193, 14), -1);
    CHECK_EQ(r, rnd(255, 9), 0);
    CHECK_EQ(r, rnd(256, 9), 1);
    CHECK_EQ(r, rnd(-256, 9), 0);
    CHECK_EQ(r, rnd(-257, 9), -1);
    CHECK_EQ(r, rnd((int64_t(1) << 46) - 1, 29), 131072);
    CHECK_EQ(r, rnd(-(int64_t(1) << 46), 29), -131072);
}

void test_saturate(Runner &r)
{
    CHECK_EQ(r, sat(131071, 18), 131071);
    CHECK_EQ(r, sat(131072, 18), 131071);
    CHECK_EQ(r, sat(-131072, 18), -131072);
    CHECK_EQ(r, sat(-131073, 18), -131072);
    CHECK_EQ(r, sat(2147483647LL, 32), 2147483647LL);
    CHECK_EQ(r, sat(2147483648LL, 32), 2147483647LL);
    CHECK_EQ(r, sat(-2147483648LL, 32), -2147483648LL);
    CHECK_EQ(r, sat(-2147483649LL, 32), -2147483648LL);
}

void test_broadcast(Runner &r)
{
    CHECK_EQ(r, broadcast(0x7FFFFFFF), 131071);
    CHECK_EQ(r, broadcast(0x7FFFE000), 131071);
    CHECK_EQ(r, broadcast(0x7FFFDFFF), 131071);
    CHECK_EQ(r, broadcast(0x7FFFA000), 131071);
    CHECK_EQ(r, broadcast(0x7FFF9FFF), 131070);
    CHECK_EQ(r, broadcast(int32_t(0x80000000)), -131072);
    CHECK_EQ(r, broadcast(8191), 0);
    CHECK_EQ(r, broadcast(8192), 1);
    CHECK_EQ(r, broadcast(-8192), 0);
    CHECK_EQ(r, broadcast(-8193), -1);
}

void test_split_rounding(Runner &r)
{
    CHECK_EQ(r, destination_ticks(60, 0, 128), 30);
    CHECK_EQ(r, destination_ticks(90, 150, 128), 120);
    CHECK_EQ(r, destination_ticks(1, 0, 128), 1);
    CHECK_EQ(r, destination_ticks(0, 1, 128), 1);
    CHECK_EQ(r, destination_ticks(0, 1, 127), 0);
    CHECK_EQ(r, destination_ticks(60, 0, 0), 60);
    CHECK_EQ(r, destination_ticks(60, 0, 256), 0);
}

void test_dac_code(Runner &r)
{
    bool clamped = false;
    CHECK_EQ(r, dac_code(0, 32768, 32768, &clamped), 32768);
    CHECK(r, !clamped);
    CHECK_EQ(r, dac_code(131071, 32768, 32768, &clamped), 65535);
    CHECK(r, clamped);
    CHECK_EQ(r, dac_code(131069, 32768, 32768, &clamped), 65535);
    CHECK(r, !clamped);
    CHECK_EQ(r, dac_code(-131072, 32768, 32768, &clamped), 0);
    CHECK(r, !clamped);
    CHECK_EQ(r, dac_code(-131072, 32768, 32767, &clamped), 0);
    CHECK(r, clamped);
    CHECK_EQ(r, dac_code(2, 32768, 0, &clamped), 1);
    CHECK_EQ(r, dac_code(1, 32768, 0, &clamped), 0);
    CHECK_EQ(r, dac_code(-1, 32768, 100, &clamped), 100);
    CHECK_EQ(r, dac_code(-3, 32768, 100, &clamped), 99);
    CHECK_EQ(r, dac_code(131071, 131071, 0, &clamped), 65535);
    CHECK(r, clamped);
    CHECK_EQ(r, dac_code(1000, -32768, 32768, &clamped), 32518);
}

// Model-level rounding of test, output and state rows

void test_row_rounding(Runner &r)
{
    Model model;
    put(r, model, coef_address(0, 1, 16, 16), 1);
    put(r, model, coef_address(0, 1, 28, 16), 1);
    put(r, model, coef_address(0, 1, 29, 16), 2);
    put(r, model, shift_address(0, 1, 29), 1);
    put(r, model, coef_address(0, 1, 0, 16), 1);
    put(r, model, shift_address(0, 1, 0), 1);
    park_slots(r, model, 0, 1);

    put(r, model, input_value_address(0, 0), 8192);
    StepResult result = first_step(r, model, GateFrame{});
    CHECK_EQ(r, result.partition[0].test[0], 1);
    CHECK_EQ(r, result.partition[0].output[0], 1);
    CHECK_EQ(r, result.partition[0].output[1], 1);
    CHECK_EQ(r, result.partition[0].state[0], 4096);

    put(r, model, input_value_address(0, 0), uint32_t(-8192) & 0x3FFFF);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[0].test[0], 0);
    CHECK_EQ(r, result.partition[0].output[0], 0);
    CHECK_EQ(r, result.partition[0].output[1], 0);
    CHECK_EQ(r, result.partition[0].state[0], 0);

    put(r, model, input_value_address(0, 0), 8191);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[0].test[0], 0);
    CHECK_EQ(r, result.partition[0].output[1], 0);
    CHECK_EQ(r, result.partition[0].state[0], 4096);

    put(r, model, input_value_address(0, 0), uint32_t(-1) & 0x3FFFF);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[0].state[0], 4096);
    CHECK(r, !result.partition[0].saturated);
}

void test_row_saturation(Runner &r)
{
    Model model;
    put(r, model, coef_address(0, 1, 16, 16), 131071);
    park_slots(r, model, 0, 1);
    put(r, model, input_value_address(0, 0), 131071);

    // test rows saturate without counting
    StepResult result = first_step(r, model, GateFrame{});
    CHECK_EQ(r, result.partition[0].test[0], 131071);
    CHECK(r, !result.partition[0].saturated);
    CHECK_EQ(r, get(model, counter_address(0, 1)), 0);

    // output rows saturate and count once per step
    put(r, model, coef_address(0, 0, 28, 16), uint32_t(-131072) & 0x3FFFF);
    put(r, model, coef_address(0, 0, 29, 16), 131071);
    put(r, model, coef_address(0, 0, 30, 16), 131071);
    park_slots(r, model, 0, 0);
    put(r, model, kCommit, 0);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, model.active_bank(), 0);
    CHECK_EQ(r, result.partition[0].output[0], -131072);
    CHECK_EQ(r, result.partition[0].output[1], 131071);
    CHECK(r, result.partition[0].saturated);
    CHECK_EQ(r, get(model, counter_address(0, 1)), 1);
    CHECK_EQ(r, get(model, partition_base(0) + 0x80200), uint32_t(-131072) & 0x3FFFF);
}

// A state driven into saturation must broadcast +131071 in the next step.
void test_saturated_state_broadcast(Runner &r)
{
    Model model;
    put(r, model, coef_address(0, 1, 0, 16), 131071);
    put(r, model, coef_address(0, 1, 16, 0), 16384);
    put(r, model, coef_address(0, 1, 28, 0), 16384);
    park_slots(r, model, 0, 1);
    put(r, model, 0x400000 + 0 * 16, 32);
    put(r, model, input_value_address(0, 0), 131071);

    StepResult result = first_step(r, model, GateFrame{});
    CHECK_EQ(r, result.partition[0].state[0], 0x7FFFFFFF);
    CHECK(r, result.partition[0].saturated);
    CHECK_EQ(r, get(model, state_address(0, 0)), 0x7FFFFFFFu);

    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[0].test[0], 131071);
    CHECK_EQ(r, result.partition[0].output[0], 131071);
    CHECK_EQ(r, result.dac[0], 65535);
    CHECK_EQ(r, get(model, counter_address(0, 1)), 2);
}

void test_source_rounding(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    put(r, model, pattern_address(0, 1, 0, 1), 0x5);
    const int constants[4] = {2, -2, -3, 1};
    for (int j = 0; j < 4; ++j) {
        put(r, model, slot_address(0, 1, j), slot_word(0, 0, 63));
        put(r, model, slot_address(0, 1, j) + 4, uint32_t(constants[j]) & 0x3FFFF);
        put(r, model, coef_address(0, 1, 28 + j, 28 + j), 16384);
    }
    GateFrame frame;
    frame.count[0][0] = 128;
    frame.count[0][1] = 22;
    StepResult result = first_step(r, model, frame);
    CHECK_EQ(r, result.partition[0].output[0], 1);
    CHECK_EQ(r, result.partition[0].output[1], 0);
    CHECK_EQ(r, result.partition[0].output[2], -1);
    CHECK_EQ(r, result.partition[0].output[3], 0);
}

// Conduction decision

void test_consistency(Runner &r)
{
    CHECK(r, consistent(0, -10, 10));
    CHECK(r, !consistent(0, -11, 10));
    CHECK(r, consistent(0, 100000, 10));
    CHECK(r, consistent(256, 10, 10));
    CHECK(r, !consistent(256, 11, 10));
    CHECK(r, consistent(256, -100000, 10));
    CHECK(r, consistent(100, -10, 10));
    CHECK(r, consistent(100, 10, 10));
    CHECK(r, !consistent(100, 11, 10));
    CHECK(r, !consistent(100, -11, 10));
    CHECK(r, consistent(100, 0, 0));
}

void test_stage_table(Runner &r)
{
    // consistent group stays and returns to stage 0
    GroupDecision group;
    group.fraction = 0;
    group.stage = 2;
    CHECK(r, decide(group, -10, 10) == Move::kConsistent);
    CHECK_EQ(r, group.fraction, 0);
    CHECK_EQ(r, group.stage, 0);

    // stage 0, negative current at f = 0
    group = GroupDecision{};
    CHECK(r, decide(group, -500, 10) == Move::kToEnd);
    CHECK_EQ(r, group.fraction, 256);
    CHECK_EQ(r, group.stage, 1);
    CHECK_EQ(r, group.fraction_a, 0);
    CHECK_EQ(r, group.test_a, -500);

    // stage 1, opposite sign, interpolate
    CHECK(r, decide(group, 1500, 10) == Move::kInterpolated);
    CHECK_EQ(r, group.stage, 2);
    CHECK_EQ(r, group.fraction, 64);

    // stage 2, still inconsistent, to an end again
    CHECK(r, decide(group, 300, 10) == Move::kToEnd);
    CHECK_EQ(r, group.stage, 1);
    CHECK_EQ(r, group.fraction, 0);
    CHECK_EQ(r, group.fraction_a, 64);
    CHECK_EQ(r, group.test_a, 300);

    // stage 1, same sign, remember and go to an end
    group = GroupDecision{};
    group.fraction = 100;
    group.stage = 1;
    group.fraction_a = 256;
    group.test_a = 40;
    CHECK(r, decide(group, 70, 10) == Move::kToEnd);
    CHECK_EQ(r, group.stage, 1);
    CHECK_EQ(r, group.fraction, 0);
    CHECK_EQ(r, group.fraction_a, 100);
    CHECK_EQ(r, group.test_a, 70);

    // stage 0 from the negative end and from the middle
    group = GroupDecision{};
    group.fraction = 256;
    CHECK(r, decide(group, 11, 10) == Move::kToEnd);
    CHECK_EQ(r, group.fraction, 0);
    group = GroupDecision{};
    group.fraction = 100;
    CHECK(r, decide(group, -11, 10) == Move::kToEnd);
    CHECK_EQ(r, group.fraction, 256);
    CHECK_EQ(r, group.fraction_a, 100);
}

void test_interpolate(Runner &r)
{
    CHECK_EQ(r, interpolate(0, 256, -7680, 7680), 128);
    CHECK_EQ(r, interpolate(256, 0, 7680, -7680), 128);
    CHECK_EQ(r, interpolate(0, 256, -300, 100), 192);
    CHECK_EQ(r, interpolate(256, 0, 3, -1), 64);
    CHECK_EQ(r, interpolate(256, 0, 1, -100000), 256);
    CHECK_EQ(r, interpolate(256, 0, 100000, -1), 0);
    CHECK_EQ(r, interpolate(0, 100, -1, 1), 50);
}

// Half bridge leg gated 90 ticks and all-off 60 ticks, end current +1 A at
// f = 256 and -1 A at f = 0, with 1 A as 7680 codes.
void test_split_case(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    put(r, model, pattern_address(0, 1, 0, 0), 1);
    put(r, model, pattern_address(0, 1, 0, 1), 0);
    put(r, model, slot_address(0, 1, 0), slot_word(0, 1, 63));
    put(r, model, slot_address(0, 1, 0) + 4, 65536);
    put(r, model, slot_address(0, 1, 1), slot_word(0, 0, 63));
    put(r, model, slot_address(0, 1, 1) + 4, 65536);
    put(r, model, coef_address(0, 1, 16, 16), 16384);
    put(r, model, coef_address(0, 1, 16, 28), uint32_t(-32768) & 0x3FFFF);
    put(r, model, coef_address(0, 1, 28, 16), 16384);
    put(r, model, coef_address(0, 1, 28, 28), uint32_t(-32768) & 0x3FFFF);
    put(r, model, coef_address(0, 1, 29, 28), 16384);
    put(r, model, coef_address(0, 1, 30, 29), 16384);
    put(r, model, conduction_address(0, 1, 0), 0x01);
    put(r, model, hysteresis_address(0, 1, 0), 64);

    GateFrame frame;
    frame.count[0][1] = 90;
    frame.count[0][0] = 60;

    // negative current first, so the leg starts the case at f = 256
    put(r, model, input_value_address(0, 0), uint32_t(-20000) & 0x3FFFF);
    StepResult result = first_step(r, model, frame);
    CHECK_EQ(r, result.partition[0].fraction[0], 256);
    CHECK_EQ(r, result.partition[0].passes, 1);

    put(r, model, input_value_address(0, 0), 7680);
    result = next_step(model, frame);
    const PartitionResult &a = result.partition[0];
    CHECK_EQ(r, a.fraction[0], 128);
    CHECK_EQ(r, a.output[1], 128 * 30);
    CHECK_EQ(r, a.output[2], 128 * 120);
    CHECK(r, a.output[1] != 128 * 75);
    CHECK_EQ(r, a.test[0], 0);
    CHECK_EQ(r, a.output[0], 0);
    CHECK_EQ(r, a.passes, 2);
    CHECK_EQ(r, a.last_cycle, 84);
    CHECK(r, a.converged);
    CHECK_EQ(r, get(model, fraction_address(0, 0)), 128);

    // the held split is the next step's first guess
    result = next_step(model, frame);
    CHECK_EQ(r, result.partition[0].passes, 0);
    CHECK_EQ(r, result.partition[0].fraction[0], 128);
    CHECK_EQ(r, get(model, counter_address(0, 2)), 3);
}

// A group without diode-decided ticks only follows the sign of its test row.
void test_group_without_diode_ticks(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    put(r, model, pattern_address(0, 1, 2, 0), 0x5);
    put(r, model, pattern_address(0, 1, 2, 1), 0x4);
    put(r, model, slot_address(0, 1, 0), slot_word(2, 1, 63));
    put(r, model, slot_address(0, 1, 0) + 4, 512);
    put(r, model, coef_address(0, 1, 18, 18), 16384);
    put(r, model, coef_address(0, 1, 28, 28), 16384);
    put(r, model, conduction_address(0, 1, 2), 0x21);
    put(r, model, hysteresis_address(0, 1, 2), 100);

    GateFrame frame;
    frame.count[2][0] = 150;

    const int32_t inputs[4] = {-500, 50, 500, -100};
    const int expected[4] = {256, 256, 0, 0};
    for (int n = 0; n < 4; ++n) {
        put(r, model, input_value_address(0, 2), uint32_t(inputs[n]) & 0x3FFFF);
        const StepResult result = n == 0 ? first_step(r, model, frame) : next_step(model, frame);
        CHECK_EQ(r, result.partition[0].fraction[2], expected[n]);
        CHECK_EQ(r, result.partition[0].passes, 0);
        CHECK_EQ(r, result.partition[0].output[0], 150);
        CHECK(r, result.partition[0].converged);
    }
}

// The sign of a group without diode-decided ticks is taken from the full pass
// only, even when a later correction pass turns its test row over.
void test_sign_after_full_pass(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    put(r, model, pattern_address(0, 1, 0, 0), 0x4);
    put(r, model, conduction_address(0, 1, 0), 0x01);
    put(r, model, slot_address(0, 1, 0), slot_word(0, 1, 63));
    put(r, model, slot_address(0, 1, 0) + 4, 512);
    put(r, model, coef_address(0, 1, 16, 16), 16384);
    put(r, model, input_value_address(0, 0), uint32_t(-1000) & 0x3FFFF);

    put(r, model, conduction_address(0, 1, 2), 0x21);
    put(r, model, hysteresis_address(0, 1, 2), 10);
    put(r, model, coef_address(0, 1, 18, 18), 16384);
    put(r, model, coef_address(0, 1, 18, 28), uint32_t(-16384) & 0x3FFFF);
    put(r, model, input_value_address(0, 2), 100);

    GateFrame frame;
    frame.count[0][0] = 150;
    frame.count[2][0] = 150;
    const StepResult result = first_step(r, model, frame);
    CHECK_EQ(r, result.partition[0].fraction[0], 256);
    CHECK_EQ(r, result.partition[0].passes, 1);
    CHECK_EQ(r, result.partition[0].test[2], -50);
    CHECK_EQ(r, result.partition[0].fraction[2], 0);
}

// Groups in a chain: each correction pass moves the next group, because the
// first source of group g turns the test row of group g + 1 negative.
// columns[g] slots belong to group g, and output row 0 sums the last
// group's slots.
enum class Outcome { kFits, kRefused, kUnresolved };

PartitionResult chain_case(Runner &r, Model &model, const std::vector<int> &columns)
{
    park_slots(r, model, 0, 1);
    const int groups = int(columns.size());
    int slot = 0;
    std::vector<int> first_slot;
    for (int g = 0; g < groups; ++g) {
        put(r, model, pattern_address(0, 1, g, 0), 0x4);
        put(r, model, conduction_address(0, 1, g), uint32_t(g << 4 | 1));
        first_slot.push_back(slot);
        for (int n = 0; n < columns[g]; ++n, ++slot) {
            put(r, model, slot_address(0, 1, slot), slot_word(g, 1, 63));
            put(r, model, slot_address(0, 1, slot) + 4, 512);
            if (g == groups - 1)
                put(r, model, coef_address(0, 1, 28, 28 + slot), 16384);
        }
    }
    put(r, model, coef_address(0, 1, 16, 16), 16384);
    put(r, model, input_value_address(0, 0), uint32_t(-1000) & 0x3FFFF);
    for (int g = 1; g < groups; ++g) {
        put(r, model, coef_address(0, 1, 16 + g, 17), 16384);
        put(r, model, coef_address(0, 1, 16 + g, 28 + first_slot[g - 1]), uint32_t(-16384) & 0x3FFFF);
    }
    put(r, model, input_value_address(0, 1), 100);

    GateFrame frame;
    for (int g = 0; g < groups; ++g)
        frame.count[g][0] = 150;
    return first_step(r, model, frame).partition[0];
}

void budget_case(Runner &r, int inputs, const std::vector<int> &columns, Outcome outcome)
{
    Model model(inputs);
    const PartitionResult a = chain_case(r, model, columns);
    const int groups = int(columns.size());
    const int last = groups - 1;

    // decision cycles while every pass is issued
    std::vector<int> decision = {inputs == 12 ? 53 : 49};
    for (int g = 0; g < groups; ++g)
        decision.push_back(decision.back() + 8 + columns[g]);

    for (int g = 0; g < last; ++g)
        CHECK_EQ(r, a.fraction[g], 256);
    CHECK_EQ(r, a.first_cycle, decision[0]);
    CHECK_EQ(r, get(model, 0x000020), 0);
    switch (outcome) {
    case Outcome::kFits:
        CHECK_EQ(r, a.passes, groups);
        CHECK_EQ(r, a.last_cycle, decision[groups]);
        CHECK(r, a.converged);
        CHECK_EQ(r, a.fraction[last], 256);
        CHECK_EQ(r, a.output[0], 150 * columns[last]);
        CHECK_EQ(r, get(model, counter_address(0, 0)), 0);
        break;
    case Outcome::kRefused:
    case Outcome::kUnresolved:
        CHECK_EQ(r, a.passes, last);
        CHECK_EQ(r, a.last_cycle, decision[last]);
        CHECK(r, !a.converged);
        CHECK_EQ(r, a.unresolved, outcome == Outcome::kUnresolved);
        CHECK_EQ(r, a.fraction[last], outcome == Outcome::kRefused ? 256 : 0);
        CHECK_EQ(r, get(model, fraction_address(0, last)), outcome == Outcome::kRefused ? 256 : 0);
        CHECK_EQ(r, a.output[0], 0);
        CHECK_EQ(r, get(model, counter_address(0, 0)), 1);
        break;
    }
}

void test_pass_budget(Runner &r)
{
    CHECK_EQ(r, pass_end(49, 16, 0), 73);
    CHECK_EQ(r, pass_end(49, 2, 0), 59);
    CHECK_EQ(r, pass_end(59, 2, 1), 84);
    CHECK_EQ(r, pass_end(59, 2, 2), 85);
    CHECK_EQ(r, pass_end(53, 4, 0), 65);
    CHECK_EQ(r, pass_end(36, 4, 0), 48);
    CHECK_EQ(r, pass_end(48, 4, 2), 76);
    CHECK_EQ(r, pass_end(40, 1, 12), 75);
}

// 49 + 8 + 3 + 8 + 4 + 8 + 4 = 84 fits, a fifth column of the third pass does not
void test_budget_40(Runner &r)
{
    budget_case(r, 8, {3, 4, 4}, Outcome::kFits);
    budget_case(r, 8, {3, 4, 5}, Outcome::kRefused);
}

// 53 + 8 + 7 + 8 + 8 = 84 fits, 53 + 8 + 8 + 8 + 8 = 85 does not
void test_budget_44(Runner &r)
{
    budget_case(r, 12, {7, 8}, Outcome::kFits);
    budget_case(r, 12, {8, 8}, Outcome::kRefused);
}

// Every group g of k ends at f = 256 and then splits to f = 85, all in the
// same two decisions. The mask opens input 0 and slots 0 to k - 1 only, so
// the first decision is at 36, the end-point pass ends at 44 + k and the
// split pass at 66 + 3k. From k = 9 on not even one column could follow the
// split decision.
void many_splits_case(Runner &r, int groups, Outcome outcome)
{
    Model model;
    park_slots(r, model, 0, 1);
    GateFrame frame;
    for (int g = 0; g < groups; ++g) {
        put(r, model, pattern_address(0, 1, g, 0), 0x4);
        put(r, model, conduction_address(0, 1, g), uint32_t(g << 4 | 1));
        put(r, model, slot_address(0, 1, g), slot_word(g, 1, 63));
        put(r, model, slot_address(0, 1, g) + 4, 512);
        put(r, model, coef_address(0, 1, 16 + g, 16), 16384);
        put(r, model, coef_address(0, 1, 16 + g, 28 + g), 16384);
        put(r, model, coef_address(0, 1, 28, 28 + g), 16384);
        frame.count[g][0] = 150;
    }
    put(r, model, mask_address(0, 1, 0), (((1u << groups) - 1) << 28) | 1u << 16);
    put(r, model, mask_address(0, 1, 1), ((1u << groups) - 1) >> 4);
    put(r, model, input_value_address(0, 0), uint32_t(-50) & 0x3FFFF);

    const PartitionResult a = first_step(r, model, frame).partition[0];
    CHECK_EQ(r, a.first_cycle, 36);
    const int split_decision = 44 + groups;
    switch (outcome) {
    case Outcome::kFits:
        CHECK_EQ(r, a.passes, 2);
        CHECK_EQ(r, a.last_cycle, 66 + 3 * groups);
        CHECK(r, a.converged);
        for (int g = 0; g < groups; ++g)
            CHECK_EQ(r, a.fraction[g], 85);
        CHECK_EQ(r, a.output[0], 50 * groups);
        break;
    case Outcome::kRefused:
    case Outcome::kUnresolved:
        CHECK_EQ(r, a.passes, 1);
        CHECK_EQ(r, a.last_cycle, split_decision);
        CHECK(r, !a.converged);
        CHECK_EQ(r, a.unresolved, outcome == Outcome::kUnresolved);
        for (int g = 0; g < groups; ++g)
            CHECK_EQ(r, a.fraction[g], outcome == Outcome::kRefused ? 85 : 256);
        CHECK_EQ(r, a.output[0], 150 * groups);
        CHECK_EQ(r, get(model, counter_address(0, 0)), 1);
        break;
    }
}

void test_many_splits(Runner &r)
{
    many_splits_case(r, 1, Outcome::kFits);
    many_splits_case(r, 2, Outcome::kFits);
    many_splits_case(r, 6, Outcome::kFits);
    many_splits_case(r, 7, Outcome::kRefused);
    many_splits_case(r, 8, Outcome::kRefused);
    many_splits_case(r, 9, Outcome::kUnresolved);
    many_splits_case(r, 12, Outcome::kUnresolved);
}

// Group 0 moves to f = 256 and then splits to f = 85, so both passes change
// the same slots. The split pass ends at 80 + 2n, so 2 slots fit, 3 are
// refused, and from 4 on the split decision at 57 + n is left unresolved.
void interpolation_case(Runner &r, int slots, Outcome outcome)
{
    Model model;
    park_slots(r, model, 0, 1);
    put(r, model, pattern_address(0, 1, 0, 0), 0x4);
    put(r, model, conduction_address(0, 1, 0), 0x01);
    for (int j = 0; j < slots; ++j) {
        put(r, model, slot_address(0, 1, j), slot_word(0, 1, 63));
        put(r, model, slot_address(0, 1, j) + 4, 512);
    }
    put(r, model, coef_address(0, 1, 16, 16), 16384);
    put(r, model, coef_address(0, 1, 16, 28), 16384);
    put(r, model, input_value_address(0, 0), uint32_t(-50) & 0x3FFFF);

    GateFrame frame;
    frame.count[0][0] = 150;
    const StepResult result = first_step(r, model, frame);
    const PartitionResult &a = result.partition[0];
    const int decision = 49 + 8 + slots;
    switch (outcome) {
    case Outcome::kFits:
        CHECK_EQ(r, a.fraction[0], 85);
        CHECK_EQ(r, a.passes, 2);
        CHECK_EQ(r, a.last_cycle, decision + 23 + slots);
        CHECK(r, a.converged);
        CHECK_EQ(r, a.test[0], 0);
        break;
    case Outcome::kRefused:
    case Outcome::kUnresolved:
        CHECK_EQ(r, a.fraction[0], outcome == Outcome::kRefused ? 85 : 256);
        CHECK_EQ(r, a.passes, 1);
        CHECK_EQ(r, a.last_cycle, decision);
        CHECK(r, !a.converged);
        CHECK_EQ(r, a.unresolved, outcome == Outcome::kUnresolved);
        CHECK_EQ(r, a.test[0], 100);
        CHECK_EQ(r, get(model, counter_address(0, 0)), 1);
        break;
    }
}

void test_budget_interpolation(Runner &r)
{
    interpolation_case(r, 2, Outcome::kFits);
    interpolation_case(r, 3, Outcome::kRefused);
    interpolation_case(r, 4, Outcome::kUnresolved);
    interpolation_case(r, 8, Outcome::kUnresolved);
}

// Schedule figures of version 1

void test_schedule_figures(Runner &r)
{
    const uint64_t all = 0xFFFFFFFFFFFull;
    CHECK_EQ(r, kScheduleVersion, 1);
    CHECK_EQ(r, issued_columns(all, 8), 0xFFFF0FFFFFFull);
    CHECK_EQ(r, issued_columns(all, 12), all);
    CHECK_EQ(r, column_ready(0), 2);
    CHECK_EQ(r, column_ready(15), 2);
    CHECK_EQ(r, column_ready(16), 4);
    CHECK_EQ(r, column_ready(17), 4);
    CHECK_EQ(r, column_ready(18), 5);
    CHECK_EQ(r, column_ready(27), 9);
    CHECK_EQ(r, column_ready(28), 13);
    CHECK_EQ(r, column_ready(43), 28);

    // last issue cycle and first decision
    CHECK_EQ(r, last_issue(0), 0);
    CHECK_EQ(r, last_issue(1), 2);
    CHECK_EQ(r, last_issue(uint64_t(1) << 43), 28);
    CHECK_EQ(r, last_issue(uint64_t(1) << 27), 9);
    CHECK_EQ(r, last_issue(0xFFFF006000Full), 28);
    CHECK_EQ(r, last_issue(0x3FFF004000Full), 26);
    CHECK_EQ(r, last_issue(issued_columns(all, 8)), 41);
    CHECK_EQ(r, last_issue(issued_columns(all, 12)), 45);
    CHECK_EQ(r, first_decision(0), 36);
    CHECK_EQ(r, first_decision(0xFFFF006000Full), 36);
    CHECK_EQ(r, first_decision(0xFFFF000FFFFull), 41);
    CHECK_EQ(r, first_decision(issued_columns(all, 8)), 49);
    CHECK_EQ(r, first_decision(issued_columns(all, 12)), 53);

    // shortest pass beyond cycle 84
    CHECK(r, !unresolved(75, 0));
    CHECK(r, unresolved(76, 0));
    CHECK(r, !unresolved(60, 1));
    CHECK(r, unresolved(61, 1));
    CHECK(r, !unresolved(59, 2));
    CHECK(r, unresolved(60, 2));
    CHECK(r, unresolved(50, 12));
}

// Column mask

void test_column_mask_register(Runner &r)
{
    Model model;
    put(r, model, mask_address(1, 1, 0), 0xFFFFFFFF);
    put(r, model, mask_address(1, 1, 1), 0xFFFFFFFF);
    CHECK_EQ(r, get(model, mask_address(1, 1, 0)), 0xFFFFFFFFu);
    CHECK_EQ(r, get(model, mask_address(1, 1, 1)), 0xFFFu);
    put(r, model, mask_address(1, 1, 0), 0x12345678);
    CHECK_EQ(r, get(model, mask_address(1, 1, 0)), 0x12345678u);
    CHECK_EQ(r, get(model, mask_address(1, 1, 1)), 0xFFFu);
    CHECK_EQ(r, get(model, mask_address(1, 0, 0)), 0);
    CHECK_EQ(r, model.write(mask_address(1, 0, 0), 1), kError);
    CHECK_EQ(r, model.write(mask_address(1, 1, 2), 1), kError);
    uint32_t data = 5;
    CHECK_EQ(r, model.read(mask_address(0, 1, 2), data), kError);
}

// Output row 0 sums state 1, input 0, input 9 and source 0, and the mask
// picks which of them the full pass issues.
void test_column_mask_full_pass(Runner &r)
{
    for (int inputs : {8, 12}) {
        Model model(inputs);
        park_slots(r, model, 0, 1);
        put(r, model, slot_address(0, 1, 0), slot_word(0, 0, 63));
        put(r, model, slot_address(0, 1, 0) + 4, 512);
        put(r, model, coef_address(0, 1, 1, 16), 16384);
        for (int column : {1, 16, 25, 28})
            put(r, model, coef_address(0, 1, 28, column), 16384);
        put(r, model, input_value_address(0, 0), 1000);
        put(r, model, input_value_address(0, 9), 3000);
        put(r, model, mask_address(0, 1, 0), 1u << 16 | 1u << 25 | 1u << 28);
        put(r, model, mask_address(0, 1, 1), 0);

        GateFrame frame;
        frame.count[0][0] = 150;
        StepResult result = first_step(r, model, frame);
        CHECK_EQ(r, result.partition[0].output[0], 1000 + 150 + (inputs == 12 ? 3000 : 0));
        CHECK_EQ(r, result.partition[0].first_cycle, 36);

        // state 1 is 1000 now, but its column stays closed
        result = next_step(model, frame);
        CHECK_EQ(r, result.partition[0].state[1], 2 * 1000 * 16384);
        CHECK_EQ(r, result.partition[0].output[0], 1000 + 150 + (inputs == 12 ? 3000 : 0));
    }
}

// Group 0 moves from f = 0 to 256 through slot 0 (column 28) and slot 1
// (column 29). With column 29 closed only one column is changed.
void test_column_mask_correction(Runner &r)
{
    for (bool open : {true, false}) {
        Model model;
        park_slots(r, model, 0, 1);
        put(r, model, pattern_address(0, 1, 0, 0), 0x4);
        put(r, model, conduction_address(0, 1, 0), 0x01);
        for (int j = 0; j < 2; ++j) {
            put(r, model, slot_address(0, 1, j), slot_word(0, 1, 63));
            put(r, model, slot_address(0, 1, j) + 4, 512);
            put(r, model, coef_address(0, 1, 28, 28 + j), 16384);
        }
        put(r, model, coef_address(0, 1, 16, 16), 16384);
        put(r, model, input_value_address(0, 0), uint32_t(-1000) & 0x3FFFF);
        if (!open)
            put(r, model, mask_address(0, 1, 0), ~(1u << 29));

        GateFrame frame;
        frame.count[0][0] = 150;
        const StepResult result = first_step(r, model, frame);
        const PartitionResult &a = result.partition[0];
        CHECK_EQ(r, a.fraction[0], 256);
        CHECK_EQ(r, a.passes, 1);
        CHECK_EQ(r, a.output[0], open ? 300 : 150);
        CHECK_EQ(r, a.first_cycle, open ? 49 : 48);
        CHECK_EQ(r, a.last_cycle, a.first_cycle + 8 + (open ? 2 : 1));
        CHECK(r, a.converged);
    }

    // no open column changes, so the move needs no pass
    Model model;
    park_slots(r, model, 0, 1);
    put(r, model, pattern_address(0, 1, 0, 0), 0x4);
    put(r, model, conduction_address(0, 1, 0), 0x01);
    put(r, model, slot_address(0, 1, 0), slot_word(0, 1, 63));
    put(r, model, slot_address(0, 1, 0) + 4, 512);
    put(r, model, coef_address(0, 1, 28, 28), 16384);
    put(r, model, coef_address(0, 1, 16, 16), 16384);
    put(r, model, input_value_address(0, 0), uint32_t(-1000) & 0x3FFFF);
    put(r, model, mask_address(0, 1, 0), 0xEFFFFFFF);
    GateFrame frame;
    frame.count[0][0] = 150;
    const StepResult result = first_step(r, model, frame);
    CHECK_EQ(r, result.partition[0].fraction[0], 256);
    CHECK_EQ(r, result.partition[0].passes, 0);
    CHECK_EQ(r, result.partition[0].output[0], 0);
    CHECK(r, result.partition[0].converged);
}

// Counters clear

void test_counters_clear(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    park_slots(r, model, 1, 1);
    put(r, model, pattern_address(0, 1, 0, 0), 0x4);
    put(r, model, conduction_address(0, 1, 0), 0x01);
    put(r, model, slot_address(0, 1, 0), slot_word(0, 1, 63));
    put(r, model, slot_address(0, 1, 0) + 4, 512);
    put(r, model, coef_address(0, 1, 16, 16), 16384);
    put(r, model, coef_address(0, 1, 29, 17), 131071);
    put(r, model, coef_address(1, 1, 28, 16), 131071);
    put(r, model, input_value_address(0, 0), uint32_t(-1000) & 0x3FFFF);
    put(r, model, input_value_address(0, 1), 131071);
    put(r, model, input_value_address(1, 0), 131071);

    // f follows the sign of the input, so every step moves the group
    GateFrame frame;
    frame.count[0][0] = 150;
    first_step(r, model, frame);
    put(r, model, input_value_address(0, 0), 1000);
    next_step(model, frame);
    CHECK_EQ(r, get(model, counter_address(0, 1)), 2);
    CHECK_EQ(r, get(model, counter_address(0, 2)), 2);
    CHECK_EQ(r, get(model, counter_address(1, 1)), 2);

    // the clear waits for the next step, whose own counts then stand alone
    put(r, model, kControl, 2);
    CHECK_EQ(r, get(model, counter_address(0, 1)), 2);
    CHECK_EQ(r, get(model, counter_address(0, 2)), 2);
    put(r, model, input_value_address(0, 0), uint32_t(-1000) & 0x3FFFF);
    next_step(model, frame);
    CHECK_EQ(r, get(model, counter_address(0, 1)), 1);
    CHECK_EQ(r, get(model, counter_address(0, 2)), 1);
    CHECK_EQ(r, get(model, counter_address(1, 1)), 1);
    next_step(model, frame);
    CHECK_EQ(r, get(model, counter_address(0, 1)), 2);
    CHECK_EQ(r, get(model, counter_address(0, 2)), 1);
}

// Unresolved decisions

// Three groups in a chain at 40 columns: the third decision comes at
// 49 + 16 + 5 + 5 = 75 and one column fits after it, at 76 nothing fits.
void test_unresolved_decision(Runner &r)
{
    budget_case(r, 8, {5, 5, 1}, Outcome::kFits);
    budget_case(r, 8, {5, 6, 1}, Outcome::kUnresolved);
    budget_case(r, 8, {5, 6, 5}, Outcome::kUnresolved);
}

// Banks and commits

void test_commit_rule(Runner &r)
{
    Model model;
    CHECK_EQ(r, model.active_bank(), 0);
    CHECK_EQ(r, model.write(coef_address(0, 0, 28, 16), 16384), kError);
    CHECK_EQ(r, model.write(0x300000, 0x80), kError);
    CHECK_EQ(r, model.write(0x500010, 1), kError);
    put(r, model, coef_address(0, 1, 28, 16), 16384);
    park_slots(r, model, 0, 1);
    put(r, model, input_value_address(0, 0), 1000);

    // no commit pending: a tag of the inactive bank swaps nothing
    GateFrame frame;
    frame.bank_tag = 1;
    StepResult result = model.step(frame);
    CHECK_EQ(r, result.active_bank, 0);
    CHECK_EQ(r, result.partition[0].output[0], 0);
    CHECK_EQ(r, model.tag_error_count(), 1);

    // commit of the active bank changes nothing
    put(r, model, kCommit, 0);
    CHECK(r, !model.commit_pending());
    CHECK_EQ(r, get(model, kCommit), 0);

    // pending commit waits for the tagged frame
    put(r, model, kCommit, 1);
    CHECK(r, model.commit_pending());
    CHECK_EQ(r, get(model, kCommit), 0x6);
    CHECK_EQ(r, model.write(coef_address(0, 1, 28, 17), 5), kError);

    // commits while pending: the pending bank again is fine, the active bank is refused
    CHECK_EQ(r, model.write(kCommit, 1), kOk);
    CHECK_EQ(r, model.write(kCommit, 0), kError);
    CHECK(r, model.commit_pending());
    CHECK_EQ(r, get(model, kCommit), 0x6);
    frame.bank_tag = 0;
    result = model.step(frame);
    CHECK_EQ(r, result.active_bank, 0);
    CHECK_EQ(r, result.partition[0].output[0], 0);
    CHECK_EQ(r, model.tag_error_count(), 1);
    CHECK_EQ(r, model.frame_bank(), 1);

    frame.bank_tag = 1;
    result = model.step(frame);
    CHECK_EQ(r, result.active_bank, 1);
    CHECK_EQ(r, result.partition[0].output[0], 1000);
    CHECK(r, !model.commit_pending());
    CHECK_EQ(r, get(model, kCommit), 1);
    CHECK_EQ(r, model.tag_error_count(), 1);

    // the new active bank refuses writes, the old one takes them
    CHECK_EQ(r, model.write(coef_address(0, 1, 28, 16), 1), kError);
    CHECK_EQ(r, get(model, coef_address(0, 1, 28, 16)), 16384);
    put(r, model, coef_address(0, 0, 28, 16), 32768);
    park_slots(r, model, 0, 0);

    // swap back
    put(r, model, kCommit, 0);
    frame.bank_tag = 1;
    result = model.step(frame);
    CHECK_EQ(r, result.partition[0].output[0], 1000);
    frame.bank_tag = 0;
    result = model.step(frame);
    CHECK_EQ(r, result.active_bank, 0);
    CHECK_EQ(r, result.partition[0].output[0], 2000);
    CHECK_EQ(r, model.tag_error_count(), 1);
}

void test_gate_frame(Runner &r)
{
    Model model;
    put(r, model, 0x310000 + 0 * 4, 0x8785);
    put(r, model, 0x310100 + 0 * 4, 0x8);
    put(r, model, 0x310000 + 3 * 4, 0x80);
    put(r, model, kCommit, 1);

    std::array<uint32_t, kTicksPerStep> levels{};
    for (int t = 0; t < kTicksPerStep; ++t)
        levels[t] = (t < 100 ? 1u << 5 : 0u) | (t >= 50 ? 1u << 7 : 0u);

    GateFrame frame = model.build_frame(levels, model.frame_bank());
    CHECK_EQ(r, frame.bank_tag, 1);
    CHECK_EQ(r, frame.count[0][1], 50);
    CHECK_EQ(r, frame.count[0][3], 50);
    CHECK_EQ(r, frame.count[0][2], 50);
    CHECK_EQ(r, frame.count[3][0], 150);
    CHECK_EQ(r, frame.count[1][0], 150);
    CHECK_EQ(r, frame.shoot_through_groups, 1);
    CHECK_EQ(r, frame.first_shoot_through_groups, 1);

    // the other bank's tables are empty
    const GateFrame other = model.build_frame(levels, 0);
    CHECK_EQ(r, other.count[0][0], 150);
    CHECK_EQ(r, other.shoot_through_groups, 0);

    model.step(frame);
    CHECK_EQ(r, get(model, 0x000028), 1);
    CHECK_EQ(r, get(model, 0x380018), 0x10001u);
    put(r, model, 0x380014, 1);
    CHECK_EQ(r, get(model, 0x380018), 0);

    // forced gate 5 low
    put(r, model, 0x380000, 1u << 5);
    put(r, model, 0x380004, 0);
    frame = model.build_frame(levels, 1);
    CHECK_EQ(r, frame.count[0][0], 50);
    CHECK_EQ(r, frame.count[0][2], 100);
    CHECK_EQ(r, frame.shoot_through_groups, 0);

    // forced gate 0 high shows in group 3
    put(r, model, 0x380000, 1u);
    put(r, model, 0x380004, 1u);
    frame = model.build_frame(levels, 1);
    CHECK_EQ(r, frame.count[3][1], 150);

    // a forced group pattern beats the forced gates
    put(r, model, 0x380008, 0x9);
    put(r, model, 0x380040 + 0 * 4, 3);
    put(r, model, 0x380040 + 3 * 4, 2);
    frame = model.build_frame(levels, 1);
    CHECK_EQ(r, frame.count[0][3], 150);
    CHECK_EQ(r, frame.count[3][2], 150);
    CHECK_EQ(r, frame.shoot_through_groups, 1);
}

void test_missing_frame(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    put(r, model, slot_address(0, 1, 0), slot_word(0, 0, 63));
    put(r, model, slot_address(0, 1, 0) + 4, 512);
    put(r, model, pattern_address(0, 1, 0, 1), 0x5);
    put(r, model, coef_address(0, 1, 28, 28), 16384);

    GateFrame frame;
    frame.count[0][0] = 100;
    frame.count[0][1] = 50;
    StepResult result = first_step(r, model, frame);
    CHECK_EQ(r, result.partition[0].output[0], 100);

    GateFrame broken;
    broken.complete = false;
    broken.bank_tag = 0;
    broken.count[0][0] = 20;
    result = model.step(broken);
    CHECK_EQ(r, result.partition[0].output[0], 100);
    CHECK_EQ(r, get(model, 0x000024), 1);
    CHECK_EQ(r, model.tag_error_count(), 0);
    CHECK_EQ(r, model.active_bank(), 1);
}

// Coupling, machine and inputs

void test_coupling(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    park_slots(r, model, 1, 1);
    put(r, model, coef_address(0, 1, 28, 16), 16384);
    put(r, model, input_select_address(1, 1, 0), 0x301);
    put(r, model, coef_address(1, 1, 31, 16), 16384);

    put(r, model, partition_base(0) + 0x80000 + 0, 100);
    StepResult result = first_step(r, model, GateFrame{});
    CHECK_EQ(r, result.partition[0].output[0], 100);
    CHECK_EQ(r, result.partition[1].output[3], 0);

    put(r, model, partition_base(0) + 0x80000 + 0, 200);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[0].output[0], 200);
    CHECK_EQ(r, result.partition[1].output[3], 0);

    // row 3 of A is zero, so select row 0
    put(r, model, input_select_address(1, 0, 0), 0x001);
    put(r, model, coef_address(1, 0, 31, 16), 16384);
    put(r, model, coef_address(0, 0, 28, 16), 16384);
    park_slots(r, model, 0, 0);
    park_slots(r, model, 1, 0);
    put(r, model, kCommit, 0);
    put(r, model, partition_base(0) + 0x80000 + 0, 300);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[0].output[0], 300);
    CHECK_EQ(r, result.partition[1].output[3], 200);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[1].output[3], 300);
}

void test_input_count(Runner &r)
{
    for (int inputs : {8, 12}) {
        Model model(inputs);
        CHECK_EQ(r, get(model, 0x000004), uint32_t(inputs) << 8 | 1);
        park_slots(r, model, 0, 1);
        put(r, model, coef_address(0, 1, 28, 24), 16384);
        put(r, model, coef_address(0, 1, 29, 27), 16384);
        put(r, model, slot_address(0, 1, 0), slot_word(0, 0, 27));
        put(r, model, coef_address(0, 1, 30, 28), 16384);
        put(r, model, input_value_address(0, 8), 1000);
        put(r, model, input_value_address(0, 11), 512);
        GateFrame frame;
        frame.count[0][0] = 150;
        const StepResult result = first_step(r, model, frame);
        CHECK_EQ(r, result.partition[0].output[0], inputs == 12 ? 1000 : 0);
        CHECK_EQ(r, result.partition[0].output[1], inputs == 12 ? 512 : 0);
        CHECK_EQ(r, result.partition[0].output[2], inputs == 12 ? 150 : 0);
    }
}

void test_machine(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    park_slots(r, model, 1, 1);
    for (int s = 0; s < 3; ++s)
        put(r, model, coef_address(0, 1, s, 16 + s), 16384);
    put(r, model, coef_address(1, 1, 0, 16), 16384);
    put(r, model, 0x510000, 0x00);
    put(r, model, 0x510004, 0x10);
    put(r, model, 0x510008, 0x20);
    put(r, model, 0x51000C, 0x01);
    put(r, model, 0x510010, 1000);
    put(r, model, 0x510014, uint32_t(-100) & 0x3FFFF);
    put(r, model, 0x510018, 0);
    put(r, model, 0x51001C, 4);
    for (int n = 0; n < 4; ++n) {
        put(r, model, input_select_address(0, 1, 4 + n), uint32_t(n << 8 | 2));
        put(r, model, coef_address(0, 1, 28 + n, 20 + n), 16384);
    }

    // set the four machine states in one step
    put(r, model, input_value_address(0, 0), 1000);
    put(r, model, input_value_address(0, 1), 2000);
    put(r, model, input_value_address(0, 2), 3000);
    put(r, model, input_value_address(1, 0), 500);
    first_step(r, model, GateFrame{});
    for (int i = 0; i < 3; ++i)
        put(r, model, input_value_address(0, i), 0);
    put(r, model, input_value_address(1, 0), 0);
    put(r, model, 0x580000, 0x10000000);

    StepResult result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.machine[3], 42);
    CHECK_EQ(r, get(model, 0x580004), 42);
    CHECK_EQ(r, get(model, 0x580000), 268335681);
    CHECK_EQ(r, result.machine[0], 62);
    CHECK_EQ(r, result.machine[1], 375);
    CHECK_EQ(r, result.machine[2], 16378);
    CHECK_EQ(r, result.partition[0].output[0], 0);

    // outputs reach the inputs one step later
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, result.partition[0].output[0], 62);
    CHECK_EQ(r, result.partition[0].output[1], 375);
    CHECK_EQ(r, result.partition[0].output[2], 16378);
    CHECK_EQ(r, result.partition[0].output[3], 42);

    // load term alone from the other bank
    put(r, model, 0x500018, 3);
    put(r, model, kCommit, 0);
    const int32_t before = int32_t(get(model, 0x580000));
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, model.active_bank(), 0);
    CHECK_EQ(r, int32_t(get(model, 0x580000)) - before, 3 * 131071);
    CHECK_EQ(r, result.machine[3], 0);

    // speed saturates at the positive end and broadcasts 131071
    put(r, model, 0x580000, 0x7FFFFFF0);
    result = next_step(model, GateFrame{});
    CHECK_EQ(r, get(model, 0x580000), 0x7FFFFFFFu);
    CHECK_EQ(r, result.machine[2], 131071);
    CHECK_EQ(r, model.write(0x580004, 1), kError);
}

void test_dac_channels(Runner &r)
{
    Model model;
    park_slots(r, model, 0, 1);
    park_slots(r, model, 1, 1);
    put(r, model, coef_address(0, 1, 28, 16), 16384);
    put(r, model, coef_address(1, 1, 39, 16), 16384);
    put(r, model, coef_address(1, 1, 15, 16), 16384);
    put(r, model, input_value_address(0, 0), 131071);
    put(r, model, input_value_address(1, 0), uint32_t(-65536) & 0x3FFFF);

    put(r, model, 0x400000 + 0 * 16, 0);
    put(r, model, 0x400000 + 1 * 16, 27);
    put(r, model, 0x400000 + 2 * 16, 63);
    put(r, model, 0x400000 + 3 * 16, 0);
    put(r, model, 0x400004 + 3 * 16, 16384);
    put(r, model, 0x400008 + 3 * 16, uint32_t(-100) & 0x3FFFF);
    put(r, model, 0x400000 + 4 * 16, 13);
    CHECK_EQ(r, get(model, 0x400008 + 3 * 16), uint32_t(-100) & 0x3FFFF);
    CHECK_EQ(r, model.write(0x40000C, 0), kError);

    const StepResult result = first_step(r, model, GateFrame{});
    CHECK_EQ(r, result.dac[0], 65535);
    CHECK_EQ(r, result.dac[1], 16384);
    CHECK_EQ(r, result.dac[2], 16384);
    CHECK_EQ(r, result.dac[3], 16284);
    CHECK_EQ(r, result.dac[4], 32768);
    CHECK_EQ(r, result.dac[5], 65535);
    CHECK_EQ(r, get(model, 0x400100), 12);
}

// Register map and loaders

void test_register_map(Runner &r)
{
    Model model;
    uint32_t data = 7;
    CHECK_EQ(r, model.read(0x000000, data), kOk);
    CHECK_EQ(r, data, 0x41564849);
    CHECK_EQ(r, model.write(0x000000, 1), kError);
    CHECK_EQ(r, model.read(0x600000, data), kError);
    CHECK_EQ(r, data, 0);
    CHECK_EQ(r, model.read(0x000038, data), kError);
    CHECK_EQ(r, model.read(0x000002, data), kError);
    CHECK_EQ(r, model.write(coef_address(0, 1, 0, 44), 1), kError);
    CHECK_EQ(r, model.write(coef_address(0, 1, 40, 0), 1), kError);
    CHECK_EQ(r, model.write(partition_base(0) + 0x20000, 1), kError);
    CHECK_EQ(r, model.write(state_address(0, 0), 1), kError);
    CHECK_EQ(r, model.write(counter_address(1, 2), 1), kError);

    put(r, model, coef_address(1, 1, 39, 43), 0xFFFFFFFF);
    CHECK_EQ(r, get(model, coef_address(1, 1, 39, 43)), 0x3FFFF);
    put(r, model, slot_address(1, 1, 15), 0xFFFFFFFF);
    CHECK_EQ(r, get(model, slot_address(1, 1, 15)), 0x3F3F);
    put(r, model, pattern_address(1, 1, 15, 15), 0xFF);
    CHECK_EQ(r, get(model, pattern_address(1, 1, 15, 15)), 0xF);
    put(r, model, input_select_address(1, 1, 11), 0xFFFFFFFF);
    CHECK_EQ(r, get(model, input_select_address(1, 1, 11)), 0xF03);
    CHECK_EQ(r, model.write(input_select_address(1, 1, 12), 0), kError);
    CHECK_EQ(r, get(model, 0x400004), 32768);
    CHECK_EQ(r, get(model, 0x400008), 32768);

    // PHY management registers of the network block
    put(r, model, 0x800024, 0xFFFFFFFF);
    CHECK_EQ(r, get(model, 0x800024), 0x7FFFFFF);
    put(r, model, 0x80002C, 3);
    CHECK_EQ(r, get(model, 0x80002C), 1);
    CHECK_EQ(r, get(model, 0x800028), 0);
    CHECK_EQ(r, model.write(0x800028, 1), kError);
    CHECK_EQ(r, model.read(0x800030, data), kError);

    // step counter and its high word latch
    for (int n = 0; n < 3; ++n)
        model.step(GateFrame{});
    CHECK_EQ(r, get(model, 0x000018), 3);
    CHECK_EQ(r, get(model, 0x00001C), 0);

    // clear counters and clear states
    put(r, model, input_value_address(0, 0), 100);
    put(r, model, coef_address(0, 1, 0, 16), 16384);
    put(r, model, mask_address(0, 1, 0), 1u << 16);
    put(r, model, kCommit, 1);
    GateFrame frame;
    frame.bank_tag = 1;
    frame.shoot_through_groups = 4;
    model.step(frame);
    CHECK_EQ(r, get(model, state_address(0, 0)), 100 * 16384);
    CHECK_EQ(r, get(model, 0x000028), 1);
    put(r, model, kControl, 3);
    CHECK_EQ(r, get(model, 0x000028), 0);
    CHECK_EQ(r, get(model, kControl), 1);
    frame.shoot_through_groups = 0;
    model.step(frame);
    CHECK_EQ(r, get(model, state_address(0, 0)), 100 * 16384);
    CHECK_EQ(r, get(model, kControl), 0);
}

void test_image_loader(Runner &r)
{
    Model model;
    model.load_image(input_dir + "/small.img", 1);
    CHECK_EQ(r, get(model, coef_address(0, 1, 28, 16)), 16384);
    CHECK_EQ(r, get(model, coef_address(0, 0, 28, 16)), 0);
    CHECK_EQ(r, get(model, input_value_address(0, 0)), 123);
    CHECK_EQ(r, get(model, 0x400004), 16384);
    CHECK_EQ(r, get(model, 0x310000), 0x8180);
    const StepResult result = first_step(r, model, GateFrame{});
    CHECK_EQ(r, result.partition[0].output[0], 123);
    CHECK_EQ(r, result.dac[0], 32768 + 15);

    // bank 0 is active now, so the same image into it is refused
    bool refused = false;
    try {
        model.load_image(input_dir + "/small.img", 1);
    } catch (const std::exception &) {
        refused = true;
    }
    CHECK(r, refused);
}

bool load_fails(const std::string &name)
{
    try {
        Model model;
        model.load_image(input_dir + "/" + name, 1);
    } catch (const std::exception &error) {
        std::printf("    expected error: %s\n", error.what());
        return true;
    }
    return false;
}

void test_bad_images(Runner &r)
{
    CHECK(r, load_fails("bad_title.img"));
    CHECK(r, load_fails("bad_line.img"));
    CHECK(r, load_fails("bank_bit.img"));
    CHECK(r, load_fails("read_only.img"));
    CHECK(r, load_fails("no_such_file.img"));
}

void test_stimulus(Runner &r)
{
    const Stimulus stimulus(input_dir + "/small.stim");
    const auto first = stimulus.window(0);
    CHECK_EQ(r, first[0], 0);
    CHECK_EQ(r, first[9], 0);
    CHECK_EQ(r, first[10], 1);
    CHECK_EQ(r, first[149], 1);
    const auto second = stimulus.window(1);
    CHECK_EQ(r, second[0], 3);
    CHECK_EQ(r, second[1], 2);
    CHECK_EQ(r, second[149], 2);
    const auto later = stimulus.window(1000);
    CHECK_EQ(r, later[0], 2);

    bool refused = false;
    try {
        const Stimulus bad(input_dir + "/bad_order.stim");
    } catch (const std::exception &error) {
        std::printf("    expected error: %s\n", error.what());
        refused = true;
    }
    CHECK(r, refused);
}

// The runner must see a wrong expected value as a failure.
void wrong_value(Runner &r)
{
    CHECK_EQ(r, broadcast(0x7FFFFFFF), -131072);
}

void test_runner_catches_failure(Runner &r)
{
    Runner inner(false);
    inner.run("wrong value", wrong_value);
    CHECK_EQ(r, inner.failed, 1);
    CHECK_EQ(r, inner.passed, 0);
}

}  // namespace

int main(int argc, char **argv)
{
    bool planted = false;
    input_dir = std::string(__FILE__).substr(0, std::string(__FILE__).rfind('/')) + "/inputs";
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "--planted") == 0)
            planted = true;
        else if (std::strcmp(argv[i], "--inputs") == 0 && i + 1 < argc)
            input_dir = argv[++i];
        else {
            std::printf("usage: model_tests [--planted] [--inputs DIR]\n");
            return 2;
        }
    }

    Runner runner;
    if (planted) {
        runner.run("planted wrong value", wrong_value);
    } else {
        runner.run("round half up", test_round);
        runner.run("saturate", test_saturate);
        runner.run("broadcast clamp", test_broadcast);
        runner.run("split rounding", test_split_rounding);
        runner.run("dac code", test_dac_code);
        runner.run("row rounding", test_row_rounding);
        runner.run("row saturation", test_row_saturation);
        runner.run("saturated state broadcast", test_saturated_state_broadcast);
        runner.run("source rounding", test_source_rounding);
        runner.run("consistency", test_consistency);
        runner.run("stage table", test_stage_table);
        runner.run("interpolate", test_interpolate);
        runner.run("split 90 gated, 60 off", test_split_case);
        runner.run("group without diode ticks", test_group_without_diode_ticks);
        runner.run("sign from the full pass", test_sign_after_full_pass);
        runner.run("pass end", test_pass_budget);
        runner.run("budget at 40 columns", test_budget_40);
        runner.run("budget at 44 columns", test_budget_44);
        runner.run("budget with interpolation", test_budget_interpolation);
        runner.run("many splits", test_many_splits);
        runner.run("schedule figures", test_schedule_figures);
        runner.run("column mask register", test_column_mask_register);
        runner.run("column mask in the full pass", test_column_mask_full_pass);
        runner.run("column mask in a correction pass", test_column_mask_correction);
        runner.run("counters clear at the next step", test_counters_clear);
        runner.run("unresolved decision", test_unresolved_decision);
        runner.run("commit rule", test_commit_rule);
        runner.run("gate frame", test_gate_frame);
        runner.run("missing frame", test_missing_frame);
        runner.run("coupling", test_coupling);
        runner.run("input count", test_input_count);
        runner.run("machine", test_machine);
        runner.run("dac channels", test_dac_channels);
        runner.run("register map", test_register_map);
        runner.run("image loader", test_image_loader);
        runner.run("bad images", test_bad_images);
        runner.run("stimulus", test_stimulus);
        runner.run("runner catches failure", test_runner_catches_failure);
    }

    std::printf("%d passed, %d failed\n", runner.passed, runner.failed);
    return runner.failed == 0 ? 0 : 1;
}

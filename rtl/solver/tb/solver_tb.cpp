// Unit testbench of the solver partition

#include "Vsolver_partition.h"
#include "solver_reference.h"
#include "verilated.h"
#ifdef SOLVER_WITH_MODEL
#include "hil_model.h"
#endif

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>

using namespace solver_tb;
#ifdef DEBUG_DUMP
void debug_dump(Vsolver_partition *dut);
#endif

namespace {

#ifndef SOLVER_NIN
#define SOLVER_NIN 8
#endif

constexpr int kInputs = SOLVER_NIN;
constexpr uint32_t kUnbanked = 0x80000;

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsolver_partition> dut;
    std::array<std::array<int, 16>, 16> counts{};
    uint64_t cycle = 0;
    int failures = 0;
    int checks = 0;
    uint32_t total_passes = 0;
    uint32_t total_nonconv = 0;
    uint32_t total_saturated = 0;

    Bench() : context(new VerilatedContext), dut(new Vsolver_partition(context.get())) {}

    void tick() {
        const int group = dut->frame_group;
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        // frame buffer answers one cycle after the group is named
        for (int word = 0; word < 4; word++) {
            uint32_t packed = 0;
            for (int byte = 0; byte < 4; byte++)
                packed |= static_cast<uint32_t>(counts[group][4 * word + byte] & 0xff) << (8 * byte);
            dut->frame_counts[word] = packed;
        }
        dut->eval();
        cycle++;
    }

    void check(bool ok, const char *what, long long got, long long want) {
        checks++;
        if (!ok) {
            failures++;
            if (failures <= 20)
                std::printf("  FAIL %s: got %lld want %lld\n", what, got, want);
        }
    }

    // one register transfer, returns the status bit
    bool access(bool write, uint32_t address, uint32_t data, uint32_t &read) {
        dut->reg_valid = 1;
        dut->reg_write = write;
        dut->reg_addr = address;
        dut->reg_wdata = data;
        tick();
        dut->reg_valid = 0;
        for (int wait = 0; wait < 200; wait++) {
            if (dut->reg_ready) {
                read = dut->reg_rdata;
                const bool error = dut->reg_error;
                tick();
                return error;
            }
            tick();
        }
        std::printf("  FAIL register access 0x%05x never answered\n", address);
        failures++;
        return true;
    }

    bool write(uint32_t address, uint32_t data) {
        uint32_t unused;
        return access(true, address, data, unused);
    }

    uint32_t read(uint32_t address) {
        uint32_t value = 0;
        access(false, address, 0, value);
        return value;
    }
};

int32_t sign_extend(uint32_t value, int width) {
    const uint32_t sign = 1u << (width - 1);
    value &= (sign << 1) - 1;
    return static_cast<int32_t>((value ^ sign) - sign);
}

uint32_t field(const uint32_t *words, int position, int width) {
    uint32_t value = 0;
    for (int b = 0; b < width; b++)
        value |= ((words[(position + b) / 32] >> ((position + b) % 32)) & 1u) << b;
    return value;
}

void set_field(uint32_t *words, int position, int width, uint32_t value) {
    for (int b = 0; b < width; b++) {
        const int at = position + b;
        words[at / 32] = (words[at / 32] & ~(1u << (at % 32))) | (((value >> b) & 1u) << (at % 32));
    }
}

void load_tables(Bench &bench, const Tables &tables, int bank) {
    const uint32_t base = bank ? 0x10000 : 0;
    for (int r = 0; r < 40; r++)
        for (int c = 0; c < 44; c++)
            bench.write(base + (r * 64 + c) * 4, static_cast<uint32_t>(tables.coef[r][c]) & 0x3ffff);
    for (int r = 0; r < 40; r++)
        bench.write(base + 0x4000 + r * 4, tables.shift[r]);
    for (int k = 0; k < 12; k++)
        bench.write(base + 0x4100 + k * 4, tables.hysteresis[k]);
    for (int j = 0; j < 16; j++) {
        const Slot &slot = tables.slot[j];
        bench.write(base + 0x4200 + j * 8, slot.group | (slot.destination << 4) | (slot.select << 8));
        bench.write(base + 0x4204 + j * 8, static_cast<uint32_t>(slot.constant) & 0x3ffff);
    }
    for (int g = 0; g < 16; g++)
        bench.write(base + 0x4300 + g * 4, (tables.enable[g] ? 1 : 0) | (tables.test_row[g] << 4));
    for (int g = 0; g < 16; g++)
        for (int p = 0; p < 16; p++)
            bench.write(base + 0x4400 + (g * 16 + p) * 4, tables.positive[g][p] | (tables.negative[g][p] << 2));
    for (int i = 0; i < 12; i++)
        bench.write(base + 0x4800 + i * 4, tables.input_kind[i] | (tables.input_index[i] << 8));
}

// run one step and compare it with the reference
// a register access started at a given cycle of the step, answered while the step runs
struct MidStep {
    int cycle = -1;
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    int answered = -1;
    uint32_t read = 0;
    bool error = false;
};

void run_step(Bench &bench, const Tables &tables, const StepInput &input, int bank, Partition &model,
              StepResult &expected, Fault fault, const char *name, MidStep *access = nullptr) {
    for (int i = 0; i < 12; i++)
        bench.write(kUnbanked + i * 4, static_cast<uint32_t>(input.host[i]) & 0x3ffff);
    bench.counts = input.counts;
    for (int i = 0; i < 12; i++)
        set_field(bench.dut->coupling_in.data(), 18 * i, 18, static_cast<uint32_t>(input.coupling[i]));
    for (int i = 0; i < 4; i++)
        set_field(bench.dut->machine_in.data(), 18 * i, 18, static_cast<uint32_t>(input.machine[i]));

    expected = reference_step(tables, input, kInputs, model, fault);
    bench.total_passes += expected.passes;
    bench.total_nonconv += expected.nonconv;
    bench.total_saturated += expected.saturated;

    bench.dut->step_start = 1;
    bench.dut->step_bank = bank;
    bench.dut->step_clear = input.clear;
    bench.tick();
    bench.dut->step_start = 0;
    bench.dut->step_clear = 0;
    int done_at = -1;
    bool nonconv = false, saturated = false;
    int passes = 0;
    for (int c = 1; c <= 95; c++) {
        if (access && c == access->cycle) {
            bench.dut->reg_valid = 1;
            bench.dut->reg_write = access->write;
            bench.dut->reg_addr = access->address;
            bench.dut->reg_wdata = access->data;
        } else {
            bench.dut->reg_valid = 0;
        }
        if (access && c > access->cycle && access->answered < 0 && bench.dut->reg_ready) {
            access->answered = c;
            access->read = bench.dut->reg_rdata;
            access->error = bench.dut->reg_error;
        }
        if (bench.dut->step_done) {
            if (done_at < 0) {
                done_at = c;
                nonconv = bench.dut->nonconv;
                saturated = bench.dut->saturated;
                passes = bench.dut->passes;
            }
        }
        bench.tick();
    }

#ifdef DEBUG_DUMP
    if (std::strstr(name, "random step 40")) {
        debug_dump(bench.dut.get());
        for (int i = 0; i < 12; i++)
            std::printf("  kind %d index %d host %d coupling %d\n", tables.input_kind[i], tables.input_index[i], input.host[i], input.coupling[i]);
    }
#endif
    char what[96];
    std::snprintf(what, sizeof what, "%s step_done cycle", name);
    bench.check(done_at == 88, what, done_at, 88);
    std::snprintf(what, sizeof what, "%s passes", name);
    bench.check(passes == expected.passes, what, passes, expected.passes);
    std::snprintf(what, sizeof what, "%s nonconv", name);
    bench.check(nonconv == expected.nonconv, what, nonconv, expected.nonconv);
    std::snprintf(what, sizeof what, "%s saturated", name);
    bench.check(saturated == expected.saturated, what, saturated, expected.saturated);
    for (int o = 0; o < 12; o++) {
        const int32_t got = sign_extend(field(bench.dut->out_rows.data(), 18 * o, 18), 18);
        std::snprintf(what, sizeof what, "%s out_rows[%d]", name, o);
        bench.check(got == model.output[o], what, got, model.output[o]);
    }
    for (int s = 0; s < 16; s++) {
        const int32_t got = sign_extend(field(bench.dut->state_bcast.data(), 18 * s, 18), 18);
        std::snprintf(what, sizeof what, "%s state_bcast[%d]", name, s);
        bench.check(got == broadcast(model.state[s]), what, got, broadcast(model.state[s]));
        const int32_t state = static_cast<int32_t>(bench.read(kUnbanked + 0x100 + s * 4));
        std::snprintf(what, sizeof what, "%s STATE[%d]", name, s);
        bench.check(state == model.state[s], what, state, model.state[s]);
    }
    for (int g = 0; g < 16; g++) {
        const int fraction = static_cast<int>(bench.read(kUnbanked + 0x300 + g * 4));
        std::snprintf(what, sizeof what, "%s FRACTION[%d]", name, g);
        bench.check(fraction == model.fraction[g], what, fraction, model.fraction[g]);
    }
}

// a boost-like group whose diode needs a correction pass and then a split
Tables hand_tables() {
    Tables tables;
    for (int p = 0; p < 16; p++) {
        tables.positive[0][p] = 3;
        tables.negative[0][p] = 3;
    }
    tables.positive[0][1] = 0;
    tables.negative[0][1] = 0;
    tables.positive[0][0] = 0;
    tables.negative[0][0] = 1;
    tables.slot[0] = {0, 1, 63, 100000};
    tables.slot[1] = {0, 0, 63, 100000};
    for (int j = 2; j < 16; j++)
        tables.slot[j] = {0, 3, 63, 0};
    tables.enable[0] = true;
    tables.test_row[0] = 0;
    tables.hysteresis[0] = 200;
    // t0 = s0 - s1 + u0
    tables.coef[16][28] = 16384;
    tables.coef[16][29] = -16384;
    tables.coef[16][16] = 16384;
    // x0 and x1 integrate the slot sources, y0 shows t0
    tables.coef[0][28] = 3000;
    tables.coef[0][0] = -200;
    tables.coef[1][29] = -1500;
    tables.shift[0] = 2;
    tables.shift[1] = 0;
    tables.coef[28][28] = 16384;
    tables.coef[28][29] = -16384;
    tables.coef[28][16] = 16384;
    return tables;
}

// Two groups: the split of A moves B, whose own split is decided at nominal cycle 84
// and can no longer be applied, so the step ends not converged at the edge of the window.
Tables late_split_tables() {
    Tables tables;
    const int a_slots = kInputs == 8 ? 3 : 2;
    const int b_slots = kInputs == 8 ? 3 : 1;
    for (int g = 0; g < 2; g++) {
        for (int p = 0; p < 16; p++) {
            tables.positive[g][p] = 3;
            tables.negative[g][p] = 3;
        }
        tables.positive[g][1] = 0;
        tables.negative[g][1] = 0;
        tables.positive[g][0] = 1;
        tables.negative[g][0] = 2;
        tables.enable[g] = true;
        tables.test_row[g] = g;
    }
    for (int j = 0; j < 16; j++)
        tables.slot[j] = {0, 3, 63, 0};
    for (int j = 0; j < a_slots; j++)
        tables.slot[j] = {0, 2, 63, 40000};
    for (int j = 0; j < b_slots; j++)
        tables.slot[8 + j] = {1, 2, 63, 40000};
    tables.hysteresis[0] = 100;
    tables.hysteresis[1] = 100;
    // tA = u0 + sum A, tB = u1 + sum B - sum A
    tables.coef[16][16] = 16384;
    tables.coef[17][17] = 16384;
    for (int j = 0; j < a_slots; j++) {
        tables.coef[16][28 + j] = 16384;
        tables.coef[17][28 + j] = -16384;
    }
    for (int j = 0; j < b_slots; j++)
        tables.coef[17][36 + j] = 16384;
    tables.coef[28][16] = 16384;
    tables.coef[29][17] = 16384;
    tables.coef[2][28] = 777;
    tables.coef[3][36] = -555;
    return tables;
}

StepInput late_split_input() {
    StepInput input;
    for (int g = 0; g < 2; g++) {
        input.counts[g][0] = 60;
        input.counts[g][1] = 90;
    }
    input.host[0] = kInputs == 8 ? -7000 : -4700;
    input.host[1] = 3000;
    return input;
}

// every group but one splits in the same decision; only groups 0 and 1 have slots
Tables many_split_tables() {
    Tables tables;
    for (int g = 0; g < 16; g++) {
        for (int p = 0; p < 16; p++) {
            tables.positive[g][p] = 3;
            tables.negative[g][p] = 3;
        }
        tables.positive[g][1] = 0;
        tables.negative[g][1] = 0;
        tables.positive[g][0] = 1;
        tables.negative[g][0] = 2;
        tables.enable[g] = true;
        tables.test_row[g] = g % 12;
    }
    for (int j = 0; j < 16; j++)
        tables.slot[j] = {0, 3, 63, 0};
    tables.slot[0] = {0, 2, 63, 40000};
    tables.slot[1] = {1, 2, 63, 40000};
    for (int k = 0; k < 12; k++) {
        tables.hysteresis[k] = 100;
        tables.coef[16 + k][28] = 16384;
        tables.coef[16 + k][29] = 16384;
        tables.coef[16 + k][16 + k % kInputs] = 16384;
        tables.coef[28 + k][16 + k] = 16384;
    }
    tables.coef[0][28] = 1000;
    tables.coef[1][29] = -1000;
    return tables;
}

StepInput many_split_input() {
    StepInput input;
    for (int g = 0; g < 16; g++) {
        input.counts[g][0] = 60;
        input.counts[g][1] = 90;
    }
    for (int k = 0; k < 12; k++)
        input.host[k] = -(4000 + 500 * k);
    return input;
}

// states and outputs driven into saturation in both directions
Tables saturation_tables() {
    Tables tables;
    for (int j = 0; j < 16; j++)
        tables.slot[j] = {0, 3, 63, 0};
    for (int p = 0; p < 16; p++) {
        tables.positive[0][p] = 3;
        tables.negative[0][p] = 3;
    }
    tables.coef[0][16] = 131071;
    tables.coef[1][16] = -131072;
    tables.coef[2][16] = 3;
    tables.shift[2] = 15;
    tables.coef[28][16] = 131071;
    tables.coef[29][16] = -131072;
    tables.coef[30][0] = 16384;
    tables.coef[31][1] = 16384;
    return tables;
}

StepInput hand_input() {
    StepInput input;
    input.counts[0][0] = 60;
    input.counts[0][1] = 90;
    input.host[0] = 15000;
    return input;
}

// random set with every group enabled on its own test row
Tables random_tables(std::mt19937 &random, bool wide) {
    Tables tables;
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    for (int r = 0; r < 40; r++) {
        for (int c = 0; c < 44; c++)
            tables.coef[r][c] = wide ? uniform(-131072, 131071) : uniform(-600, 600);
        tables.shift[r] = uniform(0, 15);
    }
    for (int k = 0; k < 12; k++) {
        tables.shift[16 + k] = uniform(0, 2);
        tables.hysteresis[k] = wide ? uniform(0, 3) : uniform(0, 300);
        for (int c = 28; c < 44; c++)
            tables.coef[16 + k][c] = uniform(-20000, 20000);
    }
    for (int o = 0; o < 12; o++)
        tables.shift[28 + o] = uniform(0, 3);
    for (int g = 0; g < 16; g++) {
        for (int p = 0; p < 16; p++) {
            tables.positive[g][p] = uniform(0, 3);
            tables.negative[g][p] = uniform(0, 5) < 3 ? tables.positive[g][p] : uniform(0, 3);
        }
        tables.enable[g] = uniform(0, 9) < 8;
        tables.test_row[g] = g < 12 ? g : uniform(0, 13);
    }
    for (int j = 0; j < 16; j++) {
        const int kind = uniform(0, 3);
        const int select = kind == 0 ? uniform(0, 15) : kind == 1 ? uniform(16, 27) : kind == 2 ? 63 : uniform(28, 62);
        tables.slot[j] = {uniform(0, 15), uniform(0, 3), select, uniform(-131072, 131071)};
    }
    for (int i = 0; i < 12; i++) {
        tables.input_kind[i] = uniform(0, 3);
        tables.input_index[i] = uniform(0, 13);
    }
    return tables;
}

StepInput random_input(std::mt19937 &random) {
    StepInput input;
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    for (int g = 0; g < 16; g++) {
        int left = 150;
        for (int p = 0; p < 15; p++) {
            const int take = uniform(0, 3) == 0 ? uniform(0, left) : 0;
            input.counts[g][p] = take;
            left -= take;
        }
        input.counts[g][15] = left;
        std::shuffle(input.counts[g].begin(), input.counts[g].end(), random);
    }
    for (int i = 0; i < 12; i++) {
        input.host[i] = uniform(-131072, 131071);
        input.coupling[i] = uniform(-131072, 131071);
    }
    for (int i = 0; i < 4; i++)
        input.machine[i] = uniform(-131072, 131071);
    return input;
}

void register_checks(Bench &bench) {
    std::printf("register port\n");
    bench.write(0x14000 + 5 * 4, 0xfffffff7);
    bench.check(bench.read(0x14000 + 5 * 4) == 7, "ROW_SHIFT readback", bench.read(0x14000 + 5 * 4), 7);
    bench.write(0x04100 + 11 * 4, 0x1ffff);
    bench.check(bench.read(0x04100 + 11 * 4) == 0x1ffff, "HYSTERESIS readback", bench.read(0x04100 + 11 * 4),
                0x1ffff);
    bench.write(0x14200 + 3 * 8, 0x3f2b);
    bench.check(bench.read(0x14200 + 3 * 8) == 0x3f2b, "SLOT readback", bench.read(0x14200 + 3 * 8), 0x3f2b);
    bench.write(0x04400 + (7 * 16 + 9) * 4, 0xd);
    bench.check(bench.read(0x04400 + (7 * 16 + 9) * 4) == 0xd, "PATTERN readback",
                bench.read(0x04400 + (7 * 16 + 9) * 4), 0xd);
    bench.write(0x10000 + (39 * 64 + 43) * 4, 0x2abcd);
    bench.write(0x10000 + (38 * 64 + 43) * 4, 0x15432);
    bench.check(bench.read(0x10000 + (39 * 64 + 43) * 4) == 0x2abcd, "COEF readback high half",
                bench.read(0x10000 + (39 * 64 + 43) * 4), 0x2abcd);
    bench.check(bench.read(0x10000 + (38 * 64 + 43) * 4) == 0x15432, "COEF readback low half",
                bench.read(0x10000 + (38 * 64 + 43) * 4), 0x15432);
    uint32_t value = 1;
    const bool unmapped = bench.access(false, 0x00000 + (40 * 64) * 4, 0, value);
    bench.check(unmapped && value == 0, "unmapped COEF row reads zero with error", unmapped, 1);
    const bool column = bench.access(true, 0x00000 + 44 * 4, 5, value);
    bench.check(column, "COEF column 44 is unmapped", column, 1);
    const bool read_only = bench.access(true, kUnbanked + 0x100, 5, value);
    bench.check(read_only, "STATE write is refused", read_only, 1);
    const bool counter = bench.access(true, kUnbanked + 0x400, 5, value);
    bench.check(counter, "NONCONV_COUNT write is refused", counter, 1);
    bench.write(kUnbanked + 11 * 4, 0x3ffff);
    bench.check(bench.read(kUnbanked + 11 * 4) == 0x3ffff, "INPUT_VALUE readback", bench.read(kUnbanked + 11 * 4),
                0x3ffff);
}

#ifdef SOLVER_WITH_MODEL
// Partition A of the bit-exact model and the RTL on the same sets, frames and inputs.
// Partition B gets the same tables so that its output rows, the coupling inputs of A, move.
void model_comparison(Bench &bench, int sets, int steps_per_set) {
    std::printf("bit-exact model, %d sets of %d steps\n", sets, steps_per_set);
    hil::Model model(kInputs);
    std::mt19937 random(777);
    hil::StepResult previous{};
    int compared = 0, passes = 0, nonconverged = 0;
    const uint32_t counter_start[3] = {bench.read(kUnbanked + 0x400), bench.read(kUnbanked + 0x404),
                                       bench.read(kUnbanked + 0x408)};
    // the hand-made sets first, then random ones
    const int special = 4;
    for (int set = 0; set < special + sets; set++) {
        const bool wide = set % 3 == 2;
        Tables tables = set == 0 ? hand_tables() : set == 1 ? late_split_tables() : set == 2 ? many_split_tables()
                        : set == 3 ? saturation_tables() : random_tables(random, wide);
        const int bank = 1 - model.active_bank();
        load_tables(bench, tables, bank);
        auto model_write = [&](uint32_t offset, uint32_t data) {
            for (uint32_t base : {0x100000u, 0x200000u})
                if (model.write(base | (static_cast<uint32_t>(bank) << 16) | offset, data) != hil::kOk) {
                    std::printf("  FAIL model refused write 0x%06x\n", base | offset);
                    bench.failures++;
                }
        };
        for (int r = 0; r < 40; r++)
            for (int c = 0; c < 44; c++)
                model_write((r * 64 + c) * 4, static_cast<uint32_t>(tables.coef[r][c]) & 0x3ffff);
        for (int r = 0; r < 40; r++)
            model_write(0x4000 + r * 4, tables.shift[r]);
        for (int k = 0; k < 12; k++)
            model_write(0x4100 + k * 4, tables.hysteresis[k]);
        for (int j = 0; j < 16; j++) {
            const Slot &slot = tables.slot[j];
            model_write(0x4200 + j * 8, slot.group | (slot.destination << 4) | (slot.select << 8));
            model_write(0x4204 + j * 8, static_cast<uint32_t>(slot.constant) & 0x3ffff);
        }
        for (int g = 0; g < 16; g++)
            model_write(0x4300 + g * 4, (tables.enable[g] ? 1 : 0) | (tables.test_row[g] << 4));
        for (int g = 0; g < 16; g++)
            for (int p = 0; p < 16; p++)
                model_write(0x4400 + (g * 16 + p) * 4, tables.positive[g][p] | (tables.negative[g][p] << 2));
        for (int i = 0; i < 12; i++)
            model_write(0x4800 + i * 4, tables.input_kind[i] | (tables.input_index[i] << 8));
        model.write(0x000010, static_cast<uint32_t>(bank));

        for (int step = 0; step < steps_per_set; step++) {
            StepInput input = set == 0 ? hand_input() : set == 1 ? late_split_input()
                              : set == 2 ? many_split_input() : random_input(random);
            if (set == 3) {
                input = StepInput();
                input.host[0] = 131071;
            }
            if (set < special && step > 0)
                for (int g = 0; g < 16; g++)
                    for (int p = 0; p < 16; p++)
                        input.counts[g][p] = set == 3 ? 0 : input.counts[g][p];
            hil::GateFrame frame;
            for (int g = 0; g < 16; g++)
                for (int p = 0; p < 16; p++)
                    frame.count[g][p] = static_cast<uint8_t>(input.counts[g][p]);
            frame.bank_tag = model.frame_bank();
            for (int i = 0; i < 12; i++) {
                model.write(0x180000 + i * 4, static_cast<uint32_t>(input.host[i]) & 0x3ffff);
                model.write(0x280000 + i * 4, static_cast<uint32_t>(input.host[i] ^ 0x155) & 0x3ffff);
                bench.write(kUnbanked + i * 4, static_cast<uint32_t>(input.host[i]) & 0x3ffff);
            }
            // coupling and machine values of the previous step, as the other units would hold them
            for (int i = 0; i < 12; i++)
                set_field(bench.dut->coupling_in.data(), 18 * i, 18,
                          static_cast<uint32_t>(previous.partition[1].output[i]));
            for (int i = 0; i < 4; i++)
                set_field(bench.dut->machine_in.data(), 18 * i, 18, static_cast<uint32_t>(previous.machine[i]));
            bench.counts = input.counts;

            // each hand-made set and the first random one start from zero states in both
            const bool clear = set <= special && step == 0;
            if (clear)
                model.write(0x000008, 1);
            const hil::StepResult result = model.step(frame);
            const hil::PartitionResult &want = result.partition[0];

            bench.dut->step_start = 1;
            bench.dut->step_bank = model.active_bank();
            bench.dut->step_clear = clear;
            bench.tick();
            bench.dut->step_start = 0;
            bench.dut->step_clear = 0;
            int passes_seen = -1;
            bool nonconv_seen = false;
            for (int c = 1; c <= 95; c++) {
                if (bench.dut->step_done) {
                    passes_seen = bench.dut->passes;
                    nonconv_seen = bench.dut->nonconv;
                }
                bench.tick();
            }
            char what[96];
            std::snprintf(what, sizeof what, "model set %d step %d passes", set, step);
            bench.check(passes_seen == want.passes, what, passes_seen, want.passes);
            std::snprintf(what, sizeof what, "model set %d step %d nonconv", set, step);
            bench.check(nonconv_seen == !want.converged, what, nonconv_seen, !want.converged);
            for (int s = 0; s < 16; s++) {
                const int32_t got = static_cast<int32_t>(bench.read(kUnbanked + 0x100 + s * 4));
                std::snprintf(what, sizeof what, "model set %d step %d STATE[%d]", set, step, s);
                bench.check(got == want.state[s], what, got, want.state[s]);
            }
            for (int o = 0; o < 12; o++) {
                const int32_t got = sign_extend(field(bench.dut->out_rows.data(), 18 * o, 18), 18);
                std::snprintf(what, sizeof what, "model set %d step %d out_rows[%d]", set, step, o);
                bench.check(got == want.output[o], what, got, want.output[o]);
            }
            for (int g = 0; g < 16; g++) {
                const int got = static_cast<int>(bench.read(kUnbanked + 0x300 + g * 4));
                std::snprintf(what, sizeof what, "model set %d step %d FRACTION[%d]", set, step, g);
                bench.check(got == want.fraction[g], what, got, want.fraction[g]);
            }
            previous = result;
            compared++;
            passes += want.passes;
            nonconverged += !want.converged;
        }
    }
    std::printf("  %d steps compared with the model: passes %d, nonconverged %d\n", compared, passes,
                nonconverged);
    const char *names[3] = {"model NONCONV_COUNT", "model SAT_COUNT", "model PASS_COUNT"};
    for (int counter = 0; counter < 3; counter++) {
        uint32_t want = 0;
        model.read(0x180400 + 4 * counter, want);
        const uint32_t got = bench.read(kUnbanked + 0x400 + 4 * counter) - counter_start[counter];
        bench.check(got == want, names[counter], got, want);
    }
}
#endif

}  // namespace

int main(int argc, char **argv) {
    Fault fault = Fault::none;
    int random_steps = 60;
    [[maybe_unused]] int model_sets = 6;
    for (int a = 1; a < argc; a++) {
        if (!std::strcmp(argv[a], "--fault=split_rounding"))
            fault = Fault::split_rounding;
        else if (!std::strcmp(argv[a], "--fault=hysteresis_edge"))
            fault = Fault::hysteresis_edge;
        else if (!std::strcmp(argv[a], "--fault=pass_window"))
            fault = Fault::pass_window;
        else if (!std::strncmp(argv[a], "--steps=", 8))
            random_steps = std::atoi(argv[a] + 8);
        else if (!std::strncmp(argv[a], "--model-sets=", 13))
            model_sets = std::atoi(argv[a] + 13);
    }

    Bench bench;
    bench.dut->rst = 1;
    for (int c = 0; c < 8; c++)
        bench.tick();
    bench.dut->rst = 0;
    bench.tick();
    std::printf("solver_partition NIN=%d\n", kInputs);

    register_checks(bench);

    // hand-made set: a correction pass, then a split
    std::printf("hand-made coefficient set\n");
    Tables tables = hand_tables();
    load_tables(bench, tables, 1);
    Partition model;
    StepResult expected;
    StepInput input = hand_input();
    input.clear = true;
    int hand_passes = 0, hand_splits = 0;
    for (int step = 0; step < 4; step++) {
        char name[32];
        std::snprintf(name, sizeof name, "hand step %d", step);
        // a host value written at cycle 3 waits for the inputs to be taken; a table read waits too
        MidStep write_value, read_table;
        write_value.cycle = 3;
        write_value.write = true;
        write_value.address = kUnbanked + 0;
        write_value.data = 12345;
        read_table.cycle = 5;
        read_table.address = 0x14000 + 16 * 4;
        MidStep *access = step == 1 ? &write_value : step == 2 ? &read_table : nullptr;
        run_step(bench, tables, input, 1, model, expected, fault, name, access);
        if (step == 1) {
            bench.check(write_value.answered > 12 && !write_value.error, "INPUT_VALUE write held past cycle 12",
                        write_value.answered, 13);
            bench.check(bench.read(kUnbanked + 0) == 12345, "held INPUT_VALUE write took effect",
                        bench.read(kUnbanked + 0), 12345);
        }
        if (step == 2)
            bench.check(read_table.answered > 40 && read_table.read == static_cast<uint32_t>(tables.shift[16]),
                        "ROW_SHIFT read held while the step reads its tables", read_table.answered, 41);
        std::printf("  step %d: passes %d splits %d nonconv %d, f0 %d, t-row output %d\n", step, expected.passes,
                    expected.splits, expected.nonconv, model.fraction[0], model.output[0]);
        hand_passes += expected.passes;
        hand_splits += expected.splits;
        input.clear = false;
    }
    bench.check(hand_passes > 0 && hand_splits > 0, "hand set exercises a correction and a split",
                hand_passes * 100 + hand_splits, 101);

    std::printf("late split at the edge of the window\n");
    tables = late_split_tables();
    load_tables(bench, tables, 0);
    input = late_split_input();
    input.clear = true;
    run_step(bench, tables, input, 0, model, expected, fault, "late split");
    std::printf("  passes %d splits %d nonconv %d last decision %d\n", expected.passes, expected.splits,
                expected.nonconv, expected.last_decision);
    bench.check(expected.passes == 2 && expected.splits == 2 && expected.nonconv && expected.last_decision == 84,
                "late split case reaches a split decision at 84", expected.last_decision, 84);

    std::printf("many groups split together\n");
    tables = many_split_tables();
    load_tables(bench, tables, 1);
    input = many_split_input();
    input.clear = true;
    run_step(bench, tables, input, 1, model, expected, fault, "many splits");
    std::printf("  passes %d splits %d nonconv %d, groups splitting in one decision %d\n", expected.passes,
                expected.splits, expected.nonconv, expected.most_splits);
    bench.check(expected.most_splits >= 12, "many groups split in one decision", expected.most_splits, 12);

    std::printf("saturation\n");
    tables = saturation_tables();
    load_tables(bench, tables, 1);
    input = StepInput();
    input.host[0] = 131071;
    input.clear = true;
    for (int step = 0; step < 3; step++) {
        char name[32];
        std::snprintf(name, sizeof name, "saturation step %d", step);
        run_step(bench, tables, input, 1, model, expected, fault, name);
        std::printf("  step %d: x0 %d b(x0) %d x1 %d y0 %d y1 %d saturated %d\n", step, model.state[0],
                    broadcast(model.state[0]), model.state[1], model.output[0], model.output[1], expected.saturated);
        input.clear = false;
    }
    bench.check(model.state[0] == 0x7fffffff && broadcast(model.state[0]) == 131071,
                "saturated state broadcasts +131071", broadcast(model.state[0]), 131071);

    // random sets in both banks
    std::mt19937 random(12345);
    int passes = 0, splits = 0, nonconv = 0, saturated = 0;
    Partition random_model;
    bool clear = true;
    for (int step = 0; step < random_steps; step++) {
        const int bank = (step / 10) & 1;
        if (step % 10 == 0) {
            const bool wide = (step / 10) % 3 == 2;
            tables = random_tables(random, wide);
            std::printf("random set %d in bank %d%s\n", step / 10, bank, wide ? ", full-range coefficients" : "");
            load_tables(bench, tables, bank);
        }
        input = random_input(random);
        input.clear = clear;
        clear = false;
        char name[32];
        std::snprintf(name, sizeof name, "random step %d", step);
        run_step(bench, tables, input, bank, random_model, expected, fault, name);
        passes += expected.passes;
        splits += expected.splits;
        nonconv += expected.nonconv;
        saturated += expected.saturated;
    }
    std::printf("random steps %d: passes %d, split decisions %d, nonconverged %d, saturated %d\n", random_steps,
                passes, splits, nonconv, saturated);

#ifdef SOLVER_WITH_MODEL
    // the model runs from its own reset, so it comes after the counter check below
    const bool with_model = true;
#else
    const bool with_model = false;
#endif

    // counters accumulate over every step since reset
    std::printf("counters\n");
    const uint32_t pass_count = bench.read(kUnbanked + 0x408);
    const uint32_t nonconv_count = bench.read(kUnbanked + 0x400);
    const uint32_t saturation_count = bench.read(kUnbanked + 0x404);
    std::printf("  PASS_COUNT %u NONCONV_COUNT %u SAT_COUNT %u\n", pass_count, nonconv_count, saturation_count);
    bench.check(pass_count == bench.total_passes, "PASS_COUNT", pass_count, bench.total_passes);
    bench.check(nonconv_count == bench.total_nonconv, "NONCONV_COUNT", nonconv_count, bench.total_nonconv);
    bench.check(saturation_count == bench.total_saturated, "SAT_COUNT", saturation_count, bench.total_saturated);

    if (with_model) {
#ifdef SOLVER_WITH_MODEL
        model_comparison(bench, model_sets, 8);
#endif
    }

    const int total_checks = bench.checks;
    std::printf("%d checks, %d failed\n", total_checks, bench.failures);
    std::printf("%d passed, %d failed\n", bench.failures == 0 ? 1 : 0, bench.failures == 0 ? 0 : 1);
    return bench.failures == 0 ? 0 : 1;
}

// Top-level tests of the solver path

#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <memory>
#include <random>

#include "Vtb_top.h"
#include "bench.h"
#include "host.h"
#include "tests.h"

namespace tb {

std::map<std::string, TestFunction> &test_table() {
    static std::map<std::string, TestFunction> table;
    return table;
}

std::set<std::string> &bad_input_table() {
    static std::set<std::string> table;
    return table;
}

Registration::Registration(const char *name, TestFunction run, std::initializer_list<const char *> bad_inputs) {
    test_table()[name] = std::move(run);
    for (const char *bad : bad_inputs)
        bad_input_table().insert(bad);
}

std::string case_path(const Bench &bench, const std::string &name) {
    return bench.options().cases + "/" + name;
}

std::string tb_case_path(const Bench &bench, const std::string &name) {
    return bench.options().tb_cases + "/" + name;
}

// A copy of the model with one coefficient changed stands for a wrong model.
void spoil_model(Bench &bench, int bank) {
    uint32_t base = 0x100000 | (bank ? 0x10000u : 0u);
    for (uint32_t row = 0; row < 16; row++)
        for (uint32_t column = 0; column < 16; column++) {
            uint32_t value = 0;
            uint32_t address = base + (row * 64 + column) * 4;
            bench.model().read(address, value);
            if (value != 0) {
                bench.model_write(address, (value + 256) & 0x3FFFF);
                printf("  bad input: model coefficient at 0x%06x changed from 0x%05x\n", address, value);
                return;
            }
        }
    fail("setup", "no coefficient to change in partition A");
}

// power up, load a set into bank 1, commit it and start the stimulus
void start_run(Bench &bench, const std::string &circuit, const std::string &stimulus) {
    bench.power_up();
    bool missing = bench.options().bad == "missing_image";
    bench.load_image(case_path(bench, (missing ? "missing_" : "") + circuit + ".img"), 1);
    if (bench.options().bad == "coefficient")
        spoil_model(bench, 1);
    if (bench.options().bad == "shoot_mask") {
        bench.model_write(0x310104, 0);
        printf("  bad input: the model's SHOOT_MASK of group 1 (leg a) cleared in bank 1\n");
    }
    bench.commit(1);
    bench.arm(1);
    bench.load_stimulus(stimulus.empty() ? case_path(bench, circuit + ".stim") : stimulus);
    bench.start_stimulus();
    bench.run_until([&] { return bench.armed(); }, 30, "the first step on bank 1");
}

void finish_run(Bench &bench) {
    bench.set_background(false);
    bench.run_until([&] { return bench.host_idle(); }, 400, "the host's last request");
    bench.check_counters();
    bench.check_no_pending_failures();
    bench.report_latency();
    printf("  %" PRIu64 " steps, %" PRIu64 " compared word for word, %" PRIu64 " fallback steps, %" PRIu64
           " DAC frames dropped in resets, %" PRIu64 " frames dropped in resets\n",
           bench.steps_seen(), bench.model_steps(), bench.fallback_steps(), bench.dac_frames_dropped(),
           bench.frames_dropped_by_reset());
    printf("  window close to frame arrival in the core domain: up to %.1f ns\n", bench.frame_delay_ps() / 1000.0);
}

// a seed-dependent pause, so that resets meet transfers at other cycles
void jitter(Bench &bench) {
    std::uniform_real_distribution<double> pause(0.0, 1.0);
    bench.run_for(pause(bench.random()));
}

void soft_reset(Bench &bench, uint32_t bits) {
    int status = bench.write(kSoftReset, bits);
    if (status != hil::kOk)
        fail("bus", "SOFT_RESET write answered status " + std::to_string(status));
    bench.model_write(kSoftReset, bits);
}

uint32_t expect_read(Bench &bench, uint32_t address, uint32_t expected, const std::string &what) {
    int status = -1;
    uint32_t value = bench.read(address, &status);
    if (status != hil::kOk || value != expected)
        fail("bus", what + ": read " + std::to_string(value) + " status " + std::to_string(status) + ", expected " +
                        std::to_string(expected));
    return value;
}

void write_checked(Bench &bench, uint32_t address, uint32_t data, bool model) {
    int status = bench.write(address, data);
    if (status != hil::kOk)
        fail("bus", format("write of 0x%08x to 0x%06x answered %d", data, address, status));
    if (model)
        bench.model_write(address, data);
}

// COMMIT [1:0] must show the bank and no pending commit; the whole word is
// compared with the model's reading after that.
void expect_commit(Bench &bench, uint32_t active, const std::string &when) {
    int status = -1;
    uint32_t value = bench.read(kCommitRegister, &status);
    if (status != hil::kOk || (value & 3) != active)
        fail("bus", "COMMIT " + when + ": read " + std::to_string(value) + ", active bank and pending bits should be " +
                        std::to_string(active));
    uint32_t expected = 0;
    bench.model().read(kCommitRegister, expected);
    if (value != expected)
        bench.defer("bus", "COMMIT " + when + ": read " + std::to_string(value) + ", the model reads " +
                               std::to_string(expected));
}

// trip_out[4:1] show TRIP_CONTROL[8:5] while nothing is tripped
void expect_trip_level(Bench &bench, uint32_t control, const std::string &when) {
    uint32_t expected = (control >> 4) & 0x1E;
    bench.run_until([&] { return (bench.top().trip_out & 0x1E) == expected; }, 5,
                    "trip_out[4:1] = " + std::to_string(expected >> 1) + " " + when);
}

namespace {

// tests

void accept(Bench &bench, const std::string &circuit) {
    start_run(bench, circuit, "");
    bench.run_steps(bench.options().steps);
    finish_run(bench);
}

void full_capacity(Bench &bench) {
    bench.set_max_stall(std::max(bench.options().max_stall, 24));
    start_run(bench, "dense", "");
    bench.set_background(true);
    if (bench.options().bad == "drop_frame") {
        bench.run_steps(20);
        bench.drop_next_window();
    }
    bench.run_steps(bench.options().steps);
    bench.set_background(false);
    finish_run(bench);
}

void latency(Bench &bench) {
    start_run(bench, "boost", case_path(bench, "latency.stim"));
    bench.run_steps(bench.options().steps);
    finish_run(bench);
}

void saturation(Bench &bench) {
    bench.set_saturation_watch(true, bench.options().bad == "clamp" ? 131072 - 262144 : 131071);
    start_run(bench, "saturation", "");
    bench.run_steps(bench.options().steps);
    finish_run(bench);
    printf("  %" PRIu64 " broadcasts of a state at 0x7FFFFFFF checked\n", bench.saturated_broadcasts());
    if (bench.saturated_broadcasts() == 0)
        fail("counter", "no state reached positive saturation, so the clamp was not exercised");
    uint32_t saturated = 0;
    bench.model().read(0x180404, saturated);
    uint32_t other = 0;
    bench.model().read(0x280404, other);
    if (saturated + other == 0)
        fail("counter", "the saturation counters stayed at zero");
}

// Bank 0 gets the same set with group 0 moved from gate 0 to gate 1, whose
// pulses differ, and the commit to it comes in mid-run.
void commit_remap(Bench &bench) {
    start_run(bench, "boost", case_path(bench, "two_gates.stim"));
    bench.run_steps(bench.options().steps / 2);
    bench.load_image(case_path(bench, "boost.img"), 0, true);

    std::ifstream remap(tb_case_path(bench, "remap.set"));
    if (!remap)
        fail("setup", "cannot read remap.set");
    std::string line;
    while (std::getline(remap, line)) {
        unsigned address = 0;
        unsigned data = 0;
        if (line.empty() || line[0] == '#')
            continue;
        if (sscanf(line.c_str(), "%x %x", &address, &data) != 2)
            fail("setup", "remap.set line does not parse: " + line);
        if (bench.write(address, data) != hil::kOk)
            fail("bus", "remap write refused");
        if (bench.options().bad != "remap")
            bench.model_write(address, data);
        printf("  bank 0 remapped: 0x%06x = 0x%08x\n", address, data);
    }

    bench.commit(0);
    uint64_t swaps = bench.tag_swaps();
    bench.run_steps(bench.options().steps / 2);
    if (bench.tag_swaps() != swaps + 1)
        fail("frame", "the commit to bank 0 did not swap exactly once");
    expect_read(bench, kCommitRegister, 0, "COMMIT after the swap");
    finish_run(bench);
}

void commit_gate_reset(Bench &bench) {
    start_run(bench, "boost", "");
    bench.run_steps(50);
    bench.load_image(case_path(bench, "boost.img"), 0, true);
    bench.run_steps(10);

    soft_reset(bench, 1);
    bench.run_for(2);
    bench.commit(0);
    uint64_t steps_before = bench.steps_seen();
    auto held = bench.wait(bench.queue(true, 0x100000, 0x00123, "bank write while the commit is pending"), 50);
    uint64_t waited = held->response_cycle - held->accept_cycle;
    uint64_t limit = bench.options().bad == "busy_bound" ? 170 : 182;
    printf("  bank write with the gate domain in reset answered %d after %" PRIu64 " cycles, %" PRIu64
           " steps ran meanwhile\n",
           held->status, waited, bench.steps_seen() - steps_before);
    if (held->status != hil::kBusy)
        fail("bus", "bank write while the commit is pending answered " + std::to_string(held->status) + ", not BUSY");
    if (waited < 180 || waited > limit)
        fail("bus", "BUSY came after " + std::to_string(waited) + " cycles, expected 180 to " + std::to_string(limit));
    if (bench.steps_seen() - steps_before < 2)
        fail("schedule", "stepping stopped while the gate domain was in reset");
    expect_read(bench, kBusyCount, 1, "BUSY_COUNT");
    expect_read(bench, kCommitRegister, 0x3, "COMMIT while pending");

    soft_reset(bench, 0);
    uint64_t swaps = bench.tag_swaps();
    bench.run_steps(bench.options().steps);
    if (bench.tag_swaps() != swaps + 1)
        fail("frame", "the pending commit did not complete after the gate reset");
    expect_read(bench, kCommitRegister, 0, "COMMIT after the swap");
    finish_run(bench);
}

void gate_reset_realign(Bench &bench) {
    start_run(bench, "boost", "");
    bench.run_steps(50);
    bench.first_frames_after_gate_reset.clear();
    jitter(bench);
    soft_reset(bench, 1);
    bench.run_for(20);
    soft_reset(bench, 0);
    bench.run_until([&] { return !bench.first_frames_after_gate_reset.empty(); }, 20,
                    "the first complete frame after the gate reset");
    bench.run_steps(bench.options().steps);

    int arrival = bench.first_frames_after_gate_reset.front();
    bool bad = bench.options().bad == "realign_cycle";
    bool ok = bad ? arrival == 87 : (arrival == 88 || arrival == 89);
    if (!ok)
        fail("schedule", "first complete frame after the gate reset arrived at cycle " + std::to_string(arrival) +
                             (bad ? ", expected 87" : ", expected 88 or 89"));
    const auto &log = bench.steps();
    for (auto step = log.rbegin(); step != log.rend() && step - log.rbegin() < 30; ++step)
        if (step != log.rbegin() && !(*step)->frame_timed)
            fail("schedule", "step " + std::to_string((*step)->index) + " after the realignment was not frame timed");
    finish_run(bench);
}

void gate_reset_bank(Bench &bench) {
    start_run(bench, "boost", case_path(bench, "two_gates.stim"));
    bench.run_steps(50);

    // half of bank 0, then a gate reset: bank 0 must not go live
    bench.load_image(case_path(bench, "boost.img"), 0, true, 0, 1000);
    soft_reset(bench, 1);
    bench.run_for(5);
    soft_reset(bench, 0);
    if (bench.options().bad == "bank_live") {
        printf("  bad input: the model is given tag 0 for every frame, as if bank 0 had gone live\n");
        bench.model_tag_override(0);
    }
    bench.run_steps(bench.options().steps / 2);
    expect_commit(bench, 1, "after a gate reset with bank 0 half written");

    // rest of bank 0 with the remap, then a gate reset while the commit is pending
    bench.load_image(case_path(bench, "boost.img"), 0, true, 1000);
    if (bench.write(0x300000, 0x81) != hil::kOk)
        fail("bus", "remap write refused");
    bench.model_write(0x300000, 0x81);
    uint64_t swaps = bench.tag_swaps();
    bench.commit(0);
    soft_reset(bench, 1);
    bench.run_for(5);
    soft_reset(bench, 0);
    bench.run_steps(bench.options().steps / 2);
    if (bench.tag_swaps() != swaps + 1)
        fail("frame", "the commit pending across the gate reset did not complete exactly once");
    expect_commit(bench, 0, "after the commit pending across the gate reset");
    finish_run(bench);
}

// The oscillator 50 ppm fast, so every PLL clock with it, a slow phase wander
// on each PLL, and RXC off clk_eth by 200 ppm plus the oscillator's 50 ppm.
void drifting_clocks(Bench &bench) {
    bench.set_oscillator_ppm(50);
    bench.clock(kRx).ppm = 50 + bench.options().rx_ppm;
    bench.clock(kRx).restart(bench.now(), bench.clock(kRx).phase_ps);
    const double wander[3][2] = {{300, 37}, {200, 53}, {150, 29}};
    for (int index = 0; index < 3; index++) {
        bench.pll(index).wander_ps = wander[index][0];
        bench.pll(index).wander_period_ps = wander[index][1] * 1e6;
    }
    if (bench.options().bad == "gate_fast") {
        printf("  bad input: PLL B runs 2%% fast\n");
        bench.pll(1).ppm = 20000;
    }
    start_run(bench, "boost", "");
    uint64_t fallback = bench.fallback_steps();
    bench.run_steps(bench.options().steps);
    if (bench.fallback_steps() != fallback)
        fail("frame", "steps fell back to the fallback timebase while the clocks drifted");
    finish_run(bench);
}

}  // namespace

Registration accept_boost("accept_boost", [](Bench &bench) { accept(bench, "boost"); }, {"coefficient", "missing_image"});
Registration accept_boost_dcm("accept_boost_dcm", [](Bench &bench) { accept(bench, "boost_dcm"); });
Registration accept_drive("accept_drive", [](Bench &bench) { accept(bench, "drive"); });
Registration accept_pv_npc("accept_pv_npc", [](Bench &bench) { accept(bench, "pv_npc"); });
Registration full_capacity_test("full_capacity", full_capacity, {"drop_frame"});
Registration latency_test("latency", latency, {"latency_bound"});
Registration saturation_test("saturation", saturation, {"clamp"});
Registration commit_remap_test("commit_remap", commit_remap, {"remap"});
Registration commit_gate_reset_test("commit_gate_reset", commit_gate_reset, {"busy_bound"});
Registration gate_reset_realign_test("gate_reset_realign", gate_reset_realign, {"realign_cycle"});
Registration gate_reset_bank_test("gate_reset_bank", gate_reset_bank, {"bank_live"});
Registration drifting_clocks_test("drifting_clocks", drifting_clocks, {"gate_fast"});

}  // namespace tb

// Top-level tests

#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>

#include "Vtb_top.h"
#include "bench.h"
#include "verilated.h"

using tb::Bench;
using tb::fail;
using tb::Options;

namespace {

constexpr uint32_t kSoftReset = 0x00000C;
constexpr uint32_t kCommit = 0x000010;
constexpr uint32_t kBusyCount = 0x00002C;
constexpr uint32_t kEpoch = 0x000030;
constexpr uint32_t kTripControl = 0x380010;
constexpr uint32_t kDacGain = 0x400004;

std::string path_of(const Bench &bench, const std::string &name) {
    return bench.options().cases + "/" + name;
}

std::string tb_case(const Bench &bench, const std::string &name) {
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
    bench.load_image(path_of(bench, (missing ? "missing_" : "") + circuit + ".img"), 1);
    if (bench.options().bad == "coefficient")
        spoil_model(bench, 1);
    bench.commit(1);
    bench.arm(1);
    bench.load_stimulus(stimulus.empty() ? path_of(bench, circuit + ".stim") : stimulus);
    bench.start_stimulus();
    bench.run_until([&] { return bench.armed(); }, 30, "the first step on bank 1");
}

void finish_run(Bench &bench) {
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

// COMMIT [1:0] must show the bank and no pending commit; the whole word is
// compared with the model's reading after that.
void expect_commit(Bench &bench, uint32_t active, const std::string &when) {
    int status = -1;
    uint32_t value = bench.read(kCommit, &status);
    if (status != hil::kOk || (value & 3) != active)
        fail("bus", "COMMIT " + when + ": read " + std::to_string(value) + ", active bank and pending bits should be " +
                        std::to_string(active));
    uint32_t expected = 0;
    bench.model().read(kCommit, expected);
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
    start_run(bench, "boost", path_of(bench, "latency.stim"));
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
    start_run(bench, "boost", path_of(bench, "two_gates.stim"));
    bench.run_steps(bench.options().steps / 2);
    bench.load_image(path_of(bench, "boost.img"), 0, true);

    std::ifstream remap(tb_case(bench, "remap.set"));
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
    expect_read(bench, kCommit, 0, "COMMIT after the swap");
    finish_run(bench);
}

void reset_each_domain(Bench &bench) {
    if (bench.options().bad == "step_limit")
        bench.set_step_length_limit(91);
    start_run(bench, "boost", "");
    bench.run_steps(100);
    bench.set_background(true);
    bench.run_steps(5);

    // gate alone, through SOFT_RESET
    printf("  gate domain reset through SOFT_RESET[0]\n");
    jitter(bench);
    soft_reset(bench, 1);
    bench.run_for(5);
    soft_reset(bench, 0);
    uint32_t level = 0x60;
    auto trip = bench.queue(true, kTripControl, level, "first cycle after the gate reset");
    bench.hold_until_reset_ends("gate", trip);
    bench.wait(trip);
    bench.model_write(kTripControl, level);
    printf("    write in the first cycle after the reset: accepted at cycle %" PRIu64 ", reset ended at %" PRIu64
           ", status %d\n",
           trip->accept_cycle, bench.reset_track("gate").fall_cycle, trip->status);
    if (trip->status != hil::kOk)
        fail("bus", "TRIP_CONTROL write after the gate reset was refused");
    expect_trip_level(bench, level, "after the gate reset");
    bench.run_steps(30);

    // DAC alone
    printf("  dac domain reset through SOFT_RESET[1]\n");
    jitter(bench);
    soft_reset(bench, 2);
    bench.run_for(5);
    soft_reset(bench, 0);
    auto gain = bench.queue(false, kDacGain, 0, "first cycle after the dac reset");
    gain->check_model = true;
    bench.hold_until_reset_ends("dac", gain);
    bench.wait(gain);
    bench.run_steps(30);

    // SDRAM alone
    printf("  sdram domain reset through SOFT_RESET[2]\n");
    jitter(bench);
    soft_reset(bench, 4);
    bench.run_for(5);
    soft_reset(bench, 0);
    auto capture = bench.queue(false, 0x600000, 0, "first cycle after the sdram reset");
    capture->check_model = true;
    bench.hold_until_reset_ends("sdram", capture);
    bench.wait(capture);
    bench.run_steps(30);

    // Ethernet and receive, through SOFT_RESET[3]
    printf("  eth and rx domain reset through SOFT_RESET[3]\n");
    uint32_t epoch = bench.read(kEpoch);
    jitter(bench);
    soft_reset(bench, 8);
    bench.run_for(5);
    soft_reset(bench, 0);
    auto epoch_read = bench.queue(false, kEpoch, 0, "first cycle after the eth reset");
    bench.hold_until_reset_ends("eth", epoch_read);
    bench.wait(epoch_read);
    if (epoch_read->status != hil::kOk || (epoch_read->rdata != epoch && epoch_read->rdata != epoch + 1))
        fail("bus", "EPOCH read in the first cycle after the eth reset returned " + std::to_string(epoch_read->rdata));
    bench.run_for(1);
    expect_read(bench, kEpoch, epoch + 1, "EPOCH after one eth reset");
    bench.run_steps(30);

    // receive alone, RXC stopped
    printf("  rx domain reset by stopping RXC for 3 us\n");
    epoch = bench.read(kEpoch);
    jitter(bench);
    bench.stop_clock(tb::kRx);
    bench.run_for(3);
    bench.start_clock(tb::kRx, 1700);
    auto network = bench.queue(false, 0x800000, 0, "first cycle after the rx reset");
    network->check_model = true;
    bench.hold_until_reset_ends("rx", network);
    bench.wait(network, 50);
    expect_read(bench, kEpoch, epoch, "EPOCH after an rx reset alone");
    bench.run_steps(30);

    // PLL B: gate, dac and sdram, clocks stopped while unlocked
    printf("  PLL B loses lock for 2 us\n");
    jitter(bench);
    bench.set_pll_lock(1, false);
    for (auto id : {tb::kGate, tb::kDac, tb::kSdram, tb::kSdramPs})
        bench.stop_clock(id);
    level = 0x1A0;
    auto during = bench.queue(true, kTripControl, level, "TRIP_CONTROL during the PLL B reset");
    bench.run_for(2);
    bench.start_clock(tb::kGate, 900);
    bench.start_clock(tb::kDac, 1500);
    bench.start_clock(tb::kSdram, 400);
    bench.start_clock(tb::kSdramPs, 2900);
    bench.set_pll_lock(1, true);
    bench.wait(during, 50);
    if (during->status != hil::kOk)
        fail("bus", "TRIP_CONTROL write during the PLL B reset answered " + std::to_string(during->status));
    bench.model_write(kTripControl, level);
    auto control = bench.queue(false, kTripControl, 0, "first cycle after the PLL B reset");
    control->check_model = true;
    bench.hold_until_reset_ends("gate", control);
    bench.wait(control, 50);
    expect_trip_level(bench, level, "after the PLL B reset");
    bench.run_steps(30);

    // PLL C: eth and rx
    printf("  PLL C loses lock for 2 us\n");
    epoch = bench.read(kEpoch);
    jitter(bench);
    bench.set_pll_lock(2, false);
    bench.stop_clock(tb::kEth);
    bench.run_for(2);
    bench.start_clock(tb::kEth, 300);
    bench.set_pll_lock(2, true);
    auto after_c = bench.queue(false, kEpoch, 0, "first cycle after the PLL C reset");
    bench.hold_until_reset_ends("eth", after_c);
    bench.wait(after_c, 50);
    bench.run_for(1);
    expect_read(bench, kEpoch, epoch + 1, "EPOCH after the PLL C reset");
    bench.run_steps(30);
    bench.set_background(false);
    finish_run(bench);

    // PLL A: the core and with it every domain. A read is held on the bus
    // all through the reset and must be taken in the first cycle after it.
    printf("  PLL A loses lock for 2 us\n");
    bench.disarm("the core reset clears the states");
    bench.set_pll_lock(0, false);
    bench.stop_clock(tb::kCore);
    auto identity = bench.queue(false, 0x000000, 0, "held through the core reset");
    bench.run_for(2);
    bench.start_clock(tb::kCore, 600);
    bench.set_pll_lock(0, true);
    bench.wait(identity, 50);
    uint64_t released = bench.reset_track("core").fall_cycle;
    printf("    ID read held through the reset: accepted at cycle %" PRIu64 ", reset ended at cycle %" PRIu64
           ", read 0x%08x\n",
           identity->accept_cycle, released, identity->rdata);
    if (identity->accept_cycle != released + 1)
        fail("reset", "the read held through the core reset was not taken in the first cycle after it");
    if (identity->status != hil::kOk || identity->rdata != 0x41564849)
        fail("bus", "ID read after the core reset returned a wrong answer");
    bench.run_until([&] { return bench.steps_seen() >= 5; }, 20, "steps after the core reset");
    bench.run_for(5);
    bench.check_no_pending_failures();
}

void commit_gate_reset(Bench &bench) {
    start_run(bench, "boost", "");
    bench.run_steps(50);
    bench.load_image(path_of(bench, "boost.img"), 0, true);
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
    expect_read(bench, kCommit, 0x3, "COMMIT while pending");

    soft_reset(bench, 0);
    uint64_t swaps = bench.tag_swaps();
    bench.run_steps(bench.options().steps);
    if (bench.tag_swaps() != swaps + 1)
        fail("frame", "the pending commit did not complete after the gate reset");
    expect_read(bench, kCommit, 0, "COMMIT after the swap");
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
    bool ok = bad ? arrival == 88 : (arrival == 89 || arrival == 90);
    if (!ok)
        fail("schedule", "first complete frame after the gate reset arrived at cycle " + std::to_string(arrival) +
                             (bad ? ", expected 88" : ", expected 89 or 90"));
    const auto &log = bench.steps();
    for (auto step = log.rbegin(); step != log.rend() && step - log.rbegin() < 30; ++step)
        if (step != log.rbegin() && !(*step)->frame_timed)
            fail("schedule", "step " + std::to_string((*step)->index) + " after the realignment was not frame timed");
    finish_run(bench);
}

void gate_reset_bank(Bench &bench) {
    start_run(bench, "boost", path_of(bench, "two_gates.stim"));
    bench.run_steps(50);

    // half of bank 0, then a gate reset: bank 0 must not go live
    bench.load_image(path_of(bench, "boost.img"), 0, true, 0, 1000);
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
    bench.load_image(path_of(bench, "boost.img"), 0, true, 1000);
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

// Oscillator 50 ppm fast for every PLL clock, the gate and DAC clocks moved
// apart from the core clock, slow phase wander on the PLL outputs, and RXC
// off by 200 ppm plus the oscillator's 50 ppm.
void drifting_clocks(Bench &bench) {
    double gate_extra = bench.options().bad == "gate_fast" ? 20000 : 60;
    struct Drift { tb::ClockId id; double ppm; double wander; double period_us; };
    const Drift drifts[] = {
        {tb::kCore, 50, 300, 37}, {tb::kGate, 50 + gate_extra, 200, 53}, {tb::kDac, 50 - 80, 250, 41},
        {tb::kSdram, 50, 0, 1}, {tb::kSdramPs, 50, 0, 1}, {tb::kEth, 50, 150, 29}, {tb::kRx, 50 + 250, 0, 1},
    };
    for (auto &drift : drifts) {
        tb::Clock &clock = bench.clock(drift.id);
        clock.ppm = drift.ppm;
        clock.wander_ps = drift.wander;
        clock.wander_period_ps = drift.period_us * 1e6;
        clock.restart(bench.now(), clock.phase_ps);
    }
    start_run(bench, "boost", "");
    uint64_t fallback = bench.fallback_steps();
    bench.run_steps(bench.options().steps);
    if (bench.fallback_steps() != fallback)
        fail("frame", "steps fell back to the fallback timebase while the clocks drifted");
    finish_run(bench);
}

const std::map<std::string, std::function<void(Bench &)>> &tests() {
    static const std::map<std::string, std::function<void(Bench &)>> table = {
        {"accept_boost", [](Bench &bench) { accept(bench, "boost"); }},
        {"accept_boost_dcm", [](Bench &bench) { accept(bench, "boost_dcm"); }},
        {"accept_drive", [](Bench &bench) { accept(bench, "drive"); }},
        {"accept_pv_npc", [](Bench &bench) { accept(bench, "pv_npc"); }},
        {"full_capacity", full_capacity},
        {"latency", latency},
        {"saturation", saturation},
        {"commit_remap", commit_remap},
        {"reset_each_domain", reset_each_domain},
        {"commit_gate_reset", commit_gate_reset},
        {"gate_reset_realign", gate_reset_realign},
        {"gate_reset_bank", gate_reset_bank},
        {"drifting_clocks", drifting_clocks},
    };
    return table;
}

int usage() {
    fprintf(stderr, "usage: Vtb_top --test NAME --cases DIR --tb-cases DIR [--steps N] [--seed N] [--stall N]\n"
                    "               [--latency-bound NS] [--bad KIND --expect-fail KIND[|KIND]]\n");
    return 2;
}

const std::set<std::string> kBadInputs = {
    "coefficient", "missing_image", "drop_frame", "latency_bound", "clamp", "remap",
    "step_limit", "busy_bound", "realign_cycle", "bank_live", "gate_fast",
};

bool kind_expected(const std::string &list, const std::string &kind) {
    std::stringstream stream(list);
    std::string item;
    while (std::getline(stream, item, '|'))
        if (item == kind)
            return true;
    return false;
}

}  // namespace

int main(int argc, char **argv) {
    Options options;
    for (int index = 1; index < argc; index++) {
        std::string name = argv[index];
        if (name.rfind("+verilator", 0) == 0)
            continue;
        if (index + 1 >= argc)
            return usage();
        std::string value = argv[++index];
        if (name == "--test")
            options.test = value;
        else if (name == "--cases")
            options.cases = value;
        else if (name == "--tb-cases")
            options.tb_cases = value;
        else if (name == "--steps")
            options.steps = std::stoull(value);
        else if (name == "--seed")
            options.seed = static_cast<uint32_t>(std::stoul(value));
        else if (name == "--stall")
            options.max_stall = std::stoi(value);
        else if (name == "--latency-bound")
            options.latency_bound_ns = std::stod(value);
        else if (name == "--bad")
            options.bad = value;
        else if (name == "--expect-fail")
            options.expect_fail = value;
        else
            return usage();
    }
    if (options.test.empty() || options.cases.empty() || options.tb_cases.empty() || !tests().count(options.test))
        return usage();
    if (!options.bad.empty() && !kBadInputs.count(options.bad)) {
        fprintf(stderr, "unknown bad input '%s'\n", options.bad.c_str());
        return 2;
    }
    if (options.bad.empty() != options.expect_fail.empty()) {
        fprintf(stderr, "--bad and --expect-fail go together\n");
        return 2;
    }

    Verilated::commandArgs(argc, argv);
    std::string label = options.test + (options.bad.empty() ? "" : " with bad input " + options.bad);
    printf("%s: %" PRIu64 " steps, seed %u\n", label.c_str(), options.steps, options.seed);
    fflush(stdout);
    auto begin = std::chrono::steady_clock::now();
    auto seconds = [&] {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    };

    std::string kind;
    std::string message;
    auto bench = std::make_unique<Bench>(options);
    try {
        tests().at(options.test)(*bench);
    } catch (const tb::Failure &failure) {
        kind = failure.kind;
        message = failure.what();
    } catch (const std::exception &error) {
        kind = "crash";
        message = error.what();
    }
    bench->write_coverage(options.test + (options.bad.empty() ? "" : "-" + options.bad));
    bench.reset();

    if (options.expect_fail.empty()) {
        if (kind.empty()) {
            printf("PASS %s (%.1f s)\n", label.c_str(), seconds());
            return 0;
        }
        printf("FAIL %s [%s] %s (%.1f s)\n", label.c_str(), kind.c_str(), message.c_str(), seconds());
        return 1;
    }
    if (!kind.empty() && kind_expected(options.expect_fail, kind)) {
        printf("  caught as expected: [%s] %s\n", kind.c_str(), message.c_str());
        printf("PASS %s (%.1f s)\n", label.c_str(), seconds());
        return 0;
    }
    if (kind.empty())
        printf("FAIL %s: the bad input was not caught (%.1f s)\n", label.c_str(), seconds());
    else
        printf("FAIL %s: expected a [%s] failure, got [%s] %s (%.1f s)\n", label.c_str(),
               options.expect_fail.c_str(), kind.c_str(), message.c_str(), seconds());
    return 1;
}

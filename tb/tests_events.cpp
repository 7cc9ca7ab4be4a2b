// Event log and PHY management tests

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <map>
#include <memory>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "bench.h"
#include "event_reader.h"
#include "host.h"
#include "line_checks.h"
#include "tests.h"
#include "verilated.h"

namespace tb {

namespace {

constexpr uint32_t kCaptureControl = 0x680040;
constexpr uint32_t kMdioCommand = 0x800024;
constexpr uint32_t kMdioStatus = 0x800028;
constexpr uint32_t kPhyControl = 0x80002C;
constexpr int kPhyAddress = 1;

// a management frame as the PHY model decoded it
struct PhyFrame {
    bool write = false;
    int phy = 0;
    int register_number = 0;
    uint32_t data = 0;
    bool answered = false;
    uint64_t time_ps = 0;
};

std::vector<PhyFrame> phy_frames;

// events

// Notes every step start and whether the fallback timebase started it.
class StepWatch : public Agent {
public:
    std::string name() const override { return "steps"; }
    void observe(Bench &bench, const Edges &edges, const Sample &) override {
        if (edges.rise[kCore] && bench.top().probe_step_start && !bench.steps().empty() &&
            !bench.steps().back()->frame_timed)
            fallback.push_back(bench.steps().back()->index);
    }
    std::vector<uint64_t> fallback;
};

// 0x01 is logged at the start of each fallback step with the number of
// steps started before it, which is the harness's index of that step.
void expect_fallback_events(const StepWatch &watch, const std::vector<EventEntry> &entries, uint64_t from_step,
                            uint64_t to_step, int step_error = 0) {
    std::vector<uint64_t> logged;
    for (auto &entry : entries)
        if (entry.code == 0x01)
            logged.push_back(entry.step + static_cast<uint64_t>(step_error));
    std::vector<uint64_t> fallback;
    for (uint64_t index : watch.fallback)
        if (index >= from_step && index <= to_step)
            fallback.push_back(index);
    printf("    %zu fallback steps from step %" PRIu64 " to %" PRIu64 ", %zu entries of 0x01\n", fallback.size(),
           from_step, to_step, logged.size());
    if (logged != fallback)
        fail("event", format("the 0x01 entries (first %s) are not the fallback steps (first %s)",
                             logged.empty() ? "none" : std::to_string(logged.front()).c_str(),
                             fallback.empty() ? "none" : std::to_string(fallback.front()).c_str()));
}

const std::vector<int> kEpisodeCodes = {0x02, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D};

// Every event code that the image produces outside the solver, read back as
// the events chapter specifies. No coefficient set is loaded, so the log
// holds nothing else.
void event_log(Bench &bench) {
    auto watch_agent = std::make_unique<StepWatch>();
    const StepWatch &watch = *watch_agent;
    bench.attach(std::move(watch_agent));
    bench.power_up();

    printf("  power-on\n");
    const std::string &bad = bench.options().bad;
    auto entries = drain_events(bench);
    print_events(entries, "after power-on");
    expect_fallback_events(watch, entries, 0, bench.steps_seen(), bad == "fallback_step" ? 1 : 0);
    expect_events(entries, kEpisodeCodes,
                  {{0x06, 0}, {0x06, 1}, {0x06, 2}, {0x06, 3}, {0x06, bad == "event_argument" ? 5 : 4}}, 0,
                  "power-on");

    printf("  empty log, writes refused\n");
    expect_read(bench, kEventLow, 0, "EVENT_LOW of the empty log");
    expect_read(bench, kEventHigh, 0, "EVENT_HIGH after an empty EVENT_LOW");
    for (uint32_t address : {kEventLow, kEventHigh, kEventDropped})
        if (bench.write(address, 1) != hil::kError)
            fail("event", format("a write to 0x%06x was not answered ERROR", address));

    printf("  a full log: the gate domain held for 300 fallback steps\n");
    uint32_t dropped_before = bench.read(kEventDropped);
    uint64_t start = bench.steps_seen();
    size_t fallback_before = watch.fallback.size();
    soft_reset(bench, 1);
    bench.run_steps(300);
    soft_reset(bench, 0);
    bench.run_steps(5);
    size_t fallback = watch.fallback.size() - fallback_before;
    entries = drain_events(bench, nullptr, 300);
    uint32_t dropped = bench.read(kEventDropped) - dropped_before;
    printf("    %zu fallback steps and the gate release, %zu entries kept, EVENT_DROPPED rose by %u\n", fallback,
           entries.size(), dropped);
    size_t capacity = bad == "full_count" ? 255 : 256;
    if (entries.size() != capacity || entries.size() + dropped != fallback + 1)
        fail("event", format("a full log kept %zu entries and dropped %u of %zu events", entries.size(), dropped,
                             fallback + 1));
    expect_fallback_events(watch, entries, start, watch.fallback[fallback_before + 255]);
    expect_events(entries, kEpisodeCodes, {}, start, "the full log");
    entries = drain_events(bench);
    if (!entries.empty())
        fail("event", format("%zu entries after the full log was read, the first %s", entries.size(),
                             event_text(entries.front()).c_str()));

    printf("  trip levels on lines 1, 3 and 4, then on line 2\n");
    start = bench.steps_seen();
    write_checked(bench, kTripControl, 0x1A0, true);
    bench.run_for(2);
    write_checked(bench, kTripControl, 0x1E0, true);
    bench.run_for(2);
    write_checked(bench, kTripControl, 0x000, true);

    printf("  host trigger\n");
    write_checked(bench, kCaptureControl, 0x1, false);
    write_checked(bench, kCaptureControl, 0x3, false);
    write_checked(bench, kCaptureControl, 0x5, false);
    bench.run_steps(3);
    write_checked(bench, kCaptureControl, 0x0, false);
    entries = drain_events(bench);
    expect_events(entries, kEpisodeCodes, {{0x0A, 0x1A}, {0x0A, 0x04}, {0x0C, 0x4}}, start,
                  "trip levels and host trigger");

    printf("  BUSY: gate domain held, COMMIT 1, a bank write behind it\n");
    start = bench.steps_seen();
    soft_reset(bench, 1);
    bench.run_for(2);
    bench.commit(1);
    auto held = bench.wait(bench.queue(true, 0x100010, 0x00123, "bank write while the commit is pending"), 50);
    if (held->status != hil::kBusy)
        fail("bus", format("the held bank write answered %d, not BUSY", held->status));
    soft_reset(bench, 0);
    bench.run_steps(10);
    entries = drain_events(bench);
    expect_fallback_events(watch, entries, start, bench.steps_seen());
    expect_events(entries, kEpisodeCodes, {{0x09, 0}, {0x06, 0}, {0x08, 1}}, start, "BUSY, gate release and swap");

    printf("  dac and sdram reset through SOFT_RESET\n");
    start = bench.steps_seen();
    soft_reset(bench, 2);
    bench.run_for(5);
    soft_reset(bench, 0);
    soft_reset(bench, 4);
    bench.run_for(5);
    soft_reset(bench, 0);
    bench.run_steps(3);
    entries = drain_events(bench);
    expect_events(entries, kEpisodeCodes, {{0x06, 1}, {0x06, 2}}, start, "dac and sdram releases");

    printf("  RXC stopped for 4 us\n");
    bench.host().allow_retries = true;
    bench.run_until([&] { return bench.host_idle(); }, 400, "an idle host");
    start = bench.steps_seen();
    bench.stop_clock(kRx);
    bench.host().abort_frame();
    bench.run_for(4);
    bench.start_clock(kRx, 1700);
    bench.run_steps(5);
    entries = drain_events(bench);
    expect_events(entries, kEpisodeCodes, {{0x0B, 0}, {0x06, 4}}, start, "RXC stop");

    printf("  PLL B unlocked for 2 us\n");
    start = bench.steps_seen();
    bench.set_pll_hold(1, true);
    bench.run_for(2);
    bench.set_pll_hold(1, false);
    bench.run_until([&] { return !bench.reset_track("gate").high; }, 50, "the end of the gate reset");
    bench.run_steps(5);
    entries = drain_events(bench);
    expect_fallback_events(watch, entries, start, bench.steps_seen());
    expect_events(entries, kEpisodeCodes, {{0x07, 1}, {0x06, 0}, {0x06, 1}, {0x06, 2}}, start, "PLL B");

    printf("  PLL C unlocked for 2 us\n");
    start = bench.steps_seen();
    bench.set_pll_hold(2, true);
    bench.run_for(2);
    bench.set_pll_hold(2, false);
    bench.run_until([&] { return !bench.reset_track("eth").high && !bench.reset_track("rx").high; }, 50,
                    "the end of the eth and rx resets");
    bench.run_steps(20);
    entries = drain_events(bench);
    expect_events(entries, kEpisodeCodes, {{0x07, 2}, {0x06, 3}, {0x06, 4}}, start, "PLL C");

    printf("  PLL A unlocked for 2 us\n");
    bench.set_pll_hold(0, true);
    bench.run_for(2);
    bench.set_pll_hold(0, false);
    bench.run_until([&] { return !bench.reset_track("core").high; }, 50, "the end of the core reset");
    bench.run_until([&] { return bench.steps_seen() >= 5; }, 30, "steps after the core reset");
    entries = drain_events(bench);
    print_events(entries, "after the core reset");
    expect_events(entries, kEpisodeCodes, {{0x07, 0}, {0x06, 0}, {0x06, 1}, {0x06, 2}, {0x06, 3}, {0x06, 4}}, 0,
                  "PLL A");
    expect_read(bench, kEventDropped, 0, "EVENT_DROPPED after the core reset");
    bench.check_no_pending_failures();
}

// A step's solver events are logged when both partitions write back, in the
// step itself. The log's step number counts the step starts since reset, so
// step k of the harness is number k + 1. A check covers the steps that had
// ended, and had their events logged, before the log read empty, and that
// the model has run. Later entries wait for the next check.
struct SolverEvents {
    std::map<int, std::map<uint64_t, int>> model;
    std::map<int, uint64_t> from;
    std::map<int, std::vector<EventEntry>> waiting;
    uint64_t last = 0;
    uint64_t empty_step = 0;
    bool started = false;
    int step_error = 0;

    void take(const Step &step) {
        int saturation = 0;
        int convergence = 0;
        for (int side = 0; side < 2; side++) {
            saturation |= step.result.partition[side].saturated << side;
            convergence |= !step.result.partition[side].converged << side;
        }
        if (!started) {
            from[0x03] = from[0x04] = step.index + 1;
            started = true;
        }
        last = step.index;
        if (saturation)
            model[0x04][step.index + 1] = saturation;
        if (convergence)
            model[0x03][step.index + 1] = convergence;
    }

    // nothing is checked before the step after the last one run so far
    void skip() {
        from[0x03] = from[0x04] = last + 2;
        waiting.clear();
    }

    // Every logged event of the code must belong to a step that the model
    // ran with that event and argument, and every such step must be logged
    // once.
    size_t check(const std::vector<EventEntry> &entries, int code, const std::string &what) {
        uint64_t to = std::min(last + 1, empty_step - 1);
        std::map<uint64_t, int> logged;
        std::vector<EventEntry> later;
        const std::vector<EventEntry> &before = waiting[code];
        for (const std::vector<EventEntry> *list : {&before, &entries})
            for (auto &entry : *list) {
                if (entry.code != code)
                    continue;
                uint64_t step = entry.step + static_cast<uint64_t>(step_error);
                if (step > to) {
                    later.push_back(entry);
                    continue;
                }
                if (logged.count(step))
                    fail("event", format("%s: 0x%02X twice at step number %" PRIu64, what.c_str(), code, step));
                logged[step] = entry.argument;
            }
        const std::map<uint64_t, int> &expected = model[code];
        for (auto &item : logged) {
            if (item.first < from[code])
                continue;
            auto found = expected.find(item.first);
            if (found == expected.end() || found->second != item.second)
                fail("event", format("%s: 0x%02X with argument 0x%x at step number %" PRIu64 " but the model %s",
                                     what.c_str(), code, item.second, item.first,
                                     found == expected.end() ? "has no such event in that step"
                                                             : format("gives argument 0x%x", found->second).c_str()));
        }
        size_t count = 0;
        for (auto &item : expected) {
            if (item.first < from[code] || item.first > to)
                continue;
            if (!logged.count(item.first))
                fail("event", format("%s: the model has 0x%02X with argument 0x%x at step number %" PRIu64
                                     ", the log has not",
                                     what.c_str(), code, item.second, item.first));
            count++;
        }
        printf("    %s: %zu entries of 0x%02X match the model from step number %" PRIu64 " to %" PRIu64 "\n",
               what.c_str(), count, code, from[code], to);
        from[code] = to + 1;
        waiting[code] = later;
        return count;
    }
};

// The solver's events, step by step against the model: dense leaves about
// one step in a hundred unconverged, saturation saturates most steps.
void event_solver(Bench &bench, const std::string &circuit) {
    SolverEvents solver;
    if (bench.options().bad == "solver_step")
        solver.step_error = 1;
    bench.on_compared = [&](const Step &step) { solver.take(step); };
    start_run(bench, circuit, "");
    drain_events(bench);
    solver.skip();
    uint64_t unconverged = 0;
    uint64_t saturated = 0;
    while (bench.model_steps() < bench.options().steps) {
        bench.run_steps(150);
        auto entries = drain_events(bench, &solver.empty_step);
        print_events(entries, "drained");
        unconverged += solver.check(entries, 0x03, "not converged");
        saturated += solver.check(entries, 0x04, "saturated");
        expect_events(entries, kEpisodeCodes, {}, 0, "other events");
    }
    bench.on_compared = nullptr;
    printf("  %" PRIu64 " unconverged and %" PRIu64 " saturated steps logged\n", unconverged, saturated);
    if (unconverged + saturated == 0)
        fail("event", "no step failed to converge or saturated, so the check did not run");
    finish_run(bench);
}

// A shoot-through in the shortened first window after a gate reset. The
// gate capture chapter has the step that takes a frame count its
// shoot-through, and the scheduler takes no incomplete frame, so
// SHOOT_THROUGH_COUNT and the 0x02 that goes with it stay as they were, like
// the model's count. The trip latch works on the patterns and trips as
// always. The bad input puts the short into the first complete window.
void shoot_through_incomplete(Bench &bench) {
    const std::string &bad = bench.options().bad;
    start_run(bench, "pv_npc", "");
    auto trip_agent = std::make_unique<TripChecker>(8, 1000);
    const TripChecker &trips = *trip_agent;
    bench.attach(std::move(trip_agent));
    write_checked(bench, kTripClear, 1, true);
    write_checked(bench, kTripControl, 0x001, true);
    bench.run_steps(20);
    uint32_t count_before = bench.read_in_step(0x000028)->rdata;
    drain_events(bench);

    printf("  gate domain reset for 3 us\n");
    uint64_t start = bench.steps_seen();
    soft_reset(bench, 1);
    bench.run_for(3);

    // The shortened window passes before the answer of the release write
    // reaches the host, so the write is not waited for.
    auto release = bench.queue(true, kSoftReset, 0, "release of the gate reset");
    bench.model_write(kSoftReset, 0);

    // Pattern 7 of leg a (gates 4 to 7, group 1) shorts the rail. It goes on
    // the pins for 15 ticks from tick 40 of the window, which is the window's
    // pin sample taken two gate cycles before its tick.
    bool complete = bad == "complete_window";
    Vtb_top &top = bench.top();
    bench.run_until(
        [&] { return top.probe_window_run && top.probe_window_start && top.probe_window_complete == complete; }, 20,
        complete ? "the first complete window" : "the shortened window");
    uint64_t window_start = bench.gate_ticks();
    bench.run_until([&] { return bench.gate_ticks() >= window_start + 38; }, 2, "tick 40 of the window");
    bench.force_pins(0xF0, 0x70);
    size_t trips_before = trips.trips().size();
    bench.run_until([&] { return bench.gate_ticks() >= window_start + 53; }, 2, "the end of the short");
    bool window_complete = top.probe_window_complete;
    bench.force_pins(0, 0);
    printf("    short of leg a at ticks 40 to 54 of a window marked %s\n",
           window_complete ? "complete" : "incomplete");
    if (window_complete != complete)
        fail("setup", "the short did not land in the window it was aimed at");
    bench.wait(release);
    bench.run_steps(4);

    // the trip, as for any short
    if (trips.trips().size() != trips_before + 1)
        fail("trip", format("%zu trips latched by the short", trips.trips().size() - trips_before));
    const TripChecker::Trip &trip = trips.trips().back();
    uint64_t delay = trip.rise_cycle ? trip.rise_cycle - trip.sample_cycle : 0;
    uint64_t expected_delay = bad == "incomplete_trip" ? 9 : 8;
    printf("    trip_out[0] rose %" PRIu64 " gate cycles after the first shorting sample, groups 0x%04x\n", delay,
           trip.groups);
    if (delay != expected_delay)
        bench.defer("trip", format("trip_out[0] rose %" PRIu64 " gate cycles after the first shorting sample, "
                                   "expected %" PRIu64,
                                   delay, expected_delay));
    uint32_t status = bench.read(kTripStatus);
    uint32_t expected_status = 1u | (bad == "incomplete_status" ? 0x4u : trip.groups) << 16;
    printf("    TRIP_STATUS 0x%08x\n", status);
    if (status != expected_status)
        bench.defer("trip", format("TRIP_STATUS is 0x%08x, expected 0x%08x", status, expected_status));

    // counted only by a step that takes the frame
    auto read = bench.read_in_step(0x000028);
    bench.run_steps(2);
    const ModelCounters *model = bench.model_counters(read->model_steps);
    if (!model)
        fail("setup", "the model did not run the step of the SHOOT_THROUGH_COUNT read");
    printf("    SHOOT_THROUGH_COUNT %u before the reset, %u after it, model %u\n", count_before, read->rdata,
           model->shoot_through);
    if (read->rdata != count_before || read->rdata != model->shoot_through)
        bench.defer("counter", format("SHOOT_THROUGH_COUNT went from %u to %u over the %s window, the model "
                                      "counted %u",
                                      count_before, read->rdata, complete ? "complete" : "shortened",
                                      model->shoot_through));
    auto entries = drain_events(bench);
    try {
        expect_events(entries, {0x02, 0x0A}, {{0x0A, 0x01}}, start, "the short");
    } catch (const Failure &failure) {
        bench.defer(failure.kind, failure.what());
    }

    write_checked(bench, kTripClear, 1, true);
    bench.run_steps(5);
    bench.check_no_pending_failures();
    finish_run(bench);
}

// DAC settings from a file of address and value lines
void apply_settings(Bench &bench, const std::string &name) {
    std::ifstream file(tb_case_path(bench, name));
    if (!file)
        fail("setup", "cannot read " + name);
    std::string line;
    while (std::getline(file, line)) {
        unsigned address = 0;
        unsigned data = 0;
        if (line.empty() || line[0] == '#')
            continue;
        if (sscanf(line.c_str(), "%x %x", &address, &data) != 2)
            fail("setup", name + " line does not parse: " + line);
        write_checked(bench, address, data, true);
        printf("  0x%06x = 0x%05x\n", address, data);
    }
}

// A step whose DAC codes clamp logs 0x0D with the clamped channels. The
// scaling ends 11 core cycles after outputs_done, in the next step when the
// step runs the full 90 cycles, so the entry carries the number of the step
// running then.
void event_dac_clamp(Bench &bench) {
    const std::string &bad = bench.options().bad;
    bench.power_up();
    bench.load_image(case_path(bench, "boost.img"), 1);
    apply_settings(bench, "dac_clamp.set");
    bench.commit(1);
    bench.arm(1);
    bench.load_stimulus(case_path(bench, "boost.stim"));
    bench.start_stimulus();

    std::map<uint64_t, uint32_t> expected;
    std::map<uint32_t, uint64_t> masks;
    bench.on_compared = [&](const Step &step) {
        uint32_t channels = bench.clamped_channels(step.result);
        if (!channels)
            return;
        bool late = step.outputs_done_ps + static_cast<uint64_t>(11 * 1e6 / 90.0) >= bench.now();
        expected[step.index + (late ? 2 : 1)] = channels ^ (bad == "clamp_argument" ? 0x8000u : 0u);
        masks[channels]++;
    };
    bench.run_until([&] { return bench.armed(); }, 30, "the first step on bank 1");
    drain_events(bench);
    uint64_t from = bench.steps_seen() + 2;
    expected.clear();

    size_t logged = 0;
    std::map<uint64_t, uint32_t> seen;
    while (bench.model_steps() < bench.options().steps) {
        bench.run_steps(150);
        uint64_t empty_step = 0;
        auto entries = drain_events(bench, &empty_step);
        print_events(entries, "drained");
        uint64_t to = empty_step;
        for (auto &entry : entries) {
            if (entry.code != 0x0D)
                continue;
            logged++;
            if (!seen.emplace(entry.step, static_cast<uint32_t>(entry.argument)).second)
                fail("event", format("0x0D twice at step number %" PRIu64, entry.step));
        }
        for (auto &entry : entries) {
            uint64_t step = entry.step;
            uint32_t channels = static_cast<uint32_t>(entry.argument);
            if (entry.code != 0x0D || step < from)
                continue;
            auto want = expected.find(step);
            if (want == expected.end() || want->second != channels)
                fail("event", format("0x0D with channels 0x%04x at step number %" PRIu64 ", the model clamped %s",
                                     channels, step,
                                     want == expected.end() ? "nothing in that step"
                                                            : format("channels 0x%04x", want->second).c_str()));
        }
        for (auto &[step, channels] : expected) {
            if (step < from || step >= to)
                continue;
            if (!seen.count(step))
                fail("event", format("the model clamped channels 0x%04x at step number %" PRIu64
                                     ", the log has no 0x0D",
                                     channels, step));
        }
        from = to;
    }
    bench.on_compared = nullptr;
    if (bad == "clamp_argument" && logged == 0)
        fail("setup", "no 0x0D was logged, so the bad input cannot be judged");
    for (auto &[channels, steps] : masks)
        printf("  channels 0x%04x clamped in %" PRIu64 " steps\n", channels, steps);
    if (masks.empty())
        fail("setup", "no DAC code clamped, so the stimulus does not reach 0x0D");
    printf("  %zu entries of 0x0D, each at its step with its channels\n", logged);
    finish_run(bench);
}

// PHY management

uint32_t mdio_command(bool write, int phy, int register_number, uint32_t data) {
    return static_cast<uint32_t>(write) << 26 | static_cast<uint32_t>(phy) << 21 |
           static_cast<uint32_t>(register_number) << 16 | (data & 0xFFFF);
}

// Starts one frame and polls MDIO_STATUS until the engine is idle.
uint32_t mdio_frame(Bench &bench, bool write, int phy, int register_number, uint32_t data, double *took_us = nullptr) {
    size_t frames = phy_frames.size();
    auto start = bench.wait(bench.queue(true, kMdioCommand, mdio_command(write, phy, register_number, data)));
    if (start->status != hil::kOk)
        fail("mdio", format("MDIO_COMMAND answered %d", start->status));
    uint32_t status = 0;
    for (int poll = 0; poll < 100; poll++) {
        bench.run_for(2);
        status = bench.read(kMdioStatus);
        if (!(status >> 16 & 1))
            break;
    }
    if (status >> 16 & 1)
        fail("mdio", "MDIO_STATUS stayed busy");
    if (took_us)
        *took_us = phy_frames.size() > frames ? (phy_frames.back().time_ps - start->accept_ps) / 1e6 : 0;
    return status;
}

uint32_t phy_register(int number) {
    svScope scope = svGetScopeFromName("TOP.tb_top.u_board.u_phy");
    if (!scope)
        fail("setup", "the PHY model is not at tb_top.u_board.u_phy");
    svSetScope(scope);
    return static_cast<uint32_t>(tb_phy_register(number));
}

void phy_management(Bench &bench) {
    const std::string &bad = bench.options().bad;
    if (bad.rfind("mdio_", 0) == 0 && bad != "mdio_data") {
        printf("  bad input: the PHY model's %s check tightened\n", bad.c_str() + 5);
        svSetScope(svGetScopeFromName("TOP.tb_top.u_board.u_phy"));
        tb_phy_spoil(bad.c_str() + 5);
    }
    bench.power_up();
    Vtb_top &top = bench.top();
    if (!top.phy_reset_n)
        fail("mdio", "phy_reset_n is low after power-up");

    // The PHY's own reset time after phy_reset_n rises is the host's to wait.
    bench.run_for(10);
    uint32_t error = bench.options().bad == "mdio_data" ? 1 : 0;

    printf("  reads of the PHY's identifier\n");
    for (int number : {2, 3, 0, 1}) {
        double took = 0;
        uint32_t status = mdio_frame(bench, false, kPhyAddress, number, 0, &took);
        uint32_t expected = phy_register(number) + error;
        printf("    register %d reads 0x%04x, the PHY holds 0x%04x, frame done %.1f us after the command\n", number,
               status & 0xFFFF, expected, took);
        if ((status & 0xFFFF) != expected || (status >> 17 & 1))
            fail("mdio", format("read of PHY register %d gave MDIO_STATUS 0x%05x, the PHY holds 0x%04x", number,
                                status, expected));
    }

    printf("  write and read back\n");
    mdio_frame(bench, true, kPhyAddress, 4, 0x01E1);
    if (phy_register(4) != 0x01E1 + error)
        fail("mdio", format("PHY register 4 holds 0x%04x after a write of 0x01e1", phy_register(4)));
    uint32_t back = mdio_frame(bench, false, kPhyAddress, 4, 0) & 0xFFFF;
    if (back != 0x01E1)
        fail("mdio", format("PHY register 4 reads back 0x%04x", back));

    printf("  link status\n");
    svSetScope(svGetScopeFromName("TOP.tb_top.u_board.u_phy"));
    tb_phy_set_link(0);
    uint32_t status = mdio_frame(bench, false, kPhyAddress, 1, 0);
    tb_phy_set_link(1);
    if ((status & 0x4) != 0)
        fail("mdio", format("BMSR reads 0x%04x with the link down", status & 0xFFFF));

    printf("  a PHY address with no PHY\n");
    status = mdio_frame(bench, false, kPhyAddress + 1, 2, 0);
    printf("    MDIO_STATUS 0x%05x\n", status);
    if (!(status >> 17 & 1))
        fail("mdio", "a read of an absent PHY did not set MDIO_STATUS bit 17");

    printf("  a command while a frame runs\n");
    size_t frames = phy_frames.size();
    auto first = bench.wait(bench.queue(true, kMdioCommand, mdio_command(true, kPhyAddress, 5, 0x0A5A)));
    auto second = bench.wait(bench.queue(true, kMdioCommand, mdio_command(true, kPhyAddress, 5, 0x5A5A)));
    bench.run_for(40);
    printf("    first answered %d, second %d, %zu frames\n", first->status, second->status, phy_frames.size() - frames);
    if (first->status != hil::kOk || second->status != hil::kError || phy_frames.size() != frames + 1 ||
        phy_register(5) != 0x0A5A)
        fail("mdio", "a command during a frame was not refused, or it disturbed the frame");

    printf("  PHY reset through PHY_CONTROL\n");
    svSetScope(svGetScopeFromName("TOP.tb_top.u_board.u_phy"));
    int resets = tb_phy_resets();
    auto hold = bench.wait(bench.queue(true, kPhyControl, 1, "PHY_CONTROL"));
    uint64_t fell = 0;
    bench.run_until([&] {
        if (!top.phy_reset_n && !fell)
            fell = bench.now();
        return fell != 0;
    }, 5, "phy_reset_n low");
    printf("    phy_reset_n low %.1f ns after the bus took the write\n", (fell - hold->accept_ps) / 1000.0);
    status = mdio_frame(bench, false, kPhyAddress, 4, 0);
    if (!(status >> 17 & 1))
        fail("mdio", "the PHY answered while held in reset");
    write_checked(bench, kPhyControl, 0, false);
    bench.run_until([&] { return top.phy_reset_n != 0; }, 5, "phy_reset_n high");
    bench.run_for(12);
    svSetScope(svGetScopeFromName("TOP.tb_top.u_board.u_phy"));
    if (tb_phy_resets() != resets + 1)
        fail("mdio", format("the PHY saw %d resets", tb_phy_resets() - resets));
    back = mdio_frame(bench, false, kPhyAddress, 4, 0) & 0xFFFF;
    if (back != phy_register(4) || back == 0x01E1)
        fail("mdio", format("PHY register 4 reads 0x%04x after the reset", back));

    printf("  eth domain reset\n");
    bool low_seen = false;
    bench.set_pll_hold(2, true);
    bench.run_until([&] { return bench.reset_track("eth").high; }, 10, "the eth reset");
    bench.run_for(1);
    low_seen = !top.phy_reset_n;
    bench.set_pll_hold(2, false);
    bench.run_until([&] { return !bench.reset_track("eth").high; }, 50, "the end of the eth reset");
    bench.run_for(1);
    if (!low_seen || !top.phy_reset_n)
        fail("mdio", "phy_reset_n did not follow the eth reset");
    printf("  %zu management frames\n", phy_frames.size());
    bench.check_no_pending_failures();
}

}  // namespace

extern "C" void tb_phy_fault(const char *check, const char *message) {
    Bench *bench = Bench::active();
    if (bench)
        bench->defer(std::string("mdio-") + check, std::string("PHY ") + check + ": " + message);
}

extern "C" void tb_phy_frame(int write, int phy, int register_number, int data, int answered) {
    Bench *bench = Bench::active();
    phy_frames.push_back(PhyFrame{write != 0, phy, register_number, static_cast<uint32_t>(data) & 0xFFFF,
                                  answered != 0, bench ? bench->now() : 0});
}

Registration event_log_test("event_log", event_log, {"event_argument", "fallback_step", "full_count"});
Registration event_solver_test("event_solver", [](Bench &bench) { event_solver(bench, "dense"); }, {"solver_step"});
Registration event_saturated_test("event_saturated", [](Bench &bench) { event_solver(bench, "saturation"); });
Registration shoot_through_incomplete_test("shoot_through_incomplete", shoot_through_incomplete,
                                           {"complete_window", "incomplete_trip", "incomplete_status"});
Registration event_dac_clamp_test("event_dac_clamp", event_dac_clamp, {"clamp_argument"});
Registration phy_management_test("phy_management", phy_management,
                                  {"mdio_data", "mdio_mdc", "mdio_setup", "mdio_hold", "mdio_frame", "mdio_bus"});

}  // namespace tb

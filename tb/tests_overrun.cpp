// Step overrun test

#include <array>
#include <cinttypes>
#include <cstdio>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <vector>

#include "Vtb_top.h"
#include "bench.h"
#include "event_reader.h"
#include "host.h"
#include "line_checks.h"
#include "tests.h"

namespace tb {

namespace {

constexpr uint32_t kControl = 0x000008;
constexpr uint32_t kOverrunCount = 0x000020;
constexpr uint32_t kMissingFrameCount = 0x000024;
constexpr uint32_t kShootThroughCount = 0x000028;
constexpr int kOverrun = 0x05;

const std::vector<int> kEveryCode = {0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07,
                                     0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D};

// Drives the fault hook of tb_top for exactly one step, from the edge of its
// step_start to the edge of the next, excuses that step from its outputs and
// notes what the scheduler gave it and which steps around it got a DAC frame.
class LateWriteBack : public Agent {
public:
    std::string name() const override { return "late write-back"; }

    void arm(bool hold, bool excuse) {
        armed_ = true;
        hold_ = hold;
        excuse_ = excuse;
    }
    bool over() const { return over_; }

    void observe(Bench &bench, const Edges &edges, const Sample &) override {
        if (!edges.rise[kCore])
            return;
        Vtb_top &top = bench.top();
        auto current = bench.current_step();
        if (!current)
            return;

        // take the step that starts now
        if (armed_ && top.probe_step_start) {
            armed_ = false;
            late = current;
            top.fault_hold_done_a = hold_;
            if (excuse_)
                bench.excuse_outputs(late->index);
            printf("  step %" PRIu64 " started at %.3f us, fault hook %s, %s\n", late->index, late->start_ps / 1e6,
                   hold_ ? "on" : "left off", excuse_ ? "outputs excused" : "outputs expected");
            return;
        }
        if (!late)
            return;

        // note which steps got a DAC frame, three steps on, when it has surely come
        if (top.probe_step_start && current->index >= late->index + 1)
            for (auto &step : bench.steps())
                if (step->index + 3 == current->index)
                    frames[step->index] = step->has_frame;

        if (over_)
            return;
        if (current == late) {
            if (bench.step_cycle() >= 89 && top.probe_outputs_done)
                outputs_done++;
            return;
        }

        // first edge of the next step, which holds the outputs_done of a step of 89 cycles
        if (top.probe_outputs_done)
            outputs_done++;
        top.fault_hold_done_a = 0;
        length = static_cast<int>(current->start_cycle - late->start_cycle);
        over_ = true;
    }

    std::shared_ptr<Step> late;
    int outputs_done = 0;
    int length = 0;
    std::map<uint64_t, bool> frames;

private:
    bool armed_ = false;
    bool hold_ = true;
    bool excuse_ = true;
    bool over_ = false;
};

uint32_t expect_counter(Bench &bench, uint32_t address, uint32_t expected, const char *name) {
    uint32_t value = bench.read_in_step(address)->rdata;
    printf("    %-20s %u\n", name, value);
    if (value != expected)
        fail("counter", format("%s reads %u, expected %u", name, value, expected));
    return value;
}

// Partition A's write-back is hidden from the scheduler for one step of
// boost. The scheduler must count the overrun and log 0x05, and stepping
// and the comparison must go on. The faulted step gets no outputs_done, so
// it sends no DAC frame, and its states, rows and broadcasts are still
// compared, because the partitions ran it as usual. The harness is told to
// expect the missing outputs and the overrun of that step alone.
void event_overrun(Bench &bench) {
    const std::string &bad = bench.options().bad;
    auto hook_agent = std::make_unique<LateWriteBack>();
    LateWriteBack &hook = *hook_agent;
    bench.attach(std::move(hook_agent));
    start_run(bench, "boost", "");

    auto trip_agent = std::make_unique<TripChecker>(8, 1000);
    const TripChecker &trips = *trip_agent;
    bench.attach(std::move(trip_agent));
    write_checked(bench, kTripClear, 1, true);
    write_checked(bench, kTripControl, 0x001, true);
    bench.run_steps(20);

    printf("  before the fault\n");
    bench.check_counters();
    drain_events(bench);
    uint64_t fallback_before = bench.fallback_steps();

    // fault
    bool hold = bad != "hook_off" && bad != "excused_frame";
    if (bad == "hook_off")
        printf("  bad input: the fault hook stays off\n");
    if (bad == "excused_frame")
        printf("  bad input: the fault hook stays off and the step is still excused from its outputs\n");
    hook.arm(hold, bad != "hook_off");
    bench.run_until([&] { return hook.over(); }, 10, "the end of the faulted step");
    const Step &late = *hook.late;
    if (!late.done_a || !late.done_b)
        fail("setup", format("step %" PRIu64 " lacks the step_done of a partition at the probes, so the force "
                             "reached beyond the scheduler",
                             late.index));
    printf("  step %" PRIu64 " lasted %d cycles, outputs_done raised %d times in it\n", late.index, hook.length,
           hook.outputs_done);
    uint64_t first_after = bench.model_steps();
    bench.run_steps(bench.options().steps);
    uint64_t compared_after = bench.model_steps() - first_after;

    printf("  event log\n");
    auto entries = drain_events(bench);
    print_events(entries, "after the fault");
    expect_events(entries, kEveryCode, {{kOverrun, 0}}, late.index, "the late step");
    uint64_t number = late.index + 1 + (bad == "overrun_step" ? 1 : 0);
    if (bad == "overrun_step")
        printf("  bad input: 0x05 expected at step number %" PRIu64 "\n", number);
    for (auto &entry : entries)
        if (entry.code == kOverrun && entry.step != number)
            fail("event", format("0x05 at step number %" PRIu64 ", expected %" PRIu64 " for step %" PRIu64,
                                 entry.step, number, late.index));

    printf("  counters after the fault\n");
    expect_counter(bench, kOverrunCount, 1, "OVERRUN_COUNT");

    printf("  schedule and DAC frames\n");
    if (hook.outputs_done != 0)
        fail("schedule", format("the scheduler raised outputs_done for step %" PRIu64 ", whose write-back was late",
                                late.index));
    if (hook.length < 89 || hook.length > 92)
        fail("schedule", format("step %" PRIu64 " lasted %d cycles", late.index, hook.length));
    if (bench.fallback_steps() != fallback_before)
        fail("schedule", format("%" PRIu64 " steps fell back after the fault", bench.fallback_steps() - fallback_before));
    size_t framed = 0;
    for (auto &[index, framed_step] : hook.frames) {
        bool expected = index != late.index;
        if (framed_step != expected)
            fail("dac", format("step %" PRIu64 " %s a DAC frame", index, framed_step ? "got" : "did not get"));
        framed += framed_step ? 1 : 0;
    }
    if (hook.frames.size() < 10 || !hook.frames.count(late.index))
        fail("setup", format("DAC frames were followed over %zu steps only", hook.frames.size()));
    printf("    %zu of %zu steps from step %" PRIu64 " to %" PRIu64 " got a DAC frame, all but step %" PRIu64 "\n",
           framed, hook.frames.size(), hook.frames.begin()->first, hook.frames.rbegin()->first, late.index);

    printf("  trip lines\n");
    expect_counter(bench, kTripStatus, 0, "TRIP_STATUS");
    if (!trips.trips().empty() || trips.latched())
        fail("trip", format("%zu trips while no pattern shorted a leg", trips.trips().size()));

    // The harness follows the clear on the bus, and the model is not told.
    printf("  counters cleared through CONTROL[1]\n");
    write_checked(bench, kControl, 0x2, false);
    expect_counter(bench, kOverrunCount, 0, "OVERRUN_COUNT");
    expect_counter(bench, kMissingFrameCount, 0, "MISSING_FRAME_COUNT");
    expect_counter(bench, kShootThroughCount, 0, "SHOOT_THROUGH_COUNT");
    expect_counter(bench, kBusyCount, 0, "BUSY_COUNT");
    bench.run_steps(20);
    expect_counter(bench, kOverrunCount, 0, "OVERRUN_COUNT");

    printf("  closing checks\n");
    finish_run(bench);
    printf("  model steps 0 to %" PRId64 " compared before the fault. Step %" PRIu64 " (model step %" PRId64
           ") compared without its DAC frame, which the scheduler does not start. %" PRIu64
           " steps compared word for word after it, DAC codes included.\n",
           late.model_step - 1, late.index, late.model_step, compared_after);
}

// Clears of the counters across the cycles of a step. The saturation
// circuit saturates partition A in many steps and every DAC channel clamps
// high. In the second half a gate reset makes every step a fallback step.
// A clear thus lands among counts of every kind but overruns and
// shoot-through, and the closing comparison of the harness runs after each.
void counter_clear(Bench &bench) {
    bench.power_up();
    bench.load_image(case_path(bench, "saturation.img"), 1);
    printf("  every DAC channel clamped high\n");
    for (uint32_t channel = 0; channel < hil::kChannels; channel++) {
        write_checked(bench, 0x400004 + 16 * channel, 0, true);
        write_checked(bench, 0x400008 + 16 * channel, 70000, true);
    }
    bench.commit(1);
    bench.arm(1);
    bench.load_stimulus(case_path(bench, "saturation.stim"));
    bench.start_stimulus();
    bench.run_until([&] { return bench.armed(); }, 30, "the first step on bank 1");
    bench.run_steps(400);

    // The image zeroes its counters two edges after it takes the write.
    uint64_t clear_edge = 0;
    bench.on_accept = [&](const Transfer &transfer) {
        if (transfer.write && transfer.address == kControl)
            clear_edge = transfer.accept_cycle + 2;
    };

    // The cycles around the step start come first, where the partition
    // counters, the DAC clamps and the fallback steps meet the clear.
    std::vector<int> order;
    for (int cycle = 86; cycle < 90; cycle++)
        order.push_back(cycle);
    for (int cycle = 0; cycle < 86; cycle++)
        order.push_back(cycle);

    // Steps are 90 cycles apart on average in both modes, so the host's delay
    // is learned modulo 90 from the clear before.
    uint64_t rounds = bench.options().steps;
    std::array<std::set<int>, 2> cycles;
    int delay = 0;
    for (uint64_t round = 0; round < rounds; round++) {
        int half = round < rounds / 2 ? 0 : 1;
        if (round == rounds / 2) {
            printf("  gate domain held in reset, every step falls back\n");
            soft_reset(bench, 1);
            bench.run_steps(4);
        }
        int target = order.front();
        for (int cycle : order)
            if (!cycles[half].count(cycle)) {
                target = cycle;
                break;
            }

        // clear
        int pause = ((target - delay) % 90 + 90) % 90;
        bench.run_steps(1);
        bench.run_for(pause / 90.0);
        write_checked(bench, kControl, 0x2, false);

        // find the zeroing edge in its step
        int position = -1;
        for (auto &step : bench.steps())
            if (step->start_cycle <= clear_edge)
                position = static_cast<int>(clear_edge - step->start_cycle);
        delay = ((position - pause) % 90 + 90) % 90;
        cycles[half].insert(position);
        printf("  clear %" PRIu64 " aimed at cycle %d, counters zeroed at cycle %d of a step\n", round, target,
               position);
        bench.check_counters();
    }
    soft_reset(bench, 0);
    bench.on_accept = nullptr;

    // report the cycles reached, as ranges
    for (int half = 0; half < 2; half++) {
        std::string reached;
        for (auto cycle = cycles[half].begin(); cycle != cycles[half].end();) {
            int first = *cycle;
            int last = first;
            while (++cycle != cycles[half].end() && *cycle == last + 1)
                last++;
            reached += first == last ? format(" %d", first) : format(" %d-%d", first, last);
        }
        printf("  %s: clears reached %zu cycles of a step:%s\n", half ? "fallback steps" : "frame-timed steps",
               cycles[half].size(), reached.c_str());
    }
    finish_run(bench);
}

}  // namespace

Registration event_overrun_test("event_overrun", event_overrun,
                                 {"overrun_step", "hook_off", "excused_frame", "counter_clear", "latency_max"});
Registration counter_clear_test("counter_clear", counter_clear, {"counter_clear"});

}  // namespace tb

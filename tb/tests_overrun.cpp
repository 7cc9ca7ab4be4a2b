// Step overrun test

#include <cinttypes>
#include <cstdio>
#include <map>
#include <memory>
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
// step_start to the edge of the next, and notes what the scheduler gave that
// step and which steps around it got a DAC frame.
class LateWriteBack : public Agent {
public:
    std::string name() const override { return "late write-back"; }

    void arm(bool hold) {
        armed_ = true;
        hold_ = hold;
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
            printf("  step %" PRIu64 " started at %.3f us, fault hook %s\n", late->index, late->start_ps / 1e6,
                   hold_ ? "on" : "left off");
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
            int cycle = bench.step_cycle();
            if (cycle >= 89 && top.probe_outputs_done)
                outputs_done++;
            // The harness wants outputs_done and a DAC frame after every step.
            // A late step has neither, so it is let off both at cycle 88, and
            // outputs_done is watched here instead.
            if (cycle == 88 && hold_) {
                late->outputs_done = true;
                late->outputs_done_ps = bench.now();
                late->dac_checked = true;
            }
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
    bool over_ = false;
};

void write_ok(Bench &bench, uint32_t address, uint32_t data, bool model) {
    int status = bench.write(address, data);
    if (status != hil::kOk)
        fail("bus", format("write of 0x%08x to 0x%06x answered %d", data, address, status));
    if (model)
        bench.model_write(address, data);
}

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
// compared, because the partitions ran it as usual.
void event_overrun(Bench &bench) {
    const std::string &bad = bench.options().bad;
    auto hook_agent = std::make_unique<LateWriteBack>();
    LateWriteBack &hook = *hook_agent;
    bench.attach(std::move(hook_agent));
    start_run(bench, "boost", "");

    auto trip_agent = std::make_unique<TripChecker>(8, 1000);
    const TripChecker &trips = *trip_agent;
    bench.attach(std::move(trip_agent));
    write_ok(bench, kTripClear, 1, true);
    write_ok(bench, kTripControl, 0x001, true);
    bench.run_steps(20);

    printf("  before the fault\n");
    bench.check_counters();
    drain_events(bench);
    uint64_t fallback_before = bench.fallback_steps();

    // fault
    if (bad == "hook_off")
        printf("  bad input: the fault hook stays off\n");
    hook.arm(bad != "hook_off");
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

    // The model keeps its counters, because none is compared after the clear.
    printf("  counters cleared through CONTROL[1]\n");
    write_ok(bench, kControl, 0x2, false);
    expect_counter(bench, kOverrunCount, 0, "OVERRUN_COUNT");
    expect_counter(bench, kMissingFrameCount, 0, "MISSING_FRAME_COUNT");
    expect_counter(bench, kShootThroughCount, 0, "SHOOT_THROUGH_COUNT");
    expect_counter(bench, kBusyCount, 0, "BUSY_COUNT");
    bench.run_steps(20);
    expect_counter(bench, kOverrunCount, 0, "OVERRUN_COUNT");

    bench.run_until([&] { return bench.host_idle(); }, 400, "the host's last request");
    bench.check_no_pending_failures();
    bench.report_latency();
    printf("  model steps 0 to %" PRId64 " compared before the fault. Step %" PRIu64 " (model step %" PRId64
           ") compared without its DAC frame, which the scheduler does not start. %" PRIu64
           " steps compared word for word after it, DAC codes included.\n",
           late.model_step - 1, late.index, late.model_step, compared_after);
    printf("  %" PRIu64 " steps, %" PRIu64 " compared, %" PRIu64 " fallback steps\n", bench.steps_seen(),
           bench.model_steps(), bench.fallback_steps());
}

}  // namespace

Registration event_overrun_test("event_overrun", event_overrun, {"overrun_step", "hook_off"});

}  // namespace tb

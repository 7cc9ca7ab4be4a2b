// Encoder, trip and shoot-through tests at the pins

#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>

#include "Vtb_top.h"
#include "bench.h"
#include "event_reader.h"
#include "host.h"
#include "line_checks.h"
#include "tests.h"

namespace tb {

namespace {

// speed_fullscale of the machine section of the compiler's report
double speed_fullscale(Bench &bench, const std::string &circuit) {
    std::ifstream file(case_path(bench, circuit + ".meta.json"));
    std::stringstream text;
    text << file.rdbuf();
    std::string report = text.str();
    size_t key = report.find("\"speed_fullscale\":");
    if (key == std::string::npos)
        fail("setup", circuit + ".meta.json has no speed_fullscale");
    return std::stod(report.substr(key + 18));
}

// ENC_RATE changes at cycle 62 of a step, so a read answered from cycle 64
// on shows the step's own rate and an earlier one the rate of the step before.
void check_rate_reads(Bench &bench, const EncoderChecker &checker, int count) {
    int checked = 0;
    for (int attempt = 0; attempt < 4 * count && checked < count; attempt++) {
        auto op = bench.wait(bench.queue(false, kEncoderRate, 0, "ENC_RATE"));
        if (op->status != hil::kOk)
            fail("bus", format("ENC_RATE read answered %d", op->status));
        if (op->response_step_cycle >= 60 && op->response_step_cycle < 64)
            continue;
        uint64_t step = op->response_step - (op->response_step_cycle < 60 ? 1 : 0);
        bench.run_steps(3);
        int32_t expected = 0;
        if (!checker.rate_of_step(step, expected))
            fail("setup", format("no encoder word was computed for step %" PRIu64, step));
        if (bench.options().bad == "encoder_rate")
            expected += 1;
        printf("    ENC_RATE at cycle %d of step %" PRIu64 ": %d, rule %d\n", op->response_step_cycle,
               op->response_step, static_cast<int32_t>(op->rdata), expected);
        if (static_cast<int32_t>(op->rdata) != expected)
            fail("encoder", format("ENC_RATE read 0x%08x at cycle %d of step %" PRIu64 ", the rule gives 0x%08x",
                                   op->rdata, op->response_step_cycle, op->response_step,
                                   static_cast<uint32_t>(expected)));
        checked++;
    }
    if (checked < count)
        fail("setup", "ENC_RATE reads kept landing in cycles 60 to 63");
}

void expect_lines_low(Bench &bench, double microseconds) {
    uint64_t end = bench.now() + static_cast<uint64_t>(microseconds * 1e6);
    while (bench.now() < end) {
        bench.advance();
        if (bench.top().enc_a || bench.top().enc_b || bench.top().enc_z)
            fail("encoder", format("an encoder line is high at %.3f us with ENC_LINES 0", bench.now() / 1e6));
    }
}

// The drive at its own speed scale with 16384 lines, then the lines off,
// then 64 lines at the largest scale so that the index comes every 128 steps,
// and a gate reset. The trip levels are written in between.
void encoder_trip(Bench &bench) {
    start_run(bench, "drive", "");
    auto encoder = std::make_unique<EncoderChecker>(bench.options().bad == "encoder_lines" ? 1 : 0);
    const EncoderChecker &checker = *encoder;
    bench.attach(std::move(encoder));
    double settle_ns = bench.options().bad == "trip_settle" ? 5 : 1000;
    auto trip = std::make_unique<TripChecker>(8, settle_ns);
    const TripChecker &trips = *trip;
    bench.attach(std::move(trip));
    uint64_t part = bench.options().steps / 3;

    double fullscale = speed_fullscale(bench, "drive");
    uint32_t scale = static_cast<uint32_t>(std::lround(fullscale * 65536));
    printf("  ENC_SPEED_SCALE %u (%.1f rad/s), ENC_LINES 16384\n", scale, fullscale);
    expect_lines_low(bench, 2);
    write_checked(bench, kEncoderScale, scale, false);
    write_checked(bench, kEncoderLines, 16384, false);
    bench.run_steps(part);
    check_rate_reads(bench, checker, 4);
    printf("  %" PRIu64 " quarter-line moves so far, delays left: %s\n", checker.quarter_moves(),
           checker.delay_text().c_str());

    printf("  trip levels\n");
    for (uint32_t control : {0x1E0u, 0x0A0u, 0x150u, 0x011u, 0x001u}) {
        write_checked(bench, kTripControl, control, true);
        bench.run_steps(5);
    }
    write_checked(bench, kTripClear, 1, true);
    bench.run_steps(5);

    printf("  ENC_LINES 0, then 64 lines at ENC_SPEED_SCALE 0xFFFFFFFF\n");
    write_checked(bench, kEncoderLines, 0, false);
    bench.run_steps(3);
    expect_lines_low(bench, 20);
    write_checked(bench, kEncoderScale, 0xFFFFFFFF, false);
    bench.run_steps(3);
    write_checked(bench, kEncoderLines, 64, false);
    bench.run_steps(part);

    printf("  gate domain reset for 10 us\n");
    soft_reset(bench, 1);
    bench.run_for(10);
    soft_reset(bench, 0);
    bench.run_steps(bench.options().steps - 2 * part);
    check_rate_reads(bench, checker, 4);
    write_checked(bench, kTripControl, 0, true);
    finish_run(bench);

    printf("  encoder: %" PRIu64 " quarter-line moves, %" PRIu64 " index pulses, delays left: %s\n",
           checker.quarter_moves(), checker.index_pulses(), checker.delay_text().c_str());
    printf("  trip lines: longest settling %.1f ns\n", trips.longest_settle_ns());
    if (checker.quarter_moves() < 100 || checker.index_pulses() < 2)
        fail("encoder", "too few encoder edges to check the lines");
}

// The stimulus forces patterns 7, 14 and 15 on legs a, b and c in the
// windows of stimulus steps 2100, 2400 and 2700, and a pattern that shorts
// nothing 150 steps after each. A run of fewer than its 3000 steps starts
// the stimulus late, so that it still ends at step 3000.
void shoot_through_npc(Bench &bench) {
    uint64_t steps = bench.options().steps;
    uint64_t first_step = steps < 3000 ? 3000 - steps : 0;
    bench.set_stimulus_start(first_step * hil::kTicksPerStep);
    size_t shorts = 0;
    for (uint64_t short_step : {2100, 2400, 2700})
        shorts += short_step >= first_step + 10 && short_step + 10 < first_step + steps;
    printf("  stimulus from step %" PRIu64 ", %zu forced shorts\n", first_step, shorts);
    start_run(bench, "pv_npc", tb_case_path(bench, "shoot_through_npc.stim"));
    auto trip = std::make_unique<TripChecker>(bench.options().bad == "trip_delay" ? 9 : 8, 1000);
    const TripChecker &trips = *trip;
    bench.attach(std::move(trip));
    write_checked(bench, kTripClear, 1, true);
    write_checked(bench, kTripControl, 0x001, true);
    drain_events(bench);
    std::vector<EventEntry> shoot_events;

    // steps whose frame the model counted as a shoot-through, with the gate
    // ticks of their windows
    struct Counted {
        uint64_t step;
        uint64_t model_step;
        uint64_t first_tick;
        uint32_t groups;
    };
    std::vector<Counted> counted;
    bench.on_compared = [&](const Step &step) {
        const ModelCounters *now = bench.model_counters(static_cast<uint64_t>(step.model_step));
        const ModelCounters *before =
            step.model_step > 0 ? bench.model_counters(static_cast<uint64_t>(step.model_step - 1)) : nullptr;
        if (!now || !before || now->shoot_through == before->shoot_through)
            return;
        uint32_t status = 0;
        bench.model().read(kTripStatus, status);
        counted.push_back({step.index, static_cast<uint64_t>(step.model_step),
                           step.window->first_tick - static_cast<uint64_t>(bench.alignment()), status >> 16});
    };

    size_t handled = 0;
    while (bench.model_steps() < steps) {
        bench.run_steps(std::min<uint64_t>(100, steps - bench.model_steps()));
        if (trips.trips().size() == handled)
            continue;

        // one short: the counter, TRIP_STATUS against the model, then a clear
        const TripChecker::Trip &latest = trips.trips()[handled++];
        printf("  shoot-through of groups 0x%04x sampled at %.3f us, trip_out[0] rose %" PRIu64 " gate cycles later\n",
               latest.groups, latest.sample_ps / 1e6, latest.rise_cycle - latest.sample_cycle);
        auto read = bench.read_in_step(0x000028);
        bench.run_steps(2);
        const ModelCounters *model = bench.model_counters(read->model_steps);
        if (!model)
            fail("setup", "the model did not run the step of the SHOOT_THROUGH_COUNT read");
        uint32_t expected = model->shoot_through + (bench.options().bad == "shoot_count" ? 1 : 0);
        printf("    SHOOT_THROUGH_COUNT %u in step %" PRIu64 ", model %u\n", read->rdata, read->response_step,
               expected);
        if (read->rdata != expected)
            fail("counter", format("SHOOT_THROUGH_COUNT is %u in step %" PRIu64 ", the model counted %u",
                                   read->rdata, read->response_step, expected));
        uint32_t model_status = 0;
        bench.model().read(kTripStatus, model_status);
        uint32_t status = bench.read(kTripStatus);
        printf("    TRIP_STATUS 0x%08x, model 0x%08x, pins 0x%04x\n", status, model_status, trips.first_groups());
        if (status != model_status || status != (1u | trips.first_groups() << 16))
            fail("trip", format("TRIP_STATUS is 0x%08x, the model reads 0x%08x and the pins latched groups 0x%04x",
                                status, model_status, trips.first_groups()));
        write_checked(bench, kTripClear, 1, true);
        bench.run_steps(2);
        expect_read(bench, kTripStatus, 0, "TRIP_STATUS after TRIP_CLEAR");

        // one 0x0A when trip_out[0] rises inside the window, then one 0x02
        // when the frame arrives
        auto entries = drain_events(bench);
        expect_events(entries, {0x02, 0x0A}, {{0x0A, 0x01}, {0x02, static_cast<int>(latest.groups)}}, 0,
                      "events of the shoot-through");
        for (auto &entry : entries)
            if (entry.code == 0x02)
                shoot_events.push_back(entry);
    }
    bench.on_compared = nullptr;
    finish_run(bench);

    // Every model step that counted a shoot-through must hold the first
    // shorting sample of one trip in its window, and the reverse.
    printf("  %zu steps counted a shoot-through, %zu trips at the pins\n", counted.size(), trips.trips().size());
    for (auto &step : counted)
        printf("    step %" PRIu64 " (model step %" PRIu64 "), window from gate tick %" PRIu64 ", groups 0x%04x\n",
               step.step, step.model_step, step.first_tick, step.groups);
    if (counted.size() != trips.trips().size())
        fail("counter", format("the model counted %zu shoot-through steps, the pins show %zu trips", counted.size(),
                               trips.trips().size()));
    for (size_t index = 0; index < counted.size(); index++) {
        const TripChecker::Trip &trip_seen = trips.trips()[index];
        const Counted &step = counted[index];
        if (shoot_events[index].step != step.step)
            fail("event", format("0x02 of groups 0x%04x logged at step number %" PRIu64 ", the frame was used by step "
                                 "%" PRIu64,
                                 shoot_events[index].argument, shoot_events[index].step, step.step));
        if (trip_seen.sample_cycle < step.first_tick || trip_seen.sample_cycle >= step.first_tick + 150 ||
            trip_seen.groups != step.groups)
            fail("trip", format("the trip of groups 0x%04x sampled at gate tick %" PRIu64 " is not in the window of "
                                "step %" PRIu64 " (ticks %" PRIu64 " to %" PRIu64 ", groups 0x%04x)",
                                trip_seen.groups, trip_seen.sample_cycle, step.step, step.first_tick,
                                step.first_tick + 149, step.groups));
    }
    if (counted.size() != shorts)
        fail("counter", format("%zu shoot-through steps for %zu forced shorts", counted.size(), shorts));
}

}  // namespace

Registration encoder_trip_test("encoder_trip", encoder_trip,
                               {"encoder_lines", "encoder_rate", "trip_settle"});
Registration shoot_through_npc_test("shoot_through_npc", shoot_through_npc,
                                    {"shoot_mask", "shoot_count", "trip_delay"});

}  // namespace tb

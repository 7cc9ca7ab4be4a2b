// Reset tests of every domain

#include <cinttypes>
#include <cstdio>
#include <memory>

#include "Vtb_top.h"
#include "bench.h"
#include "host.h"
#include "tests.h"

namespace tb {

namespace {

// After the rx reset that follows falls_before ends, an OPEN of a new session
// with epoch 0 goes out in a frame that starts in the first RXC cycle after
// the release. The automatic client pauses meanwhile and resumes after it.
Response open_after_rx_release(Bench &bench, int falls_before, const std::string &what) {
    Host &host = bench.host();
    host.set_client(false);
    bench.run_until([&] { return bench.reset_track("rx").own_falls > falls_before && !bench.reset_track("rx").own_high; },
                    50, "the end of the rx reset of " + what);
    uint64_t released = bench.reset_track("rx").own_fall_cycle;
    uint64_t started = 0;
    host.on_frame_start = [&](uint64_t) {
        if (!started)
            started = host.rx_cycle() + 1;
    };
    Request probe;
    probe.op = kOpen;
    probe.session = host.session + 100;
    Response answer = host.exchange(probe, 100, what);
    host.on_frame_start = nullptr;
    printf("    frame started in rx cycle %" PRId64 " after the release, answered %s\n",
           static_cast<int64_t>(started - released), status_name(answer.status));
    if (started != released + 1)
        fail("reset", format("the frame after %s started %" PRId64 " rx cycles after the release, not 1",
                             what.c_str(), static_cast<int64_t>(started - released)));
    if (answer.status != kStatusEpoch && answer.status != kNoAnswer)
        fail("protocol", format("OPEN with epoch 0 after %s answered %s", what.c_str(), status_name(answer.status)));
    if (answer.answered())
        host.epoch = answer.epoch;
    host.set_client(true);
    host.reopen(probe.session);
    return answer;
}

void reset_each_domain(Bench &bench) {
    if (bench.options().bad == "step_limit")
        bench.set_step_length_limit(91);
    start_run(bench, "boost", "");
    bench.host().allow_retries = true;
    bench.run_steps(100);
    bench.set_background(true);
    bench.run_steps(5);

    // gate alone, through SOFT_RESET
    printf("  gate domain reset through SOFT_RESET[0]\n");
    jitter(bench);
    soft_reset(bench, 1);
    bench.run_for(5);
    uint32_t level = 0x60;
    bench.queue(true, kSoftReset, 0, "release of the gate reset");
    auto trip = bench.queue(true, kTripControl, level, "first transfer after the gate reset");
    bench.wait(trip);
    bench.model_write(kSoftReset, 0);
    bench.model_write(kTripControl, level);
    printf("    write after the reset: accepted at core cycle %" PRIu64 ", reset ended at %" PRIu64 ", status %d\n",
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
    bench.queue(true, kSoftReset, 0, "release of the dac reset");
    auto gain = bench.queue(false, kDacGain, 0, "first transfer after the dac reset");
    gain->check_model = true;
    bench.wait(gain);
    bench.model_write(kSoftReset, 0);
    bench.run_steps(30);

    // SDRAM alone
    printf("  sdram domain reset through SOFT_RESET[2]\n");
    jitter(bench);
    soft_reset(bench, 4);
    bench.run_for(5);
    bench.queue(true, kSoftReset, 0, "release of the sdram reset");
    auto capture = bench.queue(false, 0x600000, 0, "first transfer after the sdram reset");
    capture->check_model = true;
    bench.wait(capture);
    bench.model_write(kSoftReset, 0);
    bench.run_steps(30);

    // Ethernet and receive, PLL C unlocked
    printf("  PLL C loses lock for 2 us, eth and rx in reset\n");
    uint32_t epoch = bench.read(kEpoch);
    jitter(bench);
    int falls = bench.reset_track("rx").own_falls;
    bench.set_pll_hold(2, true);
    bench.run_for(2);
    bench.set_pll_hold(2, false);
    Response learned = open_after_rx_release(bench, falls, "the PLL C reset");
    expect_read(bench, kEpoch, epoch + 1, "EPOCH after one eth reset");
    if (learned.answered() && learned.epoch != epoch + 1)
        fail("protocol", format("the first answer after the eth reset carries epoch %u, not %u", learned.epoch,
                                epoch + 1));
    bench.run_steps(30);

    // receive alone, RXC stopped
    printf("  rx domain reset by stopping RXC for 3 us\n");
    epoch = bench.read(kEpoch);
    jitter(bench);
    falls = bench.reset_track("rx").own_falls;
    bench.stop_clock(kRx);
    bench.host().abort_frame();
    bench.run_for(3);
    bench.start_clock(kRx, 1700);
    Response rx_answer = open_after_rx_release(bench, falls, "the rx reset");
    if (rx_answer.answered() && rx_answer.epoch != epoch)
        fail("protocol", format("the epoch changed to %u with a reset of rx alone", rx_answer.epoch));
    expect_read(bench, kEpoch, epoch, "EPOCH after an rx reset alone");
    bench.run_steps(30);

    // PLL B: gate, dac and sdram, clocks stopped while unlocked
    printf("  PLL B loses lock for 2 us\n");
    jitter(bench);
    bench.set_pll_hold(1, true);
    level = 0x1A0;
    auto during = bench.queue(true, kTripControl, level, "TRIP_CONTROL during the PLL B reset");
    bench.run_for(2);
    bench.set_pll_hold(1, false);
    bench.wait(during, 50);
    if (during->status != hil::kOk)
        fail("bus", "TRIP_CONTROL write during the PLL B reset answered " + std::to_string(during->status));
    bench.model_write(kTripControl, level);
    bench.run_until([&] { return !bench.reset_track("gate").high; }, 50, "the end of the gate reset");
    expect_trip_level(bench, level, "after the PLL B reset");
    bench.run_steps(30);
    bench.set_background(false);
    finish_run(bench);

    // PLL A: the core and with it every domain
    printf("  PLL A loses lock for 2 us\n");
    bench.disarm("the core reset clears the states");
    bench.set_pll_hold(0, true);
    bench.run_for(2);
    bench.set_pll_hold(0, false);
    bench.run_until([&] { return !bench.reset_track("core").high; }, 50, "the end of the core reset");
    int status = -1;
    uint32_t identity = bench.read(0x000000, &status);
    if (status != hil::kOk || identity != 0x41564849)
        fail("bus", format("ID read after the core reset returned 0x%08x status %d", identity, status));
    expect_read(bench, kEpoch, 1, "EPOCH after the core reset");
    bench.run_until([&] { return bench.steps_seen() >= 5; }, 20, "steps after the core reset");
    bench.run_for(5);
    bench.check_no_pending_failures();
}

// SOFT_RESET[3] holds the eth domain, and with it the bridge, while it is
// set. Written over the link, it cannot be cleared over the link: the device
// keeps stepping and only a core reset gives the host its device back.
void eth_soft_reset_lockout(Bench &bench) {
    start_run(bench, "boost", "");
    bench.run_steps(20);
    Host &host = bench.host();
    bench.run_until([&] { return bench.host_idle(); }, 400, "an idle host");
    host.set_client(false);
    Request write = Request::writes({{kSoftReset, 8}});
    write.session = host.session;
    write.sequence = ++host.sequence;
    write.epoch = host.epoch;
    Response answer = host.exchange(write, 20);
    printf("  WRITE of SOFT_RESET[3] answered %s\n", status_name(answer.status));
    bench.model_write(kSoftReset, 8);
    uint64_t steps = bench.steps_seen();
    uint64_t frames = bench.dac_frames();
    Request open;
    open.op = kOpen;
    open.session = host.session + 1;
    Response retry = host.exchange(open, 100);
    printf("  OPEN 100 us later answered %s, eth domain in reset: %d\n", status_name(retry.status),
           bench.reset_track("eth").high);
    if (!bench.reset_track("eth").high || retry.answered())
        fail("reset", "the eth domain left the reset that SOFT_RESET[3] holds");
    if (bench.steps_seen() - steps < 90 || bench.dac_frames() - frames < 90)
        fail("schedule", "stepping or the DAC frames stopped while the eth domain was held");
    printf("  %" PRIu64 " steps and %" PRIu64 " DAC frames went on meanwhile, the host cannot clear the bit\n",
           bench.steps_seen() - steps, bench.dac_frames() - frames);
    bench.check_no_pending_failures();
}

}  // namespace

Registration eth_soft_reset_lockout_test("eth_soft_reset_lockout", eth_soft_reset_lockout);
Registration reset_each_domain_test("reset_each_domain", reset_each_domain, {"step_limit"});

}  // namespace tb

// Reset sweeps over every cycle of a transfer

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <memory>
#include <map>
#include <set>

#include "Vtb_top.h"
#include "bench.h"
#include "host.h"
#include "tests.h"

namespace tb {

namespace {

constexpr double kGatePs = 1e6 / 150.0;
constexpr double kDacPs = 1e6 / 50.0;
constexpr double kStepPs = 1e6;

// Runs attempts until every offset in [0, length) has been reached once. An
// attempt aims at a target and returns the offset it reached, or -1.
void sweep(Bench &bench, const std::string &name, int length, int period, const std::function<int(int)> &attempt) {
    std::set<int> covered;
    std::map<int, int> aimed;
    int tries = 0;
    int limit = 4 * length + 20;
    double bias = 0;
    if (bench.options().offset >= 0)
        length = std::min(length, bench.options().offset + 1);
    printf("  sweep of %s over %d offsets\n", name.c_str(), length);
    while (static_cast<int>(covered.size()) < length && tries < limit) {
        // the uncovered offset with the fewest attempts so far
        int target = -1;
        for (int offset = 0; offset < length; offset++)
            if (!covered.count(offset) && (target < 0 || aimed[offset] < aimed[target]))
                target = offset;

        // Aim below the target by the delay seen so far, and a cycle either
        // side when an aim misses twice.
        static const int kDither[8] = {0, 0, 1, -1, 2, -2, 1, -1};
        int tried = aimed[target]++;
        int aim = target - static_cast<int>(std::lround(bias)) + kDither[tried % 8];
        int reached = attempt(aim);
        tries++;
        printf("    attempt %d for offset %d aimed at %d reached %d\n", tries, target, aim, reached);
        fflush(stdout);
        if (reached >= 0) {
            int miss = reached - aim;
            if (period > 0)
                miss = ((miss % period) + period + period / 2) % period - period / 2;
            bias = tries == 1 ? miss : 0.7 * bias + 0.3 * miss;
            if (reached < length)
                covered.insert(reached);
        }
    }
    if (static_cast<int>(covered.size()) < length) {
        std::string missing;
        for (int offset = 0; offset < length; offset++)
            if (!covered.count(offset))
                missing += " " + std::to_string(offset);
        fail("sweep", format("%s: offsets%s were not reached in %d attempts", name.c_str(), missing.c_str(), tries));
    }
    printf("  sweep of %s: all %d offsets reached in %d attempts\n", name.c_str(), length, tries);
}

// The SOFT_RESET write is queued so that it reaches the bus at the wanted
// time. The delay from queueing to the bus is learned from every attempt.
struct Steer {
    double delay_ps = 2.6e6;

    std::shared_ptr<BusOp> write_at(Bench &bench, double when_ps, uint32_t address, uint32_t data) {
        double start = when_ps - delay_ps;
        bench.run_until([&] { return static_cast<double>(bench.now()) >= start; }, 20, "the planned send time");
        double queued = static_cast<double>(bench.now());
        auto op = bench.wait(bench.queue(true, address, data, "sweep"));
        delay_ps = static_cast<double>(op->accept_ps) - queued;
        printf("      aimed at %.3f us, queued at %.3f us, accepted at %.3f us in step cycle %d\n", when_ps / 1e6,
               queued / 1e6, op->accept_ps / 1e6, op->response_step_cycle);
        return op;
    }
};

// next time at least lead_ps ahead that is offset cycles after a marker
// that repeats every period_ps
double next_time(Bench &bench, const std::string &domain, double period_ps, double cycle_ps, int offset,
                 double lead_ps) {
    double time = static_cast<double>(bench.marker_ps(domain)) + offset * cycle_ps;
    while (time < static_cast<double>(bench.now()) + lead_ps)
        time += period_ps;
    return time;
}

void wait_idle(Bench &bench) {
    bench.run_until([&] { return bench.host_idle(); }, 400, "an idle host");
}

// gate alone, across the frame crossing to the core: from the window's last
// tick through the frame copy and the toggle to the core
void reset_sweep_gate(Bench &bench) {
    start_run(bench, "boost", "");
    bench.host().allow_retries = false;
    bench.run_steps(20);
    int length = static_cast<int>(std::ceil(static_cast<double>(bench.frame_delay_ps()) / kGatePs)) + 2;
    printf("  a frame takes up to %.1f ns from the window's last tick to the core\n",
           bench.frame_delay_ps() / 1000.0);
    Steer steer;
    uint32_t level = 0x20;
    sweep(bench, "the gate reset against the frame crossing", length, 150, [&](int target) {
        wait_idle(bench);
        double when = next_time(bench, "gate", kStepPs, kGatePs, target, steer.delay_ps + 0.5e6);
        steer.write_at(bench, when, kSoftReset, 1);
        bench.model_write(kSoftReset, 1);
        const auto &track = bench.reset_track("gate");
        // A reset at the cycle of a last tick stops that tick, so the marker
        // before it is a whole window older.
        int reached = static_cast<int>((track.own_rise_cycle - track.marker_at_rise) % 150);
        bench.run_for(3);

        // release, and the next transfer of the bridge right behind it
        level ^= 0x1E0;
        bench.queue(true, kSoftReset, 0, "release");
        auto access = bench.wait(bench.queue(true, kTripControl, level, "first transfer after the release"));
        bench.model_write(kSoftReset, 0);
        bench.model_write(kTripControl, level);
        printf("      released at core cycle %" PRIu64 ", next transfer accepted at %" PRIu64 "\n",
               bench.reset_track("gate").fall_cycle, access->accept_cycle);
        if (access->status != hil::kOk)
            fail("bus", "TRIP_CONTROL write after the gate reset answered " + std::to_string(access->status));
        expect_trip_level(bench, level, "after the gate reset");
        bench.run_steps(3);
        return reached;
    });
    finish_run(bench);
}

// dac alone, across the code crossing and the frame it starts, counted from
// four DAC cycles before nSYNC falls at the pins
void reset_sweep_dac(Bench &bench) {
    start_run(bench, "boost", "");
    bench.run_steps(20);
    constexpr int kBefore = 4;
    Steer steer;
    sweep(bench, "the dac reset against the code crossing", kBefore + 18, 50, [&](int target) {
        wait_idle(bench);
        double when = next_time(bench, "dac", kStepPs, kDacPs, target - kBefore, steer.delay_ps + 0.5e6);
        steer.write_at(bench, when, kSoftReset, 2);
        bench.model_write(kSoftReset, 2);
        const auto &track = bench.reset_track("dac");
        int64_t since = static_cast<int64_t>(track.own_rise_cycle - track.marker_at_rise);
        int reached = static_cast<int>((since + kBefore) % 50);
        bench.run_for(3);
        bench.queue(true, kSoftReset, 0, "release");
        auto access = bench.queue(false, kDacGain, 0, "first transfer after the release");
        access->check_model = true;
        bench.wait(access);
        bench.model_write(kSoftReset, 0);
        bench.run_steps(3);
        return reached;
    });
    finish_run(bench);
}

// rx alone, RXC stopped at each cycle of a READ request's frame and of its
// publication to the eth side, then a frame in the first cycle after
void reset_sweep_rx(Bench &bench) {
    start_run(bench, "boost", "");
    bench.host().allow_retries = true;
    bench.run_steps(20);
    Host &host = bench.host();
    wait_idle(bench);
    int frame_cycles = static_cast<int>(host.request_frame(Request::reads({0}), host.device_port).bytes.size()) + 8;
    host.set_client(false);
    uint32_t sequence = host.sequence;
    sweep(bench, "the rx reset against the receive FIFO", 2 * frame_cycles + 4, 0, [&](int target) {
        Request read = Request::reads({kEpoch});
        read.session = host.session;
        read.sequence = ++sequence;
        read.epoch = host.epoch;
        uint64_t transfers = bench.transfer_count();
        size_t responses = host.responses().size();
        uint64_t mark = bench.marker("rx");
        host.send_request(read, "swept");
        bench.run_until([&] { return bench.marker("rx") != mark; }, 20, "the start of the swept frame");
        uint64_t start = bench.marker("rx");
        bench.run_until([&] { return host.rx_cycle() + 1 >= start + static_cast<uint64_t>(target); }, 20,
                        "the stop position");
        int falls = bench.reset_track("rx").own_falls;
        int reached = static_cast<int>(host.rx_cycle() + 1 - start);
        bench.stop_clock(kRx);
        host.abort_frame();
        bench.run_for(1);
        bench.start_clock(kRx, 3100);
        bench.run_until([&] { return bench.reset_track("rx").own_falls > falls && !bench.reset_track("rx").own_high; }, 20,
                        "the end of the rx reset");

        // the same request again in the first cycle after the release
        uint64_t released = bench.reset_track("rx").own_fall_cycle;
        host.send_request(read, "again");
        bench.run_until([&] { return bench.marker("rx") > start; }, 5, "the frame after the release");
        if (bench.marker("rx") != released + 1)
            fail("reset", format("the frame after the rx reset started %" PRId64 " cycles after the release",
                                 static_cast<int64_t>(bench.marker("rx") - released)));
        Response answer = host.await(read.session, read.sequence, responses, 60);
        if (answer.status != kStatusOk || answer.words() != 1 || answer.word(0) != bench.top().probe_epoch)
            fail("protocol", format("READ after the rx reset answered %s", status_name(answer.status)));
        bench.run_for(5);
        if (bench.transfer_count() - transfers != 1)
            fail("bus", format("the READ cut by the rx reset made %" PRIu64 " transfers, expected 1",
                               bench.transfer_count() - transfers));
        return reached;
    });
    host.sequence = sequence;
    host.set_client(true);
    finish_run(bench);
}

// eth and rx, PLL C unlocked at each eth cycle of a four-write request's pass
// through the bridge (proto_eth_reset_sweep)
void reset_sweep_eth(Bench &bench) {
    start_run(bench, "boost", "");
    bench.host().allow_retries = true;
    bench.run_steps(20);
    Host &host = bench.host();
    wait_idle(bench);
    host.set_client(false);

    // one pass without a reset gives its length
    auto request = [&](uint32_t value) {
        Request writes = Request::writes({{kTripControl, value}, {kTripControl, value + 0x20},
                                          {kTripControl, value + 0x40}, {kTripControl, value + 0x60}});
        writes.session = host.session;
        writes.sequence = ++host.sequence;
        writes.epoch = host.epoch;
        return writes;
    };
    uint64_t begin = bench.cycles(kEth);
    Response first = host.exchange(request(0x000), 100);
    if (first.status != kStatusOk)
        fail("protocol", "the calibration WRITE answered " + std::string(status_name(first.status)));
    int length = static_cast<int>(bench.cycles(kEth) - std::max(begin, bench.marker("eth")));
    bench.run_for(2);
    int pass = 0;
    printf("  a four-write request takes about %d eth cycles from its check to its answer\n", length);

    sweep(bench, "the eth reset against a WRITE's pass", length, 0, [&](int target) {
        Request writes = request(0x100 + 0x10 * static_cast<uint32_t>(++pass % 8));
        uint32_t epoch = bench.top().probe_epoch;
        uint64_t transfers = bench.transfer_count();
        uint64_t mark = bench.marker("eth");
        host.send_request(writes, "swept");
        bench.run_until([&] { return bench.marker("eth") != mark; }, 40, "the start of the pass");
        uint64_t start = bench.marker("eth");
        bench.run_until([&] { return bench.cycles(kEth) >= start + static_cast<uint64_t>(target); }, 20,
                        "the reset position");
        int reached = static_cast<int>(bench.cycles(kEth) - start);
        int falls = bench.reset_track("rx").own_falls;
        uint64_t reset_ps = bench.now();
        bench.set_pll_hold(2, true);
        bench.run_for(1);
        bench.set_pll_hold(2, false);

        // Writes of the request are done before the epoch changes, and never after.
        bench.run_until([&] { return bench.reset_track("rx").own_falls > falls && !bench.reset_track("rx").own_high; }, 50,
                        "the end of the rx reset");
        uint64_t released = bench.reset_track("rx").own_fall_cycle;
        size_t responses = host.responses().size();
        host.send_request(writes, "first after the reset");
        bench.run_until([&] { return bench.marker("rx") > released; }, 5, "the frame after the release");
        if (bench.marker("rx") != released + 1)
            fail("reset", "the frame after the eth reset did not start in the first rx cycle");
        Response answer = host.await(writes.session, writes.sequence, responses, 60);
        if (answer.status != kStatusEpoch || answer.epoch != epoch + 1)
            fail("protocol", format("the first request after the eth reset answered %s with epoch %u, expected "
                                    "EPOCH %u", status_name(answer.status), answer.epoch, epoch + 1));
        uint64_t made = bench.transfer_count() - transfers;
        if (made > 4)
            fail("bus", format("the request cut by the eth reset made %" PRIu64 " transfers, more than its 4", made));
        for (size_t index = 0; index < made && index < bench.transfers().size(); index++) {
            const Transfer &transfer = bench.transfers()[bench.transfers().size() - 1 - index];
            if (transfer.accept_ps > bench.epoch_change_ps())
                fail("bus", format("a write of the cut request was accepted at %.3f us, after the epoch changed at "
                                   "%.3f us", transfer.accept_ps / 1e6, bench.epoch_change_ps() / 1e6));
        }
        for (auto &response : host.responses())
            if (response.arrival_ps > reset_ps && response.epoch == epoch)
                fail("protocol", "a response with the old epoch was sent after the eth reset");
        printf("      %" PRIu64 " of the 4 writes done before the reset\n", made);

        // a new session in the new epoch
        host.epoch = answer.epoch;
        Request open;
        open.op = kOpen;
        open.session = host.session + 1;
        open.epoch = host.epoch;
        Response opened = host.exchange(open, 60);
        if (opened.status != kStatusOk)
            fail("protocol", "OPEN after the eth reset answered " + std::string(status_name(opened.status)));
        host.session = opened.session;
        host.sequence = 0;
        bench.run_steps(2);
        return reached;
    });
    host.set_client(true);
    host.reopen(host.session);
    finish_run(bench);
}

}  // namespace

Registration reset_sweep_gate_test("reset_sweep_gate", reset_sweep_gate);
Registration reset_sweep_dac_test("reset_sweep_dac", reset_sweep_dac);
Registration reset_sweep_rx_test("reset_sweep_rx", reset_sweep_rx);
Registration reset_sweep_eth_test("reset_sweep_eth", reset_sweep_eth);

}  // namespace tb

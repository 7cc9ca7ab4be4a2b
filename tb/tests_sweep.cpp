// Reset sweeps over every cycle of a transfer

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <memory>
#include <map>
#include <set>

#include "Vtb_top.h"
#include "bench.h"
#include "ethernet.h"
#include "event_reader.h"
#include "host.h"
#include "line_checks.h"
#include "tests.h"

namespace tb {

namespace {

constexpr double kGatePs = 1e6 / 150.0;
constexpr double kDacPs = 1e6 / 50.0;
constexpr double kStepPs = 1e6;
constexpr double kSdramPs = 1e4;

// Runs attempts until every offset in [0, length) has been reached once. An
// attempt aims at a target and returns the offset it reached, or -1. Where
// the clocks of two PLLs keep a fixed phase some offsets cannot be reached at
// all, so a target missed twice calls rephase, which relocks a PLL.
void sweep(Bench &bench, const std::string &name, int length, int period, const std::function<int(int)> &attempt,
           const std::function<void()> &rephase = nullptr) {
    std::set<int> covered;
    std::map<int, int> aimed;
    int tries = 0;
    double bias = 0;
    if (bench.options().offset >= 0)
        length = std::min(length, bench.options().offset + 1);
    int limit = 4 * length + 20;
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
        if (rephase && tried > 0 && tried % 2 == 0)
            rephase();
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
            // The bad input loses offset 1 from the record, as a sweep that never reaches it would.
            if (reached < length && !(bench.options().bad == "sweep_offset" && reached == 1))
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

// DAC_SELECT, DAC_GAIN and DAC_OFFSET of every channel must read as the
// model holds them.
void expect_dac_settings(Bench &bench, const std::string &when) {
    std::vector<std::shared_ptr<BusOp>> reads;
    for (uint32_t channel = 0; channel < hil::kChannels; channel++)
        for (uint32_t field = 0; field < 3; field++)
            reads.push_back(bench.queue(false, 0x400000 + channel * 16 + field * 4, 0, "DAC setting"));
    bench.wait(reads.back());
    for (auto &read : reads) {
        uint32_t expected = 0;
        bench.model().read(read->address, expected);
        if (bench.options().bad == "dac_settings" && read->address == 0x400054)
            expected++;
        if (read->status != hil::kOk || read->rdata != expected)
            fail("settings", format("%s: DAC setting 0x%06x reads 0x%x status %d, expected 0x%x", when.c_str(),
                                    read->address, read->rdata, read->status, expected));
    }
}

// dac alone, across the code crossing and the frame it starts: from ten DAC
// cycles before nSYNC falls at the pins, which is before the first code of
// the step is written into the buffer half, to the end of the frame
void reset_sweep_dac(Bench &bench) {
    start_run(bench, "boost", "");
    bench.run_steps(20);
    constexpr int kBefore = 10;
    Steer steer;
    uint64_t longest = 0;
    sweep(bench, "the dac reset against the code crossing", kBefore + 18, 50, [&](int target) {
        wait_idle(bench);
        uint64_t dropped = bench.dac_frames_dropped();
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

        // The settings stay with the core, and only the steps whose codes
        // met the reset lose their frames.
        expect_dac_settings(bench, "after the dac reset");
        uint64_t lost = bench.dac_frames_dropped() - dropped;
        double held_us = (bench.reset_track("dac").fall_ps - track.rise_ps) / 1e6;
        longest = std::max(longest, lost);
        if (lost > static_cast<uint64_t>(held_us) + 2)
            fail("dac", format("%" PRIu64 " DAC frames were lost to a dac reset of %.2f us", lost, held_us));
        return reached;
    });
    printf("  at most %" PRIu64 " DAC frames lost to one reset\n", longest);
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

// capture readback

constexpr uint32_t kCaptureSelect = 0x680000;
constexpr uint32_t kCaptureControl = 0x680040;
constexpr uint32_t kWriteHead = 0x680058;
constexpr uint16_t kOverwritten = 1;
constexpr uint16_t kNotWritten = 2;
constexpr uint32_t kPacketRecords = 32;

using Record = std::array<uint16_t, hil::kChannels>;

// output rows and states of both partitions, and one select that reads zero
const std::array<int, hil::kChannels> kSelect = {32, 33, 0, 1, 2, 3, 48, 49, 16, 17, 34, 35, 4, 12, 50, 18};

struct Packet {
    uint64_t first = 0;
    uint32_t records = 0;
    uint16_t flags = 0;
    uint64_t head = 0;
    std::vector<Record> data;
};

std::string record_text(const Record &record) {
    std::string text;
    for (uint16_t word : record)
        text += format("%s%04x", text.empty() ? "" : " ", word);
    return text;
}

// One CAPTURE_READ outside the automatic client. The records come first and
// the 20-byte trailer follows them.
Packet capture_read(Bench &bench, uint64_t first, uint32_t count) {
    Host &host = bench.host();
    wait_idle(bench);
    Request request;
    request.op = kCaptureRead;
    put32(request.body, static_cast<uint32_t>(first >> 32));
    put32(request.body, static_cast<uint32_t>(first));
    put32(request.body, count);
    request.session = host.session;
    request.sequence = ++host.sequence;
    request.epoch = host.epoch;
    Response response = host.exchange(request, 100, "capture read");
    if (response.status != kStatusOk)
        fail("protocol", format("CAPTURE_READ of %u records from %" PRIu64 " answered %s", count, first,
                               status_name(response.status)));
    const Bytes &payload = response.payload;
    if (payload.size() < 20)
        fail("readback", format("CAPTURE_READ answer of %zu bytes has no trailer", payload.size()));
    size_t trailer = payload.size() - 20;
    Packet packet;
    packet.first = static_cast<uint64_t>(get32(payload, trailer)) << 32 | get32(payload, trailer + 4);
    packet.records = get16(payload, trailer + 8);
    packet.flags = static_cast<uint16_t>(get16(payload, trailer + 10));
    packet.head = static_cast<uint64_t>(get32(payload, trailer + 12)) << 32 | get32(payload, trailer + 16);
    if (trailer != 32 * static_cast<size_t>(packet.records))
        fail("readback", format("CAPTURE_READ answer of %zu bytes for %u records", payload.size(), packet.records));
    for (uint32_t index = 0; index < packet.records; index++) {
        Record record;
        for (int channel = 0; channel < hil::kChannels; channel++) {
            size_t at = 32 * index + 2 * channel;
            record[channel] = static_cast<uint16_t>(payload[at] | payload[at + 1] << 8);
        }
        packet.data.push_back(record);
    }
    return packet;
}

// Keeps the record that every compared step should produce, places record 0
// against the steps by its contents, and checks what the host reads back.
class RecordReader {
public:
    explicit RecordReader(Bench &bench) : bench_(bench) {
        bench_.on_compared = [this](const Step &step) {
            Record record{};
            for (int channel = 0; channel < hil::kChannels; channel++) {
                int code = kSelect[channel];
                int32_t value = 0;
                if (code < 12)
                    value = step.result.partition[0].output[code];
                else if (code >= 16 && code < 28)
                    value = step.result.partition[1].output[code - 16];
                else if (code >= 32 && code < 48)
                    value = hil::broadcast(step.result.partition[0].state[code - 32]);
                else if (code >= 48)
                    value = hil::broadcast(step.result.partition[1].state[code - 48]);
                record[channel] = static_cast<uint16_t>(hil::sat(hil::rnd(value, 2), 16));
            }
            expected_[step.index] = record;
            outputs_ps_[step.index] = step.outputs_done_ps;
            while (expected_.size() > 8192) {
                expected_.erase(expected_.begin());
                outputs_ps_.erase(outputs_ps_.begin());
            }
        };
    }

    ~RecordReader() { bench_.on_compared = nullptr; }

    void enable() {
        for (int channel = 0; channel < hil::kChannels; channel++)
            bench_.queue(true, kCaptureSelect + 4 * static_cast<uint32_t>(channel),
                         static_cast<uint32_t>(kSelect[channel]), "CAPTURE_SELECT");
        auto op = bench_.wait(bench_.queue(true, kCaptureControl, 1, "capture enable"));
        if (op->status != hil::kOk)
            fail("bus", "capture enable refused");
        enable_ps_ = op->accept_ps;
        printf("  capture enabled at %.3f us\n", enable_ps_ / 1e6);
    }

    // Record 0 belongs to the first step whose outputs follow the enable
    // write, or to a neighbour of it, and its contents decide which.
    void place() {
        bench_.run_steps(8);
        Packet packet = capture_read(bench_, 0, 4);
        if (packet.records != 4 || packet.flags != 0)
            fail("readback", format("records 0 to 3 read as %u records with flags 0x%x", packet.records,
                                   packet.flags));
        int64_t estimate = -1;
        for (auto &[step, done_ps] : outputs_ps_)
            if (done_ps > enable_ps_) {
                estimate = static_cast<int64_t>(step);
                break;
            }
        std::vector<int64_t> fits;
        for (int64_t candidate = estimate - 1; estimate >= 0 && candidate <= estimate + 1; candidate++) {
            bool fit = true;
            for (uint64_t record = 0; record < 4 && fit; record++) {
                auto want = expected_.find(static_cast<uint64_t>(candidate) + record);
                fit = want != expected_.end() && want->second == packet.data[record];
            }
            if (fit)
                fits.push_back(candidate);
        }
        if (fits.empty())
            fail("readback", format("records 0 to 3 match no step near step %" PRId64 ", record 0 reads %s",
                                   estimate, record_text(packet.data[0]).c_str()));
        first_step_ = fits.size() == 1 ? fits[0] : estimate;
        printf("  record 0 is step %" PRId64 "\n", first_step_);
    }

    uint64_t step_of(uint64_t record) const { return static_cast<uint64_t>(first_step_) + record; }

    // the number of the first record whose outputs came after a time
    uint64_t record_after(uint64_t time_ps) const {
        for (auto &[step, done_ps] : outputs_ps_)
            if (done_ps > time_ps && step >= static_cast<uint64_t>(first_step_))
                return step - static_cast<uint64_t>(first_step_);
        fail("setup", format("no compared step has its outputs after %.3f us", time_ps / 1e6));
    }

    // the last record whose step's outputs are done and at least age_us old
    int64_t last_ready(double age_us) const {
        int64_t last = -1;
        for (auto &[step, done_ps] : outputs_ps_)
            if (step >= static_cast<uint64_t>(first_step_) && done_ps + age_us * 1e6 < bench_.now())
                last = static_cast<int64_t>(step - static_cast<uint64_t>(first_step_));
        return last;
    }

    // a packet that must hold every record it was asked for, each equal to
    // its step's record and never read before
    void expect_clean(const Packet &packet, uint64_t first, uint32_t count, const std::string &what) {
        if (packet.first != first || packet.records != count || packet.flags != 0)
            fail("readback", format("%s: records %" PRIu64 " to %" PRIu64 " read as %u records from %" PRIu64
                                   " with flags 0x%x, write head %" PRIu64,
                                   what.c_str(), first, first + count - 1, packet.records, packet.first, packet.flags,
                                   packet.head));
        for (uint32_t index = 0; index < count; index++) {
            uint64_t record = first + index;
            auto want = expected_.find(step_of(record));
            if (want == expected_.end())
                fail("setup", format("record %" PRIu64 " was read before its step was compared", record));
            Record expected = want->second;
            if (record == spoil_record_)
                expected[3]++;
            if (packet.data[index] != expected)
                fail("readback", format("%s: record %" PRIu64 " (step %" PRIu64 ") reads %s, expected %s",
                                       what.c_str(), record, step_of(record), record_text(packet.data[index]).c_str(),
                                       record_text(expected).c_str()));
            if (!read_.insert(record).second)
                fail("readback", format("%s: record %" PRIu64 " was read back twice", what.c_str(), record));
        }
        records_read_ += count;
    }

    // a packet whose records must equal their steps' records, read again
    // later by the stream
    void expect_records(const Packet &packet, uint64_t first, const std::string &what) const {
        for (uint32_t index = 0; index < packet.records; index++) {
            auto want = expected_.find(step_of(first + index));
            if (want == expected_.end() || packet.data[index] != want->second)
                fail("readback", format("%s: record %" PRIu64 " reads %s", what.c_str(), first + index,
                                       record_text(packet.data[index]).c_str()));
        }
    }

    void spoil(uint64_t record) { spoil_record_ = record; }
    uint64_t records_read() const { return records_read_; }

private:
    Bench &bench_;
    uint64_t enable_ps_ = 0;
    int64_t first_step_ = -1;
    std::map<uint64_t, Record> expected_;
    std::map<uint64_t, uint64_t> outputs_ps_;
    std::set<uint64_t> read_;
    uint64_t records_read_ = 0;
    uint64_t spoil_record_ = UINT64_MAX;
};

// Reads every record once, 32 to a request, while the steps run.
void stream(Bench &bench, RecordReader &reader, uint64_t &next, uint64_t steps) {
    uint64_t target = bench.steps_seen() + steps;
    while (bench.steps_seen() < target) {
        if (reader.last_ready(3) >= static_cast<int64_t>(next + kPacketRecords - 1)) {
            reader.expect_clean(capture_read(bench, next, kPacketRecords), next, kPacketRecords, "stream");
            next += kPacketRecords;
        } else {
            bench.advance();
        }
    }
}

// The SDRAM starts over after every reset of its domain, and the first
// record that finds room in the FIFO afterwards is written about 201 us after
// the release.
constexpr double kInitUs = 203;

// Waits out the initialization after the sdram reset that ended last, and
// returns the first record that must then be readable.
uint64_t after_initialization(Bench &bench, const RecordReader &reader) {
    uint64_t release_ps = bench.reset_track("sdram").fall_ps;
    bench.run_until([&] { return bench.now() > release_ps + static_cast<uint64_t>((kInitUs + 36) * 1e6); },
                    kInitUs + 60, "the end of the SDRAM initialization");
    return reader.record_after(release_ps + static_cast<uint64_t>(kInitUs * 1e6));
}

void relock_pll_b(Bench &bench) {
    wait_idle(bench);
    bench.set_pll_hold(1, true);
    bench.run_for(1);
    bench.set_pll_hold(1, false);
    bench.run_until([&] { return !bench.reset_track("sdram").high && !bench.reset_track("gate").high; }, 50,
                    "the end of the PLL B resets");
}

// sdram alone through SOFT_RESET[2], across the capture crossing: from a
// step's outputs through the record's build, its FIFO slot, the writer's load
// and the SDRAM writes to the read pointer's return to the core. Capture and
// readback run all along, and the stream of readback restarts at the first
// record that the capture chapter keeps readable.
void reset_sweep_sdram(Bench &bench) {
    const std::string &bad = bench.options().bad;
    start_run(bench, "boost", "");
    bench.host().allow_retries = false;
    RecordReader reader(bench);
    reader.enable();
    reader.place();
    uint64_t next = 0;

    auto run = [&](uint64_t steps) { stream(bench, reader, next, steps); };
    run(80);
    if (bad == "sdram_record")
        reader.spoil(next + 40);
    run(80);
    drain_events(bench);
    constexpr int kLength = 90;
    Steer steer;
    sweep(bench, "the sdram reset against the capture crossing", kLength, 100, [&](int target) {
        run(20);
        wait_idle(bench);
        uint64_t fallback = bench.fallback_steps();
        uint64_t dropped = bench.dac_frames_dropped();
        uint64_t start_step = bench.steps_seen();

        // Offset 0 is the first SDRAM edge after the core edge at which the
        // capture unit takes outputs_done.
        double when = next_time(bench, "sdram", kStepPs, kSdramPs, target, steer.delay_ps + 0.5e6) + kSdramPs / 2;
        steer.write_at(bench, when, kSoftReset, 4);
        bench.model_write(kSoftReset, 4);
        const auto &track = bench.reset_track("sdram");
        int64_t since = static_cast<int64_t>(track.own_rise_cycle) - static_cast<int64_t>(track.marker_at_rise) - 1;
        int reached = static_cast<int>((since % 100 + 100) % 100);
        uint64_t reset_ps = track.rise_ps;
        bench.run_for(2);
        uint64_t struck = reader.record_after(track.marker_ps_at_rise - 20000);

        // release, and the bridge's next transfer right behind it
        bench.queue(true, kSoftReset, 0, "release");
        auto head = bench.wait(bench.queue(false, kWriteHead, 0, "first transfer after the release"));
        bench.model_write(kSoftReset, 0);
        printf("      record %" PRIu64 " struck, released at core cycle %" PRIu64 ", WRITE_HEAD %u at %" PRIu64 "\n",
               struck, bench.reset_track("sdram").fall_cycle, head->rdata, head->accept_cycle);
        uint64_t head_expected = bad == "sdram_head" ? struck : 0;
        if (head->status != hil::kOk || head->rdata != head_expected)
            fail("capture", format("WRITE_HEAD read %u status %d in the first transfer after the sdram reset, "
                                   "expected %" PRIu64,
                                   head->rdata, head->status, head_expected));

        // a read during the initialization finds nothing written
        Packet early = capture_read(bench, struck - 1, 1);
        if (early.records != 0 || early.flags != kNotWritten || early.head != 0)
            fail("readback", format("record %" PRIu64 " read during the initialization as %u records, flags 0x%x, "
                                   "head %" PRIu64,
                                   struck - 1, early.records, early.flags, early.head));

        // wait out the initialization, then the records before the reset
        // must be gone and those after the floor whole
        uint64_t floor = after_initialization(bench, reader);
        uint64_t old = bad == "sdram_floor" ? floor : struck - 1;
        Packet gone = capture_read(bench, struck > 40 ? struck - 40 : 0, kPacketRecords);
        Packet last = capture_read(bench, old, 1);
        if (bad == "sdram_floor") {
            if (last.records != 0)
                fail("readback", format("record %" PRIu64 " was taken as lost but read back", old));
        } else if (gone.records != 0 || !(gone.flags & kOverwritten) || last.records != 0 ||
                   !(last.flags & kOverwritten)) {
            fail("readback", format("records from before the sdram reset read as %u records flags 0x%x and %u "
                                   "records flags 0x%x, expected none and the overwritten flag",
                                   gone.records, gone.flags, last.records, last.flags));
        }
        next = std::max(next, floor);
        reader.expect_clean(capture_read(bench, next, 4), next, 4, "first records after the floor");
        printf("      records %" PRIu64 " to %" PRIu64 " lost or unreadable, %" PRIu64 " on read back clean\n", struck,
               floor - 1, next);
        next += 4;

        // the reset ended once, and stepping and the DAC frames never paused
        auto entries = drain_events(bench, nullptr, 2000);
        print_events(entries, "event log");
        expect_events(entries, {0x01, 0x05, 0x06, 0x07, 0x0B}, {{0x06, bad == "sdram_event" ? 3 : 2}}, start_step,
                      "the sdram reset");
        uint64_t more = bench.fallback_steps() - fallback + bench.dac_frames_dropped() - dropped;
        if (more != (bad == "sdram_gap" ? 1u : 0u))
            fail("link", format("%" PRIu64 " fallback steps or dropped DAC frames across the sdram reset at "
                                "%.3f us",
                                more, reset_ps / 1e6));
        return reached;
    }, [&] {
        // PLL B resets the gate, dac and sdram domains, and its new phase
        // moves the SDRAM edges against the core edges.
        printf("  PLL B relocks for another phase against PLL A\n");
        relock_pll_b(bench);
        next = std::max(next, after_initialization(bench, reader));
        drain_events(bench, nullptr, 2000);
    });
    run(40);
    printf("  %" PRIu64 " records read back and checked\n", reader.records_read());
    finish_run(bench);
}

// sdram with gate and dac, PLL B unlocked at each SDRAM cycle of a
// CAPTURE_READ's pass through the readback crossing, counted from the SDRAM
// edge after the bridge leaves idle for the request. A SOFT_RESET write cannot
// reach the bus while the bridge serves a CAPTURE_READ, so PLL B is the only
// reset of the sdram domain that can meet the pass.
void reset_sweep_readback(Bench &bench) {
    const std::string &bad = bench.options().bad;
    start_run(bench, "boost", "");
    bench.host().allow_retries = false;
    RecordReader reader(bench);
    reader.enable();
    reader.place();
    uint64_t next = 0;
    stream(bench, reader, next, 80);
    drain_events(bench);

    constexpr int kLength = 120;
    constexpr uint32_t kCount = 2;
    std::map<std::string, std::pair<int, int>> outcomes;
    double bias_ps = 0;
    sweep(bench, "the PLL B reset against the readback crossing", kLength, 0, [&](int target) {
        stream(bench, reader, next, 20);
        wait_idle(bench);
        uint64_t start_step = bench.steps_seen();
        uint64_t first = next;

        // the swept request, and PLL B lost at the aimed SDRAM cycle of its pass
        Host &host = bench.host();
        Request request;
        request.op = kCaptureRead;
        put32(request.body, static_cast<uint32_t>(first >> 32));
        put32(request.body, static_cast<uint32_t>(first));
        put32(request.body, kCount);
        request.session = host.session;
        request.sequence = ++host.sequence;
        request.epoch = host.epoch;
        size_t responses = host.responses().size();
        uint64_t mark = bench.marker("eth");
        host.send_request(request, "swept capture read");
        bench.run_until([&] { return bench.marker("eth") != mark; }, 40, "the start of the pass");
        uint64_t start = bench.sdram_cycles();
        double when = static_cast<double>(bench.now()) + (target + 0.5) * kSdramPs - bias_ps;
        bench.run_until([&] { return static_cast<double>(bench.now()) >= when; }, 5, "the reset position");
        bench.set_pll_hold(1, true);
        bench.run_until([&] { return !bench.pll_locked(1); }, 1, "the loss of PLL B");
        int reached = static_cast<int>(bench.sdram_cycles() - start);
        bias_ps += 0.5 * (reached - target) * kSdramPs;
        bench.run_for(1);
        bench.set_pll_hold(1, false);

        // The answer is whole, cut with the overwritten flag, or given by the
        // Ethernet side alone, and the bridge is never held up.
        Response answer = host.await(request.session, request.sequence, responses, 100);
        if (answer.status != kStatusOk || answer.payload.size() < 20)
            fail("readback", format("the CAPTURE_READ met by the PLL B reset answered %s with %zu bytes",
                                   status_name(answer.status), answer.payload.size()));
        size_t trailer = answer.payload.size() - 20;
        uint32_t records = get16(answer.payload, trailer + 8);
        uint16_t flags = static_cast<uint16_t>(get16(answer.payload, trailer + 10));
        uint64_t head = static_cast<uint64_t>(get32(answer.payload, trailer + 12)) << 32 |
                        get32(answer.payload, trailer + 16);
        if (trailer != 32 * static_cast<size_t>(records))
            fail("readback", format("answer of %zu bytes for %u records", answer.payload.size(), records));
        std::string outcome;
        const uint16_t cut_flags = kOverwritten;
        if (records == kCount && flags == 0 && head >= first + kCount) {
            outcome = "whole";
            Packet packet;
            packet.records = records;
            for (uint32_t index = 0; index < records; index++) {
                Record record;
                for (int channel = 0; channel < hil::kChannels; channel++) {
                    size_t at = 32 * index + 2 * channel;
                    record[channel] = static_cast<uint16_t>(answer.payload[at] | answer.payload[at + 1] << 8);
                }
                packet.data.push_back(record);
            }
            reader.expect_records(packet, first, "whole answer across the PLL B reset");
        } else if (records > 0 && records <= kCount && flags == (bad == "readback_flags" ? kNotWritten : cut_flags) &&
                   head == 0) {
            outcome = "cut";
        } else if (records == 0 && flags == (bad == "readback_flags" ? cut_flags : kNotWritten) && head == 0) {
            outcome = "local";
        } else {
            fail("readback", format("CAPTURE_READ of %u records from %" PRIu64 " met by the PLL B reset at SDRAM "
                                   "cycle %d answered %u records, flags 0x%x, write head %" PRIu64,
                                   kCount, first, reached, records, flags, head));
        }
        printf("      answer %s, %u records, flags 0x%x, write head %" PRIu64 "\n", outcome.c_str(), records, flags,
               head);
        auto &range = outcomes.try_emplace(outcome, reached, reached).first->second;
        range = {std::min(range.first, reached), std::max(range.second, reached)};

        // The next request follows the release, then the records after the
        // floor read back clean.
        bench.run_until([&] { return !bench.reset_track("sdram").high && !bench.reset_track("gate").high; }, 50,
                        "the end of the PLL B resets");
        Packet early = capture_read(bench, first, kCount);
        if (early.records != 0 || early.flags != kNotWritten || early.head != 0)
            fail("readback", format("the first CAPTURE_READ after the release answered %u records, flags 0x%x, "
                                   "head %" PRIu64,
                                   early.records, early.flags, early.head));
        next = std::max(next, after_initialization(bench, reader));
        reader.expect_clean(capture_read(bench, next, 4), next, 4, "first records after the floor");
        next += 4;
        auto entries = drain_events(bench, nullptr, 2000);
        expect_events(entries, {0x06, 0x07}, {{0x07, 1}, {0x06, 0}, {0x06, 1}, {0x06, 2}}, start_step, "PLL B");
        return reached;
    });
    for (auto &[outcome, range] : outcomes)
        printf("  %s answers with the reset at SDRAM cycles %d to %d of the pass\n", outcome.c_str(), range.first,
               range.second);
    stream(bench, reader, next, 40);
    finish_run(bench);
}

// Unlocks a PLL so that edge `last` of its primary output, counted as the
// harness counts that clock, is the last edge the design sees. The PLL model
// also stops at a rising edge of the oscillator, so a rise that comes before
// that edge is let through first.
void unlock_after(Bench &bench, int pll, DeviceClock primary, uint64_t last, double period_ps) {
    bench.run_until([&] { return bench.cycles(primary) + 1 >= last; }, 5, "the edge before the reset");
    const Clock &osc = bench.clock(kOsc);
    if (!osc.level && static_cast<double>(osc.next_ps) < static_cast<double>(bench.now()) + 0.9 * period_ps) {
        uint64_t rise = osc.next_ps;
        bench.run_until([&] { return bench.now() >= rise; }, 1, "the oscillator rise");
    }
    bench.set_pll_hold(pll, true);
    bench.run_until([&] { return !bench.pll_locked(pll); }, 1, "the loss of lock");
}

// TRIP_CONTROL[8:5] drive trip_out[4:1], so the level of the unbanked gate
// settings in force is seen at the pins.
uint32_t trip_lines(Bench &bench) {
    return bench.top().trip_out >> 1 & 0xF;
}

// The unbanked gate settings cross to the gate domain as one word after
// every write. A SOFT_RESET write cannot follow a settings write closely
// enough to meet its transfer, which the first part shows, so the sweep
// resets the gate domain by PLL B, which takes the dac and sdram domains with
// it. Offset 0 is the first gate edge after the core edge that accepts the
// TRIP_CONTROL write.
void reset_sweep_gate_settings(Bench &bench) {
    const std::string &bad = bench.options().bad;
    start_run(bench, "boost", "");
    bench.host().allow_retries = false;
    bench.attach(std::make_unique<TripChecker>(8, 1000));
    bench.run_steps(20);
    uint32_t level = 0x0A0;
    auto write_trip = [&](uint32_t value) {
        auto op = bench.wait(bench.queue(true, kTripControl, value, "TRIP_CONTROL"));
        if (op->status != hil::kOk)
            fail("bus", format("TRIP_CONTROL write answered %d", op->status));
        bench.model_write(kTripControl, value);
        return op;
    };
    write_trip(level);
    bench.run_for(2);

    // Track the gate edges of the accepts and of the trip lines' change.
    uint64_t accept_gate = 0;
    bench.on_accept = [&](const Transfer &transfer) {
        if (transfer.write && transfer.address == kTripControl)
            accept_gate = bench.cycles(kGate);
    };

    // the closest a gate reset through SOFT_RESET can follow a settings write
    wait_idle(bench);
    uint32_t closest = level ^ 0x1E0;
    accept_gate = 0;
    auto settings = bench.queue(true, kTripControl, closest, "TRIP_CONTROL");
    auto reset = bench.queue(true, kSoftReset, 1, "SOFT_RESET right behind it");
    uint64_t changed = 0;
    uint64_t reset_gate = 0;
    bench.run_until([&] {
        if (accept_gate && !changed && trip_lines(bench) == (closest >> 5))
            changed = bench.cycles(kGate) - accept_gate;
        if (accept_gate && !reset_gate && bench.reset_track("gate").high)
            reset_gate = bench.cycles(kGate) - accept_gate;
        return reset->done && reset_gate;
    }, 50, "the SOFT_RESET write behind a TRIP_CONTROL write");
    bench.model_write(kTripControl, closest);
    bench.model_write(kSoftReset, 1);
    printf("  a SOFT_RESET write right behind a TRIP_CONTROL write is accepted %" PRIu64 " core cycles after it, "
           "the gate reset starts %" PRIu64 " gate cycles after that accept, and the new level %s\n",
           reset->accept_cycle - settings->accept_cycle, reset_gate,
           changed ? format("reached the trip lines after %" PRIu64 " gate cycles", changed).c_str()
                   : "did not reach the trip lines before the reset");
    bench.run_for(2);
    soft_reset(bench, 0);
    level = closest;
    bench.run_for(2);

    constexpr int kLength = 16;
    sweep(bench, "the PLL B reset against the gate settings crossing", kLength, 0, [&](int target) {
        wait_idle(bench);
        bench.run_for(1);
        uint32_t old_level = level;
        level ^= 0x1E0;
        accept_gate = 0;
        auto op = bench.queue(true, kTripControl, level, "swept TRIP_CONTROL");
        bench.run_until([&] { return accept_gate != 0; }, 50, "the accept of the TRIP_CONTROL write");
        uint64_t marker = accept_gate;
        unlock_after(bench, 1, kGate, marker + 1 + static_cast<uint64_t>(std::max(target, 0)), kGatePs);
        int reached = static_cast<int>(bench.cycles(kGate) - marker) - 1;
        bench.wait(op);
        bench.model_write(kTripControl, level);
        bench.run_for(1);
        bench.set_pll_hold(1, false);

        // The core sends its shadows again after the release, so the level
        // just written is in force, whatever the reset met.
        bench.run_until([&] { return !bench.reset_track("gate").high; }, 50, "the end of the gate reset");
        bench.run_for(1.2);
        uint32_t expected = (bad == "settings_level" ? old_level : level) >> 5;
        printf("      trip lines 0x%x after the release, level 0x%x written, 0x%x before\n", trip_lines(bench),
               level >> 5, old_level >> 5);
        if (trip_lines(bench) != expected)
            fail("settings", format("trip_out[4:1] is 0x%x after the gate reset, TRIP_CONTROL[8:5] was written "
                                    "0x%x",
                                    trip_lines(bench), expected));
        bench.run_steps(3);
        return reached;
    });
    bench.on_accept = nullptr;
    finish_run(bench);
}

// PLL A resets the core and, with it, every other domain. The chapters give
// the settings that hold afterwards: the gate shadows and the DAC settings at
// their reset values, so the trip lines are low and, with no coefficient set
// loaded, every DAC code is the reset offset 32768. The sweep meets a gate
// settings transfer from the core edge that accepts its write, and the DAC
// code transfer from the core edge of outputs_done to the end of its frame.
void reset_sweep_core_settings(Bench &bench) {
    const std::string &bad = bench.options().bad;
    bench.power_up();
    bench.host().allow_retries = true;
    bench.run_steps(10);

    // a DAC offset and trip levels away from their reset values
    constexpr uint32_t kOffset = 0x400058;
    auto set_up = [&] {
        for (auto [address, value] : {std::pair<uint32_t, uint32_t>{kOffset, 0x1234}, {kTripControl, 0x1E0}}) {
            int status = bench.write(address, value);
            if (status != hil::kOk)
                fail("bus", format("write of 0x%06x answered %d", address, status));
        }
        bench.run_until([&] { return trip_lines(bench) == 0xF; }, 5, "the trip levels");
        uint64_t written_ps = bench.now();
        bench.run_steps(3);
        const Step *latest = nullptr;
        for (auto &step : bench.steps())
            if (step->start_ps > written_ps && step->has_frame)
                latest = step.get();
        if (!latest || latest->frame.code[5] != 0x1234)
            fail("setup", format("DAC channel 5 shows 0x%04x with an offset of 0x1234",
                                 latest ? latest->frame.code[5] : 0));
    };

    uint64_t accept_core = 0;
    bench.on_accept = [&](const Transfer &transfer) {
        if (transfer.write && transfer.address == kTripControl)
            accept_core = bench.cycles(kCore);
    };

    // PLL A lost at the aimed core cycle after a marker, then the checks
    auto attempt = [&](int target, uint64_t marker) {
        int falls = bench.reset_track("core").falls;
        unlock_after(bench, 0, kCore, marker + 1 + static_cast<uint64_t>(std::max(target, 0)), 1e6 / 90.0);
        int reached = static_cast<int>(bench.cycles(kCore) - marker) - 1;
        bench.run_for(1);
        bench.set_pll_hold(0, false);
        // The harness sees the core reset only once clk_core runs again.
        bench.run_until([&] { return bench.reset_track("core").falls > falls; }, 50, "the end of the core reset");
        bench.host().reopen(bench.host().session);
        bench.host().set_client(true);
        bench.run_until([&] { return bench.steps_seen() >= 8; }, 30, "steps after the core reset");

        // every frame since the release at the reset offset, the lines low
        size_t frames = 0;
        for (auto &step : bench.steps())
            if (step->start_ps > bench.reset_track("core").fall_ps && step->has_frame) {
                frames++;
                for (int channel = 0; channel < hil::kChannels; channel++) {
                    uint16_t expected = bad == "reset_offset" && channel == 5 ? 0x1234 : 0x8000;
                    if (step->frame.code[channel] != expected)
                        fail("settings", format("DAC channel %d shows 0x%04x after the core reset, expected 0x%04x",
                                                channel, step->frame.code[channel], expected));
                }
            }
        if (frames < 4)
            fail("dac", format("only %zu DAC frames followed the core reset", frames));
        if (trip_lines(bench) != 0)
            fail("settings", format("trip_out[4:1] is 0x%x after the core reset", trip_lines(bench)));
        bench.run_until([&] { return bench.host().session != 0 && bench.host_idle(); }, 400, "a new session");
        return reached;
    };

    sweep(bench, "the core reset against the gate settings crossing", 10, 0, [&](int target) {
        set_up();
        wait_idle(bench);

        // The write goes out beside the client, because the reset may cut its answer.
        Host &host = bench.host();
        host.set_client(false);
        Request write = Request::writes({{kTripControl, 0x0A0}});
        write.session = host.session;
        write.sequence = ++host.sequence;
        write.epoch = host.epoch;
        accept_core = 0;
        host.send_request(write, "swept TRIP_CONTROL");
        bench.run_until([&] { return accept_core != 0; }, 50, "the accept of the TRIP_CONTROL write");
        int reached = attempt(target, accept_core);
        host.set_client(true);
        return reached;
    });

    sweep(bench, "the core reset against the DAC code crossing", 50, 0, [&](int target) {
        set_up();
        wait_idle(bench);
        uint64_t index = bench.current_step()->index;
        bench.run_until([&] { return bench.current_step()->index > index && bench.current_step()->outputs_done; }, 5,
                        "the outputs of a step");
        return attempt(target, bench.cycles(kCore));
    });
    bench.on_accept = nullptr;
    bench.check_no_pending_failures();
}

}  // namespace

Registration reset_sweep_gate_test("reset_sweep_gate", reset_sweep_gate);
Registration reset_sweep_dac_test("reset_sweep_dac", reset_sweep_dac, {"dac_settings"});
Registration reset_sweep_rx_test("reset_sweep_rx", reset_sweep_rx);
Registration reset_sweep_eth_test("reset_sweep_eth", reset_sweep_eth);
Registration reset_sweep_sdram_test("reset_sweep_sdram", reset_sweep_sdram,
                                    {"sdram_record", "sdram_head", "sdram_floor", "sdram_event", "sdram_gap",
                                     "sweep_offset"});
Registration reset_sweep_gate_settings_test("reset_sweep_gate_settings", reset_sweep_gate_settings,
                                            {"settings_level"});
Registration reset_sweep_core_settings_test("reset_sweep_core_settings", reset_sweep_core_settings,
                                            {"reset_offset"});
Registration reset_sweep_readback_test("reset_sweep_readback", reset_sweep_readback, {"readback_flags"});

}  // namespace tb

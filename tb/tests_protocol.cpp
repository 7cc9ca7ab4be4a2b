// Counterexample tests of the protocol chapter at the pins

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <memory>
#include <set>

#include "Vtb_top.h"
#include "bench.h"
#include "host.h"
#include "tests.h"

namespace tb {

namespace {

constexpr uint32_t kTriggerRecord = 0x680050;
constexpr uint32_t kTriggerRecordHigh = 0x680054;

Request header(Request request, uint32_t session, uint32_t sequence, uint32_t epoch) {
    request.session = session;
    request.sequence = sequence;
    request.epoch = epoch;
    return request;
}

Request bare(uint8_t op) {
    Request request;
    request.op = op;
    return request;
}

void expect_status(const Response &response, int status, const std::string &what) {
    printf("    %-56s %s\n", what.c_str(), status_name(response.status));
    if (response.status != status)
        fail("protocol", format("%s answered %s, expected %s", what.c_str(), status_name(response.status),
                                status_name(status)));
}

void expect_copy(const Response &first, const Response &second, const std::string &what) {
    if (!second.answered() || first.raw != second.raw)
        fail("protocol", format("%s is not the stored copy byte for byte: %s and %s", what.c_str(),
                                hex(first.raw).c_str(), hex(second.raw).c_str()));
}

// The automatic client finishes its requests and stops, and the test speaks
// for itself in the client's session.
void manual(Bench &bench) {
    bench.set_background(false);
    bench.run_until([&] { return bench.host_idle(); }, 400, "an idle host");
    bench.host().set_client(false);
}

void automatic(Bench &bench, uint32_t last_session) {
    Host &host = bench.host();
    host.set_client(true);
    host.reopen(last_session);
    bench.run_until([&] { return host.session != 0; }, 200, "a new session of the client");
}

// every answer to one session and sequence that arrived after a point
std::vector<Response> answers(Bench &bench, uint32_t session, uint32_t sequence, size_t after) {
    std::vector<Response> found;
    const auto &log = bench.host().responses();
    for (size_t index = after; index < log.size(); index++)
        if (log[index].session == session && log[index].sequence == sequence)
            found.push_back(log[index]);
    return found;
}

uint64_t bus_writes_to(Bench &bench, uint32_t address, uint64_t after_count) {
    uint64_t newer = bench.transfer_count() - after_count;
    uint64_t writes = 0;
    const auto &log = bench.transfers();
    for (uint64_t index = 0; index < newer && index < log.size(); index++) {
        const Transfer &transfer = log[log.size() - 1 - index];
        writes += transfer.write && transfer.address == address;
    }
    return writes;
}

// A session's own requests, numbered on from the client's last sequence.
struct Session {
    Bench &bench;
    uint32_t session;
    uint32_t sequence;
    uint32_t epoch;

    Response send(Request request, const std::string &what, int status = kStatusOk) {
        Response answer = bench.host().exchange(header(std::move(request), session, ++sequence, epoch), 200, what);
        expect_status(answer, status, what);
        return answer;
    }

    uint32_t read(uint32_t address, const std::string &what) {
        Response answer = send(Request::reads({address}), what);
        if (answer.words() != 1)
            fail("protocol", what + " returned " + hex(answer.payload));
        return answer.word(0);
    }

    // COMMIT reads [0] active bank, [1] pending
    void wait_active(uint32_t bank, const std::string &what) {
        for (int attempt = 0; attempt < 20; attempt++) {
            uint32_t value = read(kCommitRegister, what);
            if ((value & 3) == bank)
                return;
        }
        fail("protocol", what + ": the bank never became active");
    }
};

uint32_t banked_word(uint32_t bank, uint32_t offset) {
    return 0x100000 + 0x10000 * bank + offset;
}

// A COMMIT of session s, held back, arrives after a restarted host in session
// s + 1 committed the other bank and began to rewrite the first one. It
// carries the sequence number that session s + 1 uses next.
void proto_stale_commit(Bench &bench) {
    bench.power_up();
    manual(bench);
    Host &host = bench.host();
    Session first{bench, host.session, host.sequence, host.epoch};
    uint32_t active = first.read(kCommitRegister, "READ COMMIT") & 1;
    uint32_t other = 1 - active;

    printf("  session %u writes bank %u and commits it, a copy of the COMMIT is held back\n", first.session, other);
    first.send(Request::writes({{banked_word(other, 4), 0x70}}), "WRITE of bank " + std::to_string(other));
    Request held = header(Request::commit(other), first.session, first.sequence + 1, first.epoch);
    first.send(Request::commit(other), "COMMIT " + std::to_string(other));
    first.wait_active(other, "READ COMMIT until the swap");

    printf("  session %u reads COMMIT, writes and commits bank %u and half-writes bank %u\n", first.session + 1, active,
           other);
    Session second{bench, first.session + 1, 0, first.epoch};
    expect_status(host.exchange(header(bare(kOpen), second.session, 0, second.epoch)), kStatusOk, "OPEN");
    if ((second.read(kCommitRegister, "READ COMMIT") & 3) != other)
        fail("protocol", "COMMIT does not show the committed bank after the restart");
    second.send(Request::writes({{banked_word(active, 4), 0x80}}), "WRITE of bank " + std::to_string(active));
    second.send(Request::commit(active), "COMMIT " + std::to_string(active));
    second.wait_active(active, "READ COMMIT until the swap");
    second.send(Request::writes({{banked_word(other, 8), 0x81}}), "WRITE of the first word of bank " +
                                                                      std::to_string(other));

    held.sequence = second.sequence + 1;
    if (bench.options().bad == "stale_session") {
        printf("  bad input: the held COMMIT carries the new session\n");
        held.session = second.session;
    }
    Response late = host.exchange(held, 200, "held COMMIT");
    expect_status(late, kStatusSession, "the held COMMIT of the old session");
    if (late.words() != 1 || late.word(0) != second.session)
        fail("protocol", "SESSION does not carry the current session: " + hex(late.payload));
    uint32_t commit = second.read(kCommitRegister, "READ COMMIT at the end");
    printf("    COMMIT reads 0x%x\n", commit);
    if (commit != active)
        fail("protocol", format("COMMIT reads 0x%x, expected bank %u active and nothing pending", commit, active));
    automatic(bench, second.session);
    bench.run_steps(bench.options().steps);
    bench.check_no_pending_failures();
}

// OPEN and TRIGGER, the TRIGGER's answer lost, an Ethernet reset, then the
// saved OPEN and TRIGGER frames once more. This image answers TRIGGER with
// NOT_BUILT, so the capture unit's TRIGGER_RECORD must not move at all.
void proto_trigger_across_eth_reset(Bench &bench) {
    bench.power_up();
    manual(bench);
    Host &host = bench.host();
    uint32_t epoch = host.epoch;
    uint32_t session = host.session + 1;
    Session probe{bench, host.session, host.sequence, epoch};
    uint32_t record_low = probe.read(kTriggerRecord, "READ TRIGGER_RECORD");
    uint32_t record_high = probe.read(kTriggerRecordHigh, "READ TRIGGER_RECORD high");

    Request open = header(bare(kOpen), session, 0, epoch);
    Request trigger = header(bare(kTrigger), session, 1, epoch);
    expect_status(host.exchange(open), kStatusOk, "OPEN");
    host.drop_response = [&](const Response &response) {
        return response.session == session && response.sequence == 1;
    };
    size_t before = host.responses().size();
    host.send_request(trigger, "TRIGGER");
    bench.run_for(20);
    host.drop_response = nullptr;
    if (answers(bench, session, 1, before).size() != 0)
        fail("setup", "the TRIGGER's answer was not dropped");

    printf("  PLL C loses lock for 2 us, eth and rx in reset\n");
    bench.set_pll_hold(2, true);
    bench.run_for(2);
    bench.set_pll_hold(2, false);
    bench.run_until([&] { return !bench.reset_track("eth").high && !bench.reset_track("rx").high; }, 50,
                    "the end of the eth and rx resets");
    uint64_t transfers = bench.transfer_count();

    // The first frame after the rx release may be lost, and is sent again.
    Response reopened;
    for (int attempt = 0; attempt < 3 && !reopened.answered(); attempt++)
        reopened = host.exchange(open, 60, "saved OPEN");
    if (bench.options().bad == "trigger_epoch") {
        printf("  bad input: the saved TRIGGER goes out with the new epoch and session 1\n");
        trigger = header(trigger, 1, 1, epoch + 1);
    }
    Response retried = host.exchange(trigger, 100, "saved TRIGGER");
    expect_status(reopened, kStatusEpoch, "the saved OPEN after the reset");
    expect_status(retried, kStatusEpoch, "the saved TRIGGER after the reset");
    if (reopened.epoch != epoch + 1 || retried.epoch != epoch + 1)
        fail("protocol", format("EPOCH answers carry %u and %u, the device epoch is %u", reopened.epoch,
                                retried.epoch, epoch + 1));
    if (bench.transfer_count() != transfers)
        fail("bus", format("%" PRIu64 " bus transfers for the saved frames", bench.transfer_count() - transfers));

    host.epoch = epoch + 1;
    automatic(bench, session);
    uint32_t low_after = bench.read(kTriggerRecord);
    uint32_t high_after = bench.read(kTriggerRecordHigh);
    printf("    TRIGGER_RECORD 0x%08x%08x before, 0x%08x%08x after\n", record_high, record_low, high_after, low_after);
    if (low_after != record_low || high_after != record_high)
        fail("protocol", "TRIGGER_RECORD moved, so a trigger was taken");
    bench.run_steps(bench.options().steps);
    bench.check_no_pending_failures();
}

// A TRIGGER and its copy back to back, then a COMMIT, a bank write that the
// pending commit holds and a copy of that write, all back to back.
void proto_duplicate_in_flight(Bench &bench) {
    bench.power_up();
    manual(bench);
    Host &host = bench.host();
    Session self{bench, host.session, host.sequence, host.epoch};
    uint32_t active = self.read(kCommitRegister, "READ COMMIT") & 1;
    uint32_t other = 1 - active;

    printf("  TRIGGER and a copy right behind it\n");
    uint64_t transfers = bench.transfer_count();
    size_t before = host.responses().size();
    Request trigger = header(bare(kTrigger), self.session, ++self.sequence, self.epoch);
    host.send_request(trigger, "TRIGGER");
    host.send_request(trigger, "copy of TRIGGER");
    bench.run_for(40);
    auto pair = answers(bench, self.session, self.sequence, before);
    if (pair.size() != 2)
        fail("protocol", format("%zu answers to a TRIGGER and its copy", pair.size()));
    expect_status(pair[0], kStatusNotBuilt, "TRIGGER");
    expect_copy(pair[0], pair[1], "the answer to the copy of TRIGGER");
    if (bench.transfer_count() != transfers)
        fail("bus", "a TRIGGER of a unit that is not built made a bus transfer");

    printf("  COMMIT %u, a write of bank %u held by it, and a copy of the write\n", other, active);
    uint32_t address = banked_word(active, 12);
    Request commit = header(Request::commit(other), self.session, ++self.sequence, self.epoch);
    Request write = header(Request::writes({{address, 0x90}}), self.session, ++self.sequence, self.epoch);
    Request copy = write;
    if (bench.options().bad == "duplicate_sequence") {
        printf("  bad input: the copy carries the next sequence number\n");
        copy.sequence++;
    }
    transfers = bench.transfer_count();
    before = host.responses().size();
    host.send_request(commit, "COMMIT");
    host.send_request(write, "held WRITE");
    host.send_request(copy, "copy of the held WRITE");
    bench.run_for(60);
    auto committed = answers(bench, self.session, commit.sequence, before);
    auto written = answers(bench, self.session, write.sequence, before);
    if (committed.size() != 1)
        fail("protocol", format("%zu answers to the COMMIT", committed.size()));
    expect_status(committed[0], kStatusOk, "COMMIT");
    uint64_t writes = bus_writes_to(bench, address, transfers);
    uint64_t held = 0;
    for (auto transfer = bench.transfers().rbegin(); transfer != bench.transfers().rend(); ++transfer)
        if (transfer->write && transfer->address == address) {
            held = transfer->response_cycle - transfer->accept_cycle;
            break;
        }
    printf("    %" PRIu64 " bus write of 0x%06x, held for %" PRIu64 " core cycles, %zu answers\n", writes, address,
           held, written.size());
    if (writes != 1)
        fail("bus", format("the held WRITE and its copy made %" PRIu64 " bus writes", writes));
    if (held < 10)
        fail("setup", format("the bank write was not held by the pending commit (%" PRIu64 " cycles)", held));
    if (written.size() != 2)
        fail("protocol", format("%zu answers to the held WRITE and its copy", written.size()));
    expect_status(written[0], kStatusOk, "held WRITE");
    expect_copy(written[0], written[1], "the answer to the copy of the held WRITE");
    self.sequence = std::max(self.sequence, copy.sequence);
    if ((self.read(kCommitRegister, "READ COMMIT") & 3) != other)
        fail("protocol", "the commit did not complete");
    host.session = self.session;
    host.sequence = self.sequence;
    automatic(bench, self.session);
    bench.run_steps(bench.options().steps);
    bench.check_no_pending_failures();
}

// Follows the bridge between its idle state and a request's pass, in
// clk_eth cycles.
class BridgeWatch : public Agent {
public:
    std::string name() const override { return "bridge"; }
    void observe(Bench &bench, const Edges &edges, const Sample &) override {
        if (!edges.rise[kEth])
            return;
        bool idle = bench.top().probe_bridge_idle;
        if (idle_ && !idle)
            passes.push_back({bench.now(), 0});
        if (!idle_ && idle && !passes.empty())
            passes.back().second = bench.now();
        idle_ = idle;
    }
    std::vector<std::pair<uint64_t, uint64_t>> passes;

private:
    bool idle_ = true;
};

// A slow READ holds the bridge, the original waits behind it, and a copy
// follows the original after a gap that grows by one RXC cycle per round,
// so that the copy arrives at every cycle of the original's pass. The
// originals are an OPEN of a new session and a WRITE.
void proto_duplicate_at_update(Bench &bench) {
    bench.power_up();
    manual(bench);
    Host &host = bench.host();
    auto watch_agent = std::make_unique<BridgeWatch>();
    BridgeWatch &watch = *watch_agent;
    bench.attach(std::move(watch_agent));
    int rounds = bench.options().offset >= 0 ? bench.options().offset + 1 : 120;
    uint32_t session = host.session;
    uint32_t sequence = host.sequence;
    uint32_t epoch = host.epoch;
    uint64_t started = 0;
    host.on_frame_start = [&](uint64_t when) { started = when; };

    for (bool use_open : {true, false}) {
        const char *kind = use_open ? "OPEN" : "WRITE";
        int replayed = 0;
        int dropped = 0;
        int longest_pass = 0;
        int round_number = 0;
        double bias = 0;
        std::set<int> reached;
        const int kNone = -(1 << 30);

        // one round: the offset that the copy's last byte reached, or kNone
        auto round = [&](int gap) {
            Request slow = header(Request::reads(std::vector<uint32_t>(3, kTripControl)), session, sequence + 1,
                                  epoch);
            Request original = use_open ? header(bare(kOpen), session + 1, 0, epoch)
                                        : header(Request::writes({{kTripControl, static_cast<uint32_t>(gap) << 4}}),
                                                 session, sequence + 2, epoch);
            Request copy = original;
            if (bench.options().bad == "update_copy" && round_number++ == rounds / 2) {
                printf("  bad input: the copy at gap %d is a new request\n", gap);
                copy = use_open ? header(bare(kOpen), session + 2, 0, epoch)
                                : header(original, session, sequence + 3, epoch);
            }
            uint64_t transfers = bench.transfer_count();
            size_t before = host.responses().size();
            size_t passes = watch.passes.size();
            host.send_request(slow, "slow READ");
            WireFrame first = host.request_frame(original, host.device_port);
            first.gap = 12 + gap;
            host.send(first);
            WireFrame second = host.request_frame(copy, host.device_port);
            size_t copy_length = second.bytes.size();
            host.send(second);
            bench.run_until([&] { return host.wire_idle(); }, 100, "the frames of a round");
            uint64_t copy_start = started;
            bench.run_for(6);

            // where the copy's last byte fell in the original's pass
            int offset = kNone;
            uint64_t copy_end = copy_start + (8 + copy_length) * 8000;
            if (watch.passes.size() >= passes + 2) {
                auto pass = watch.passes[passes + 1];
                offset = static_cast<int>((static_cast<int64_t>(copy_end) - static_cast<int64_t>(pass.first)) / 8000);
                reached.insert(offset);
                if (pass.second > pass.first)
                    longest_pass = std::max(longest_pass, static_cast<int>((pass.second - pass.first) / 8000));
            }

            auto first_answers = answers(bench, original.session, original.sequence, before);
            auto copy_answers = answers(bench, copy.session, copy.sequence, before);
            bool same = copy.session == original.session && copy.sequence == original.sequence;
            uint64_t writes = bus_writes_to(bench, kTripControl, transfers);
            if (writes != (use_open ? 0u : 1u) ||
                (!same && copy_answers.size() != 0 && copy_answers[0].status == kStatusOk))
                fail("protocol", format("%s at gap %d: the copy was executed (%" PRIu64 " bus writes, answer %s)", kind,
                                        gap, writes,
                                        copy_answers.empty() ? "none" : status_name(copy_answers[0].status)));
            auto slow_answers = answers(bench, slow.session, slow.sequence, before);
            if (slow_answers.size() != 1 || slow_answers[0].status != kStatusOk)
                fail("protocol", format("the slow READ before gap %d got %zu answers", gap, slow_answers.size()));
            if (first_answers.empty() || first_answers[0].status != kStatusOk)
                fail("protocol", format("%s at gap %d was answered %s", kind, gap,
                                        first_answers.empty() ? "no answer" : status_name(first_answers[0].status)));
            if (same && first_answers.size() == 2) {
                expect_copy(first_answers[0], first_answers[1], format("the copy of the %s at gap %d", kind, gap));
                replayed++;
            } else if (same && first_answers.size() == 1) {
                dropped++;
            } else if (same) {
                fail("protocol", format("%zu answers to a %s and its copy at gap %d", first_answers.size(), kind,
                                        gap));
            }

            if (use_open) {
                session++;
                sequence = 0;
            } else {
                sequence += 2;
            }
            if (offset != kNone)
                bias = 0.7 * bias + 0.3 * (offset - gap);
            return offset;
        };

        bool coarse = bench.options().bad == "sweep_stride";
        if (coarse)
            printf("  bad input: gaps in steps of 3 and no round aimed again\n");
        printf("  a copy of a %s at gaps of 0 to %d RXC cycles behind it\n", kind, rounds - 1);
        for (int gap = 0; gap < rounds; gap += coarse ? 3 : 1)
            if (round(gap) == kNone)
                fail("setup", format("the bridge's passes for the %s at gap %d were not seen", kind, gap));

        // A full sweep must put the copy at every cycle of the original's
        // pass. The copy's arrival is known to a cycle, and the pass start
        // moves by up to three cycles with the crossings of the slow READ, so
        // an offset that was stepped over is aimed at again, and the sweep
        // fails on two offsets in a row that no round reached.
        int retries = 0;
        bool whole = bench.options().offset < 0;
        for (int offset = 0; whole && !coarse && offset <= longest_pass; offset++) {
            static const int kDither[12] = {0, 1, -1, 2, -2, 0, 3, -3, 1, -1, 2, -2};
            for (int attempt = 0; attempt < 12 && !reached.count(offset); attempt++) {
                round(std::max(0, offset - static_cast<int>(bias) + kDither[attempt]));
                retries++;
            }
        }
        for (int offset = 0; whole && offset < longest_pass; offset++)
            if (!reached.count(offset) && !reached.count(offset + 1))
                fail("sweep", format("no copy of the %s arrived %d or %d eth cycles into its pass", kind, offset,
                                     offset + 1));
        std::string missed;
        for (int offset = 0; offset <= longest_pass; offset++)
            if (!reached.count(offset))
                missed += " " + std::to_string(offset);
        printf("    %d copies answered from the stored copy, %d dropped for want of a slot, %d rounds aimed again, "
               "offsets not reached:%s\n",
               replayed, dropped, retries, missed.empty() ? " none" : missed.c_str());
        printf("    the copy's last byte fell %d to %d eth cycles after the original's pass began, passes last up to "
               "%d cycles\n",
               *reached.begin(), *reached.rbegin(), longest_pass);
        if (replayed == 0)
            fail("protocol", std::string("no copy of the ") + kind + " was answered from the stored copy");
    }
    host.on_frame_start = nullptr;
    host.session = session;
    host.sequence = sequence;
    automatic(bench, session);
    bench.run_steps(bench.options().steps);
    bench.check_no_pending_failures();
}

}  // namespace

Registration proto_stale_commit_test("proto_stale_commit", proto_stale_commit, {"stale_session"});
Registration proto_trigger_across_eth_reset_test("proto_trigger_across_eth_reset", proto_trigger_across_eth_reset,
                                                 {"trigger_epoch"});
Registration proto_duplicate_in_flight_test("proto_duplicate_in_flight", proto_duplicate_in_flight,
                                            {"duplicate_sequence"});
Registration proto_duplicate_at_update_test("proto_duplicate_at_update", proto_duplicate_at_update,
                                            {"update_copy", "sweep_stride"});

}  // namespace tb

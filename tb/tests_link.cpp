// Loss of the host and of the link

#include <cinttypes>
#include <cstdio>
#include <memory>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "bench.h"
#include "host.h"
#include "tests.h"

namespace tb {

namespace {

struct Progress {
    uint64_t steps = 0;
    uint64_t compared = 0;
    uint64_t fallback = 0;
    uint64_t dac_frames = 0;
    uint64_t now = 0;
};

Progress progress(Bench &bench) {
    return Progress{bench.steps_seen(), bench.model_steps(), bench.fallback_steps(), bench.dac_frames(),
                    bench.now()};
}

// Every step since the mark was compared with the model, none fell back,
// and each had its DAC frame.
void expect_continuous(Bench &bench, const Progress &from, const std::string &what) {
    Progress to = progress(bench);
    uint64_t steps = to.steps - from.steps;
    uint64_t compared = to.compared - from.compared + (bench.options().bad == "link_gap" ? 1 : 0);
    uint64_t frames = to.dac_frames - from.dac_frames;
    printf("    %s: %" PRIu64 " steps in %.1f us, %" PRIu64 " compared, %" PRIu64 " DAC frames, %" PRIu64
           " fallback steps\n",
           what.c_str(), steps, (to.now - from.now) / 1e6, compared, frames, to.fallback - from.fallback);
    if (!bench.armed())
        fail("link", what + ": the comparison with the model stopped");
    if (compared != steps)
        fail("link", format("%s: %" PRIu64 " steps ran but %" PRIu64 " were compared", what.c_str(), steps, compared));
    if (to.fallback != from.fallback)
        fail("link", format("%s: %" PRIu64 " steps fell back", what.c_str(), to.fallback - from.fallback));
    if (frames + 1 < steps || frames > steps + 1)
        fail("link", format("%s: %" PRIu64 " DAC frames for %" PRIu64 " steps", what.c_str(), frames, steps));
    if (steps < (to.now - from.now) / 1000000 - 1)
        fail("link", format("%s: only %" PRIu64 " steps in %.1f us", what.c_str(), steps, (to.now - from.now) / 1e6));
}

void idle_host(Bench &bench) {
    bench.set_background(false);
    bench.run_until([&] { return bench.host_idle(); }, 400, "an idle host");
}

// After an rx reset the host's next frame may be dropped, and the client
// sends its request again.
void read_identity(Bench &bench, const std::string &when) {
    expect_read(bench, 0x000000, 0x41564849, "ID " + when);
}

// The PHY model's link status follows RXC.
void set_phy_link(bool up) {
    svScope scope = svGetScopeFromName("TOP.tb_top.u_board.u_phy");
    if (!scope)
        fail("setup", "the PHY model is not at tb_top.u_board.u_phy");
    svSetScope(scope);
    tb_phy_set_link(up);
}

void stop_link(Bench &bench) {
    bench.stop_clock(kRx);
    bench.host().abort_frame();
    set_phy_link(false);
}

void restart_link(Bench &bench) {
    bench.start_clock(kRx, 1700);
    set_phy_link(true);
}

void link_loss(Bench &bench) {
    start_run(bench, "boost", "");
    Host &host = bench.host();
    host.allow_retries = true;
    bench.set_background(true);
    bench.run_steps(20);
    uint64_t silent = std::max<uint64_t>(bench.options().steps / 4, 20);
    uint64_t down = std::max<uint64_t>(bench.options().steps / 2, 20);

    printf("  host silent for %" PRIu64 " us\n", silent);
    idle_host(bench);
    Progress mark = progress(bench);
    host.set_client(false);
    bench.run_for(static_cast<double>(silent));
    host.set_client(true);
    read_identity(bench, "after the host was silent");
    expect_continuous(bench, mark, "host silent");

    printf("  a READ cut after 40 bytes with RXC running, then sent whole\n");
    uint32_t bad_before = bench.read(kRxBad);
    idle_host(bench);
    host.set_client(false);
    mark = progress(bench);
    Request read = Request::reads({0x000000});
    read.session = host.session;
    read.sequence = ++host.sequence;
    read.epoch = host.epoch;
    WireFrame whole = host.request_frame(read, host.device_port);
    WireFrame cut = whole;
    cut.bytes.resize(40);
    size_t responses = host.responses().size();
    uint64_t transfers = bench.transfer_count();
    host.send(cut);
    bench.run_for(40);
    if (host.responses().size() != responses || bench.transfer_count() != transfers)
        fail("ethernet", "the cut frame was acted on");
    Response answer = host.exchange(read, 100, "the READ sent whole");
    if (answer.status != kStatusOk || answer.words() != 1 || answer.word(0) != 0x41564849)
        fail("protocol", format("the READ sent whole answered %s", status_name(answer.status)));
    if (bench.transfer_count() != transfers + 1)
        fail("bus", format("the READ made %" PRIu64 " transfers", bench.transfer_count() - transfers));
    host.set_client(true);
    uint32_t bad_after = bench.read(kRxBad);
    uint32_t expected_bad = bench.options().bad == "cut_count" ? 2 : 1;
    printf("    RX_BAD went from %u to %u\n", bad_before, bad_after);
    if (bad_after - bad_before != expected_bad)
        fail("counter", format("RX_BAD rose by %u for one cut frame, expected %u", bad_after - bad_before,
                               expected_bad));
    expect_continuous(bench, mark, "frame cut with RXC running");

    printf("  RXC stops 0.3 us into a READ for 20 us\n");
    idle_host(bench);
    mark = progress(bench);
    auto op = bench.queue(false, 0x000004, 0, "READ cut by the RXC stop");
    bench.run_until([&] { return !host.wire_idle(); }, 20, "the READ on the wire");
    bench.run_for(0.3);
    stop_link(bench);
    bench.run_for(20);
    restart_link(bench);
    bench.wait(op, 400);
    if (op->status != hil::kOk || op->transfers != 1)
        fail("bus", format("the READ cut by the RXC stop answered %d after %d transfers", op->status, op->transfers));
    expect_continuous(bench, mark, "frame cut by an RXC stop");

    printf("  link down for %" PRIu64 " us: RXC stopped and the PHY's link status low\n", down);
    idle_host(bench);
    mark = progress(bench);
    uint32_t epoch = bench.read(kEpoch);
    stop_link(bench);
    bench.run_for(static_cast<double>(down));
    restart_link(bench);
    read_identity(bench, "after the link came back");
    expect_read(bench, kEpoch, epoch, "EPOCH after the link came back");
    expect_continuous(bench, mark, "link down");

    printf("  COMMIT 0 pending when the link drops\n");
    bench.load_image(case_path(bench, "boost.img"), 0, true);
    idle_host(bench);
    mark = progress(bench);
    uint64_t swaps = bench.tag_swaps();
    uint64_t dropped_at = 0;
    bench.on_transfer = [&](const Transfer &transfer) {
        if (!transfer.write || transfer.address != kCommitRegister || dropped_at)
            return;
        dropped_at = bench.now();
        if (bench.options().bad != "commit_model")
            bench.model_write(kCommitRegister, 0);
        stop_link(bench);
    };
    auto commit = std::make_shared<BusOp>();
    commit->write = true;
    commit->commit = true;
    commit->address = kCommitRegister;
    commit->data = 0;
    commit->label = "commit";
    host.queue(commit);
    bench.run_until([&] { return dropped_at != 0; }, 100, "the COMMIT on the bus");
    bench.on_transfer = nullptr;
    uint64_t pending_model = bench.model().commit_pending();
    bench.run_until([&] { return bench.tag_swaps() > swaps; }, 20, "the swap while the link is down");
    printf("    link dropped at %.3f us with the commit pending in the model: %" PRIu64 ", swap at step %" PRIu64
           "\n",
           dropped_at / 1e6, pending_model, bench.steps_seen());
    bench.run_for(200);
    restart_link(bench);
    bench.wait(commit, 400);
    if (commit->status != hil::kOk)
        fail("bus", format("the COMMIT answered %d", commit->status));
    expect_commit(bench, 0, "after the link came back");
    expect_continuous(bench, mark, "commit pending across the link drop");

    bench.set_background(true);
    bench.run_steps(bench.options().steps);
    finish_run(bench);
    printf("  %" PRIu64 " retries of the host\n", host.retries);
}

}  // namespace

Registration link_loss_test("link_loss", link_loss, {"link_gap", "cut_count", "commit_model"});

}  // namespace tb

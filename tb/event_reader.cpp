// Event log reader

#include "event_reader.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <map>
#include <memory>

namespace tb {

namespace {

const char *const kCodeNames[14] = {"empty",     "fallback",    "shoot-through", "not converged", "saturated",
                                    "overrun",   "reset ended", "PLL unlocked",  "bank swapped",  "BUSY",
                                    "trip line", "RXC stopped", "trigger",       "DAC clamp"};

}  // namespace

std::string event_text(const EventEntry &entry) {
    return format("0x%02X %s (argument 0x%x) at step %" PRIu64, entry.code,
                  entry.code < 14 ? kCodeNames[entry.code] : "unknown", entry.argument, entry.step);
}

std::vector<EventEntry> drain_events(Bench &bench, uint64_t *empty_step, size_t limit) {
    std::vector<EventEntry> entries;
    for (;;) {
        std::vector<std::shared_ptr<BusOp>> ops;
        for (int pair = 0; pair < 64; pair++) {
            ops.push_back(bench.queue(false, kEventLow, 0, "EVENT_LOW"));
            ops.push_back(bench.queue(false, kEventHigh, 0, "EVENT_HIGH"));
        }
        bench.wait(ops.back(), 600);

        // Pops after an empty read still return the events logged since. The
        // drain ends after the first batch with an empty read, because whether
        // the last read of a batch finds the log empty depends on the phase of
        // the reads against the steps.
        bool empty = false;
        uint64_t empty_at = 0;
        for (size_t index = 0; index < ops.size(); index += 2) {
            if (ops[index]->status != hil::kOk || ops[index + 1]->status != hil::kOk)
                fail("bus", "a read of the event log was refused");
            EventEntry entry;
            uint32_t high = ops[index + 1]->rdata;
            entry.step = static_cast<uint64_t>(high & 0xFF) << 32 | ops[index]->rdata;
            entry.code = static_cast<int>(high >> 8 & 0xFF);
            entry.argument = static_cast<int>(high >> 16);
            bool none = entry.code == 0;
            if (none && (entry.step != 0 || entry.argument != 0))
                fail("event", "an empty log read as " + event_text(entry));
            if (none && !empty) {
                empty = true;
                empty_at = ops[index]->response_step;
            } else if (!none)
                entries.push_back(entry);
        }
        if (entries.size() > limit)
            fail("event", format("the log gave more than %zu entries", limit));
        if (empty) {
            if (empty_step)
                *empty_step = empty_at;
            return entries;
        }
    }
}

void print_events(const std::vector<EventEntry> &entries, const std::string &when) {
    std::map<int, int> count;
    for (auto &entry : entries)
        count[entry.code]++;
    std::string text;
    for (auto &item : count)
        text += format(" 0x%02X x%d", item.first, item.second);
    printf("    %s: %zu entries%s\n", when.c_str(), entries.size(), text.c_str());
}

void expect_events(const std::vector<EventEntry> &entries, const std::vector<int> &codes,
                   const std::vector<std::pair<int, int>> &expected, uint64_t first_step, const std::string &what) {
    std::vector<EventEntry> seen;
    for (auto &entry : entries)
        if (std::find(codes.begin(), codes.end(), entry.code) != codes.end())
            seen.push_back(entry);
    for (auto &entry : seen)
        printf("      %s\n", event_text(entry).c_str());
    bool same = seen.size() == expected.size();
    for (size_t index = 0; same && index < seen.size(); index++)
        same = seen[index].code == expected[index].first && seen[index].argument == expected[index].second &&
               seen[index].step >= first_step;
    if (same)
        return;
    std::string want;
    for (auto &item : expected)
        want += format(" 0x%02X/0x%x", item.first, item.second);
    fail("event", format("%s: %zu entries as above, expected%s from step %" PRIu64, what.c_str(), seen.size(),
                         want.empty() ? " none" : want.c_str(), first_step));
}

}  // namespace tb

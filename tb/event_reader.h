// Event log reader

#pragma once

#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "bench.h"

namespace tb {

constexpr uint32_t kEventLow = 0x000100;
constexpr uint32_t kEventHigh = 0x000104;
constexpr uint32_t kEventDropped = 0x000108;

struct EventEntry {
    uint64_t step = 0;
    int code = 0;
    int argument = 0;
};

std::string event_text(const EventEntry &entry);

// Pops the log, 64 entries to a READ request, until the last pop of a
// request reads empty. Each pop is a read of EVENT_LOW, which latches
// EVENT_HIGH, and then a read of EVENT_HIGH. empty_step is the harness's step
// of that last read.
std::vector<EventEntry> drain_events(Bench &bench, uint64_t *empty_step = nullptr, size_t limit = 600);

void print_events(const std::vector<EventEntry> &entries, const std::string &when);

// The entries whose code is in codes must be exactly the expected codes and
// arguments, in order, each logged at step number first_step or later.
void expect_events(const std::vector<EventEntry> &entries, const std::vector<int> &codes,
                   const std::vector<std::pair<int, int>> &expected, uint64_t first_step, const std::string &what);

}  // namespace tb

// Clock and RGMII drivers for the Ethernet testbenches

#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "packet.h"

extern std::string corrupt;
extern int failures;
extern int checks;

// A check that is named can be made to see a bad input with --corrupt=name.
inline bool check(const std::string& name, bool ok, const std::string& detail = "") {
    checks++;
    if (!ok) {
        failures++;
        printf("FAIL %s %s\n", name.c_str(), detail.c_str());
    }
    return ok;
}

inline bool corrupting(const std::string& name) { return corrupt == name; }

struct Clock {
    const char* name;
    uint64_t half_fs;
    uint64_t next_fs;
    bool level = false;
    bool running = true;
};

struct RxSymbol {
    uint8_t data;
    bool valid;
    bool error;
};

// Drives one Verilated top with clk_core, clk_eth and clk_rx and the RGMII
// and register ports. Top must have the signal names of the testbench tops.
template <typename Top>
struct Bench {
    Top& top;
    uint64_t now_fs = 0;
    Clock core{"core", 5555556, 0};
    Clock eth{"eth", 4000000, 1300000};
    Clock rx{"rx", 4000000, 2700000};

    std::deque<RxSymbol> rx_queue;
    Bytes tx_wire;
    std::vector<Frame> tx_frames;
    bool tx_active = false;
    uint64_t eth_cycles = 0;
    uint64_t core_cycles = 0;
    uint64_t rx_cycles = 0;

    std::function<void()> on_eth_edge;
    std::function<void()> on_core_edge;
    std::function<void()> before_eth_edge;

    explicit Bench(Top& t) : top(t) {}

    void set_rx_ppm(double ppm) { rx.half_fs = uint64_t(4000000.0 * (1.0 + ppm * 1e-6) + 0.5); }

    void tick() {
        Clock* clocks[3] = {&core, &eth, &rx};
        Clock* next = nullptr;
        for (Clock* c : clocks)
            if (c->running && (!next || c->next_fs < next->next_fs)) next = c;
        now_fs = next->next_fs;
        next->next_fs += next->half_fs;
        next->level = !next->level;
        if (next == &eth && next->level && before_eth_edge) before_eth_edge();
        if (next == &core) top.clk_core = next->level;
        if (next == &eth) top.clk_eth = next->level;
        if (next == &rx) top.clk_rx = next->level;
        top.eval();
        if (!next->level) return;
        if (next == &rx) rx_edge();
        if (next == &eth) eth_edge();
        if (next == &core) core_edge();
        top.eval();
    }

    void rx_edge() {
        rx_cycles++;
        RxSymbol s{0, false, false};
        if (!rx_queue.empty()) {
            s = rx_queue.front();
            rx_queue.pop_front();
        }
        top.rx_data_rise = s.data & 15;
        top.rx_data_fall = s.data >> 4;
        top.rx_ctl_rise = s.valid;
        top.rx_ctl_fall = s.valid ^ s.error;
    }

    void eth_edge() {
        eth_cycles++;
        if (top.tx_ctl_rise) {
            bool fall = top.tx_ctl_fall;
            if (corrupting("tx_ctl") && tx_wire.size() == 20) fall = !fall;
            check("tx_ctl", fall == top.tx_ctl_rise, "TX_ER asserted");
            tx_wire.push_back(top.tx_data_rise | (top.tx_data_fall << 4));
            tx_active = true;
        } else if (tx_active) {
            tx_frames.push_back(decode_wire(tx_wire));
            tx_wire.clear();
            tx_active = false;
        }
        if (on_eth_edge) on_eth_edge();
    }

    void core_edge() {
        core_cycles++;
        if (on_core_edge) on_core_edge();
    }

    // queue a frame with preamble, SFD and FCS, then the gap
    void send(const Bytes& frame_with_fcs, int gap = 12, int preamble = 7) {
        for (int i = 0; i < preamble; i++) rx_queue.push_back({0x55, true, false});
        rx_queue.push_back({0xd5, true, false});
        for (uint8_t b : frame_with_fcs) rx_queue.push_back({b, true, false});
        for (int i = 0; i < gap; i++) rx_queue.push_back({0, false, false});
    }

    void run_ns(double ns) {
        uint64_t end = now_fs + uint64_t(ns * 1e6);
        while (now_fs < end) tick();
    }

    bool run_until(const std::function<bool()>& done, double timeout_ns) {
        uint64_t end = now_fs + uint64_t(timeout_ns * 1e6);
        while (now_fs < end) {
            if (done()) return true;
            tick();
        }
        return done();
    }

    bool drain_rx(double timeout_ns = 200000) {
        return run_until([&] { return rx_queue.empty(); }, timeout_ns);
    }

};

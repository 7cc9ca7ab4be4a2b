// Top-level testbench harness

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "hil_model.h"

class Vtb_top;
class VerilatedContext;

namespace tb {

class Host;

// A failed check stops the test; kind names the checker for the negative runs.
struct Failure : std::runtime_error {
    Failure(const std::string &kind_name, const std::string &what) : std::runtime_error(what), kind(kind_name) {}
    std::string kind;
};

[[noreturn]] void fail(const std::string &kind, const std::string &message);
std::string format(const char *pattern, ...) __attribute__((format(printf, 1, 2)));

// clocks that the harness drives at the pins
enum ClockId { kOsc, kRx, kClockCount };

struct Clock {
    std::string name;
    double period_ps = 0;
    double ppm = 0;
    double phase_ps = 0;
    double wander_ps = 0;
    double wander_period_ps = 1;
    bool running = true;
    bool level = false;
    double origin_ps = 0;
    uint64_t edge_index = 0;
    uint64_t next_ps = 0;

    uint64_t edge_time(uint64_t index) const;
    void restart(uint64_t now_ps, double phase);
};

// what the PLL models ask of the harness, one entry per EHXPLLL
struct Pll {
    std::string path;
    bool hold = false;
    double phase_ps = 0;
    double wander_ps = 0;
    double wander_period_ps = 1;
    double ppm = 0;
    uint64_t lock_ps = 0;
    int locks = 0;
};

// clocks inside the device whose edges the harness follows
enum DeviceClock { kCore, kGate, kDac, kEth, kDeviceClockCount };

// One register transfer asked for by a test. The host carries it in a request
// and the bus monitor fills in what the core saw.
struct BusOp {
    bool write = false;
    bool commit = false;
    uint32_t address = 0;
    uint32_t data = 0;
    bool check_model = false;
    std::string label;

    bool accepted = false;
    bool done = false;
    int status = -1;
    uint32_t rdata = 0;
    uint64_t accept_cycle = 0;
    uint64_t accept_ps = 0;
    uint64_t response_cycle = 0;
    int response_step_cycle = -1;
    uint64_t response_step = 0;
    uint64_t steps_seen = 0;
    uint64_t fallback_steps = 0;
    uint64_t model_steps = 0;
    int transfers = 0;
};

struct Window {
    uint64_t first_tick = 0;
    uint64_t last_tick = 0;
    int length = 0;
    bool complete = false;
    int bank = 0;
    bool closed = false;
    bool cut = false;
    uint64_t close_ps = 0;
    uint64_t sequence = 0;
};

struct DacFrame {
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
    std::array<uint16_t, hil::kChannels> code{};
};

struct Snoop {
    uint64_t cycle;
    int port;
    int group;
    std::array<uint8_t, hil::kPatterns> count;
};

struct Step {
    uint64_t index = 0;
    uint64_t start_cycle = 0;
    uint64_t start_ps = 0;
    bool frame_timed = false;
    std::shared_ptr<Window> window;
    uint64_t frame_arrival_cycle = 0;
    bool done_a = false;
    bool done_b = false;
    std::array<uint64_t, 2> done_cycle{};
    bool outputs_done = false;
    uint64_t outputs_done_ps = 0;
    uint64_t outputs_done_cycle = 0;
    bool excused = false;
    bool compared = false;
    int64_t model_step = -1;
    hil::StepResult result{};
    bool has_frame = false;
    DacFrame frame;
    bool dac_checked = false;
};

struct Edge {
    uint64_t time_ps;
    int gate;
    uint64_t sample_tick = 0;
    bool sampled = false;
};

struct ModelCounters {
    uint32_t missing = 0;
    uint32_t shoot_through = 0;
    uint32_t dac_clamped = 0;
    std::array<uint32_t, 2> nonconv{};
    std::array<uint32_t, 2> saturated{};
    std::array<uint32_t, 2> passes{};
};

// Counters of the image that the harness follows. kLatencyCeiling also takes
// the loads that a dac reset leaves in doubt, so it bounds LATENCY_MAX.
enum CounterId {
    kOverrunCount,
    kMissingFrameCount,
    kShootThroughCount,
    kLatencyMax,
    kLatencyCeiling,
    kDacSatCount,
    kNonconvCount,
    kSatCount = kNonconvCount + 2,
    kPassCount = kSatCount + 2,
    kCounterCount = kPassCount + 2
};

// one transfer on the register bus between the bridge and the core
struct Transfer {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    uint32_t rdata = 0;
    int status = 0;
    uint64_t accept_cycle = 0;
    uint64_t accept_ps = 0;
    uint64_t response_cycle = 0;
    int response_step_cycle = -1;
    uint64_t response_step = 0;
    uint64_t steps_seen = 0;
    uint64_t fallback_steps = 0;
    uint64_t model_steps = 0;
};

// Pins and signals sampled after every evaluation. The copy from the
// evaluation before is what a clock edge of this one sees.
struct Sample {
    std::array<bool, kDeviceClockCount> clock{};
    bool req_valid = false;
    bool req_ready = false;
    bool req_write = false;
    uint32_t req_addr = 0;
    uint32_t req_wdata = 0;
    bool rsp_valid = false;
    uint32_t rsp_rdata = 0;
    int rsp_status = 0;
    uint16_t dac_sdi = 0;
    bool dac_sclk = false;
    bool dac_sync_n = true;
    bool rst_dac = true;
    bool txc = false;
    bool tx_ctl = false;
    uint8_t txd = 0;
};

// Which edges the last evaluation brought, for the pin agents.
struct Edges {
    std::array<bool, kDeviceClockCount> rise{};
    std::array<bool, kDeviceClockCount> fall{};
    bool osc_rise = false;
    bool rxc_rise = false;
    bool rxc_fall = false;
    bool txc_rise = false;
    bool txc_fall = false;
};

class Bench;

// A pin-level model or checker that runs beside the harness. It sees every
// evaluation with the sample before and after it, and gets a last word when
// the test ends.
class Agent {
public:
    virtual ~Agent() = default;
    virtual std::string name() const = 0;
    virtual void observe(Bench &bench, const Edges &edges, const Sample &before) = 0;
    virtual void finish(Bench &) {}
};

struct Options {
    std::string test;
    std::string cases;
    std::string tb_cases;
    uint64_t steps = 0;
    std::string bad;
    std::string expect_fail;
    uint32_t seed = 1;
    int max_stall = 3;
    double latency_bound_ns = 3000;
    double rx_ppm = 250;
    int offset = -1;
};

class Bench {
public:
    explicit Bench(const Options &options);
    ~Bench();

    // the bench of this run, for the DPI calls of the board models
    static Bench *active();

    const Options &options() const { return options_; }
    std::mt19937 &random() { return random_; }
    Vtb_top &top() { return *top_; }
    Host &host() { return *host_; }
    hil::Model &model() { return *model_; }

    // clocks and time
    Clock &clock(ClockId id) { return clock_[id]; }
    uint64_t now() const { return now_; }
    uint64_t core_cycle() const { return core_cycle_; }
    uint64_t cycles(DeviceClock id) const { return device_cycles_[id]; }
    uint64_t sdram_cycles() const { return sdram_cycles_; }
    void stop_clock(ClockId id);
    void start_clock(ClockId id, double phase_ps);
    Pll &pll(int index);
    void set_pll_hold(int index, bool hold);
    bool pll_locked(int index) const;
    void set_oscillator_ppm(double ppm);

    // running
    void advance();
    void run_for(double microseconds);
    void run_until(const std::function<bool()> &done, double limit_us, const std::string &what);
    void run_steps(uint64_t count);
    void power_up();
    void attach(std::unique_ptr<Agent> agent);
    void set_pins(uint32_t level);
    void force_pins(uint32_t mask, uint32_t level);

    // register access through the host
    void set_max_stall(int cycles) { max_stall_ = cycles; }
    int max_stall() const { return max_stall_; }
    std::shared_ptr<BusOp> queue(bool write, uint32_t address, uint32_t data, const std::string &label = "");
    int write(uint32_t address, uint32_t data);
    uint32_t read(uint32_t address, int *status = nullptr);
    std::shared_ptr<BusOp> wait(std::shared_ptr<BusOp> op, double limit_us = 400);
    void set_background(bool on) { background_ = on; }
    bool background() const { return background_; }
    const std::vector<uint32_t> &background_addresses() const { return background_addresses_; }
    bool host_idle() const;

    // bus monitor
    const std::deque<Transfer> &transfers() const { return transfers_; }
    uint64_t transfer_count() const { return transfer_count_; }
    uint64_t epoch_change_ps() const { return epoch_change_ps_; }
    std::function<void(const Transfer &)> on_transfer;
    std::function<void(const Transfer &)> on_accept;
    std::function<void(const Step &)> on_compared;

    // coefficient sets
    void load_image(const std::string &path, int bank, bool banked_only = false, size_t first_line = 0,
                    size_t line_count = SIZE_MAX);
    void model_write(uint32_t address, uint32_t data);
    void commit(int bank);
    void arm(int tag);
    bool armed() const { return armed_; }
    void disarm(const std::string &why);

    // stimulus
    void load_stimulus(const std::string &path);
    void set_stimulus_start(uint64_t tick) { stimulus_first_tick_ = tick; }
    void start_stimulus();

    // observation
    uint64_t steps_seen() const { return steps_seen_; }
    uint64_t fallback_steps() const { return fallback_steps_; }
    uint64_t model_steps() const { return model_steps_; }
    const std::deque<std::shared_ptr<Step>> &steps() const { return step_log_; }
    std::shared_ptr<Step> current_step() const { return current_; }
    int step_cycle() const;
    int alignment() const { return alignment_locked_ ? alignment_ : -1; }
    uint64_t gate_ticks() const { return gate_tick_; }
    uint64_t frames_dropped_by_reset() const { return frames_dropped_by_reset_; }
    uint64_t dac_frames_dropped() const { return dac_frames_dropped_; }
    uint64_t dac_frames() const { return dac_frames_; }
    uint64_t tag_swaps() const { return tag_swaps_; }
    int last_arrival_step_cycle() const { return last_arrival_step_cycle_; }
    uint64_t complete_frames() const { return complete_frames_; }
    uint64_t frame_delay_ps() const { return frame_delay_ps_; }
    std::vector<int> first_frames_after_gate_reset;
    std::vector<int> step_lengths;

    // checks
    void defer(const std::string &kind, const std::string &message);
    void excuse_outputs(uint64_t step_index);
    void check_counters();
    std::shared_ptr<BusOp> read_in_step(uint32_t address);
    const ModelCounters *model_counters(uint64_t model_step) const;
    void check_no_pending_failures();
    void report_latency();
    void set_saturation_watch(bool on, int32_t expected_broadcast) {
        saturation_watch_ = on;
        saturation_broadcast_ = expected_broadcast;
    }
    uint64_t saturated_broadcasts() const { return saturated_broadcasts_; }
    uint16_t clamped_channels(const hil::StepResult &result) const;
    void drop_next_window() { drop_next_window_ = true; }
    void set_step_length_limit(int longest) { longest_step_ = longest; }
    void model_tag_override(int tag) { tag_override_ = tag; }

    void write_coverage(const std::string &name);

    struct ResetTrack {
        bool high = true;
        bool seen_high = false;
        uint64_t rise_ps = 0;
        uint64_t fall_ps = 0;
        uint64_t rise_cycle = 0;
        uint64_t fall_cycle = 0;
        int falls = 0;
        // the same edges counted in cycles of the domain's own clock, and the
        // cycle of the domain's last transfer marker at the rise
        bool own_high = true;
        int own_falls = 0;
        uint64_t own_rise_cycle = 0;
        uint64_t own_fall_cycle = 0;
        uint64_t marker_at_rise = 0;
        uint64_t marker_ps_at_rise = 0;
    };
    // A sweep marks the cycle at which a transfer of a crossing starts, in
    // the cycles of the domain's own clock.
    void mark(const std::string &domain, uint64_t own_cycle);
    uint64_t marker(const std::string &domain) const { return markers_.at(domain).first; }
    uint64_t marker_ps(const std::string &domain) const { return markers_.at(domain).second; }
    const ResetTrack &reset_track(const std::string &domain) const;

private:
    void eval();
    void observe_edges(Edges &edges);
    void sample(Sample &into) const;
    void on_gate_rise(uint32_t sample);
    void on_dac_pins(const Edges &edges, const Sample &before, const Sample &now);
    void on_core_rise(const Sample &before);
    void bus_monitor(const Sample &before);
    void track_resets();
    void track_reset(const std::string &domain, bool level);
    void track_own_reset(const std::string &domain, bool level, uint64_t own_cycle);
    void on_frame_arrival();
    void on_step_start();
    void take_outputs_done(Step &step);
    void finalize(Step &step);
    void match_dac_frame(const DacFrame &frame);
    void check_dac(Step &step);
    void audit_dac();
    void audit_windows();
    void compare_step(const Step &step);
    std::array<uint32_t, hil::kTicksPerStep> window_levels(const Window &window, int alignment) const;
    hil::GateFrame frame_for(const Step &step);
    void resolve_latency(const Step &step);
    void snapshot_counters();
    void count(int counter, uint64_t edge, uint32_t amount);
    void zero_counters(uint64_t edge, int first, int last);
    void fold_counters();
    bool counters_settled(uint64_t edge) const;
    uint32_t expected_count(int counter, const BusOp &read);
    bool dac_reset_overlaps(uint64_t from_ps, uint64_t to_ps) const;
    uint64_t pin_time(size_t index) const;

    Options options_;
    std::mt19937 random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    std::unique_ptr<hil::Model> model_;
    std::unique_ptr<Host> host_;
    std::vector<std::unique_ptr<Agent>> agents_;

    std::array<Clock, kClockCount> clock_;
    std::array<Pll, 3> plls_;
    uint64_t now_ = 0;
    uint64_t core_cycle_ = 0;
    std::array<uint64_t, kDeviceClockCount> device_cycles_{};
    uint64_t sdram_cycles_ = 0;
    Sample last_;

    // pins
    uint32_t pins_ = 0;
    uint32_t stimulus_level_ = 0;
    uint32_t force_mask_ = 0;
    uint32_t force_level_ = 0;
    std::vector<std::pair<uint64_t, uint32_t>> stimulus_;
    size_t stimulus_next_ = 0;
    uint64_t stimulus_first_tick_ = 0;
    uint64_t stimulus_origin_ps_ = 0;
    bool stimulus_running_ = false;
    bool dac_in_frame_ = false;
    int dac_bits_ = 0;
    DacFrame dac_frame_;
    uint64_t dac_frames_ = 0;
    bool dac_reset_at_last_edge_ = true;

    // gate domain
    static constexpr size_t kRing = 1 << 14;
    std::vector<uint32_t> pin_ring_;
    uint64_t gate_tick_ = 0;
    bool window_open_ = false;
    std::shared_ptr<Window> window_;
    std::deque<std::shared_ptr<Window>> closed_;
    uint64_t window_sequence_ = 0;
    bool drop_next_window_ = false;
    uint64_t frames_dropped_by_reset_ = 0;

    // alignment of the pin samples to the window counter
    std::set<int> alignment_candidates_;
    int alignment_ = 3;
    bool alignment_locked_ = false;

    // core domain
    std::shared_ptr<Window> pending_frame_;
    uint64_t pending_arrival_cycle_ = 0;
    std::shared_ptr<Step> current_;
    std::deque<std::shared_ptr<Step>> step_log_;
    uint64_t steps_seen_ = 0;
    uint64_t fallback_steps_ = 0;
    uint64_t complete_frames_ = 0;
    uint64_t frame_delay_ps_ = 0;
    int last_arrival_step_cycle_ = -1;
    bool awaiting_first_frame_after_gate_reset_ = false;
    std::vector<Snoop> snoops_;
    bool snoop_stopped_ = false;
    std::array<int, 2> snoop_group_{{-1, -1}};
    int longest_step_ = 92;
    bool core_was_reset_ = true;
    bool outputs_done_last_ = false;
    bool gate_ack_last_ = false;

    // model comparison
    bool armed_ = false;
    int arm_tag_ = -1;
    uint64_t model_steps_ = 0;
    uint64_t fallback_compared_ = 0;
    std::vector<ModelCounters> counter_history_;
    std::set<uint64_t> excused_steps_;

    // Counter events keyed by the core edge at which the image counts them. A
    // zero sorts after the increments of its own edge, because a clear drops
    // them.
    struct CounterEvent {
        int counter;
        uint32_t amount;
    };
    std::multimap<std::pair<uint64_t, bool>, CounterEvent> counter_events_;
    std::array<uint32_t, kCounterCount> counter_base_{};
    uint64_t counter_folded_edge_ = 0;
    bool partition_clear_pending_ = false;
    uint64_t partition_clear_edge_ = 0;
    bool counters_zeroed_in_reset_ = false;
    std::shared_ptr<Window> model_last_window_;
    hil::GateFrame last_model_frame_{};
    int tag_override_ = -1;
    uint64_t tag_swaps_ = 0;
    bool saturation_watch_ = false;
    int32_t saturation_broadcast_ = 131071;
    uint64_t saturated_broadcasts_ = 0;

    // DAC frames
    uint64_t dac_frames_dropped_ = 0;
    std::vector<std::pair<uint64_t, uint64_t>> dac_reset_spans_;

    // latency
    std::deque<Edge> edges_;
    std::vector<double> latency_ns_;
    uint64_t edges_unmeasured_ = 0;

    // bus monitor
    bool transfer_open_ = false;
    Transfer open_transfer_;
    std::deque<Transfer> transfers_;
    uint64_t transfer_count_ = 0;
    uint32_t epoch_last_ = 0;
    uint64_t epoch_change_ps_ = 0;
    int max_stall_ = 3;
    bool background_ = false;
    std::vector<uint32_t> background_addresses_;

    std::map<std::string, ResetTrack> resets_;
    std::map<std::string, std::pair<uint64_t, uint64_t>> markers_;
    bool bridge_idle_last_ = true;
    std::vector<Failure> deferred_;
};

}  // namespace tb

// Channel model
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "ballast/params.h"

namespace ballast {

constexpr size_t kCaptureQueueDepth = 16;

// Per-filter ineligibility reasons
enum FilterReason : uint8_t {
    kReasonPileup = 1 << 0,     // trigger wider than FAST_MAXW
    kReasonPrevious = 1 << 1,   // t - t_prev < SLOW_PRE_k, so no capture either
    kReasonNext = 1 << 2,       // t_next - t <= SLOW_POST_k
    kReasonInhibit = 1 << 3,    // inh asserted inside the window
    kReasonOverRange = 1 << 4,  // F[t] > OVR_LIMIT_k
    kReasonQueueFull = 1 << 5,  // capture queue of the filter was full
    kReasonDropped = 1 << 6,    // decision queue was full
};

enum class Rejection : uint8_t { kNone, kPileup, kInhibit, kOverRange, kQueue };

struct FilterResult {
    bool queued = false;      // holds an entry of the filter's capture queue
    bool captured = false;
    int32_t raw = 0;          // T_k[t + CAP_k]
    int32_t baseline = 0;     // rounded baseline that was subtracted
    int baseline_select = 0;  // 0 to 2, index into BL_CFG lengths
    int32_t amplitude = 0;    // A_k
    uint8_t reasons = 0;
};

struct EventDecision {
    int channel = 0;
    int64_t trigger_cycle = 0;   // n0
    int64_t cf_cycle = 0;        // t
    int64_t decision_cycle = 0;  // t + D_dec, or t when dropped
    int width = 0;               // trigger width, capped at FAST_MAXW + 1
    int32_t fast_at_t = 0;       // F[t]
    bool no_cf = false;
    bool piled_up = false;
    bool accepted = false;
    Rejection rejection = Rejection::kNone;
    int filter = -1;
    uint16_t energy = 0;
    std::array<FilterResult, kFilters> filters{};

    // Filled by the run model
    uint32_t pixel = 0;
    uint16_t sync_count = 0;
    uint64_t timestamp = 0;
};

struct ChannelCounters {
    uint32_t input = 0;
    uint32_t output = 0;
    uint32_t rejected_pileup = 0;
    uint32_t rejected_inhibit = 0;
    uint32_t rejected_overrange = 0;
    uint32_t rejected_queue = 0;
    uint32_t live_time = 0;
    uint32_t real_time = 0;
};

// Values of one cycle, for waveform dumps
struct ChannelProbe {
    int64_t cycle = 0;
    uint16_t sample = 0;
    bool inhibit = false;
    int32_t fast = 0;
    bool armed = false;
    bool trigger = false;
    std::array<int32_t, kFilters> trapezoid{};
    std::array<bool, kFilters> base{};
};

int32_t wrap22(int64_t value);
uint16_t calibrate(int32_t amplitude, uint32_t gain, int32_t offset);

class ChannelModel {
public:
    explicit ChannelModel(const ChannelParams& params, int channel = 0);

    // Advance one core cycle. inhibit_sync is the reset-inhibit pin after the two
    // synchronizer flops, before polarity. external_inhibit is the gate.
    void step(uint16_t sample, bool inhibit_sync, bool external_inhibit, bool running);

    // Decide everything that the samples seen so far allow
    void finish();

    // Decisions in decision order; take() moves them out
    std::vector<EventDecision>& decisions() { return decisions_; }
    std::vector<EventDecision> take();

    const ChannelCounters& counters() const { return counters_; }
    bool last_inhibit() const { return last_inhibit_; }
    int64_t cycle() const { return fast_cycle_; }
    size_t undecided() const { return events_.size(); }

    void set_probe(std::vector<ChannelProbe>* probe) { probe_ = probe; }

    static constexpr int kLag = 128;

private:
    struct Pending {
        int64_t n0 = 0;
        int64_t t = -1;
        int64_t t_prev = INT64_MIN;
        int64_t t_next = INT64_MAX;
        int width = -1;
        bool piled_up = false;
        bool no_cf = false;
        bool width_known = false;
        int32_t fast_at_t = 0;
        bool admitted = false;
        bool dropped = false;
        std::array<FilterResult, kFilters> filters{};
        std::array<bool, kFilters> inhibit_in_window{};
    };

    static constexpr int kRing = 2048;
    static constexpr int kMask = kRing - 1;

    void fast_step(uint16_t sample, bool inhibit_sync, bool external_inhibit, bool running);
    void slow_step(int64_t n);
    void end_search(Pending& event, int64_t last_searched, bool found);
    void decide(Pending& event, int64_t n);
    Pending& event_at(int64_t sequence) { return events_[sequence - events_base_]; }

    ChannelParams params_;
    int channel_;
    int rise_fast_;
    int decision_delay_;

    int64_t fast_cycle_ = -1;
    int64_t slow_cycle_ = -1;

    // inhibit alignment
    std::array<uint8_t, 64> inhibit_delay_{};
    bool inhibit_primed_ = false;
    int64_t last_delayed_inhibit_ = INT64_MIN / 2;
    bool last_inhibit_ = false;

    // fast channel
    std::vector<uint16_t> samples_;
    std::vector<int32_t> fast_sum_;
    std::vector<int32_t> fast_;
    std::vector<uint8_t> inhibit_;
    std::vector<uint32_t> quiet_;
    int32_t fast_sum_current_ = 0;
    bool armed_ = true;
    bool searching_ = false;
    int64_t search_sequence_ = -1;
    int64_t disarmed_sequence_ = -1;
    int64_t last_t_ = INT64_MIN;
    int64_t last_t_sequence_ = -1;
    uint32_t quiet_current_ = 0;

    // slow channel
    std::array<std::vector<int32_t>, kFilters> slow_sum_;
    std::array<std::array<int64_t, kBaselineLengths>, kFilters> baseline_{};
    int64_t slow_last_inhibit_ = INT64_MIN / 2;

    // events from trigger to decision
    std::deque<Pending> events_;
    int64_t events_base_ = 0;
    int64_t next_sequence_ = 0;
    int64_t admit_sequence_ = 0;
    std::array<int64_t, kFilters> capture_sequence_{};
    std::array<int64_t, kFilters> window_sequence_{};
    int64_t decide_sequence_ = 0;
    std::deque<int64_t> decision_queue_;
    std::array<std::deque<int64_t>, kFilters> capture_queue_;

    ChannelCounters counters_;
    std::vector<EventDecision> decisions_;
    std::vector<ChannelProbe>* probe_ = nullptr;
};

}  // namespace ballast

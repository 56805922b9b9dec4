// Channel model

#include "ballast/channel.h"

#include <algorithm>
#include <stdexcept>

namespace ballast {

namespace {

int64_t shift_floor(int64_t value, int bits) {
    if (value >= 0) return value >> bits;
    return -((-value + (int64_t(1) << bits) - 1) >> bits);
}

void saturating_increment(uint32_t& counter) {
    if (counter != 0xFFFFFFFFu) ++counter;
}

bool clears_previous(int64_t t, int64_t t_prev, int pre) {
    if (t_prev == INT64_MIN) return true;
#ifdef BALLAST_PERTURB
    // Deliberately wrong: a neighbor exactly SLOW_PRE_k back is refused
    return t - t_prev > pre;
#else
    return t - t_prev >= pre;
#endif
}

}  // namespace

int32_t wrap22(int64_t value) {
    int64_t low = value & 0x3FFFFF;
    if (low & 0x200000) low -= 0x400000;
    return static_cast<int32_t>(low);
}

uint16_t calibrate(int32_t amplitude, uint32_t gain, int32_t offset) {
    int64_t scaled = shift_floor(int64_t(amplitude) * int64_t(gain) + 32768, 16) + offset;
    return static_cast<uint16_t>(std::clamp<int64_t>(scaled, 0, 65535));
}

ChannelModel::ChannelModel(const ChannelParams& params, int channel)
    : params_(params), channel_(channel) {
    std::string error = params.check();
    if (!error.empty()) throw std::invalid_argument(error);
    rise_fast_ = params.fast_rise_samples();
    decision_delay_ = params.decision_delay();
    samples_.assign(kRing, 0);
    fast_sum_.assign(kRing, 0);
    fast_.assign(kRing, 0);
    inhibit_.assign(kRing, 0);
    quiet_.assign(kRing, 0);
    for (auto& ring : slow_sum_) ring.assign(512, 0);
}

void ChannelModel::step(uint16_t sample, bool inhibit_sync, bool external_inhibit, bool running) {
    fast_step(sample, inhibit_sync, external_inhibit, running);
    if (fast_cycle_ - kLag >= 0) slow_step(fast_cycle_ - kLag);
}

void ChannelModel::fast_step(uint16_t sample, bool inhibit_sync, bool external_inhibit, bool running) {
    const int64_t m = ++fast_cycle_;
    const int idx = m & kMask;

    // Align inhibit; the history before run start repeats the first value
    bool level = inhibit_sync != params_.inh_polarity;
    if (!inhibit_primed_) {
        inhibit_delay_.fill(level);
        inhibit_primed_ = true;
    }
    inhibit_delay_[m & 63] = level;
    if (inhibit_delay_[(m - params_.inh_delay) & 63]) last_delayed_inhibit_ = m;
    bool aligned = m - last_delayed_inhibit_ <= params_.inh_hold;
    bool inh = aligned || external_inhibit || m < kStartupInhibit;
    last_inhibit_ = inh;
    if (running) {
        saturating_increment(counters_.real_time);
        if (!inh) saturating_increment(counters_.live_time);
    }

    // Fast trapezoid
    samples_[idx] = sample;
    int32_t oldest = m >= rise_fast_ ? samples_[(m - rise_fast_) & kMask] : 0;
    fast_sum_current_ += int32_t(sample) - oldest;
    fast_sum_[idx] = fast_sum_current_;
    int64_t back = m - rise_fast_ - params_.fast_gap;
    int32_t fast = fast_sum_current_ - (back >= 0 ? fast_sum_[back & kMask] : 0);
    fast_[idx] = fast;
    int32_t delayed = m >= params_.cf_delay ? fast_[(m - params_.cf_delay) & kMask] : 0;
    bool cf_ok = 256 * int64_t(delayed) >= int64_t(params_.cf_frac) * fast;

    // Trigger and re-arm
    bool trigger = false;
    if (armed_) {
        if (running && params_.enable && !inh && fast >= params_.fast_thr) {
            trigger = true;
            armed_ = false;
            Pending event;
            event.n0 = m;
            events_.push_back(event);
            disarmed_sequence_ = search_sequence_ = next_sequence_++;
            searching_ = true;
            saturating_increment(counters_.input);
        }
    } else if (fast < params_.fast_thr - params_.fast_hyst) {
        armed_ = true;
        Pending& event = event_at(disarmed_sequence_);
        event.width = int(m - event.n0);
        event.width_known = true;
        event.piled_up = event.width > params_.fast_maxw;
        if (searching_) end_search(event, m - 1, false);
    }

    // Constant-fraction search while disarmed
    if (!armed_) {
        Pending& event = event_at(disarmed_sequence_);
        if (searching_) {
            if (cf_ok)
                end_search(event, m, true);
            else if (m == event.n0 + 2 * rise_fast_ + params_.fast_gap)
                end_search(event, m, false);
        }
        if (!event.width_known && m - event.n0 >= params_.fast_maxw) event.piled_up = true;
    }

    // Quiet time for the baseline condition
    bool busy = inh || !armed_ || !running;
    quiet_current_ = busy ? 0 : (quiet_current_ == 0xFFFFFFFFu ? quiet_current_ : quiet_current_ + 1);
    quiet_[idx] = quiet_current_;
    inhibit_[idx] = inh;

    if (probe_) {
        ChannelProbe probe;
        probe.cycle = m;
        probe.sample = sample;
        probe.inhibit = inh;
        probe.fast = fast;
        probe.armed = armed_;
        probe.trigger = trigger;
        probe_->push_back(probe);
    }
}

void ChannelModel::end_search(Pending& event, int64_t last_searched, bool found) {
    searching_ = false;
    event.t = found ? last_searched : std::min(event.n0 + rise_fast_, last_searched);
    event.no_cf = !found;
    event.fast_at_t = fast_[event.t & kMask];
    event.t_prev = last_t_;
    if (last_t_sequence_ >= events_base_ && last_t_sequence_ >= 0) event_at(last_t_sequence_).t_next = event.t;
    last_t_ = event.t;
    last_t_sequence_ = search_sequence_;
}

void ChannelModel::slow_step(int64_t n) {
    slow_cycle_ = n;
    const int idx = n & kMask;
    const int32_t sample = samples_[idx];

    // Slow trapezoids
    std::array<int32_t, kFilters> trapezoid;
    for (int k = 0; k < kFilters; ++k) {
        int rise = params_.slow_rise[k];
        int32_t oldest = n >= rise ? samples_[(n - rise) & kMask] : 0;
        std::vector<int32_t>& ring = slow_sum_[k];
        int32_t sum = wrap22(int64_t(ring[(n - 1) & 511]) + sample - oldest);
        ring[n & 511] = sum;
        int64_t back = n - rise - params_.slow_gap[k];
        trapezoid[k] = wrap22(int64_t(sum) - (back >= 0 ? ring[back & 511] : 0));
    }

    if (inhibit_[idx]) slow_last_inhibit_ = n;

    // Baseline averages, with the look-ahead of BL_GUARD cycles
    int64_t ahead = n + params_.bl_guard;
    int64_t quiet = ahead <= fast_cycle_ ? int64_t(quiet_[ahead & kMask])
                                         : int64_t(quiet_current_) + (ahead - fast_cycle_);
    std::array<bool, kFilters> base{};
    for (int k = 0; k < kFilters; ++k) {
        int64_t span = 2 * params_.slow_rise[k] + params_.slow_gap[k] + params_.bl_guard;
        base[k] = quiet >= span;
        if (!base[k]) continue;
        for (int j = 0; j < kBaselineLengths; ++j) {
            if (n % (kFilters * kBaselineLengths) != k * kBaselineLengths + j) continue;
            int64_t& average = baseline_[k][j];
            average += shift_floor(int64_t(trapezoid[k]) * 1024 - average, params_.bl_length[j]);
        }
    }

    if (probe_ && !probe_->empty()) {
        int64_t first = probe_->front().cycle;
        if (n >= first && n - first < int64_t(probe_->size())) {
            ChannelProbe& probe = (*probe_)[n - first];
            probe.trapezoid = trapezoid;
            probe.base = base;
        }
    }

    // Admit events to the decision queue at their constant-fraction time
    while (admit_sequence_ < next_sequence_) {
        Pending& event = event_at(admit_sequence_);
        if (event.t < 0 || event.t > n) break;
        if (event.t < n) throw std::logic_error("event admitted late");
        while (!decision_queue_.empty() && decision_queue_.front() < n) decision_queue_.pop_front();
        if (decision_queue_.size() >= 64) {
            event.dropped = true;
            EventDecision decision;
            decision.channel = channel_;
            decision.trigger_cycle = event.n0;
            decision.cf_cycle = event.t;
            decision.decision_cycle = n;
            decision.width = event.width_known ? event.width : -1;
            decision.fast_at_t = event.fast_at_t;
            decision.no_cf = event.no_cf;
            decision.rejection = Rejection::kQueue;
            for (auto& filter : decision.filters) filter.reasons = kReasonDropped;
            decisions_.push_back(decision);
            saturating_increment(counters_.rejected_queue);
        } else {
            decision_queue_.push_back(event.t + decision_delay_);
            event.admitted = true;

            // Take a capture queue entry per filter whose pre-window is clear
            for (int k = 0; k < kFilters; ++k) {
                if (!clears_previous(event.t, event.t_prev, params_.slow_pre[k])) continue;
                std::deque<int64_t>& queue = capture_queue_[k];
                while (!queue.empty() && queue.front() < n) queue.pop_front();
                if (queue.size() >= kCaptureQueueDepth) {
                    event.filters[k].reasons |= kReasonQueueFull;
                    continue;
                }
                queue.push_back(event.t + decision_delay_);
                event.filters[k].queued = true;
            }
        }
        ++admit_sequence_;
    }

    // Captures at t + CAP_k
    for (int k = 0; k < kFilters; ++k) {
        int64_t& sequence = capture_sequence_[k];
        while (sequence < admit_sequence_) {
            Pending& event = event_at(sequence);
            int64_t when = event.t + params_.slow_cap[k];
            if (when > n) break;
            if (when < n) throw std::logic_error("capture missed");
            ++sequence;
            if (!event.admitted) continue;
            FilterResult& result = event.filters[k];
            if (!result.queued) continue;
            result.captured = true;
            result.raw = trapezoid[k];
            if (result.raw < params_.bl_thr1[k])
                result.baseline_select = 2;
            else if (result.raw < params_.bl_thr2[k])
                result.baseline_select = 1;
            else
                result.baseline_select = 0;
            result.baseline = int32_t(shift_floor(baseline_[k][result.baseline_select] + 512, 10));
            result.amplitude = result.raw - result.baseline;
        }
    }

    // Inhibit inside the window, known at t + SLOW_POST_k
    for (int k = 0; k < kFilters; ++k) {
        int64_t& sequence = window_sequence_[k];
        while (sequence < admit_sequence_) {
            Pending& event = event_at(sequence);
            int64_t when = event.t + params_.slow_post[k];
            if (when > n) break;
            if (when < n) throw std::logic_error("window check missed");
            ++sequence;
            if (event.admitted) event.inhibit_in_window[k] = slow_last_inhibit_ > event.t - params_.slow_pre[k];
        }
    }

    // Decide at t + D_dec
    while (decide_sequence_ < admit_sequence_) {
        Pending& event = event_at(decide_sequence_);
        if (event.dropped) {
            ++decide_sequence_;
            continue;
        }
        int64_t when = event.t + decision_delay_;
        if (when > n) break;
        if (when < n) throw std::logic_error("decision missed");
        decide(event, n);
        ++decide_sequence_;
    }

    // Retire events that nothing refers to any more
    int64_t oldest_needed = decide_sequence_;
    for (int k = 0; k < kFilters; ++k)
        oldest_needed = std::min({oldest_needed, capture_sequence_[k], window_sequence_[k]});
    if (!armed_) oldest_needed = std::min(oldest_needed, disarmed_sequence_);
    while (!events_.empty() && events_base_ < oldest_needed) {
        events_.pop_front();
        ++events_base_;
    }
}

void ChannelModel::decide(Pending& event, int64_t n) {
    EventDecision decision;
    decision.channel = channel_;
    decision.trigger_cycle = event.n0;
    decision.cf_cycle = event.t;
    decision.decision_cycle = n;
    decision.width = event.width_known ? event.width : -1;
    decision.fast_at_t = event.fast_at_t;
    decision.no_cf = event.no_cf;
    decision.piled_up = event.piled_up;

    for (int k = 0; k < kFilters; ++k) {
        FilterResult& result = event.filters[k];
        if (event.piled_up) result.reasons |= kReasonPileup;
        if (!clears_previous(event.t, event.t_prev, params_.slow_pre[k])) result.reasons |= kReasonPrevious;
        if (event.t_next != INT64_MAX && event.t_next - event.t <= params_.slow_post[k]) result.reasons |= kReasonNext;
        if (event.inhibit_in_window[k]) result.reasons |= kReasonInhibit;
        if (event.fast_at_t > params_.ovr_limit[k]) result.reasons |= kReasonOverRange;
        decision.filters[k] = result;
    }

    // Keep the longest eligible filter
    for (int k = kFilters - 1; k >= 0; --k) {
        if (decision.filters[k].reasons == 0 && decision.filters[k].captured) {
            decision.filter = k;
            break;
        }
    }

    if (decision.filter >= 0) {
        int k = decision.filter;
        decision.accepted = true;
        decision.energy = calibrate(decision.filters[k].amplitude, params_.gain[k], params_.offset[k]);
        saturating_increment(counters_.output);
    } else if (decision.filters[0].reasons & kReasonOverRange) {
        decision.rejection = Rejection::kOverRange;
        saturating_increment(counters_.rejected_overrange);
    } else if (decision.filters[0].reasons & kReasonInhibit) {
        decision.rejection = Rejection::kInhibit;
        saturating_increment(counters_.rejected_inhibit);
    } else {
        decision.rejection = Rejection::kPileup;
        saturating_increment(counters_.rejected_pileup);
    }
    decisions_.push_back(decision);
}

void ChannelModel::finish() {
    if (searching_) end_search(event_at(search_sequence_), fast_cycle_, false);
    for (int64_t n = slow_cycle_ + 1; n <= fast_cycle_; ++n) slow_step(n);
}

std::vector<EventDecision> ChannelModel::take() {
    std::vector<EventDecision> out;
    out.swap(decisions_);
    return out;
}

}  // namespace ballast

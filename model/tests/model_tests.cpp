// Model unit tests

#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#include "ballast/channel.h"
#include "ballast/generator.h"
#include "ballast/params.h"
#include "ballast/random.h"
#include "ballast/rates.h"
#include "ballast/run.h"

using namespace ballast;

namespace {

int failures_in_test = 0;

#define CHECK(condition)                                                                 \
    do {                                                                                 \
        if (!(condition)) {                                                              \
            ++failures_in_test;                                                          \
            std::printf("  check failed at line %d: %s\n", __LINE__, #condition);       \
        }                                                                                \
    } while (0)

#define CHECK_EQ(actual, expected)                                                              \
    do {                                                                                        \
        long long actual_value = (long long)(actual), expected_value = (long long)(expected);   \
        if (actual_value != expected_value) {                                                   \
            ++failures_in_test;                                                                 \
            std::printf("  check failed at line %d: %s is %lld, expected %lld\n", __LINE__,     \
                        #actual, actual_value, expected_value);                                 \
        }                                                                                       \
    } while (0)

// Noiseless single-channel trace built from steps
struct Trace {
    double base;
    double slope = 0.0;
    std::vector<double> increment;
    std::vector<double> level;
    std::vector<uint8_t> inhibit;

    Trace(int64_t cycles, double base_level) : base(base_level), increment(cycles, 0.0), inhibit(cycles, 0) {}

    size_t size() const { return increment.size(); }
    void step(int64_t at, double height, int rise = 0) {
        int spread = std::max(rise, 1);
        for (int i = 0; i < spread && at + i < int64_t(size()); ++i) increment[at + i] += height / spread;
    }
    void ramp(double per_cycle) { slope = per_cycle; }
    void pulse_inhibit(int64_t at, int64_t length) {
        for (int64_t n = at; n < at + length && n < int64_t(size()); ++n) inhibit[n] = 1;
    }
    void build() {
        level.assign(size(), 0.0);
        double sum = base;
        for (size_t n = 0; n < size(); ++n) {
            sum += increment[n];
            level[n] = sum + slope * double(n);
        }
    }
    uint16_t sample(int64_t n) const { return uint16_t(std::floor(level[n] + 1e-9)); }
};

std::vector<EventDecision> run_channel(const ChannelParams& params, Trace& trace) {
    trace.build();
    ChannelModel channel(params);
    for (size_t n = 0; n < trace.level.size(); ++n) channel.step(trace.sample(n), trace.inhibit[n], false, true);
    channel.finish();
    return channel.take();
}

// Stimulus with the same noiseless trace on every channel
Stimulus stimulus_from(Trace& trace, int64_t stop) {
    trace.build();
    Stimulus stimulus;
    stimulus.resize(trace.level.size());
    for (size_t n = 0; n < trace.level.size(); ++n) {
        stimulus.samples[n].fill(trace.sample(n));
        stimulus.inhibit[n] = trace.inhibit[n] ? 0xFF : 0;
        stimulus.timing[n] = kGateIn;
    }
    stimulus.control[stop] = kControlStop;
    return stimulus;
}

// First 200,000 samples of the generator defaults at 1 Mcps, seed 7
constexpr uint64_t kGeneratorHash = 0xc819a481a4ca09a7ull;

// Run settings with 1 LSB = 2 eV for an 8 eV/count detector
RunParams calibrated_run() {
    RunParams params;
    for (auto& ch : params.channel) set_calibration(ch, 8.0, 2.0);
    params.pixel_timer = false;
    return params;
}

uint32_t energy_word(uint64_t record) { return uint32_t(record >> 32); }

// Extension word of a full record: 0 live time, 1 input count, 2 output count
uint32_t extension_word(const PixelRecord& record, int channel, int which) {
    size_t index = 6 + kChannels * 1024 + 3 * channel + which;
    return index < record.words.size() ? record.words[index] : 0xDEADBEEFu;
}
uint32_t record_type(uint64_t record) { return energy_word(record) >> 29; }

// ---------------------------------------------------------------------------

void test_register_defaults() {
    RunParams params;
    bool seen_fast = false, seen_bl = false, seen_inh = false, seen_thr = false;
    for (const RegisterWrite& write : encode_registers(params)) {
        if (write.address == 0x1100) { CHECK_EQ(write.data, 0x28800423); seen_fast = true; }
        if (write.address == 0x1101) { CHECK_EQ(write.data, 0x00140050); seen_thr = true; }
        if (write.address == 0x1102) { CHECK_EQ(write.data, 0x00C80400); seen_inh = true; }
        if (write.address == 0x1103) { CHECK_EQ(write.data, 0x00080852); seen_bl = true; }
        RunParams copy;
        std::string error;
        CHECK(apply_register_write(copy, write.address, write.data, &error));
    }
    CHECK(seen_fast && seen_thr && seen_inh && seen_bl);
    CHECK(params.check().empty());
    CHECK_EQ(params.channel[0].decision_delay(), 270);

    std::string error;
    CHECK(!apply_register_write(params, 0x1130, 0, &error));
    CHECK(!apply_register_write(params, 0x7777, 0, &error));
    CHECK(apply_register_write(params, 0x1300 + 0x08 + 8 * 3, 200 | 12 << 16, &error));
    CHECK_EQ(params.channel[5].slow_rise[3], 200);
    CHECK_EQ(params.channel[5].slow_gap[3], 12);
    CHECK(apply_register_write(params, 0x1100 + 0x40 * 2 + 0x0D, 0xFFF0, &error));
    CHECK_EQ(params.channel[2].offset[0], -16);

    ChannelParams bad;
    bad.slow_rise[2] = 40;
    CHECK(!bad.check().empty());
}

void test_arithmetic() {
    CHECK_EQ(wrap22((1 << 21)), -(1 << 21));
    CHECK_EQ(wrap22((1 << 21) - 1), (1 << 21) - 1);
    CHECK_EQ(wrap22(-(1 << 22) - 5), -5);
    CHECK_EQ(calibrate(1000, 0x10000, 0), 1000);
    CHECK_EQ(calibrate(3, 0x8000, 0), 2);        // 1.5 rounds up
    CHECK_EQ(calibrate(-3, 0x8000, 0), 0);       // clamps at zero
    CHECK_EQ(calibrate(-3, 0x8000, 10), 9);      // -1.5 rounds to -1
    CHECK_EQ(calibrate(200000, 0x3FFFF, 0), 65535);
    CHECK_EQ(calibrate(5, 0x10000, -2), 3);
}

void test_step_amplitude() {
    ChannelParams params;
    set_calibration(params, 8.0, 2.0);
    for (double height : {100.0, 737.0, 3000.0}) {
        Trace trace(6000, 2000.0);
        trace.step(3000, height);
        std::vector<EventDecision> events = run_channel(params, trace);
        CHECK_EQ(events.size(), 1);
        if (events.size() != 1) continue;
        const EventDecision& event = events[0];
        CHECK(event.accepted);
        CHECK_EQ(event.filter, 3);
        CHECK_EQ(event.trigger_cycle, 3000);
        CHECK_EQ(event.cf_cycle, 3007);
        CHECK_EQ(event.decision_cycle, 3007 + params.decision_delay());
        for (int k = 0; k < kFilters; ++k) {
            CHECK_EQ(event.filters[k].amplitude, int64_t(params.slow_rise[k] * height));
            CHECK_EQ(event.filters[k].reasons, 0);
        }
        int64_t expected = (int64_t(params.slow_rise[3] * height) * params.gain[3] + 32768) >> 16;
        CHECK_EQ(event.energy, expected);
        CHECK_EQ(event.energy, int64_t(height * 4));
    }
}

void test_pileup() {
    ChannelParams params;

    // Two triggers 20 cycles apart are inside every window
    Trace close(6000, 2000.0);
    close.step(3000, 500);
    close.step(3020, 500);
    close.build();
    ChannelModel channel(params);
    for (size_t n = 0; n < close.level.size(); ++n) channel.step(close.sample(n), 0, false, true);
    channel.finish();
    std::vector<EventDecision> events = channel.take();
    CHECK_EQ(events.size(), 2);
    for (const auto& event : events) {
        CHECK(!event.accepted);
        CHECK(event.rejection == Rejection::kPileup);
    }
    CHECK_EQ(channel.counters().rejected_pileup, 2);
    CHECK_EQ(channel.counters().output, 0);

    // A trigger held longer than FAST_MAXW is piled up on its own
    Trace wide(6000, 2000.0);
    for (int i = 0; i < 6; ++i) wide.step(3000 + 9 * i, 400);
    events = run_channel(params, wide);
    CHECK_EQ(events.size(), 1);
    if (!events.empty()) {
        CHECK(events[0].piled_up);
        CHECK(!events[0].accepted);
        for (const auto& filter : events[0].filters) CHECK(filter.reasons & kReasonPileup);
    }
}

void test_neighbor_windows() {
    ChannelParams params;
    for (int k = 0; k < kFilters; ++k) {
        for (int delta : {-1, 0, 1}) {
            int distance = params.slow_pre[k] + delta;
            Trace trace(8000, 2000.0);
            trace.step(3000, 600);
            trace.step(3000 + distance, 600);
            std::vector<EventDecision> events = run_channel(params, trace);
            CHECK_EQ(events.size(), 2);
            if (events.size() != 2) continue;

            // First event: the next neighbor must be beyond SLOW_POST
            int first_expected = -1, second_expected = -1;
            for (int j = 0; j < kFilters; ++j) {
                if (distance > params.slow_post[j]) first_expected = j;
                if (distance >= params.slow_pre[j]) second_expected = j;
            }
            CHECK_EQ(events[0].cf_cycle + distance, events[1].cf_cycle);
            CHECK_EQ(events[0].filter, first_expected);
            CHECK_EQ(events[1].filter, second_expected);
            if (events[1].accepted) CHECK_EQ(events[1].filters[second_expected].amplitude, 600 * params.slow_rise[second_expected]);
            if (events[0].filter != first_expected || events[1].filter != second_expected)
                std::printf("  filter %d distance %d: selected %d and %d\n", k, distance, events[0].filter, events[1].filter);
        }
    }
}

void test_inhibit_before_capture() {
    ChannelParams params;
    Trace trace(8000, 2000.0);
    trace.step(3000, 700);
    int64_t t = 3007;
    int64_t inhibit_cycle = t + params.slow_cap[3] - 4;

    // The channel sees the pin after the synchronizer, then INH_DELAY
    trace.pulse_inhibit(inhibit_cycle - params.inh_delay, 1);
    std::vector<EventDecision> events = run_channel(params, trace);
    CHECK_EQ(events.size(), 1);
    if (events.empty()) return;
    CHECK(events[0].filters[3].reasons & kReasonInhibit);
    CHECK_EQ(events[0].filters[2].reasons, 0);
    CHECK_EQ(events[0].filter, 2);
    CHECK_EQ(events[0].filters[2].amplitude, 700 * params.slow_rise[2]);

    // Inhibit inside the window of every filter rejects the event as inhibit
    Trace blocked(8000, 2000.0);
    blocked.step(3000, 700);
    blocked.pulse_inhibit(t + 5 - params.inh_delay, 1);
    events = run_channel(params, blocked);
    CHECK_EQ(events.size(), 1);
    if (!events.empty()) CHECK(events[0].rejection == Rejection::kInhibit);
}

void test_over_range() {
    ChannelParams params;
    Trace trace(6000, 2000.0);
    trace.step(3000, 7200);  // F = 57,600 exceeds OVR_LIMIT_3 = 57,344
    std::vector<EventDecision> events = run_channel(params, trace);
    CHECK_EQ(events.size(), 1);
    if (!events.empty()) {
        CHECK_EQ(events[0].fast_at_t, 57600);
        CHECK(events[0].filters[3].reasons & kReasonOverRange);
        CHECK_EQ(events[0].filter, 2);
    }

    params.ovr_limit = {1000, 1000, 1000, 1000};
    trace.build();
    ChannelModel channel(params);
    for (size_t n = 0; n < trace.level.size(); ++n) channel.step(trace.sample(n), 0, false, true);
    channel.finish();
    events = channel.take();
    CHECK_EQ(events.size(), 1);
    if (!events.empty()) CHECK(events[0].rejection == Rejection::kOverRange);
    CHECK_EQ(channel.counters().rejected_overrange, 1);
}

void test_cf_time_walk() {
    ChannelParams params;
    int64_t t_small = -1, t_large = -1, n0_small = -1, n0_large = -1;
    for (double height : {15.0, 3000.0}) {
        Trace trace(6000, 2000.0);
        trace.step(3000, height, 4);
        std::vector<EventDecision> events = run_channel(params, trace);
        CHECK_EQ(events.size(), 1);
        if (events.empty()) return;
        CHECK(!events[0].no_cf);
        (height < 100 ? t_small : t_large) = events[0].cf_cycle;
        (height < 100 ? n0_small : n0_large) = events[0].trigger_cycle;
    }
    CHECK(n0_small > n0_large);  // the trigger walks with amplitude
    CHECK_EQ(t_small, t_large);
}

void test_baseline_ramp() {
    ChannelParams params;
    const double slope = 1.0 / 16.0;
    Trace trace(40000, 1000.0);
    trace.ramp(slope);
    for (int64_t at : {10000, 20000, 30000}) trace.step(at, 500);
    std::vector<EventDecision> events = run_channel(params, trace);
    CHECK_EQ(events.size(), 3);
    for (const auto& event : events) {
        CHECK(event.accepted);
        for (int k = 0; k < kFilters; ++k) {
            int rise = params.slow_rise[k], gap = params.slow_gap[k];
            double ramp_offset = slope * rise * (rise + gap);
            const FilterResult& filter = event.filters[k];
            CHECK(std::fabs(filter.baseline - ramp_offset) <= 0.02 * ramp_offset + 2);
            CHECK(std::fabs(filter.amplitude - 500.0 * rise) <= rise / 4.0 + 2);
            CHECK(std::fabs(filter.raw - 500.0 * rise) >= ramp_offset - 2);
        }
    }
}

void test_back_to_back_increments() {
    RunParams params = calibrated_run();
    Trace trace(20000, 2000.0);
    for (int i = 0; i < 10; ++i) trace.step(2000 + 1000 * i, 300);
    Stimulus stimulus = stimulus_from(trace, 17000);
    RunResult result = run_model(params, stimulus, HostSchedule{});
    int bin = result.events[0].empty() ? 0 : result.events[0][0].energy >> params.pixel_shift;
    CHECK_EQ(result.pixels.size(), 1);
    if (result.pixels.empty()) return;
    const auto& words = result.pixels[0].words;
    for (int c = 0; c < kChannels; ++c) {
        // Eight channels decide into one bin in the same cycle, ten times over
        uint32_t word = words[6 + c * 1024 + bin / 2];
        CHECK_EQ((bin & 1) ? word >> 16 : word & 0xFFFF, 10);
        CHECK_EQ(result.run_spectrum[c][result.events[c][0].energy >> params.run_shift], 10);
    }
}

void test_bank_swap_in_flight() {
    RunParams params = calibrated_run();
    params.pixel_timer = true;
    params.pixel_dwell = 4000;
    Trace trace(12000, 2000.0);
    trace.step(3990, 300);  // triggers before the advance at 4000, decided after it
    trace.step(4300, 600);  // triggers after the advance
    Stimulus stimulus = stimulus_from(trace, 9000);
    RunResult result = run_model(params, stimulus, HostSchedule{});
    CHECK_EQ(result.pixels.size(), 3);
    CHECK_EQ(result.events[0].size(), 2);
    if (result.pixels.size() != 3 || result.events[0].size() != 2) return;
    const EventDecision& before = result.events[0][0];
    const EventDecision& after = result.events[0][1];
    CHECK(before.decision_cycle > 4000);
    CHECK_EQ(before.pixel, 0);
    CHECK_EQ(after.pixel, 1);
    auto count = [&](const PixelRecord& record, uint16_t energy) {
        int bin = energy >> params.pixel_shift;
        uint32_t word = record.words[6 + bin / 2];
        return (bin & 1) ? word >> 16 : word & 0xFFFF;
    };
    CHECK_EQ(count(result.pixels[0], before.energy), 1);
    CHECK_EQ(count(result.pixels[1], before.energy), 0);
    CHECK_EQ(count(result.pixels[1], after.energy), 1);
    CHECK_EQ(count(result.pixels[0], after.energy), 0);

    // Extension words: live time, input and output per channel
    const auto& words = result.pixels[0].words;
    size_t extension = 6 + 8 * 1024;
    CHECK_EQ(words.size(), extension + 24);
    CHECK_EQ(words[extension + 1], 1);
    CHECK_EQ(words[extension + 2], 1);
    CHECK_EQ(words[extension + 0], 4000 - kStartupInhibit);
    CHECK_EQ(words[3], 4000);
}

void test_overrun_merge() {
    RunParams params = calibrated_run();
    params.pixel_timer = true;
    params.pixel_dwell = 2048;
    params.pixel_drain_cycles = 3000;
    Trace trace(16000, 2000.0);
    for (int64_t at : {1000, 3000, 5000, 7000, 9000, 11000}) trace.step(at, 300);
    Stimulus stimulus = stimulus_from(trace, 13000);
    RunResult result = run_model(params, stimulus, HostSchedule{});
    size_t advances = result.timeline.advance_cycles.size();
    CHECK_EQ(advances, 6);
    CHECK_EQ(result.pixels.size(), advances + 1);

    // Banks free after 1,024 + 3,000 cycles, so every second advance overruns
    int merged = 0, overrun = 0;
    uint32_t counted = 0, output_words = 0, input_words = 0;
    for (size_t i = 0; i < result.pixels.size(); ++i) {
        const PixelRecord& record = result.pixels[i];
        CHECK_EQ(record.pixel, i);
        merged += record.merged;
        overrun += record.overrun;
        CHECK_EQ(record.words[0] & 0xFFFFFF, record.words.size());
        CHECK_EQ(record.words[0] >> 28, 2);
        CHECK_EQ((record.words[0] >> 24) & 3, (record.merged ? 1 : 0) | (record.overrun ? 2 : 0));
        if (record.overrun) {
            CHECK_EQ(record.words.size(), 6);
            CHECK_EQ(record.words[2] >> 16, 0);
            CHECK_EQ(record.words[5] >> 16, 0);
            CHECK_EQ(record.words[3], record.close_cycle - record.open_cycle);
            CHECK(i > 0 && (result.pixels[i - 1].merged || result.pixels[i - 1].overrun));
        } else {
            CHECK_EQ(record.words.size(), 8222);
            CHECK_EQ(record.words[5] >> 16, 3);
            for (size_t w = 6; w < 6 + 1024; ++w) counted += (record.words[w] & 0xFFFF) + (record.words[w] >> 16);
            input_words += extension_word(record, 0, 1);
            output_words += extension_word(record, 0, 2);
        }
    }
    CHECK(merged >= 1);
    CHECK(overrun >= 1);
    CHECK_EQ(counted, result.counters[0].output);
    CHECK_EQ(result.counters[0].output, 6);
    CHECK_EQ(output_words, 6);
    CHECK_EQ(input_words, result.counters[0].input);
}

// Advance pins that give advances in exactly the listed cycles
void advance_at(Stimulus& stimulus, const std::vector<int64_t>& cycles) {
    for (int64_t cycle : cycles)
        for (int64_t n = cycle - 3; n < cycle + 1; ++n) stimulus.timing[n] |= kPixelAdvanceIn;
}

void test_merged_counters() {
    RunParams params = calibrated_run();
    params.pixel_external = true;
    Trace trace(12000, 2000.0);
    for (int64_t at : {2000, 4010, 4200, 6000}) trace.step(at, 300);
    trace.pulse_inhibit(5000, 100);
    const int64_t stop = 9000;
    Stimulus stimulus = stimulus_from(trace, stop);
    advance_at(stimulus, {4000, 4064});
    RunResult result = run_model(params, stimulus, HostSchedule{});
    CHECK_EQ(result.timeline.advance_cycles.size(), 2);
    CHECK_EQ(result.pixels.size(), 3);
    if (result.pixels.size() != 3) return;
    const PixelRecord& first = result.pixels[0];
    const PixelRecord& merged = result.pixels[1];
    const PixelRecord& joined = result.pixels[2];

    // The second advance finds bank 0 held, so pixel 2 joins pixel 1
    CHECK(!first.merged && !first.overrun);
    CHECK(merged.merged && !merged.overrun);
    CHECK(joined.overrun && !joined.merged);
    CHECK_EQ(first.words[3], 4000);
    CHECK_EQ(merged.words[3], stop - 4000);
    CHECK_EQ(joined.words[3], stop - 4064);
    CHECK_EQ(merged.words[0], 2u << 28 | 1u << 24 | 8222);
    CHECK_EQ(merged.words[5] >> 16, 3);
    CHECK_EQ(joined.words.size(), 6);
    CHECK_EQ(joined.words[0], 2u << 28 | 2u << 24 | 6);
    CHECK_EQ(joined.words[5] >> 16, 0);

    // Counters of both pixels in the merged record, live time by cycle
    for (int c = 0; c < kChannels; ++c) {
        const ChannelCounters& run = result.counters[c];
        CHECK_EQ(run.input, 4);
        CHECK_EQ(extension_word(first, c, 0), 4000 - kStartupInhibit);
        CHECK_EQ(extension_word(first, c, 1), 1);
        CHECK_EQ(extension_word(first, c, 2), 1);
        CHECK_EQ(extension_word(merged, c, 0), run.live_time - (4000 - kStartupInhibit));
        CHECK(extension_word(merged, c, 0) < stop - 4000 - 100);
        CHECK_EQ(extension_word(merged, c, 1), 3);
        CHECK_EQ(extension_word(merged, c, 2), 3);
        CHECK_EQ(result.pixel_sums[c].live, run.live_time);
        CHECK_EQ(result.pixel_sums[c].input, run.input);
        CHECK_EQ(result.pixel_sums[c].output, run.output);
        CHECK(!result.pixel_sums[c].saturated);
    }
}

// Timeline with timestamp equal to the cycle and advances in the listed cycles
RunTimeline plain_timeline(int64_t cycles, int64_t stop, const std::vector<int64_t>& advances) {
    RunTimeline line;
    line.timestamp.resize(cycles);
    line.pixel.resize(cycles);
    line.sync_count.assign(cycles, 0);
    uint32_t pixel = 0;
    for (int64_t n = 0; n < cycles; ++n) {
        if (pixel < advances.size() && advances[pixel] == n) ++pixel;
        line.timestamp[n] = uint64_t(n);
        line.pixel[n] = pixel;
    }
    line.advance_cycles = advances;
    line.stop_cycle = stop;
    return line;
}

EventDecision accepted_event(int channel, uint32_t pixel, int64_t decision, uint16_t energy) {
    EventDecision event;
    event.channel = channel;
    event.trigger_cycle = event.cf_cycle = decision - 300;
    event.decision_cycle = decision;
    event.accepted = true;
    event.filter = 3;
    event.energy = energy;
    event.pixel = pixel;
    return event;
}

PixelActivity quiet_activity(size_t pixels) {
    PixelActivity activity;
    activity.live.assign(pixels, {});
    activity.input.assign(pixels, {});
    return activity;
}

void test_late_rule() {
    RunParams params = calibrated_run();
    RunTimeline line = plain_timeline(5000, 3000, {1000});
    RunResult result;
    result.events[0] = {accepted_event(0, 0, 1500, 400), accepted_event(0, 0, 2024, 404),
                        accepted_event(0, 0, 2100, 65535), accepted_event(0, 1, 2200, 404)};
    result.counters[0].output = 4;
    result.counters[0].input = 4;
    build_pixels(params, line, quiet_activity(2), result);
    CHECK_EQ(result.pixels.size(), 2);
    if (result.pixels.size() != 2) return;

    // Decided 1,024 cycles after the advance, so looked up after the drain
    // began: the increment is lost, and the late event beyond the last bin is
    // no output count either. The late bit goes into the next record that leaves.
    const PixelRecord& record = result.pixels[0];
    CHECK_EQ(record.words[2], 1024u << 16);
    CHECK_EQ(record.words[6 + 50] & 0xFFFF, 1);
    CHECK_EQ(record.words[6 + 50] >> 16, 0);
    CHECK_EQ(extension_word(record, 0, 2), 1);
    CHECK_EQ(result.hist_over[0], 1);
    CHECK_EQ(result.late_records, 1);
    CHECK_EQ(result.late_increments, 2);
    CHECK_EQ(result.pixels[1].words[2], 1024u << 16 | 1u << 8);
    CHECK_EQ(extension_word(result.pixels[1], 0, 2), 1);

    // The late record excuses the sums
    bool refused = false;
    try {
        check_pixel_sums(result);
    } catch (const std::logic_error&) {
        refused = true;
    }
    CHECK(!refused);
}

// Record leaves with a drain of 500 cycles: pixel 0 at 1,000 + 1,025, pixel 1
// at 3,000 + 1,025 and pixel 2, closed by STOP at 5,000, three cycles later
// than an advance's
void test_late_next_record() {
    RunParams params = calibrated_run();
    params.pixel_drain_cycles = 500;
    RunTimeline line = plain_timeline(9000, 5000, {1000, 3000});
    RunResult result;
    const int64_t drain0 = 1000 + kSwapHold + 1;
    const int64_t drain2 = 5000 + kSwapHold + 1 + kStopDrainDelay;

    // The last increment before the drain of pixel 0 and the first one after
    // it, then one of pixel 2 after its own drain, with no record left to take it
    result.events[0] = {accepted_event(0, 0, drain0 - kIncrementDelay - 1, 400),
                        accepted_event(0, 0, drain0 - kIncrementDelay, 404)};
    result.events[3] = {accepted_event(3, 2, drain2 - kIncrementDelay, 408)};
    build_pixels(params, line, quiet_activity(3), result);
    CHECK_EQ(result.pixels.size(), 3);
    if (result.pixels.size() != 3) return;
    CHECK_EQ(result.pixels[0].words[2], 1024u << 16);
    CHECK_EQ(result.pixels[1].words[2], 1024u << 16 | 1u << 8);
    CHECK_EQ(result.pixels[2].words[2], 1024u << 16);
    CHECK_EQ(extension_word(result.pixels[0], 0, 2), 1);
    CHECK_EQ(extension_word(result.pixels[2], 3, 2), 0);
    CHECK_EQ(result.late_records, 1);
    CHECK_EQ(result.late_increments, 2);
    CHECK(result.late_after_last_record);

    // Pixel 2 joins pixel 1, whose record leaves at STOP + 1,028, after the
    // drain of pixel 0 has ended (1,000 + 1,024 + 3,000), and whose bank is free
    // 3,000 cycles later. The short record of pixel 2 leaves then and takes a
    // bit that rises before that cycle, not one that rises in it.
    params.pixel_drain_cycles = 3000;
    line = plain_timeline(9000, 4000, {1000, 1064});
    const int64_t short_leave = 4000 + kSwapHold + 1 + kStopDrainDelay - 1 + 3000;
    for (int64_t offset : {-1, 0}) {
        result = RunResult{};
        result.events[1] = {accepted_event(1, 0, short_leave + offset - kIncrementDelay - kLateVisibleDelay, 400)};
        build_pixels(params, line, quiet_activity(3), result);
        CHECK_EQ(result.pixels.size(), 3);
        if (result.pixels.size() != 3) return;
        CHECK(result.pixels[1].merged);
        CHECK(result.pixels[2].overrun);
        CHECK_EQ(result.pixels[1].words[2], 1024u << 16);
        CHECK_EQ(result.pixels[2].words[2], offset < 0 ? 1u << 8 : 0u);
        CHECK_EQ(result.late_after_last_record, offset == 0);
    }
}

// A hold end forced 64 cycles after the advance makes the increments looked up
// from then on late. The late bit goes to the next record that leaves, which is
// the late events' own record when its header is held until after them.
void test_late_measured_timing() {
    RunParams params = calibrated_run();
    params.pixel_drain_cycles = 500;
    RunTimeline line = plain_timeline(9000, 5000, {1000, 3000});
    const int64_t forced = 1000 + 64 + 1;
    params.drain_begin_at[0] = forced;
    auto events = [&](RunResult& result) {
        result.events[2] = {accepted_event(2, 0, forced - kIncrementDelay - 1, 400),
                            accepted_event(2, 0, forced - kIncrementDelay, 404),
                            accepted_event(2, 0, 1900 - kIncrementDelay - kLateVisibleDelay, 408)};
    };
    RunResult result;
    events(result);
    build_pixels(params, line, quiet_activity(3), result);
    CHECK_EQ(result.pixels.size(), 3);
    if (result.pixels.size() != 3) return;
    CHECK_EQ(result.pixels[0].words[2], 1024u << 16);
    CHECK_EQ(result.pixels[1].words[2], 1024u << 16 | 1u << 8);
    CHECK_EQ(extension_word(result.pixels[0], 2, 2), 1);
    CHECK_EQ(result.pixels[0].words[6 + 2 * 1024 + 50] & 0xFFFF, 1);
    CHECK_EQ(result.pixels[0].words[6 + 2 * 1024 + 50] >> 16, 0);
    CHECK_EQ(result.pixels[0].words[6 + 2 * 1024 + 51] & 0xFFFF, 0);
    CHECK_EQ(result.late_increments, 2);

    // Header of pixel 0 held until cycle 1,900: the first late bit rises before
    // it and goes to pixel 0, the second rises in that cycle and goes to pixel 1
    params.record_leave_at[0] = 1900;
    result = RunResult{};
    events(result);
    build_pixels(params, line, quiet_activity(3), result);
    CHECK_EQ(result.pixels.size(), 3);
    if (result.pixels.size() != 3) return;
    CHECK_EQ(result.pixels[0].words[2], 1024u << 16 | 1u << 8);
    CHECK_EQ(result.pixels[1].words[2], 1024u << 16 | 1u << 8);
    CHECK_EQ(result.late_records, 2);

    // Timing of a pixel without a record, or a leave before the record ahead
    for (int which = 0; which < 2; ++which) {
        RunParams bad = params;
        if (which == 0)
            bad.record_leave_at[7] = 6000;
        else
            bad.record_leave_at[1] = 1900;
        bool refused = false;
        result = RunResult{};
        try {
            build_pixels(bad, line, quiet_activity(3), result);
        } catch (const std::invalid_argument&) {
            refused = true;
        }
        CHECK(refused);
    }
}

RunParams sca_run() {
    RunParams params = calibrated_run();
    params.sca_mode = true;
    return params;
}

// Word of channel c in an SCA record: 0 live time, 1 input, 2 output, 3 + w window w
uint32_t sca_word(const PixelRecord& record, int channel, int which) {
    size_t index = 6 + kScaExtensionWords * channel + which;
    return index < record.words.size() ? record.words[index] : 0xDEADBEEFu;
}

void test_sca_registers() {
    RunParams params;
    CHECK(!params.sca_mode);
    for (int w = 0; w < kWindows; ++w) CHECK_EQ(params.sca_window[w], 0x00000FFF);
    for (const RegisterWrite& write : encode_registers(params)) {
        CHECK(write.address < 0x1020 || write.address > 0x102F);
        if (write.address == 0x1002) CHECK_EQ(write.data, 2);
    }

    std::string error;
    CHECK(apply_register_write(params, 0x1002, 0xA, &error));
    CHECK(params.sca_mode && params.pixel_timer && !params.pixel_external);
    CHECK(apply_register_write(params, 0x1025, 0xF123F456, &error));
    CHECK_EQ(params.window_low(5), 0x456);
    CHECK_EQ(params.window_high(5), 0x123);
    CHECK(apply_register_write(params, 0x102F, 300 << 16 | 200, &error));
    CHECK(!apply_register_write(params, 0x1030, 0, &error));
    CHECK(!apply_register_write(params, 0x101F, 0, &error));

    RunParams copy;
    int windows = 0;
    for (const RegisterWrite& write : encode_registers(params)) {
        if (write.address >= 0x1020 && write.address <= 0x102F) ++windows;
        CHECK(apply_register_write(copy, write.address, write.data, &error));
    }
    CHECK_EQ(windows, 2);
    CHECK(copy.sca_mode);
    CHECK(copy.sca_window == params.sca_window);
    CHECK_EQ(copy.pixel_drain(), 170);
    CHECK_EQ(RunParams().pixel_drain(), 6000);
}

void test_sca_windows_off() {
    RunParams params = sca_run();
    std::array<uint32_t, kWindows> counts{};
    for (uint32_t bin = 0; bin < kRunBins; ++bin) count_windows(params, bin, counts);
    for (uint32_t count : counts) CHECK_EQ(count, 0);

    // Low bound above high bound by one is still off, equal bounds hold one bin
    params.sca_window[2] = 1000 << 16 | 1001;
    params.sca_window[9] = 4095 << 16 | 4095;
    for (uint32_t bin = 0; bin < kRunBins; ++bin) count_windows(params, bin, counts);
    CHECK_EQ(counts[2], 0);
    CHECK_EQ(counts[9], 1);
}

void test_sca_overlapping_windows() {
    RunParams params = sca_run();
    params.sca_window[0] = 200 << 16 | 100;
    params.sca_window[1] = 250 << 16 | 150;
    params.sca_window[2] = 200 << 16 | 200;
    params.sca_window[3] = 4095 << 16 | 0;
    params.sca_window[15] = 299 << 16 | 300;
    RunTimeline line = plain_timeline(6000, 3000, {});
    RunResult result;
    const uint32_t bins[] = {99, 100, 150, 200, 201, 250, 251, 4095};
    for (int i = 0; i < 8; ++i) result.events[0].push_back(accepted_event(0, 0, 1000 + 10 * i, uint16_t(bins[i] << 2)));
    result.counters[0].output = 8;
    build_pixels(params, line, quiet_activity(1), result);
    CHECK_EQ(result.pixels.size(), 1);
    if (result.pixels.empty()) return;
    const PixelRecord& record = result.pixels[0];
    CHECK_EQ(record.words.size(), 158);
    CHECK_EQ(record.words[0], 2u << 28 | 158);
    CHECK_EQ(record.words[2], 0);
    CHECK_EQ(record.words[5] >> 16, 19);
    CHECK_EQ(sca_word(record, 0, 2), 8);
    const uint32_t expected[kWindows] = {3, 4, 1, 8};
    for (int w = 0; w < kWindows; ++w) CHECK_EQ(sca_word(record, 0, 3 + w), expected[w]);
    for (int c = 1; c < kChannels; ++c)
        for (int which = 0; which < kScaExtensionWords; ++which) CHECK_EQ(sca_word(record, c, which), 0);
    CHECK_EQ(result.hist_over[0], 0);
    CHECK_EQ(result.window_lost[0], 0);
    CHECK_EQ(result.pixel_sums[0].window[1], 4);
    check_pixel_sums(result);
}

void test_sca_beyond_last_bin() {
    for (bool sca : {false, true}) {
        RunParams params = calibrated_run();
        params.sca_mode = sca;
        params.pixel_shift = 0;
        params.run_shift = 0;
        params.sca_window[0] = 4095 << 16 | 0;
        RunTimeline line = plain_timeline(6000, 3000, {});
        RunResult result;

        // Pixel bin beyond 2,047 with run bin 4,095, then beyond both spectra
        result.events[0] = {accepted_event(0, 0, 1000, 4095), accepted_event(0, 0, 1010, 5000)};
        build_pixels(params, line, quiet_activity(1), result);
        CHECK_EQ(result.pixels.size(), 1);
        if (result.pixels.empty()) continue;
        const PixelRecord& record = result.pixels[0];
        CHECK_EQ(result.hist_over[0], sca ? 1 : 2);
        CHECK_EQ(result.run_spectrum[0][4095], 1);
        if (sca) {
            CHECK_EQ(sca_word(record, 0, 2), 2);
            CHECK_EQ(sca_word(record, 0, 3), 1);
        } else {
            CHECK_EQ(extension_word(record, 0, 2), 2);
            CHECK_EQ(record.words[2], 1024u << 16);
        }
    }
}

void test_sca_saturation() {
    RunParams params = sca_run();
    params.sca_window[0] = 10 << 16 | 10;
    params.sca_window[1] = 20 << 16 | 0;
    std::array<uint32_t, kWindows> counts{};
    counts[0] = 0xFFFFFFFEu;
    counts[1] = 0xFFFFFFFFu;
    counts[2] = 7;
    count_windows(params, 10, counts);
    CHECK_EQ(counts[0], 0xFFFFFFFFu);
    CHECK_EQ(counts[1], 0xFFFFFFFFu);
    count_windows(params, 10, counts);
    CHECK_EQ(counts[0], 0xFFFFFFFFu);
    CHECK_EQ(counts[1], 0xFFFFFFFFu);
    CHECK_EQ(counts[2], 7);
}

// A burst of accepted events spaced by a number of cycles, in pixel 0
RunResult sca_burst(const RunParams& params, int64_t spacing, int count) {
    RunTimeline line = plain_timeline(8000, 5000, {3000});
    RunResult result;
    for (int i = 0; i < count; ++i) result.events[2].push_back(accepted_event(2, 0, 1000 + spacing * i, 400));
    result.events[2].push_back(accepted_event(2, 1, 3500, 400));
    result.counters[2].output = uint32_t(count + 1);
    build_pixels(params, line, quiet_activity(2), result);
    return result;
}

void test_sca_queue_loss() {
    RunParams params = sca_run();
    params.sca_window[0] = 4095 << 16 | 0;

    // One entry a cycle: the engine frees a place every fourth cycle, so from
    // the 21st entry on three of every four are lost. At two cycles the queue
    // fills at the 31st and every second one is lost after it. At four
    // cycles nothing is lost however long the burst.
    struct Case {
        int64_t spacing;
        int count;
        uint32_t lost;
    };
    for (const Case& item : {Case{1, 20, 0}, Case{1, 40, 15}, Case{2, 30, 0}, Case{2, 50, 10}, Case{4, 200, 0}}) {
        RunResult result = sca_burst(params, item.spacing, item.count);
        std::printf("  %d entries %" PRId64 " cycles apart: %u lost\n", item.count, item.spacing, result.window_lost[2]);
        CHECK_EQ(result.window_lost[2], item.lost);
        CHECK_EQ(result.pixels.size(), 2);
        if (result.pixels.size() != 2) continue;
        const PixelRecord& first = result.pixels[0];
        CHECK_EQ(first.words[2], item.lost ? 1u << 9 : 0u);
        CHECK_EQ(sca_word(first, 2, 2), item.count);
        CHECK_EQ(sca_word(first, 2, 3), item.count - item.lost);
        CHECK_EQ(result.run_spectrum[2][100], item.count + 1);
        CHECK_EQ(result.pixels[1].words[2], 0);
        CHECK_EQ(sca_word(result.pixels[1], 2, 3), 1);
        CHECK_EQ(result.window_loss_records, item.lost ? 1 : 0);
    }

    // The first loss of each burst is exactly where the spacing says
    RunResult at_one = sca_burst(params, 1, 21);
    RunResult at_two = sca_burst(params, 2, 31);
    CHECK_EQ(at_one.window_lost[2], 1);
    CHECK_EQ(at_two.window_lost[2], 1);
}

void test_sca_merged_record() {
    RunParams params = sca_run();
    params.sca_window[4] = 120 << 16 | 100;
    params.sca_window[5] = 4095 << 16 | 110;
    RunTimeline line = plain_timeline(8000, 4000, {1000, 1064});
    RunResult result;
    PixelActivity activity = quiet_activity(3);
    for (int p = 0; p < 3; ++p) {
        activity.live[p][6] = 100 + p;
        activity.input[p][6] = 1;
    }
    result.events[6] = {accepted_event(6, 0, 900, 400), accepted_event(6, 1, 1100, 440),
                        accepted_event(6, 2, 1200, 480), accepted_event(6, 2, 1300, 20000)};
    result.counters[6].input = 3;
    result.counters[6].output = 4;
    result.counters[6].live_time = 303;
    build_pixels(params, line, activity, result);
    CHECK_EQ(result.pixels.size(), 3);
    if (result.pixels.size() != 3) return;
    const PixelRecord& first = result.pixels[0];
    const PixelRecord& merged = result.pixels[1];
    const PixelRecord& joined = result.pixels[2];
    CHECK(merged.merged && joined.overrun);
    CHECK_EQ(merged.words[0], 2u << 28 | 1u << 24 | 158);
    CHECK_EQ(merged.words[3], 4000 - 1000);
    CHECK_EQ(merged.words[5] >> 16, 19);
    CHECK_EQ(joined.words.size(), 6);
    CHECK_EQ(joined.words[0], 2u << 28 | 2u << 24 | 6);
    CHECK_EQ(joined.words[5] >> 16, 0);

    // Run bins 100, 110, 120 and 5,000 (beyond the last bin)
    CHECK_EQ(sca_word(first, 6, 3 + 4), 1);
    CHECK_EQ(sca_word(first, 6, 3 + 5), 0);
    CHECK_EQ(sca_word(merged, 6, 0), 101 + 102);
    CHECK_EQ(sca_word(merged, 6, 1), 2);
    CHECK_EQ(sca_word(merged, 6, 2), 3);
    CHECK_EQ(sca_word(merged, 6, 3 + 4), 2);
    CHECK_EQ(sca_word(merged, 6, 3 + 5), 2);
    CHECK_EQ(result.hist_over[6], 1);
    CHECK_EQ(result.pixel_sums[6].window[4], 3);
    check_pixel_sums(result);
}

// Entries pushed just before the drain of pixel 0 begins and taken after it
// are late: their windows are dropped, their output counts stay, and the late
// bit goes into the next record
void test_sca_late_window_entry() {
    RunParams params = sca_run();
    params.sca_window[0] = 4095 << 16 | 0;
    RunTimeline line = plain_timeline(9000, 4000, {1000, 2500});
    RunResult result;
    const int64_t drain0 = 1000 + kSwapHold + 1;
    const int64_t last = drain0 - kIncrementDelay - 1;
    for (int64_t d = last - 9; d <= last; ++d) result.events[5].push_back(accepted_event(5, 0, d, 400));
    build_pixels(params, line, quiet_activity(3), result);
    CHECK_EQ(result.pixels.size(), 3);
    if (result.pixels.size() != 3) return;

    // Ten entries a cycle apart, the last pushed in the first drain cycle and
    // taken every four cycles from one after the first push, so only entries
    // 0 and 1 are taken before the drain
    CHECK_EQ(sca_word(result.pixels[0], 5, 2), 10);
    CHECK_EQ(sca_word(result.pixels[0], 5, 3), 2);
    CHECK_EQ(result.pixels[0].words[2], 0);
    CHECK_EQ(result.pixels[1].words[2], 1u << 8);
    CHECK_EQ(result.late_increments, 8);
    CHECK_EQ(result.window_lost[5], 0);
}

// A run that starts without a clear adds to the run spectrum of the run before,
// and the window check counts only its own increments
void test_sca_second_run() {
    RunParams params = sca_run();
    params.run_shift = 0;
    params.sca_window[0] = 200 << 16 | 100;
    params.sca_window[1] = 4095 << 16 | 3000;
    RunTimeline line = plain_timeline(6000, 3000, {});
    RunResult result;
    for (auto& bins : result.run_spectrum_start) bins.assign(kRunBins, 0);
    result.run_spectrum_start[0][150] = 1000;
    result.run_spectrum_start[0][4000] = 0xFFFFFFFFu;
    result.events[0] = {accepted_event(0, 0, 1000, 150), accepted_event(0, 0, 1010, 150),
                        accepted_event(0, 0, 1020, 150), accepted_event(0, 0, 1030, 4000)};
    result.counters[0].output = 4;
    build_pixels(params, line, quiet_activity(1), result);
    CHECK_EQ(result.run_spectrum[0][150], 1003);
    CHECK_EQ(result.run_spectrum[0][4000], 0xFFFFFFFFu);
    CHECK_EQ(result.run_spectrum[1][150], 0);
    CHECK_EQ(result.pixel_sums[0].window[0], 3);
    CHECK_EQ(result.pixel_sums[0].window[1], 1);
    check_pixel_sums(result);

    // A window word that disagrees with the run spectrum is refused
    RunResult wrong = result;
    ++wrong.pixel_sums[0].window[0];
    bool refused = false;
    try {
        check_pixel_sums(wrong);
    } catch (const std::logic_error& error) {
        std::printf("  refused: %s\n", error.what());
        refused = true;
    }
    CHECK(refused);
}

// The queue of the model against a cycle-by-cycle copy of the engine's
// registers, on random bursts with no drain near them
void test_sca_queue_cycles() {
    RunParams params = sca_run();
    params.sca_window[0] = 4095 << 16 | 0;
    Random random(5);
    for (int trial = 0; trial < 200; ++trial) {
        std::vector<int64_t> decisions;
        for (int64_t d = 1000; d < 1400; d += 1 + int64_t(random.next() % 6)) decisions.push_back(d);

        // Registers of the engine: occupancy, busy, group and the two pointers
        int occupancy = 0, group = 0;
        bool busy = false;
        size_t written = 0, read = 0;
        uint32_t lost = 0;
        size_t next = 0;
        for (int64_t n = 0; n < 2000; ++n) {
            bool valid = next < decisions.size() && decisions[next] + kIncrementDelay + kWindowPushDelay == n;
            next += valid ? 1 : 0;
            bool push = valid && occupancy < kWindowQueueDepth;
            bool take = written != read && (!busy || group == 3);
            bool finish = busy && group == 3;
            lost += valid && !push ? 1 : 0;
            written += push ? 1 : 0;
            read += take ? 1 : 0;
            occupancy += (push ? 1 : 0) - (finish ? 1 : 0);
            if (busy) group = (group + 1) % 4;
            busy = take || (busy && !finish);
        }

        RunTimeline line = plain_timeline(4000, 3000, {});
        RunResult result;
        for (int64_t d : decisions) result.events[0].push_back(accepted_event(0, 0, d, 400));
        build_pixels(params, line, quiet_activity(1), result);
        CHECK_EQ(result.window_lost[0], lost);
        if (result.window_lost[0] != lost) break;
        CHECK_EQ(sca_word(result.pixels[0], 0, 3), decisions.size() - lost);
    }
}

void test_counter_saturation() {
    RunParams params = calibrated_run();
    RunTimeline line = plain_timeline(5000, 3000, {1000, 1064});
    PixelActivity activity = quiet_activity(3);
    activity.live[0][0] = (uint64_t(1) << 32) + 5;
    activity.input[0][0] = 0xFFFFFFFEu;
    activity.input[1][1] = 0x80000000u;
    activity.input[2][1] = 0x80000000u;
    activity.live[1][2] = 0x7FFFFFFFu;
    activity.live[2][2] = 0x80000000u;
    RunResult result;
    build_pixels(params, line, activity, result);
    CHECK_EQ(result.pixels.size(), 3);
    if (result.pixels.size() != 3) return;
    CHECK(result.pixels[1].merged);
    CHECK_EQ(extension_word(result.pixels[0], 0, 0), 0xFFFFFFFFu);
    CHECK_EQ(extension_word(result.pixels[0], 0, 1), 0xFFFFFFFEu);
    CHECK_EQ(extension_word(result.pixels[1], 1, 1), 0xFFFFFFFFu);
    CHECK_EQ(extension_word(result.pixels[1], 2, 0), 0xFFFFFFFFu);
    CHECK(result.pixel_sums[0].saturated);
    CHECK(result.pixel_sums[1].saturated);
    CHECK(result.pixel_sums[2].saturated);
    CHECK(!result.pixel_sums[3].saturated);
}

void test_record_queue_limit() {
    RunParams params = calibrated_run();
    params.pixel_external = true;
    params.pixel_drain_cycles = 100000;
    Trace trace(9000, 2000.0);
    trace.step(1500, 300);
    trace.step(3620, 300);  // in pixel 17, which gets no record
    const int64_t stop = 5000;
    Stimulus stimulus = stimulus_from(trace, stop);
    std::vector<int64_t> advances;
    for (int k = 0; k < 20; ++k) advances.push_back(2000 + 100 * k);
    advance_at(stimulus, advances);
    RunResult result = run_model(params, stimulus, HostSchedule{});
    CHECK_EQ(result.timeline.advance_cycles.size(), 20);

    // Pixel 0's record leaves at 3,025, so 14 records wait from pixel 15 on
    CHECK_EQ(result.pixels.size(), 15);
    CHECK_EQ(result.unrecorded_pixels, 6);
    for (size_t i = 0; i < result.pixels.size(); ++i) {
        CHECK_EQ(result.pixels[i].pixel, i);
        CHECK_EQ(result.pixels[i].overrun, i >= 2);
    }
    if (result.pixels.size() < 2) return;
    const PixelRecord& merged = result.pixels[1];
    CHECK(merged.merged);
    CHECK_EQ(merged.words[3], stop - 2000);
    CHECK_EQ(extension_word(merged, 0, 1), 1);
    CHECK_EQ(extension_word(merged, 0, 2), 1);
    CHECK_EQ(result.pixel_sums[0].input, result.counters[0].input);
}

void test_sum_check_refuses() {
    RunParams params = calibrated_run();
    Trace trace(9000, 2000.0);
    trace.step(2000, 300);
    Stimulus stimulus = stimulus_from(trace, 6000);
    RunResult result = run_model(params, stimulus, HostSchedule{});
    CHECK_EQ(result.pixels.size(), 1);
    if (result.pixels.empty()) return;
    auto refused = [](const RunResult& bad) {
        try {
            check_pixel_sums(bad);
        } catch (const std::logic_error& error) {
            std::printf("  refused: %s\n", error.what());
            return true;
        }
        return false;
    };
    CHECK(!refused(result));

    RunResult more_output = result;
    ++more_output.pixel_sums[4].output;
    CHECK(refused(more_output));

    RunResult long_live = result;
    size_t live = 6 + 8 * 1024 + 3 * 2;
    long_live.pixels[0].words[live] = long_live.pixels[0].words[3] + 1;
    CHECK(refused(long_live));

    RunResult saturated = more_output;
    saturated.pixel_sums[4].saturated = true;
    CHECK(!refused(saturated));
}

void test_list_flush_register() {
    RunParams params;
    CHECK_EQ(params.list_flush, 100);
    CHECK_EQ(params.list_flush_cycles(), 6500);
    struct Case {
        uint32_t data;
        uint32_t field;
        int64_t cycles;
    };
    for (const Case& item : {Case{0, 0, 65}, Case{1, 1, 65}, Case{1000, 1000, 65000}, Case{1023, 1023, 65000},
                             Case{0xFFFFF401, 1, 65}}) {
        std::string error;
        CHECK(apply_register_write(params, 0x1013, item.data, &error));
        CHECK_EQ(params.list_flush, item.field);
        CHECK_EQ(params.list_flush_cycles(), item.cycles);
    }
    bool written = false;
    params.list_flush = 250;
    for (const RegisterWrite& write : encode_registers(params)) written |= write.address == 0x1013 && write.data == 250;
    CHECK(written);
}

// Short pulses on a flat baseline decide every 30 cycles into one bin
Trace pulse_train(int64_t cycles, int64_t first, int64_t spacing, int64_t count) {
    Trace trace(cycles, 2000.0);
    for (int64_t i = 0; i < count; ++i) {
        trace.step(first + spacing * i, 300);
        trace.step(first + spacing * i + 12, -300);
    }
    return trace;
}

void test_saturation() {
    RunParams params = calibrated_run();
    const int64_t per_channel = 8200;
    Trace trace = pulse_train(1000 + 30 * per_channel + 3000, 1000, 30, per_channel);
    Stimulus stimulus = stimulus_from(trace, 1000 + 30 * per_channel + 500);
    RunResult result = run_model(params, stimulus, HostSchedule{});
    uint32_t accepted = 0;
    for (int c = 0; c < kChannels; ++c) accepted += result.counters[c].output;
    CHECK_EQ(accepted, 8 * per_channel);
    CHECK_EQ(result.pixels.size(), 1);
    if (result.pixels.empty() || result.events[0].empty()) return;
    int bin = result.events[0][0].energy >> params.pixel_shift;
    uint32_t total = 0;
    for (int c = 0; c < kChannels; ++c) {
        uint32_t word = result.pixels[0].words[6 + c * 1024 + bin / 2];
        CHECK_EQ((bin & 1) ? word >> 16 : word & 0xFFFF, per_channel);
        total += result.run_spectrum[c][result.events[c][0].energy >> params.run_shift];
    }
    CHECK_EQ(total, 8 * per_channel);

    // One channel's pixel spectrum holds every event once the pixel count passes 65,535
    params.channel[0].enable = true;
    Trace long_train = pulse_train(1000 + 30 * 66000 + 3000, 1000, 30, 66000);
    Stimulus one = stimulus_from(long_train, 1000 + 30 * 66000 + 500);
    for (auto& row : one.samples)
        for (int c = 1; c < kChannels; ++c) row[c] = 2000;
    result = run_model(params, one, HostSchedule{});
    CHECK_EQ(result.counters[0].output, 66000);
    uint32_t word = result.pixels[0].words[6 + bin / 2];
    CHECK_EQ((bin & 1) ? word >> 16 : word & 0xFFFF, 65535);
    CHECK_EQ(result.run_spectrum[0][result.events[0][0].energy >> params.run_shift], 66000);
}

void test_sync_pending_event() {
    RunParams params = calibrated_run();
    params.list_enable = true;
    Trace trace(12000, 2000.0);
    trace.step(5000, 400);
    trace.step(6000, 400);
    Stimulus stimulus = stimulus_from(trace, 9000);

    // Sync pin rises at 4998, so the clear lands in cycle 5001 after the trigger at 5000
    for (int64_t n = 4998; n < 5002; ++n) stimulus.timing[n] |= kSyncIn;
    RunResult result = run_model(params, stimulus, HostSchedule{});
    CHECK_EQ(result.events[0].size(), 2);
    if (result.events[0].size() != 2) return;
    const EventDecision& pending = result.events[0][0];
    CHECK_EQ(pending.trigger_cycle, 5000);
    CHECK_EQ(pending.sync_count, 0);
    CHECK(pending.decision_cycle > 5001);
    CHECK_EQ(pending.timestamp, pending.cf_cycle - 5001);
    CHECK_EQ(result.events[0][1].sync_count, 1);

    uint64_t record = result.channel_records[0][0].record;
    CHECK_EQ((energy_word(record) >> 21) & 3, 0);
    CHECK_EQ((energy_word(result.channel_records[0][1].record) >> 21) & 3, 1);
    CHECK_EQ(result.markers.size(), 1);
    if (result.markers.empty()) return;
    uint64_t marker = result.markers[0].record;
    CHECK_EQ(record_type(marker), 3);
    CHECK_EQ((energy_word(marker) >> 21) & 3, 1);
    CHECK_EQ(uint32_t(marker), 5001);
    CHECK_EQ(result.markers[0].cycle, 5001);
}

void test_rollover_epoch() {
    RunParams params = calibrated_run();
    params.list_enable = true;
    params.timestamp_preset = (uint64_t(5) << 32) - 5004;  // bit 32 changes in cycle 5004
    Trace trace(12000, 2000.0);
    trace.step(5000, 400);  // t = 5007 after the change, triggered before it
    trace.step(4000, 400);
    Stimulus stimulus = stimulus_from(trace, 9000);
    RunResult result = run_model(params, stimulus, HostSchedule{});
    CHECK_EQ(result.markers.size(), 1);
    if (result.markers.empty() || result.channel_records[0].size() != 2) {
        CHECK(false);
        return;
    }
    uint64_t marker = result.markers[0].record;
    CHECK_EQ(record_type(marker), 1);
    CHECK_EQ(energy_word(marker) & 0xFFFF, 5);
    CHECK_EQ(uint32_t(marker), 0);
    CHECK_EQ(result.markers[0].cycle, 5004);
    CHECK_EQ((energy_word(result.channel_records[0][0].record) >> 23) & 1, 0);
    CHECK_EQ((energy_word(result.channel_records[0][1].record) >> 23) & 1, 1);
    CHECK_EQ(uint32_t(result.channel_records[0][1].record), 3);

    // The marker precedes every record written after it
    size_t marker_position = 0, late_record = 0;
    for (size_t i = 0; i < result.list.size(); ++i) {
        if (result.list[i].record == marker) marker_position = i;
        if (result.list[i].record == result.channel_records[0][1].record) late_record = i;
    }
    CHECK(marker_position < late_record);
}

// Position in the written list of each record of a channel, -1 where it was dropped
std::vector<long> written_positions(const RunResult& result, int channel) {
    std::map<uint64_t, long> position;
    for (size_t i = 0; i < result.list.size(); ++i)
        if (result.list[i].channel == channel) position[result.list[i].record] = long(i);
    std::vector<long> positions;
    for (const ListEntry& entry : result.channel_records[channel]) {
        auto it = position.find(entry.record);
        positions.push_back(it == position.end() ? -1 : it->second);
    }
    return positions;
}

void test_gap_marker() {
    RunParams params = calibrated_run();
    params.list_enable = true;
    params.timestamp_preset = (uint64_t(0x0123) << 32) - 8000;
    Trace trace = pulse_train(30000, 1000, 30, 800);
    Stimulus stimulus = stimulus_from(trace, 27000);
    HostSchedule host;
    host.stalls.push_back({1000, 20000});
    RunResult result = run_model(params, stimulus, host);

    uint32_t records = 0;
    for (int c = 0; c < kChannels; ++c) records += result.channel_records[c].size();
    CHECK_EQ(records, 6400);
    CHECK(result.list_dropped > 0);

    // One gap marker, once 16 reads after the stall have made room, with the new epoch
    size_t gaps = 0, gap_position = 0, written_events = 0;
    for (size_t i = 0; i < result.list.size(); ++i) {
        const ListEntry& entry = result.list[i];
        if (record_type(entry.record) == 2) {
            ++gaps;
            gap_position = i;
            CHECK_EQ(entry.cycle, 20017);
            CHECK_EQ(energy_word(entry.record), 2u << 29 | 0x0123);
            CHECK_EQ(uint32_t(entry.record), result.list_dropped);
        }
        if (record_type(entry.record) == 0) ++written_events;
    }
    CHECK_EQ(gaps, 1);
    // the rollover marker, 8,000 cycles into the run, fits before the FIFO fills
    CHECK_EQ(written_events + result.list_dropped, records);
    CHECK_EQ(result.list.size(), records + 1 + 1 - result.list_dropped);

    // In every channel the dropped records lie between those written before and after the gap marker
    for (int c = 0; c < kChannels; ++c) {
        std::vector<long> positions = written_positions(result, c);
        size_t i = 0;
        while (i < positions.size() && positions[i] >= 0 && positions[i] < long(gap_position)) ++i;
        size_t first_dropped = i;
        while (i < positions.size() && positions[i] < 0) ++i;
        CHECK(i > first_dropped);
        for (; i < positions.size(); ++i) CHECK(positions[i] > long(gap_position));
    }
}

// Records of all eight channels decided in consecutive cycles overflow the channel queues
void test_queue_overflow() {
    RunParams params;
    RunResult result;
    result.timeline.timestamp.assign(1000, 0);
    result.timeline.sync_count.assign(1000, 0);
    for (int64_t n = 0; n < 1000; ++n) result.timeline.timestamp[n] = (uint64_t(7) << 32) + uint64_t(n);
    for (int c = 0; c < kChannels; ++c)
        for (int64_t i = 0; i < 6; ++i)
            result.channel_records[c].push_back({100 + i, c, uint64_t(c) << 58 | uint64_t(c * 16 + i)});
    merge_list(params, result.timeline, HostSchedule{}, result);

    // Each queue holds four records and the arbiter takes one per cycle, so
    // records arriving at a full queue are dropped
    CHECK(result.list_dropped > 0);
    size_t events = 0;
    for (const ListEntry& entry : result.list) events += record_type(entry.record) == 0;
    CHECK_EQ(events + result.list_dropped, 48);

    // The gap marker waits for the first cycle with nothing left to take
    const ListEntry& last = result.list.back();
    CHECK_EQ(record_type(last.record), 2);
    CHECK_EQ(uint32_t(last.record), result.list_dropped);
    CHECK_EQ(energy_word(last.record) & 0xFFFF, 7);
    CHECK_EQ(last.cycle, result.list[result.list.size() - 2].cycle + 1);
    CHECK_EQ(result.list.size(), events + 1);
    for (int c = 0; c < kChannels; ++c) {
        long previous = -1;
        for (long position : written_positions(result, c)) {
            if (position < 0) continue;
            CHECK(position > previous);
            previous = position;
        }
    }
}

// A host that reads more slowly than records arrive gets at least 15 records per gap marker
void test_slow_host() {
    RunParams params;
    params.list_drain_period = 10;
    RunResult result;
    const int64_t cycles = 200000;
    result.timeline.timestamp.resize(cycles);
    result.timeline.sync_count.assign(cycles, 0);
    for (int64_t n = 0; n < cycles; ++n) result.timeline.timestamp[n] = uint64_t(n);
    for (int64_t n = 0; n < cycles; n += 5)
        result.channel_records[3].push_back({n, 3, uint64_t(3) << 58 | uint64_t(n)});
    merge_list(params, result.timeline, HostSchedule{}, result);

    uint64_t drops = 0, since_gap = 0, gaps = 0, events = 0, short_runs = 0;
    for (const ListEntry& entry : result.list) {
        if (record_type(entry.record) == 2) {
            if (gaps > 0 && since_gap < 15) ++short_runs;
            ++gaps;
            drops += uint32_t(entry.record);
            since_gap = 0;
        } else {
            ++events;
            ++since_gap;
        }
    }
    CHECK(gaps > 100);
    CHECK_EQ(short_runs, 0);
    CHECK_EQ(drops, result.list_dropped);
    CHECK_EQ(events + drops, result.channel_records[3].size());
}

void test_counters_balance() {
    RunParams params;
    GeneratorConfig config;
    config.rate = 400e3;
    Stimulus stimulus;
    stimulus.resize(60000);
    for (int c = 0; c < kChannels; ++c) {
        config.seed = 100 + c;
        TraceGenerator generator(config);
        for (int64_t n = 0; n < 60000; ++n) {
            bool inhibit;
            generator.next(stimulus.samples[n][c], inhibit);
            if (inhibit) stimulus.inhibit[n] |= 1 << c;
        }
    }
    for (auto& timing : stimulus.timing) timing = kGateIn;
    stimulus.control[57000] = kControlStop;
    for (auto& ch : params.channel) ch.fast_thr = 300;
    RunResult result = run_model(params, stimulus, HostSchedule{});
    CHECK_EQ(result.undecided, 0);
    for (int c = 0; c < kChannels; ++c) {
        const ChannelCounters& k = result.counters[c];
        CHECK(k.input > 100);
        CHECK_EQ(k.input, k.output + k.rejected_pileup + k.rejected_inhibit + k.rejected_overrange + k.rejected_queue);
        CHECK_EQ(k.real_time, 57000);
        CHECK(k.live_time < k.real_time);
    }
}

void test_generator_reproducible() {
    GeneratorConfig config;
    config.rate = 1e6;
    config.seed = 7;
    TraceGenerator generator(config);
    uint64_t hash = 1469598103934665603ull;
    uint64_t inhibited = 0;
    for (int n = 0; n < 200000; ++n) {
        uint16_t sample;
        bool inhibit;
        generator.next(sample, inhibit);
        inhibited += inhibit;
        hash = (hash ^ sample ^ (uint64_t(inhibit) << 16)) * 1099511628211ull;
    }
    std::printf("  generator hash %016" PRIx64 ", %" PRIu64 " resets\n", hash, generator.resets());
    CHECK(generator.resets() > 0);
    CHECK_EQ(inhibited, generator.resets() * config.inhibit_length);
    CHECK_EQ(hash, kGeneratorHash);
}

void test_random_draws() {
    Random random(42);
    double sum = 0.0, square = 0.0, exponential = 0.0;
    const int draws = 200000;
    for (int i = 0; i < draws; ++i) {
        double value = random.normal();
        sum += value;
        square += value * value;
        exponential += random.exponential();
    }
    CHECK(std::fabs(sum / draws) < 0.01);
    CHECK(std::fabs(square / draws - 1.0) < 0.01);
    CHECK(std::fabs(exponential / draws - 1.0) < 0.01);
    CHECK(std::fabs(portable_log(10.0) - 2.302585092994046) < 1e-15);
    CHECK(std::fabs(portable_log(0.001) + 6.907755278982137) < 1e-14);
}

void test_peak_fit() {
    std::vector<uint64_t> histogram(4000, 0);
    Random random(3);
    for (int i = 0; i < 50000; ++i) {
        int bin = int(std::floor(2949.5 + 25.0 * random.normal()));  // bin b holds [b, b+1)
        ++histogram[bin];
    }
    GaussianFit fit = fit_peak(histogram, 2949.0);
    std::printf("  fit sigma %.3f +/- %.3f, centroid %.2f, %.0f counts\n", fit.sigma, fit.sigma_error, fit.centroid, fit.counts);
    CHECK(fit.ok);
    CHECK(std::fabs(fit.sigma - 25.0) < 3 * fit.sigma_error + 0.01);
    CHECK(std::fabs(fit.centroid - 2949.0) < 0.5);
    CHECK(fit.sigma_error > 0.05 && fit.sigma_error < 0.3);
}

struct Test {
    const char* name;
    std::function<void()> run;
};

}  // namespace

int main(int argc, char** argv) {
    std::string only = argc > 1 ? argv[1] : "";
    const std::vector<Test> tests = {
        {"register defaults and decoding", test_register_defaults},
        {"wrap22 and calibration rounding", test_arithmetic},
        {"noiseless step gives R_k * h", test_step_amplitude},
        {"close pulses and wide trigger are piled up", test_pileup},
        {"neighbor just inside and outside each window", test_neighbor_windows},
        {"inhibit before the longest capture", test_inhibit_before_capture},
        {"over-range", test_over_range},
        {"constant-fraction time independent of amplitude", test_cf_time_walk},
        {"baseline follows a leakage ramp", test_baseline_ramp},
        {"back-to-back increments of one bin", test_back_to_back_increments},
        {"bank swap with increments in flight", test_bank_swap_in_flight},
        {"overrun gives MERGED and OVERRUN records", test_overrun_merge},
        {"two advances 64 cycles apart merge their counters and lengths", test_merged_counters},
        {"late increments are flagged and not output counts", test_late_rule},
        {"late bit on the next record that leaves", test_late_next_record},
        {"late bit with a forced hold end and a held header", test_late_measured_timing},
        {"SCA registers and window decoding", test_sca_registers},
        {"SCA windows off after reset and with low above high", test_sca_windows_off},
        {"SCA overlapping windows", test_sca_overlapping_windows},
        {"SCA run bins beyond the last bin", test_sca_beyond_last_bin},
        {"SCA window counts saturate at 2^32-1", test_sca_saturation},
        {"SCA window queue loses at one and two cycles", test_sca_queue_loss},
        {"SCA merged record sums the windows", test_sca_merged_record},
        {"SCA window entry taken after the drain is late", test_sca_late_window_entry},
        {"SCA window queue against the engine cycle by cycle", test_sca_queue_cycles},
        {"SCA second run without a clear", test_sca_second_run},
        {"pixel counters saturate at 2^32-1", test_counter_saturation},
        {"short records wait for fewer than 14 queued records", test_record_queue_limit},
        {"extension words that disagree with the run counters are refused", test_sum_check_refuses},
        {"LIST_FLUSH is clamped to 1 to 1,000 us", test_list_flush_register},
        {"pixel spectrum saturates at 65,535", test_saturation},
        {"event pending across a sync keeps its SYNC_GEN", test_sync_pending_event},
        {"rollover marker and EPOCH bit", test_rollover_epoch},
        {"gap marker after a host stall", test_gap_marker},
        {"full channel queues drop and report in an idle cycle", test_queue_overflow},
        {"slow host gets records between gap markers", test_slow_host},
        {"counters balance on generated traces", test_counters_balance},
        {"generator is reproducible", test_generator_reproducible},
        {"random draws", test_random_draws},
        {"Gaussian peak fit", test_peak_fit},
    };

    int passed = 0, failed = 0;
    for (const Test& test : tests) {
        if (std::string(test.name).find(only) == std::string::npos) continue;
        std::printf("RUN  %s\n", test.name);
        std::fflush(stdout);
        failures_in_test = 0;
        auto start = std::chrono::steady_clock::now();
        try {
            test.run();
        } catch (const std::exception& error) {
            ++failures_in_test;
            std::printf("  exception: %s\n", error.what());
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        if (failures_in_test == 0) {
            ++passed;
            std::printf("PASS %s (%.2f s)\n", test.name, seconds);
        } else {
            ++failed;
            std::printf("FAIL %s (%d checks, %.2f s)\n", test.name, failures_in_test, seconds);
        }
        std::fflush(stdout);
    }
    if (passed + failed == 0) {
        std::printf("no test matches '%s'\n", only.c_str());
        ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

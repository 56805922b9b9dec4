// Channel unit testbench

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <iterator>
#include <memory>
#include <string>
#include <vector>

#include "Vchannel.h"
#include "verilated.h"

#include "ballast/channel.h"
#include "ballast/generator.h"
#include "ballast/params.h"
#include "ballast/rates.h"
#include "ballast/run.h"

using ballast::ChannelModel;
using ballast::ChannelParams;
using ballast::EventDecision;

namespace {

constexpr int kClearAfterReset = 4096;
constexpr int kClearAtStart = 512;
constexpr int kTail = 2048;
constexpr uint32_t kChannelBase = 0x1100;

// Latencies as the channel states them in its header, passed in by the build
#ifndef CHANNEL_TRIGGER_LATENCY
#define CHANNEL_TRIGGER_LATENCY -1
#endif
#ifndef CHANNEL_EVENT_LATENCY
#define CHANNEL_EVENT_LATENCY -1
#endif

// Register error codes of the interface specification
constexpr int kErrorDecode = 5;
constexpr int kErrorReadOnly = 6;

// Writable fields of each channel register
uint32_t field_mask(uint32_t offset) {
    if (offset >= 0x08 && offset < 0x28) {
        static const uint32_t masks[] = {0x001F01FF, 0x000001FF, 0x01FF03FF, 0x0007FFFF,
                                         0x0003FFFF, 0x0000FFFF, 0x003FFFFF, 0x003FFFFF};
        return masks[(offset - 0x08) % 8];
    }
    switch (offset) {
    case 0x00: return 0xFFFF0FF7;
    case 0x01: return 0xFFFFFFFF;
    case 0x02: return 0x03FF3F01;
    case 0x03: return 0x003F0FFF;
    case 0x06: return 0x00000001;
    }
    return 0;
}

// Channel register words for params, at channel offsets
std::vector<std::pair<uint32_t, uint32_t>> channel_registers(const ChannelParams& params) {
    ballast::RunParams run;
    run.channel[0] = params;
    std::vector<std::pair<uint32_t, uint32_t>> words;
    for (const auto& write : ballast::encode_registers(run))
        if (write.address >= kChannelBase && write.address < kChannelBase + 0x40)
            words.push_back({write.address - kChannelBase, write.data});
    return words;
}

// Stimulus of one run, one entry per core cycle from sample n = 0
struct Stimulus {
    std::vector<uint16_t> samples;
    std::vector<uint8_t> pin;
    std::vector<uint8_t> gate;
    std::vector<uint8_t> lost;
    std::vector<uint8_t> timing;  // sync and advance lines, as in the run stimulus
    int64_t run_cycles = 0;       // running is high for n < run_cycles

    size_t size() const { return samples.size(); }
    void resize(size_t cycles, uint16_t fill) {
        samples.resize(cycles, fill);
        pin.resize(cycles, 0);
        gate.resize(cycles, 0);
        lost.resize(cycles, 0);
        timing.resize(cycles, 0);
    }
};

// Noiseless preamp output built pulse by pulse, in time order
class Trace {
public:
    Trace(int base, int settle) : base_(base), level_(base) { hold(settle); }

    int64_t now() const { return int64_t(levels_.size()); }

    void hold(int64_t cycles) {
        for (int64_t i = 0; i < cycles; ++i) levels_.push_back(level_);
    }

    // Linear rise over rise samples (0 for a sharp step), then flat
    void pulse(int height, int rise = 0) {
        if (rise <= 0) {
            level_ += height;
            return;
        }
        for (int i = 1; i <= rise; ++i) levels_.push_back(level_ + int(int64_t(height) * i / (rise + 1)));
        level_ += height;
    }

    // Preamp reset back to the base level, announced on the pin lead cycles ahead
    void reset(int lead = 8, int length = 40, int fall = 4) {
        int64_t announce = now();
        hold(lead);
        int drop = level_ - base_;
        for (int i = 1; i <= fall; ++i) levels_.push_back(level_ - drop * i / fall);
        level_ = base_;
        pins_.push_back({announce, announce + length});
    }

    // Reset when the next pulses could leave the ADC range
    void make_room(int needed, int settle) {
        if (level_ + needed <= 16000) return;
        reset();
        hold(settle);
    }

    void fill(Stimulus& stimulus, int64_t tail) const {
        int64_t run = now();
        stimulus.samples.assign(levels_.begin(), levels_.end());
        stimulus.resize(size_t(run + tail), uint16_t(level_));
        for (const auto& span : pins_)
            for (int64_t n = span.first; n < span.second && n < int64_t(stimulus.size()); ++n) stimulus.pin[n] = 1;
        stimulus.run_cycles = run;
    }

private:
    int base_;
    int level_;
    std::vector<int> levels_;
    std::vector<std::pair<int64_t, int64_t>> pins_;
};

struct RegisterWrite {
    int64_t cycle;
    uint32_t offset;
    uint32_t data;
};

// Reasons that the model must give one planned event, so that a case reaches its condition
struct Reach {
    int64_t cf_cycle;
    int filter;
    uint8_t required;
    uint8_t forbidden;
};

struct Case {
    std::string name;
    ChannelParams params;
    Stimulus stimulus;
    uint64_t timestamp_preset = 0;
    bool reset_before = true;
    bool clear_before = true;
    bool write_registers = true;
    int64_t reset_at = -1;  // reset in mid-run at this sample, then end the case
    std::vector<RegisterWrite> writes_during_run;
    std::vector<int64_t> hist_over;  // cycles with a pulse on hist_over
    std::vector<std::pair<int64_t, int>> steps;  // isolated sharp steps: cycle, height
    std::vector<Reach> reach;
};

// One decision as the channel ports carry it
struct Event {
    int64_t cycle = 0;
    bool accept = false;
    int filter = 0;
    uint16_t energy = 0;
    uint64_t time = 0;
    int pixel_tag = 0;
    int sync_gen = 0;
    bool no_cf = false;
    int64_t trigger_cycle = 0;
    int64_t cf_cycle = 0;
};

std::string describe(const Event& event) {
    char text[200];
    std::snprintf(text, sizeof text, "%s filter %d energy %u time 0x%012" PRIx64 " tag %d sync %d%s",
                  event.accept ? "accept" : "reject", event.filter, event.energy, event.time, event.pixel_tag,
                  event.sync_gen, event.no_cf ? " NO_CF" : "");
    return text;
}

class Bench {
public:
    explicit Bench(VerilatedContext* context) : dut_(new Vchannel(context)) {}
    ~Bench() { dut_->final(); }

    int inject = 0;
    int64_t trigger_latency = CHANNEL_TRIGGER_LATENCY;
    int64_t event_latency = CHANNEL_EVENT_LATENCY;

    bool run_case(const Case& test);
    bool check_register_map();

private:
    void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void idle_inputs();
    void tick();
    uint32_t access(bool write, uint32_t offset, uint32_t data, int* code);
    void reset_and_clear(bool reset = true);
    void start_run(const Case& test);
    void compare_events(bool final);
    bool reset_in_run(int64_t n);
    void check_step(const Case& test, const EventDecision& decision);
    void check_reach(const Case& test, const std::vector<EventDecision>& decisions,
                     const ballast::ChannelCounters& counters);

    std::unique_ptr<Vchannel> dut_;
    int errors_ = 0;
    int64_t cycle_ = 0;
    bool quiet_check_ = false;

    std::deque<Event> expected_;
    std::deque<Event> observed_;
    size_t compared_ = 0;
    size_t accepted_ = 0;
};

void Bench::error(const char* format, ...) {
    ++errors_;
    if (errors_ > 12) return;
    char text[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("    %s\n", text);
    if (errors_ == 12) std::printf("    further errors of this case are not shown\n");
}

void Bench::idle_inputs() {
    Vchannel* d = dut_.get();
    d->mem_clear = 0;
    d->run_start = 0;
    d->running = 0;
    d->gate_inhibit = 0;
    d->adc_lost = 0;
    d->hist_over = 0;
    d->reg_req = 0;
    d->reg_write = 0;
    d->reg_addr = 0;
    d->reg_wdata = 0;
}

// Clock one cycle; the outputs of the cycle are read between the two edges
void Bench::tick() {
    dut_->clk = 0;
    dut_->eval();
    if (quiet_check_ && (dut_->event_valid || dut_->trigger))
        error("cycle %" PRId64 ": trigger or event_valid before the run", cycle_);
    dut_->clk = 1;
    dut_->eval();
    ++cycle_;
}

// One register access; the acknowledge must come exactly one cycle after the request
uint32_t Bench::access(bool write, uint32_t offset, uint32_t data, int* code) {
    Vchannel* d = dut_.get();
    d->reg_req = 1;
    d->reg_write = write;
    d->reg_addr = offset;
    d->reg_wdata = data;
    d->clk = 0;
    d->eval();
    if (d->reg_ack) error("reg_ack in the request cycle of offset 0x%02x", offset);
    d->clk = 1;
    d->eval();
    d->reg_req = 0;
    d->reg_write = 0;
    d->clk = 0;
    d->eval();
    bool ack = d->reg_ack;
    uint32_t rdata = d->reg_rdata;
    *code = d->reg_error;
    d->clk = 1;
    d->eval();
    cycle_ += 2;
    if (!ack) {
        error("no reg_ack one cycle after the %s of offset 0x%02x", write ? "write" : "read", offset);
        *code = -1;
    }
    return rdata;
}

void Bench::reset_and_clear(bool reset) {
    idle_inputs();
    dut_->sample = 0;
    dut_->inhibit_pin = 0;
    dut_->timestamp = 0;
    dut_->pixel_tag = 0;
    dut_->sync_gen = 0;
    if (reset) {
        dut_->rst = 1;
        for (int i = 0; i < 4; ++i) tick();
        dut_->rst = 0;
    }

    // Clear after reset, as run control drives it
    quiet_check_ = true;
    dut_->mem_clear = 1;
    for (int i = 0; i < kClearAfterReset; ++i) tick();
    dut_->mem_clear = 0;
    for (int i = 0; i < 4; ++i) tick();
    quiet_check_ = false;
}

// Reset values, read-back of every writable field, and error codes
bool Bench::check_register_map() {
    errors_ = 0;
    reset_and_clear();
    int code;

    // Reset values are the defaults of the interface specification
    ChannelParams defaults;
    for (const auto& word : channel_registers(defaults)) {
        uint32_t value = access(false, word.first, 0, &code);
        if (code != 0) error("read of offset 0x%02x ended with error %d", word.first, code);
        if (value != word.second)
            error("offset 0x%02x resets to 0x%08x, expected 0x%08x", word.first, value, word.second);
    }

    // Every writable bit, and nothing else
    for (const auto& word : channel_registers(defaults)) {
        for (uint32_t pattern : {0xFFFFFFFFu, 0x00000000u, 0xA5A5A5A5u, 0x5A5A5A5Au}) {
            access(true, word.first, pattern, &code);
            if (code != 0) error("write of offset 0x%02x ended with error %d", word.first, code);
            uint32_t value = access(false, word.first, 0, &code);
            uint32_t expected = pattern & field_mask(word.first);
            if (value != expected)
                error("offset 0x%02x reads 0x%08x after writing 0x%08x, expected 0x%08x", word.first, value,
                      pattern, expected);
        }
    }

    // Counters are read-only, holes decode to nothing
    for (uint32_t offset = 0x30; offset <= 0x39; ++offset) {
        access(true, offset, 0x1234, &code);
        if (code != kErrorReadOnly) error("write of counter 0x%02x ended with %d, expected READ_ONLY", offset, code);
        uint32_t value = access(false, offset, 0, &code);
        if (code != 0) error("read of counter 0x%02x ended with %d", offset, code);
        if (value != 0) error("counter 0x%02x reads %u after reset", offset, value);
    }
    for (uint32_t offset : {0x07u, 0x28u, 0x2Fu, 0x3Au, 0x3Fu}) {
        access(false, offset, 0, &code);
        if (code != kErrorDecode) error("read of offset 0x%02x ended with %d, expected DECODE", offset, code);
        access(true, offset, 1, &code);
        if (code != kErrorDecode) error("write of offset 0x%02x ended with %d, expected DECODE", offset, code);
    }
    return errors_ == 0;
}

void Bench::start_run(const Case& test) {
    int code;
    for (const auto& word : channel_registers(test.params)) {
        if (!test.write_registers) break;
        access(true, word.first, word.second, &code);
        if (code != 0) error("write of offset 0x%02x ended with error %d", word.first, code);
        uint32_t value = access(false, word.first, 0, &code);
        if (value != (word.second & field_mask(word.first)))
            error("offset 0x%02x reads 0x%08x after writing 0x%08x", word.first, value, word.second);
    }

    // Delay-line clear and parameter latch; the pin already shows its first level
    const Stimulus& s = test.stimulus;
    dut_->sample = s.samples[0];
    dut_->inhibit_pin = s.pin[0];
    dut_->timestamp = test.timestamp_preset;
    dut_->pixel_tag = 0;
    dut_->sync_gen = 0;
    for (int i = 0; i < 8; ++i) tick();
    quiet_check_ = true;
    dut_->mem_clear = 1;
    dut_->run_start = 1;
    tick();
    dut_->run_start = 0;
    for (int i = 1; i < kClearAtStart; ++i) tick();
    dut_->mem_clear = 0;
    quiet_check_ = false;
}

// An isolated sharp step of height h gives A_k = R_k * h on a zero baseline
void Bench::check_step(const Case& test, const EventDecision& decision) {
    for (const auto& step : test.steps) {
        if (decision.trigger_cycle < step.first || decision.trigger_cycle > step.first + 8) continue;
        int k = decision.filter;
        int32_t amplitude = test.params.slow_rise[k] * step.second;
        uint16_t energy = ballast::calibrate(amplitude, test.params.gain[k], test.params.offset[k]);
        if (decision.filters[k].amplitude != amplitude || decision.energy != energy)
            error("model: step of %d at %" PRId64 " gives A_%d %d and energy %u, expected %d and %u", step.second,
                  step.first, k, decision.filters[k].amplitude, decision.energy, amplitude, energy);
        return;
    }
    error("model: accepted event at n0 %" PRId64 " belongs to no step", decision.trigger_cycle);
}

// Queue conditions as the model decided them
void Bench::check_reach(const Case& test, const std::vector<EventDecision>& decisions,
                        const ballast::ChannelCounters& counters) {
    std::array<int, ballast::kFilters> full{};
    for (const EventDecision& decision : decisions)
        for (int k = 0; k < ballast::kFilters; ++k)
            if (decision.filters[k].reasons & ballast::kReasonQueueFull) ++full[k];
    std::printf("  model: REJ_QUEUE %u, capture queue full in filters 0 to 3: %d %d %d %d\n", counters.rejected_queue,
                full[0], full[1], full[2], full[3]);

    int reached = 0;
    for (const Reach& mark : test.reach) {
        auto found = std::find_if(decisions.begin(), decisions.end(),
                                  [&](const EventDecision& decision) { return decision.cf_cycle == mark.cf_cycle; });
        if (found == decisions.end()) {
            error("model: no event at t %" PRId64 ", the planned event is missing", mark.cf_cycle);
            continue;
        }
        uint8_t reasons = found->filters[mark.filter].reasons;
        if ((reasons & mark.required) != mark.required || (reasons & mark.forbidden) != 0) {
            error("model: event at t %" PRId64 " has reasons 0x%02x in filter %d, the case needs 0x%02x set and "
                  "0x%02x clear", mark.cf_cycle, reasons, mark.filter, mark.required, mark.forbidden);
            continue;
        }
        ++reached;
    }
    std::printf("  model: %d of %zu planned queue conditions reached\n", reached, test.reach.size());
}

// Core reset in mid-run, then a read in the first cycle after its release
bool Bench::reset_in_run(int64_t n) {
    std::printf("  reset at sample %" PRId64 " with %zu decisions compared\n", n, compared_);
    idle_inputs();
    dut_->rst = 1;
    for (int i = 0; i < 3; ++i) tick();
    dut_->rst = 0;
    int code;
    uint32_t value = access(false, 0x00, 0, &code);
    if (code != 0 || value != 0x28800423)
        error("FAST_CFG in the first cycle after reset reads 0x%08x with error %d, expected the reset value", value,
              code);
    for (int i = 0; i < 4 * kTail; ++i) tick();
    expected_.clear();
    observed_.clear();
    return errors_ == 0;
}

// Both streams are in decision order, so an event far from its partner is missing or extra
void Bench::compare_events(bool final) {
    constexpr int64_t kPairing = 16;
    while (!expected_.empty() && !observed_.empty()) {
        Event want = expected_.front(), got = observed_.front();
        int64_t latency = got.cycle - want.cycle;
        if (latency - event_latency > kPairing) {
            error("missing event (n0 %" PRId64 ", t %" PRId64 ", decided %" PRId64 "): %s", want.trigger_cycle,
                  want.cf_cycle, want.cycle, describe(want).c_str());
            expected_.pop_front();
            continue;
        }
        if (event_latency - latency > kPairing) {
            error("extra event at cycle %" PRId64 ": %s", got.cycle, describe(got).c_str());
            observed_.pop_front();
            continue;
        }
        expected_.pop_front();
        observed_.pop_front();
        ++compared_;
        if (want.accept) ++accepted_;
        auto matches = [&](const Event& expected) {
            bool same = got.accept == expected.accept && got.time == expected.time &&
                        got.pixel_tag == expected.pixel_tag && got.sync_gen == expected.sync_gen &&
                        got.no_cf == expected.no_cf;
            if (expected.accept) same = same && got.filter == expected.filter && got.energy == expected.energy;
            return same && latency == event_latency;
        };

        // Spoil one expected energy that the channel got right, to show that it is caught
        bool injected = inject && want.accept && matches(want);
        if (injected) {
            want.energy = uint16_t(want.energy + 1);
            inject = 0;
        }
        bool same = matches(want);
        if (!same && injected)
            std::printf("  injected error caught: expected energy %u, observed %u\n", want.energy, got.energy);
        if (!same) {
            error("event %zu (n0 %" PRId64 ", t %" PRId64 ", decided %" PRId64 "): expected %s", compared_ - 1,
                  want.trigger_cycle, want.cf_cycle, want.cycle, describe(want).c_str());
            error("    observed at cycle %" PRId64 " (latency %" PRId64 "): %s", got.cycle, latency,
                  describe(got).c_str());
        }
    }
    if (!final) return;
    for (const Event& want : expected_)
        error("missing event (n0 %" PRId64 ", t %" PRId64 ", decided %" PRId64 "): %s", want.trigger_cycle,
              want.cf_cycle, want.cycle, describe(want).c_str());
    for (const Event& got : observed_) error("extra event at cycle %" PRId64 ": %s", got.cycle, describe(got).c_str());
}

bool Bench::run_case(const Case& test) {
    errors_ = 0;
    compared_ = 0;
    accepted_ = 0;
    expected_.clear();
    observed_.clear();
    if (test.reset_before || test.clear_before) reset_and_clear(test.reset_before);
    start_run(test);

    // Run timing lines from the model's run control
    const Stimulus& s = test.stimulus;
    const int64_t cycles = int64_t(s.size());
    ballast::RunParams run_params;
    run_params.channel[0] = test.params;
    run_params.pixel_external = true;
    run_params.pixel_timer = false;
    run_params.timestamp_preset = test.timestamp_preset;
    ballast::Stimulus lines;
    lines.resize(size_t(cycles));
    for (int64_t n = 0; n < cycles; ++n) {
        lines.timing[n] = s.timing[n];
        if (n == s.run_cycles) lines.control[n] = ballast::kControlStop;
    }
    ballast::RunTimeline timeline = ballast::build_timeline(run_params, lines, nullptr);

    ChannelModel model(test.params, 0);
    std::vector<ballast::ChannelProbe> probe;
    model.set_probe(&probe);
    std::vector<uint8_t> model_inhibit(static_cast<size_t>(cycles)), dut_inhibit(static_cast<size_t>(cycles));
    std::vector<int64_t> model_triggers, dut_triggers;
    std::vector<EventDecision> decided;
    size_t next_write = 0, next_over = 0;
    Vchannel* d = dut_.get();

    // Pixel counter pulses, with the tag of the sample they belong to
    uint64_t live_pulses = 0, input_pulses = 0;
    int64_t tag_errors = 0, input_errors = 0;

    for (int64_t n = 0; n < cycles; ++n) {
        if (n == test.reset_at) return reset_in_run(n);

        // Inputs of sample n
        bool running = n < s.run_cycles;
        d->sample = s.samples[n];
        d->inhibit_pin = s.pin[n];
        d->gate_inhibit = s.gate[n];
        d->adc_lost = s.lost[n];
        d->running = running;
        d->timestamp = timeline.timestamp[n];
        d->pixel_tag = timeline.pixel[n] & 15;
        d->sync_gen = timeline.sync_count[n] & 3;
        bool writing = next_write < test.writes_during_run.size() && test.writes_during_run[next_write].cycle == n;
        d->reg_req = writing;
        d->reg_write = writing;
        if (writing) {
            d->reg_addr = test.writes_during_run[next_write].offset;
            d->reg_wdata = test.writes_during_run[next_write].data;
            ++next_write;
        }
        d->hist_over = next_over < test.hist_over.size() && test.hist_over[next_over] == n;
        if (d->hist_over) ++next_over;

        d->clk = 0;
        d->eval();
        if (d->trigger) dut_triggers.push_back(n);
        dut_inhibit[n] = d->inh_aligned;
        if (d->count_live) ++live_pulses;
        if (d->count_input) ++input_pulses;
        if (bool(d->count_input) != bool(d->trigger) && input_errors++ == 0)
            error("count_input is %d and trigger %d at cycle %" PRId64, d->count_input, d->trigger, n);
        if ((d->count_live || d->count_input) && n >= trigger_latency &&
            d->count_tag != (timeline.pixel[n - trigger_latency] & 15) && tag_errors++ == 0)
            error("count_tag is %d at cycle %" PRId64 ", the sample's pixel tag is %d", d->count_tag, n,
                  int(timeline.pixel[n - trigger_latency] & 15));
        if (d->event_valid) {
            Event got;
            got.cycle = n;
            got.accept = d->event_accept;
            got.filter = d->event_filter;
            got.energy = d->event_energy;
            got.time = d->event_time;
            got.pixel_tag = d->event_pixel_tag;
            got.sync_gen = d->event_sync_gen;
            got.no_cf = d->event_no_cf;
            observed_.push_back(got);
        }
        d->clk = 1;
        d->eval();
        ++cycle_;

        // The same sample through the model; the pin reaches it through two flops
        bool pin_sync = s.pin[std::max<int64_t>(0, n - 2)];
        model.step(s.samples[n], pin_sync, s.gate[n] || s.lost[n], running);
        const ballast::ChannelProbe& now = probe.back();
        model_inhibit[n] = now.inhibit;
        if (now.trigger) model_triggers.push_back(n);
        if (probe.size() > 4096) probe.clear();

        for (EventDecision& decision : model.take()) {
            if (!test.reach.empty()) decided.push_back(decision);
            if (decision.rejection == ballast::Rejection::kQueue) continue;
            if (decision.accepted && !test.steps.empty()) check_step(test, decision);
            Event want;
            want.cycle = decision.decision_cycle;
            want.accept = decision.accepted;
            want.filter = decision.filter;
            want.energy = decision.energy;
            want.time = timeline.timestamp[decision.cf_cycle];
            want.pixel_tag = timeline.pixel[decision.trigger_cycle] & 15;
            want.sync_gen = timeline.sync_count[decision.trigger_cycle] & 3;
            want.no_cf = decision.no_cf;
            want.trigger_cycle = decision.trigger_cycle;
            want.cf_cycle = decision.cf_cycle;
            expected_.push_back(want);
        }
        compare_events(false);

        if (n > 0 && n % 200000 == 0) {
            std::printf("  %s: %" PRId64 " of %" PRId64 " cycles, %zu events compared\n", test.name.c_str(), n, cycles,
                        compared_);
            std::fflush(stdout);
        }
    }
    idle_inputs();
    model.finish();
    for (EventDecision& decision : model.take()) {
        if (!test.reach.empty()) decided.push_back(decision);
        if (decision.rejection != ballast::Rejection::kQueue)
            error("model decided an event after the tail (t %" PRId64 ")", decision.cf_cycle);
    }
    compare_events(true);
    if (model.undecided() != 0) error("%zu events still undecided in the model", model.undecided());

    // Trigger and aligned inhibit, at the stated latency
    int64_t latency = trigger_latency;
    std::vector<int64_t> shifted, missing, extra;
    for (int64_t n0 : model_triggers) shifted.push_back(n0 + latency);
    std::set_difference(shifted.begin(), shifted.end(), dut_triggers.begin(), dut_triggers.end(),
                        std::back_inserter(missing));
    std::set_difference(dut_triggers.begin(), dut_triggers.end(), shifted.begin(), shifted.end(),
                        std::back_inserter(extra));
    if (!missing.empty() || !extra.empty())
        error("%zu triggers, the model has %zu; first missing at sample %" PRId64 ", first extra at sample %" PRId64,
              dut_triggers.size(), model_triggers.size(), missing.empty() ? -1 : missing.front() - latency,
              extra.empty() ? -1 : extra.front() - latency);
    for (int64_t n = 0; n + latency < cycles; ++n) {
        if (dut_inhibit[n + latency] != model_inhibit[n]) {
            error("inh_aligned is %d at sample %" PRId64 ", the model has %d", dut_inhibit[n + latency], n,
                  model_inhibit[n]);
            break;
        }
    }

    // Counters through the register port
    const ballast::ChannelCounters& counters = model.counters();
    if (tag_errors > 0) error("%" PRId64 " count pulses carry a wrong count_tag", tag_errors);
    if (live_pulses != counters.live_time)
        error("%" PRIu64 " count_live pulses, LIVE_TIME of the model is %u", live_pulses, counters.live_time);
    if (input_pulses != counters.input)
        error("%" PRIu64 " count_input pulses, INPUT_COUNT of the model is %u", input_pulses, counters.input);
    const std::pair<uint32_t, uint32_t> expected_counters[] = {
        {0x30, counters.input},           {0x31, counters.output},           {0x32, counters.rejected_pileup},
        {0x33, counters.rejected_inhibit}, {0x34, counters.rejected_overrange}, {0x35, counters.rejected_queue},
        {0x36, counters.live_time},       {0x37, counters.real_time},        {0x38, uint32_t(test.hist_over.size())}};
    static const char* counter_names[] = {"INPUT_COUNT", "OUTPUT_COUNT", "REJ_PILEUP", "REJ_INHIBIT", "REJ_OVERRANGE",
                                          "REJ_QUEUE",   "LIVE_TIME",    "REAL_TIME",  "HIST_OVER"};
    std::string counter_line;
    for (int i = 0; i < 9; ++i) {
        int code;
        uint32_t value = access(false, expected_counters[i].first, 0, &code);
        if (code != 0) error("read of %s ended with error %d", counter_names[i], code);
        if (value != expected_counters[i].second)
            error("%s reads %u, expected %u", counter_names[i], value, expected_counters[i].second);
        counter_line += std::string(i ? ", " : "") + counter_names[i] + " " + std::to_string(value);
    }
    std::printf("  %" PRId64 " cycles, %zu decisions compared (%zu accepted), %s\n", cycles, compared_, accepted_,
                counter_line.c_str());
    if (!test.reach.empty()) check_reach(test, decided, counters);
    return errors_ == 0;
}

// Test cases

// Default settings, calibrated to 2 eV per LSB for the generator's 8 eV per ADC count
Case make_case(const std::string& name) {
    Case test;
    test.name = name;
    ballast::set_calibration(test.params, 8.0, 2.0);
    return test;
}

constexpr int kBase = 1000;
constexpr int kSettle = 700;   // beyond the longest window and decision delay
constexpr int kRecover = 800;  // after a reset: inhibit hold plus the longest pre window

Case amplitude_sweep() {
    Case test = make_case("amplitude sweep");
    Trace trace(kBase, 600);
    std::vector<int> heights;
    for (int h = 10; h <= 14; ++h) heights.push_back(h);
    for (double h = 16; h < 15300; h *= 1.25) heights.push_back(int(h));
    for (int h : {7167, 7168, 7169, 14335, 14336, 14337, 15300}) heights.push_back(h);

    // Steps below the threshold last, because the baseline takes them in
    for (int h : {9, 8}) heights.push_back(h);
    for (int h : heights) {
        test.steps.push_back({trace.now(), h});
        trace.pulse(h);
        trace.hold(kSettle);
        trace.reset();
        trace.hold(kRecover);
    }
    trace.fill(test.stimulus, kTail);
    return test;
}

// A neighbor just inside and just outside each pre and post window
Case neighbor_windows() {
    Case test = make_case("neighbor windows");
    ChannelParams& p = test.params;
    for (int k = 0; k < ballast::kFilters; ++k) p.slow_pre[k] = p.slow_post[k] + 5 + 3 * k;
    Trace trace(kBase, 600);
    for (int k = 0; k < ballast::kFilters; ++k) {
        for (int spacing : {p.slow_post[k], p.slow_post[k] + 1, p.slow_pre[k] - 1, p.slow_pre[k]}) {
            trace.make_room(2400, kRecover);
            trace.pulse(1200);
            trace.hold(spacing - 1);
            trace.pulse(900);
            trace.hold(kSettle);
        }
    }

    // Large and small pulse close together, both orders
    for (int spacing : {7, 20, 30}) {
        for (int order = 0; order < 2; ++order) {
            trace.make_room(2200, kRecover);
            trace.pulse(order ? 110 : 2000);
            trace.hold(spacing - 1);
            trace.pulse(order ? 2000 : 110);
            trace.hold(kSettle);
        }
    }
    trace.fill(test.stimulus, kTail);
    return test;
}

// Preamp reset just before and just after each filter's capture
Case reset_before_capture() {
    Case test = make_case("reset before capture");
    const ChannelParams& p = test.params;
    Trace trace(kBase, 600);
    // A sharp step has t = step + 7 with the default fast settings, and the pin leads the reset by 8
    for (int k = ballast::kFilters - 1; k >= 0; --k) {
        for (int before : {4, 1, -1}) {
            trace.pulse(1500);
            trace.hold(7 + p.slow_cap[k] - before - 8);
            trace.reset();
            trace.hold(kRecover);
        }
        trace.pulse(1500);
        trace.hold(7 + p.slow_post[k] + 1 - 8 + 6);
        trace.reset();
        trace.hold(kRecover);
    }
    trace.fill(test.stimulus, kTail);
    return test;
}

Case over_range() {
    Case test = make_case("over-range");
    test.params.ovr_limit = {20000, 15000, 10000, 5000};
    Trace trace(kBase, 600);
    for (int h : {300, 624, 625, 626, 1249, 1250, 1251, 1874, 1875, 1876, 2499, 2500, 2501, 3000, 9000}) {
        test.steps.push_back({trace.now(), h});
        trace.pulse(h);
        trace.hold(kSettle);
        trace.reset();
        trace.hold(kRecover);
    }
    trace.fill(test.stimulus, kTail);
    return test;
}

// Trigger width across FAST_MAXW, by slow rises and by double steps
Case pileup_width() {
    Case test = make_case("pile-up width");
    test.params.fast_maxw = 24;
    Trace trace(kBase, 600);
    for (int rise = 0; rise <= 16; ++rise) {
        trace.make_room(1000, kRecover);
        trace.pulse(800, rise);
        trace.hold(kSettle);
    }
    for (int spacing = 1; spacing <= 16; ++spacing) {
        trace.make_room(1600, kRecover);
        trace.pulse(800);
        trace.hold(spacing - 1);
        trace.pulse(700);
        trace.hold(kSettle);
    }
    trace.fill(test.stimulus, kTail);
    return test;
}

// Pin polarity, delay and hold, gate and ADC loss around pulses
Case inhibit_sources() {
    Case test = make_case("inhibit, gate and ADC loss");
    ChannelParams& p = test.params;
    p.inh_polarity = true;
    p.inh_delay = 9;
    p.inh_hold = 150;
    Trace trace(kBase, 600);
    std::vector<std::pair<int64_t, int>> marks;  // pulse cycle, source
    for (int source = 0; source < 3; ++source) {
        for (int offset : {-300, -40, -3, 0, 2, 60, 200, 400}) {
            trace.make_room(900, kRecover);
            trace.hold(kSettle);
            marks.push_back({trace.now() + offset, source});
            trace.pulse(700);
            trace.hold(kSettle);
        }
    }
    trace.fill(test.stimulus, kTail);

    // Pin is active low here; windows of 30 cycles from each mark
    Stimulus& s = test.stimulus;
    for (auto& level : s.pin) level = !level;
    for (const auto& mark : marks) {
        for (int64_t n = mark.first; n < mark.first + 30; ++n) {
            if (mark.second == 0) s.pin[n] = 0;
            if (mark.second == 1) s.gate[n] = 1;
            if (mark.second == 2) s.lost[n] = 1;
        }
    }
    return test;
}

// Timestamp, pixel tag and sync generation taken at the right cycles
Case timing_fields() {
    Case test = make_case("timestamp, pixel tag, sync generation");
    test.timestamp_preset = 0xFFFFFFFFF000ull;
    Trace trace(kBase, 600);
    std::vector<std::pair<int64_t, uint8_t>> lines;
    for (int offset = -2; offset <= 10; ++offset) {
        for (uint8_t line : {uint8_t(ballast::kSyncIn), uint8_t(ballast::kPixelAdvanceIn),
                             uint8_t(ballast::kSyncIn | ballast::kPixelAdvanceIn)}) {
            trace.make_room(900, kRecover);
            // The timing inputs take effect three cycles after the line rises
            lines.push_back({trace.now() + offset - 3, line});
            trace.pulse(700);
            trace.hold(300);
        }
    }
    trace.fill(test.stimulus, kTail);
    for (const auto& line : lines) test.stimulus.timing[line.first] |= line.second;
    return test;
}

// Short pin pulses against pulses, at the extremes of INH_DELAY and INH_HOLD
Case pin_timing(int delay, int hold) {
    Case test = make_case("pin timing, delay " + std::to_string(delay) + ", hold " + std::to_string(hold));
    test.params.inh_delay = delay;
    test.params.inh_hold = hold;
    Trace trace(kBase, 600);
    std::vector<std::pair<int64_t, int>> pins;
    for (int width : {1, 2, 5}) {
        for (int lead = -4; lead <= delay + 12; lead += 3) {
            trace.make_room(900, kRecover);
            trace.hold(kSettle + hold);
            pins.push_back({trace.now() - lead, width});
            trace.pulse(700);
            trace.hold(kSettle);
        }
    }
    trace.fill(test.stimulus, kTail);
    for (const auto& pin : pins)
        for (int64_t n = pin.first; n < pin.first + pin.second; ++n) test.stimulus.pin[n] = 1;
    return test;
}

// Events triggered shortly before the run stops are still decided
Case pending_at_stop() {
    Case test = make_case("events pending at the stop");
    Trace trace(kBase, 600);
    trace.hold(kSettle);
    const int before[] = {700, 400, 150, 20, 3};
    for (int i = 0; i < 5; ++i) {
        trace.pulse(1000);
        trace.hold(i < 4 ? before[i] - before[i + 1] : before[i]);
    }
    trace.fill(test.stimulus, kTail);
    return test;
}

// Constant-fraction settings that never cross, and other fast shapes
Case fast_shapes() {
    Case test = make_case("fast shapes and NO_CF");
    Trace trace(kBase, 600);
    for (int h : {90, 400, 3000}) {
        trace.make_room(3200, kRecover);
        trace.pulse(h, 3);
        trace.hold(kSettle);
    }
    trace.fill(test.stimulus, kTail);
    test.params.cf_delay = 15;
    test.params.cf_frac = 255;
    test.params.fast_rise = 2;
    test.params.fast_gap = 5;
    return test;
}

// Lay sharp steps, each followed by its gap, and return their constant-fraction times
std::vector<int64_t> step_train(Trace& trace, int height, int to_cf, const std::vector<int>& gaps) {
    std::vector<int64_t> times;
    for (int gap : gaps) {
        times.push_back(trace.now() + to_cf);
        trace.pulse(height);
        trace.hold(gap);
    }
    return times;
}

// Repeat a pattern of gaps and end with a last gap of its own
std::vector<int> repeat(std::vector<int> pattern, int times, int last) {
    std::vector<int> gaps;
    for (int i = 0; i < times; ++i) gaps.insert(gaps.end(), pattern.begin(), pattern.end());
    gaps.back() = last;
    return gaps;
}

// Filters 0, 1 and 3 with short pre windows, and SLOW_POST_3 at its maximum for D_dec = 512
constexpr int kCaptureHeight = 120;
constexpr int kCaptureToCf = 7;  // sharp step to t with Rf = 8, gap 2, CF_DELAY 4
constexpr int kQuiet = 1200;     // beyond D_dec and every post window

Case capture_queue_case(const std::string& name) {
    Case test = make_case(name);
    ChannelParams& p = test.params;
    p.slow_rise = {8, 8, 128, 256};
    p.slow_gap = {2, 4, 8, 10};
    p.slow_cap = {1, 0, 124, 253};
    p.slow_pre = {0, 30, 140, 2};
    p.slow_post = {16, 16, 140, 511};
    ballast::set_calibration(p, 8.0, 2.0);
    return test;
}

// Require or forbid a capture queue full reason in each filter that takes an entry
void expect_capture(Case& test, int64_t t, bool full, std::initializer_list<int> filters = {0, 1, 3}) {
    for (int k : filters)
        test.reach.push_back({t, k, uint8_t(full ? ballast::kReasonQueueFull : 0),
                              uint8_t(full ? 0 : ballast::kReasonQueueFull)});
}

// More than 16 events waiting in filters 0, 1 and 3
Case capture_queue_full() {
    Case test = capture_queue_case("capture queue full");
    Trace trace(kBase, 600);
    trace.hold(kSettle);

    // Filters 0 and 3 fill at the 17th event, and events after a 40 gap fall back to filter 1
    std::vector<int64_t> t = step_train(trace, kCaptureHeight, kCaptureToCf, repeat({24, 24, 24, 40}, 12, kQuiet));
    expect_capture(test, t[15], false, {0, 3});
    expect_capture(test, t[16], true, {0, 3});
    expect_capture(test, t[16], false, {1});
    expect_capture(test, t[17], true, {0, 3});

    // Filters 0, 1 and 3 fill together at the 17th event, and the last event finds them free again
    trace.make_room(20 * kCaptureHeight, kRecover);
    t = step_train(trace, kCaptureHeight, kCaptureToCf, repeat({31}, 20, kQuiet));
    expect_capture(test, t[15], false);
    expect_capture(test, t[16], true);
    expect_capture(test, t[19], false);

    // The last event finds filter 3 full
    trace.make_room(17 * kCaptureHeight, kRecover);
    t = step_train(trace, kCaptureHeight, kCaptureToCf, repeat({24}, 17, kQuiet));
    expect_capture(test, t[16], true, {0, 3});
    trace.fill(test.stimulus, kTail);
    return test;
}

// The entry held by an event at t is free again at t + D_dec + 1
Case capture_queue_boundary() {
    Case test = capture_queue_case("capture queue boundary");
    Trace trace(kBase, 600);
    trace.hold(kSettle);
    const int delay = test.params.decision_delay();
    struct Burst {
        std::vector<int> tail;  // gaps after the 16 events that fill the queues
        std::vector<bool> full;
    };
    const Burst bursts[] = {
        {{delay - 15 * 32, kQuiet}, {true}},                   // 17th at t_0 + D_dec
        {{delay - 15 * 32 + 1, kQuiet}, {false}},              // 17th at t_0 + D_dec + 1
        {{delay - 15 * 32 + 1, 31, kQuiet}, {false, true}},    // 18th at t_1 + D_dec
        {{delay - 15 * 32 + 1, 32, kQuiet}, {false, false}},   // 18th at t_1 + D_dec + 1
        {{delay - 15 * 32, 32, kQuiet}, {true, false}},        // an event without capture holds no entry
    };
    for (const Burst& burst : bursts) {
        trace.make_room(20 * kCaptureHeight, kRecover);
        std::vector<int> gaps(15, 32);
        gaps.insert(gaps.end(), burst.tail.begin(), burst.tail.end());
        std::vector<int64_t> t = step_train(trace, kCaptureHeight, kCaptureToCf, gaps);
        for (size_t i = 0; i < burst.full.size(); ++i) expect_capture(test, t[16 + i], burst.full[i]);
    }
    trace.fill(test.stimulus, kTail);
    return test;
}

// Rf = 2 without a gap, so that triggers can follow every 4 samples
constexpr int kDenseHeight = 60;
constexpr int kDenseToCf = 1;

Case decision_queue_case(const std::string& name) {
    Case test = make_case(name);
    ChannelParams& p = test.params;
    p.fast_rise = 1;
    p.fast_gap = 0;
    p.cf_delay = 1;
    p.fast_maxw = 4;
    p.slow_post[3] = 511;
    for (int k = 0; k < ballast::kFilters; ++k)
        p.ovr_limit[k] = std::min(262143, (2097152 - 262144) * 2 / p.slow_rise[k]);
    return test;
}

void expect_dropped(Case& test, int64_t t, bool dropped) {
    test.reach.push_back({t, 0, uint8_t(dropped ? ballast::kReasonDropped : 0),
                          uint8_t(dropped ? 0 : ballast::kReasonDropped)});
}

// More than 64 events within D_dec
Case decision_queue_full() {
    Case test = decision_queue_case("decision queue full");
    Trace trace(kBase, 600);
    trace.hold(kSettle);

    // Uniform burst: the 65th to 86th are dropped, then one entry frees per event
    std::vector<int64_t> t = step_train(trace, kDenseHeight, kDenseToCf, repeat({6}, 90, kQuiet));
    expect_dropped(test, t[63], false);
    expect_dropped(test, t[64], true);
    expect_dropped(test, t[85], true);
    expect_dropped(test, t[86], false);

    // A dropped event is the next neighbor of the 64th and the previous one of the 66th
    trace.make_room(70 * kDenseHeight, kRecover);
    std::vector<int> gaps = repeat({6}, 63, 100);
    gaps.insert(gaps.end(), {30, 250, kQuiet});
    t = step_train(trace, kDenseHeight, kDenseToCf, gaps);
    expect_dropped(test, t[63], false);
    expect_dropped(test, t[64], true);
    test.reach.push_back({t[63], 0, 0, ballast::kReasonNext});
    test.reach.push_back({t[63], 1, ballast::kReasonNext, 0});
    test.reach.push_back({t[65], 2, 0, ballast::kReasonPrevious});
    test.reach.push_back({t[65], 3, ballast::kReasonPrevious, 0});
    trace.fill(test.stimulus, kTail);
    return test;
}

// The decision queue entry of an event at t is free again at t + D_dec + 1
Case decision_queue_boundary() {
    Case test = decision_queue_case("decision queue boundary");
    Trace trace(kBase, 600);
    trace.hold(kSettle);
    const int delay = test.params.decision_delay();

    // 65th at t_0 + D_dec, then 66th at t_1 + D_dec, which the dropped 65th leaves free
    std::vector<int> gaps = repeat({6}, 63, delay - 32 - 62 * 6);
    gaps.insert(gaps.end(), {32, 6, kQuiet});
    std::vector<int64_t> t = step_train(trace, kDenseHeight, kDenseToCf, gaps);
    expect_dropped(test, t[64], true);
    expect_dropped(test, t[65], false);

    // 65th at t_0 + D_dec + 1, 66th at t_1 + D_dec, 67th at t_2 + D_dec + 1
    trace.make_room(70 * kDenseHeight, kRecover);
    gaps = repeat({6}, 63, delay - 32 - 62 * 6);
    gaps.insert(gaps.end(), {33, 5, 7, kQuiet});
    t = step_train(trace, kDenseHeight, kDenseToCf, gaps);
    expect_dropped(test, t[64], false);
    expect_dropped(test, t[65], true);
    expect_dropped(test, t[66], false);
    trace.fill(test.stimulus, kTail);
    return test;
}

Case generated(const std::string& name, double rate, uint64_t seed, int64_t cycles, int fast_rise = 3) {
    Case test = make_case(name);
    test.params.fast_rise = fast_rise;
    test.params.cf_delay = (1 << fast_rise) / 2;
    ballast::GeneratorConfig config;
    config.rate = rate;
    config.seed = seed;
    ballast::TraceGenerator generator(config);
    Stimulus& s = test.stimulus;
    s.resize(size_t(cycles + kTail), 0);
    for (int64_t n = 0; n < cycles + kTail; ++n) {
        bool pin;
        generator.next(s.samples[n], pin);
        s.pin[n] = pin;
    }
    s.run_cycles = cycles;

    // Gate and ADC loss now and then, syncs and pixel advances
    ballast::Random random(seed * 7 + 3);
    for (int64_t n = 1000; n < cycles; n += 20000 + int64_t(random.next() % 30000)) {
        int64_t length = 10 + int64_t(random.next() % 2000);
        bool lost = random.next() & 1;
        for (int64_t i = n; i < std::min(cycles, n + length); ++i) (lost ? s.lost : s.gate)[i] = 1;
    }
    for (int64_t n = 3000; n < cycles; n += 5000 + int64_t(random.next() % 40000)) s.timing[n] |= ballast::kPixelAdvanceIn;
    for (int64_t n = 7000; n < cycles; n += 30000 + int64_t(random.next() % 90000)) s.timing[n] |= ballast::kSyncIn;

    // Energies beyond the last bin, as the histogram reports them
    for (int64_t n = 500; n < cycles + kTail; n += 1 + int64_t(random.next() % 3000)) test.hist_over.push_back(n);
    return test;
}

// Core reset in mid-run, then a whole run on the same channel after only the clear
std::vector<Case> reset_in_run() {
    Case interrupted = generated("core reset in mid-run", 1e6, 21, 50000);
    interrupted.reset_at = 31234;
    Case next = generated("run after the reset", 1e6, 22, 50000);
    next.reset_before = false;
    return {interrupted, next};
}

// A second run without a reset, with registers written during the first
std::vector<Case> two_runs() {
    Case first = generated("run with register writes", 400e3, 11, 60000);
    first.writes_during_run = {{5000, 0x01, 0x0000FFFF}, {5003, 0x08 + 8 * 3 + 4, 0x00001234}, {9000, 0x06, 0}};
    Case second = generated("second run after the writes", 400e3, 12, 60000);
    second.reset_before = false;
    second.write_registers = false;
    second.params.fast_thr = 0xFFFF;
    second.params.fast_hyst = 0;
    second.params.gain[3] = 0x1234;
    second.params.enable = false;
    Case third = generated("third run, registers restored", 400e3, 13, 60000);
    third.reset_before = false;
    return {first, second, third};
}

std::vector<Case> all_cases(bool full) {
    std::vector<Case> list = {amplitude_sweep(), neighbor_windows(),  reset_before_capture(), over_range(),
                              pileup_width(),    inhibit_sources(),   pin_timing(0, 0),       pin_timing(4, 200),
                              pin_timing(63, 1023), timing_fields(), fast_shapes(),          pending_at_stop(),
                              capture_queue_full(), capture_queue_boundary(), decision_queue_full(),
                              decision_queue_boundary()};
    for (Case& extra : two_runs()) list.push_back(std::move(extra));
    for (Case& extra : reset_in_run()) list.push_back(std::move(extra));
    int64_t length = full ? 10000000 : 400000;
    list.push_back(generated("generated, 100 kcps", 100e3, 1, length));
    list.push_back(generated("generated, 1 Mcps", 1e6, 2, length));

    // Baseline lengths and selection, calibration offsets and clamping
    Case baseline = generated("generated, 1 Mcps, fast rise 4, baseline settings", 1e6, 3, length / 2, 2);
    baseline.params.bl_length = {0, 3, 15};
    baseline.params.bl_guard = 63;
    baseline.params.bl_thr1 = {400, 1200, 3200, 6400};
    baseline.params.bl_thr2 = {4000, 12000, 32000, 64000};
    baseline.params.offset = {-100, 50, -32768, 32767};
    list.push_back(baseline);

    // Other trapezoids and windows, a wide hysteresis
    Case shapes = generated("generated, 300 kcps, fast rise 16, other filters", 300e3, 4, length / 2, 4);
    ChannelParams& p = shapes.params;
    p.fast_thr = 300;
    p.fast_hyst = 250;
    p.fast_gap = 15;
    p.fast_maxw = 80;
    p.slow_rise = {16, 17, 64, 200};
    p.slow_gap = {0, 31, 3, 7};
    for (int k = 0; k < ballast::kFilters; ++k) {
        p.slow_cap[k] = p.slow_rise[k] + p.slow_gap[k] / 2 - 16;
        p.slow_pre[k] = 2 * p.slow_rise[k] + p.slow_gap[k] - p.slow_cap[k] - 16 + 3 * k;
        p.slow_post[k] = p.slow_cap[k] + 16 + 11 - 2 * k;
        p.ovr_limit[k] = std::min(262143, int((2097152 - 262144) * 16 / p.slow_rise[k]));
    }
    ballast::set_calibration(p, 8.0, 2.0);
    list.push_back(shapes);
    if (full) {
        list.push_back(generated("generated, 2 Mcps", 2e6, 5, length));
        list.push_back(generated("generated, 100 kcps, second seed", 100e3, 6, length));
    }
    return list;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->commandArgs(argc, argv);

    bool full = false;
    int inject = 0;
    std::string only;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "+full")) full = true;
        if (!std::strcmp(argv[i], "+inject-error")) inject = 1;
        if (!std::strncmp(argv[i], "+case=", 6)) only = argv[i] + 6;
    }
    if (const char* text = std::getenv("CHANNEL_TB_INJECT")) inject = std::atoi(text);

    Bench bench(context.get());
    bench.inject = inject;
    std::printf("channel testbench%s%s\n", full ? ", full length" : "",
                inject ? ", with an injected error in the first expected energy" : "");

    // Without the stated latencies no output can be lined up with the model
    if (bench.trigger_latency < 0 || bench.event_latency < 0) {
        std::printf("FAIL: the channel does not state TRIGGER_LATENCY and DECISION_LATENCY\n0 passed, 1 failed\n");
        return 1;
    }
    std::printf("stated latencies: trigger %" PRId64 " cycles after x[n0], event_valid %" PRId64
                " cycles after t + D_dec\n", bench.trigger_latency, bench.event_latency);

    int passed = 0, failed = 0;
    auto report = [&](const std::string& name, bool ok) {
        (ok ? passed : failed)++;
        std::printf("%s: %s\n", ok ? "pass" : "FAIL", name.c_str());
        std::fflush(stdout);
    };

    if (only.empty() || only == "registers") {
        std::printf("case: register map\n");
        report("register map", bench.check_register_map());
    }
    for (const Case& test : all_cases(full)) {
        if (!only.empty() && test.name.find(only) == std::string::npos) continue;
        std::printf("case: %s\n", test.name.c_str());
        std::fflush(stdout);
        std::string error = test.params.check();
        if (!error.empty()) {
            report(test.name + " (illegal settings: " + error + ")", false);
            continue;
        }
        report(test.name, bench.run_case(test));
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

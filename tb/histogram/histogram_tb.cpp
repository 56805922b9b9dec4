// Histogram unit testbench

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vhistogram.h"
#include "ballast/run.h"
#include "verilated.h"
#ifdef HISTOGRAM_TB_VPI
#include "verilated_vpi.h"
#endif

namespace {

constexpr int kPixelBins = 2048;
constexpr int kPixelWords = kPixelBins / 2;
constexpr int kExtensionWords = 3;
constexpr int kDrainWords = kPixelWords + kExtensionWords;
constexpr uint64_t kCounterMax = 0xFFFFFFFFull;
constexpr int kRunBins = 4096;
constexpr uint32_t kPixelMax = 65535;
constexpr uint64_t kRunMax = 0xFFFFFFFFull;
constexpr int kClearCycles = 4096;
constexpr uint64_t kWaitLimit = 200000;

// SCA mapping
constexpr int kWindows = 16;
constexpr int kScaWords = kExtensionWords + kWindows;
constexpr uint64_t kWindowMax = 0xFFFFFFFFull;
constexpr size_t kQueueDepth = 16;
constexpr uint64_t kCyclesPerEntry = 4;
constexpr int kStartCycles = 512;
constexpr int kEngineWaitLimit = 16;

// The specification leaves the queue latencies to the design. These are the
// design's: an event presented at edge n is written into the queue at edge
// n + kPushLatency, and the engine can take it kTakeLatency edges later.
constexpr uint64_t kPushLatency = 2;
constexpr uint64_t kTakeLatency = 1;

struct Increment {
    uint16_t energy;
    uint8_t tag;
};

struct Window {
    uint16_t low;
    uint16_t high;
};

// Register reset value of SCA_WINDOW_w: low 0xFFF above high 0, so off
constexpr Window kWindowReset{0xFFF, 0x000};

class Bench {
public:
    explicit Bench(VerilatedContext* context) : top_(new Vhistogram(context)) {}
    ~Bench() { top_->final(); }

    // Options
    int inject = 0;
    bool random_ready = false;
    bool ready_low = false;
    bool count_pulses = true;

    // Scoreboard of the spec: two pixel banks, run spectrum, pulse counts
    std::array<std::array<uint32_t, kPixelBins>, 2> pixel{};
    std::array<uint64_t, kRunBins> run{};
    std::array<std::array<uint64_t, kExtensionWords>, 2> counters{};  // live, input, output per bank
    uint64_t expected_over = 0, seen_over = 0;
    uint64_t expected_late = 0, seen_late = 0;
    uint16_t tag_bank = 0;
    int pix_shift = 2, run_shift = 2;
    uint64_t cycle = 0;
    std::vector<std::string> errors;

    // SCA scoreboard: windows as loaded, counts per bank, loss flags
    bool sca = false;
    std::array<Window, kWindows> windows{};
    std::array<std::array<uint64_t, kWindows>, 2> window_counts{};
    std::array<bool, 2> loss_flag{};
    uint64_t expected_lost = 0, seen_lost = 0;
    uint64_t entries_taken = 0, entries_late = 0;
    std::vector<uint64_t> loss_edges;

    // Events as presented, for the ballast model, and the last drain of each bank
    struct Presented {
        uint64_t edge;
        uint16_t energy;
        uint8_t tag;
    };
    bool keep_events = false;
    std::vector<Presented> presented;
    std::array<std::vector<uint32_t>, 2> drained;
    std::array<bool, 2> drained_loss{};

    void error(const char* format, ...) __attribute__((format(printf, 2, 3)));

    // Drive and clock
    void reset();
    void clear_after_reset();
    void recover();
    void step(const Increment* increment = nullptr);
    void idle(int cycles) {
        for (int i = 0; i < cycles; ++i) step();
    }
    void increment(uint16_t energy, uint8_t tag) {
        Increment inc{energy, tag};
        step(&inc);
    }

    // Drain and run read, with checks
    void wait_drain_idle();
    void request_drain(int bank);
    void start_drain(int bank);
    bool drain_done() const { return !draining_; }
    size_t drain_count() const { return drain_words_.size(); }
    void finish_drain();
    void drain(int bank) {
        start_drain(bank);
        finish_drain();
    }
    void start_run_read();
    void finish_run_read();
    void run_read() {
        start_run_read();
        finish_run_read();
    }
    void run_clear();
    void check_pulses();
    void check_empty();

    // SCA runs and the window queue
    void start_run(bool sca_mode, bool wait = true);
    void settle();
    bool bank_settled(int bank) const;
    size_t queue_size() const { return queue_.size() + arriving_.size(); }
    bool preset_window_count(int bank, int window, uint32_t value);

    std::mt19937_64& rng() { return rng_; }
    Vhistogram* top() { return top_.get(); }

    std::vector<uint32_t> last_drain;
    uint64_t last_drain_start = 0;
    uint64_t last_drain_end = 0;
    uint64_t last_take(int bank) const { return last_take_[bank]; }
    std::vector<uint64_t> last_drain_cycles;

private:
    struct Entry {
        uint16_t bin;
        int bank;
        uint64_t generation;
        uint64_t push;
    };

    void score(const Increment& increment, bool drain_busy_next, uint64_t edge);
    void advance_queue(uint64_t edge, bool waiting);
    bool engine_waits();
    void take(const Entry& entry, uint64_t edge);
    void compare_drain();
    void compare_run();
    bool spoil(uint64_t& expected, uint32_t read, const char* what, int index);

    std::unique_ptr<Vhistogram> top_;
    std::mt19937_64 rng_{1};

    bool drain_request_ = false;
    bool draining_ = false;
    bool drain_open_ = false;
    bool drain_sca_ = false;
    int drain_bank_ = 0;
    bool drain_loss_at_start_ = false;
    uint64_t loss_check_edge_ = 0;
    int loss_check_bank_ = 0;
    std::array<uint32_t, kPixelBins> drain_expected_{};
    std::array<uint64_t, kExtensionWords> counters_expected_{};
    std::array<uint64_t, kWindows> windows_expected_{};
    std::vector<uint32_t> drain_words_;
    std::vector<uint64_t> drain_cycles_;

    bool read_request_ = false;
    bool reading_ = false;
    std::array<uint64_t, kRunBins> read_low_{};
    std::vector<uint32_t> read_words_;
    std::vector<uint64_t> read_high_;

    bool clear_request_ = false;

    // Window queue model
    int window_load_ = -1;
    bool windows_loaded_ = false;
    std::deque<Entry> arriving_;
    std::deque<Entry> queue_;
    std::deque<uint64_t> lost_edges_;
    uint64_t engine_free_ = 0;
    bool engine_busy_ = false;
    std::array<uint64_t, 2> generation_{};
    std::array<uint64_t, 2> last_take_{};
    std::array<uint64_t, 2> drain_edge_{};
    int drain_waits_ = 0;
#ifdef HISTOGRAM_TB_VPI
    vpiHandle engine_wait_ = nullptr;
#endif
};

void Bench::error(const char* format, ...) {
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    if (errors.size() < 20) errors.push_back(text);
}

void Bench::reset() {
    Vhistogram* h = top_.get();
    h->rst = 1;
    h->mem_clear = 0;
    h->inc_valid = 0;
    h->drain_start = 0;
    h->run_read_start = 0;
    h->run_clear = 0;
    h->drain_ready = 1;
    h->run_ready = 1;
    h->count_live = 0;
    h->count_input = 0;
    h->sca_mode = 0;
    h->window_load = 0;
    for (int i = 0; i < 4; ++i) {
        h->clk = 0;
        h->eval();
        h->clk = 1;
        h->eval();
        ++cycle;
    }
    h->rst = 0;
    draining_ = reading_ = drain_open_ = false;
    drain_request_ = read_request_ = clear_request_ = false;
    drain_words_.clear();
    read_words_.clear();

    // The local window copy is not reset, so every SCA run loads it first
    sca = false;
    windows_loaded_ = false;
    window_load_ = -1;
    arriving_.clear();
    queue_.clear();
    lost_edges_.clear();
    engine_free_ = 0;
    engine_busy_ = false;
    loss_flag.fill(false);
}

// Clear after a core reset, as run control drives it
void Bench::clear_after_reset() {
    top_->mem_clear = 1;
    idle(kClearCycles);
    top_->mem_clear = 0;
    for (auto& bank : pixel) bank.fill(0);
    for (auto& bank : counters) bank.fill(0);
    for (auto& bank : window_counts) bank.fill(0);
    loss_flag.fill(false);
    run.fill(0);
}

// Recover between cases; the idle cycles keep a slow clear from failing the next case too
void Bench::recover() {
    reset();
    clear_after_reset();
    idle(64);
    seen_over = expected_over = seen_late = expected_late = 0;
    seen_lost = expected_lost = 0;
    pix_shift = run_shift = 2;
    random_ready = false;
    ready_low = false;
}

// Start a run as run control does: mem_clear for the 512 cycles of the start
// phase, with the 16 windows loaded one per cycle at its beginning
void Bench::start_run(bool sca_mode, bool wait) {
    if (wait) {
        settle();
        wait_drain_idle();
        idle(8);
    }
    top_->mem_clear = 1;
    sca = sca_mode;
    for (int w = 0; w < kWindows; ++w) {
        window_load_ = w;
        step();
    }
    idle(kStartCycles - kWindows);
    top_->mem_clear = 0;
    windows_loaded_ = true;
    for (auto& bank : counters) bank.fill(0);
    for (auto& bank : window_counts) bank.fill(0);
    loss_flag.fill(false);
    arriving_.clear();
    queue_.clear();
    engine_busy_ = false;
}

// Wait until the queue model is empty and its last entry is done
void Bench::settle() {
    uint64_t waited = 0;
    while (!arriving_.empty() || !queue_.empty() || cycle < engine_free_ + 8) {
        step();
        if (++waited > kWaitLimit) {
            error("window queue never empties");
            return;
        }
    }
}

// A drain of this bank now leaves no entry of the bank near a take
bool Bench::bank_settled(int bank) const {
    for (const Entry& entry : arriving_)
        if (entry.bank == bank) return false;
    for (const Entry& entry : queue_)
        if (entry.bank == bank) return false;
    return cycle > last_take_[bank] + 4;
}

// An increment to the bank under drain is late when drain_busy is high in the next cycle
void Bench::score(const Increment& increment, bool drain_busy_next, uint64_t edge) {
    int bank = (tag_bank >> increment.tag) & 1;
    uint32_t pixel_bin = uint32_t(increment.energy) >> pix_shift;
    uint32_t run_bin = uint32_t(increment.energy) >> run_shift;
    bool late = drain_busy_next && bank == drain_bank_;
    if (!late && counters[bank][2] < kCounterMax) ++counters[bank][2];
    if (late) ++expected_late;
    if (run_bin >= kRunBins || (!sca && pixel_bin >= kPixelBins)) ++expected_over;
    if (run_bin < kRunBins && run[run_bin] < kRunMax) ++run[run_bin];

    // SCA: the window queue instead of the pixel spectrum
    if (sca) {
        if (!windows_loaded_) error("cycle %" PRIu64 ": SCA event before the windows were loaded", edge);
        if (!late && run_bin < kRunBins)
            arriving_.push_back({uint16_t(run_bin), bank, generation_[bank], edge + kPushLatency});
        return;
    }

    if (pixel_bin >= kPixelBins || late) return;
    if (pixel[bank][pixel_bin] < kPixelMax) ++pixel[bank][pixel_bin];
}

// Count an entry in every window that holds its bin, unless its bank began to drain after it
// was queued
void Bench::take(const Entry& entry, uint64_t edge) {
    last_take_[entry.bank] = edge;
    ++entries_taken;
    if (entry.generation != generation_[entry.bank]) {
        if (edge <= drain_edge_[entry.bank] + 1)
            error("cycle %" PRIu64 ": entry of bank %d taken %" PRIu64 " cycles after drain_start, so the "
                  "stimulus leaves it undecided",
                  edge, entry.bank, edge - drain_edge_[entry.bank]);
        ++expected_late;
        ++entries_late;
        return;
    }
    for (int w = 0; w < kWindows; ++w) {
        const Window& window = windows[w];
        if (window.low <= entry.bin && entry.bin <= window.high && window_counts[entry.bank][w] < kWindowMax)
            ++window_counts[entry.bank][w];
    }
}

// One edge of the queue model. An entry keeps its place in the queue until its last group of
// windows is compared, as in the design, so a full queue holds 15 waiting entries and the
// one under comparison. An entry that finds it full at the edge it is written is lost.
void Bench::advance_queue(uint64_t edge, bool waiting) {
    if (top_->mem_clear) return;

    while (!arriving_.empty() && arriving_.front().push <= edge) {
        Entry entry = arriving_.front();
        arriving_.pop_front();
        size_t occupancy = queue_.size() + (engine_busy_ && edge <= engine_free_ ? 1 : 0);
        if (occupancy >= kQueueDepth) {
            lost_edges_.push_back(edge);
            loss_edges.push_back(edge);
            ++expected_lost;
            loss_flag[entry.bank] = true;
        } else {
            queue_.push_back(entry);
        }
    }

    // Hold the engine in a cycle in which the drain reads window counts
    if (waiting) {
        if (engine_busy_) ++engine_free_;
        return;
    }

    // Take the oldest entry when the engine is free
    if (edge >= engine_free_) engine_busy_ = false;
    if (!engine_busy_ && !queue_.empty() && queue_.front().push + kTakeLatency <= edge) {
        Entry entry = queue_.front();
        queue_.pop_front();
        engine_busy_ = true;
        engine_free_ = edge + kCyclesPerEntry;
        take(entry, edge);
    }

}

void Bench::step(const Increment* increment) {
    Vhistogram* h = top_.get();

    // Inputs of this cycle
    h->inc_valid = increment != nullptr;
    h->inc_energy = increment ? increment->energy : uint16_t(rng_());
    h->inc_pixel_tag = increment ? increment->tag : uint8_t(rng_() & 15);
    h->pix_shift = pix_shift;
    h->run_shift = run_shift;
    h->tag_bank = tag_bank;
    h->drain_start = drain_request_;
    h->drain_bank = drain_bank_;
    h->run_read_start = read_request_;
    h->run_clear = clear_request_;
    h->drain_ready = ready_low ? 0 : random_ready ? (rng_() % 4 != 0) : 1;
    h->run_ready = random_ready ? (rng_() % 3 != 0) : 1;
    h->sca_mode = sca;
    h->window_load = window_load_ >= 0;
    h->window_index = window_load_ >= 0 ? window_load_ : uint8_t(rng_() & 15);
    h->window_low = window_load_ >= 0 ? windows[window_load_].low : uint16_t(rng_() & 0xFFF);
    h->window_high = window_load_ >= 0 ? windows[window_load_].high : uint16_t(rng_() & 0xFFF);
    window_load_ = -1;

    // Counter pulses, kept away from the bank under drain as run control does
    h->count_tag = uint8_t(rng_() & 15);
    int count_bank = (tag_bank >> h->count_tag) & 1;
    bool count_open = count_pulses && !h->mem_clear &&
                      !((drain_request_ || draining_ || h->drain_busy) && count_bank == drain_bank_);
    h->count_live = count_open && rng_() % 8 != 0;
    h->count_input = count_open && rng_() % 4 == 0;
    if (h->count_live && counters[count_bank][0] < kCounterMax) ++counters[count_bank][0];
    if (h->count_input && counters[count_bank][1] < kCounterMax) ++counters[count_bank][1];

    h->clk = 0;
    h->eval();

    // Drain and run read state at the request cycle
    uint64_t edge = cycle;
    bool drain_started = drain_request_;
    if (drain_request_) {
        if (sca && ((h->window_loss >> drain_bank_) & 1) != loss_flag[drain_bank_])
            error("cycle %" PRIu64 ": window_loss of bank %d reads %d at drain_start, expected %d", edge,
                  drain_bank_, (h->window_loss >> drain_bank_) & 1, int(loss_flag[drain_bank_]));
        drain_loss_at_start_ = (h->window_loss >> drain_bank_) & 1;
        if (sca) {
            if (last_take_[drain_bank_] != 0 && edge <= last_take_[drain_bank_] + 1)
                error("cycle %" PRIu64 ": drain_start of bank %d %" PRIu64 " cycles after a take of the bank, "
                      "so the stimulus leaves that entry undecided",
                      edge, drain_bank_, edge - last_take_[drain_bank_]);
            drain_edge_[drain_bank_] = edge;
        }
        drain_sca_ = sca;
        drain_waits_ = 0;
        if (!sca) {
            for (int i = 0; i < kPixelBins; ++i) drain_expected_[i] = pixel[drain_bank_][i];
            pixel[drain_bank_].fill(0);
        }
        counters_expected_ = counters[drain_bank_];
        counters[drain_bank_].fill(0);
        windows_expected_ = window_counts[drain_bank_];
        window_counts[drain_bank_].fill(0);
        ++generation_[drain_bank_];
        draining_ = true;
        drain_open_ = true;
        drain_words_.clear();
        drain_cycles_.clear();
        last_drain_start = edge;
        drain_request_ = false;
    }
    if (read_request_) {
        read_low_ = run;
        read_words_.clear();
        read_high_.clear();
        reading_ = true;
        read_request_ = false;
    }
    if (clear_request_) {
        run.fill(0);
        clear_request_ = false;
    }

    // Outputs of this cycle
    size_t drain_length = drain_sca_ ? kScaWords : kDrainWords;
    bool waiting = (sca || !queue_.empty() || !arriving_.empty()) && engine_waits();
    if (waiting && ++drain_waits_ > kEngineWaitLimit && drain_waits_ == kEngineWaitLimit + 1)
        error("cycle %" PRIu64 ": the window engine waits more than %d cycles in one drain", edge, kEngineWaitLimit);
    if (h->hist_over) ++seen_over;
    if (h->late_increment) ++seen_late;
    if (h->window_lost) {
        ++seen_lost;
        if (lost_edges_.empty())
            error("cycle %" PRIu64 ": window_lost with no entry lost in the model", edge);
        else if (lost_edges_.front() + 1 != edge)
            error("cycle %" PRIu64 ": window_lost for the entry that the model lost at its write in cycle %" PRIu64,
                  edge, lost_edges_.front());
        if (!lost_edges_.empty()) lost_edges_.pop_front();
    }
    if (h->drain_valid && h->drain_ready) {
        if (!draining_) {
            error("cycle %" PRIu64 ": drain word 0x%08x outside a drain", edge, h->drain_data);
        } else {
            drain_words_.push_back(h->drain_data);
            drain_cycles_.push_back(edge);
        }
    }
    if (h->run_valid && h->run_ready) {
        if (!reading_) {
            error("cycle %" PRIu64 ": run word 0x%08x outside a read", edge, h->run_data);
        } else {
            size_t bin = read_words_.size();
            read_words_.push_back(h->run_data);
            read_high_.push_back(bin < kRunBins ? run[bin] : 0);
        }
    }
    if (draining_ && drain_words_.size() == drain_length) {
        draining_ = false;
        compare_drain();
    }
    if (reading_ && read_words_.size() == kRunBins) {
        reading_ = false;
        compare_run();
    }

    // The loss flag of the draining bank holds until its drain ends, then clears
    if (drain_open_ && drain_sca_ && h->drain_busy && ((h->window_loss >> drain_bank_) & 1) != drain_loss_at_start_)
        error("cycle %" PRIu64 ": window_loss of bank %d changed during its drain", edge, drain_bank_);
    if (loss_check_edge_ != 0 && edge >= loss_check_edge_) {
        if ((h->window_loss >> loss_check_bank_) & 1)
            error("cycle %" PRIu64 ": window_loss of bank %d still set after its drain ended", edge,
                  loss_check_bank_);
        loss_check_edge_ = 0;
    }

    h->clk = 1;
    h->eval();
    ++cycle;

    if (drain_started && !h->drain_busy) error("cycle %" PRIu64 ": drain_start was not taken", edge);
    if (drain_open_ && !draining_ && !h->drain_busy) {
        drain_open_ = false;
        last_drain_end = edge;
        loss_flag[drain_bank_] = false;
        if (drain_sca_) {
            loss_check_edge_ = edge + 2;
            loss_check_bank_ = drain_bank_;
        }
    }
    if (h->mem_clear) {
        arriving_.clear();
        queue_.clear();
        lost_edges_.clear();
        engine_busy_ = false;
        loss_flag.fill(false);
    }
    if (increment) {
        score(*increment, h->drain_busy, edge);
        if (keep_events) presented.push_back({edge, increment->energy, increment->tag});
    }
    if (sca || !queue_.empty() || !arriving_.empty()) advance_queue(edge, waiting);
}

void Bench::wait_drain_idle() {
    uint64_t waited = 0;
    while (top_->drain_busy || draining_) {
        step();
        if (++waited > kWaitLimit) {
            error("drain_busy stays high");
            return;
        }
    }
}

// Raise drain_start with the next step
void Bench::request_drain(int bank) {
    drain_bank_ = bank;
    drain_request_ = true;
}

void Bench::start_drain(int bank) {
    wait_drain_idle();
    request_drain(bank);
    step();
}

void Bench::finish_drain() {
    uint64_t waited = 0;
    size_t length = drain_sca_ ? kScaWords : kDrainWords;
    while (draining_) {
        step();
        if (++waited > kWaitLimit) {
            error("drain of bank %d ended after %zu of %zu words", drain_bank_, drain_words_.size(), length);
            draining_ = false;
            return;
        }
    }
    for (int i = 0; i < 8 && top_->drain_busy; ++i) step();
    if (top_->drain_busy) error("drain_busy still high after the last word");
    if (top_->drain_valid) error("drain_valid after the last word");
}

// Spoil one expected value that the histogram got right, to show that it is caught
bool Bench::spoil(uint64_t& expected, uint32_t read, const char* what, int index) {
    if (!inject || expected == 0 || read != expected) return false;
    expected += 1;
    inject = 0;
    std::printf("  injected error caught: bank %d %s %d expected %" PRIu64 ", read %u\n", drain_bank_, what, index,
                expected, read);
    return true;
}

void Bench::compare_drain() {
    last_drain = drain_words_;
    last_drain_cycles = drain_cycles_;
    drained[drain_bank_] = drain_words_;
    drained_loss[drain_bank_] = drain_loss_at_start_;
    static const char* counter_names[] = {"live time", "input count", "output count"};

    // SCA record part: live time, input count, output count, then windows 0 to 15
    if (drain_sca_) {
        for (int k = 0; k < kExtensionWords; ++k) {
            if (drain_words_[k] != counters_expected_[k])
                error("bank %d word %d (%s): read %u, expected %" PRIu64, drain_bank_, k, counter_names[k],
                      drain_words_[k], counters_expected_[k]);
        }
        for (int w = 0; w < kWindows; ++w) {
            uint64_t expected = windows_expected_[w];
            uint32_t read = drain_words_[kExtensionWords + w];
            spoil(expected, read, "window", w);
            if (read != expected)
                error("bank %d word %d (window %d, bins %u to %u): read %u, expected %" PRIu64, drain_bank_,
                      kExtensionWords + w, w, windows[w].low, windows[w].high, read, expected);
        }
        for (int k = 0; k < kExtensionWords && inject; ++k) {
            uint64_t expected = counters_expected_[k];
            if (spoil(expected, drain_words_[k], counter_names[k], k))
                error("bank %d word %d (%s): read %u, expected %" PRIu64, drain_bank_, k, counter_names[k],
                      drain_words_[k], expected);
        }
        return;
    }

    int mismatches = 0;
    for (int i = 0; i < kPixelWords; ++i) {
        uint32_t low = drain_expected_[2 * i], high = drain_expected_[2 * i + 1];
        if (inject && low + high > 0 && drain_words_[i] == (low | high << 16)) {
            low += 1;
            inject = 0;
            std::printf("  injected error caught: bank %d bin %d expected %u, read %u\n", drain_bank_, 2 * i, low,
                        drain_words_[i] & 0xFFFF);
        }
        uint32_t expected = low | high << 16;
        if (drain_words_[i] != expected && mismatches++ < 4)
            error("bank %d word %d (bins %d, %d): read %u, %u, expected %u, %u", drain_bank_, i, 2 * i, 2 * i + 1,
                  drain_words_[i] & 0xFFFF, drain_words_[i] >> 16, low, high);
    }
    if (mismatches > 4) error("bank %d: %d words differ in all", drain_bank_, mismatches);

    // Live time, input count and output count after the spectrum
    for (int k = 0; k < kExtensionWords; ++k) {
        uint64_t expected = counters_expected_[k];
        spoil(expected, drain_words_[kPixelWords + k], counter_names[k], k);
        if (drain_words_[kPixelWords + k] != expected)
            error("bank %d %s: read %u, expected %" PRIu64, drain_bank_, counter_names[k],
                  drain_words_[kPixelWords + k], expected);
    }
}

void Bench::start_run_read() {
    uint64_t waited = 0;
    while (top_->run_read_busy || reading_) {
        step();
        if (++waited > kWaitLimit) {
            error("run_read_busy stays high");
            return;
        }
    }
    read_request_ = true;
    step();
}

void Bench::finish_run_read() {
    uint64_t waited = 0;
    while (reading_) {
        step();
        if (++waited > kWaitLimit) {
            error("run read ended after %zu of %d words", read_words_.size(), kRunBins);
            reading_ = false;
            return;
        }
    }
    for (int i = 0; i < 8 && top_->run_read_busy; ++i) step();
    if (top_->run_read_busy) error("run_read_busy still high after the last word");
    if (top_->run_valid) error("run_valid after the last word");
}

// A bin read during increments must hold a value it had in some cycle of the read
void Bench::compare_run() {
    int mismatches = 0;
    for (int bin = 0; bin < kRunBins; ++bin) {
        uint64_t low = read_low_[bin], high = read_high_[bin];
        uint64_t value = read_words_[bin];
        if ((value < low || value > high) && mismatches++ < 4) {
            if (low == high)
                error("run bin %d: read %" PRIu64 ", expected %" PRIu64, bin, value, low);
            else
                error("run bin %d: read %" PRIu64 ", expected %" PRIu64 " to %" PRIu64, bin, value, low, high);
        }
    }
    if (mismatches > 4) error("run spectrum: %d bins differ in all", mismatches);
}

void Bench::run_clear() {
    clear_request_ = true;
    step();
}

void Bench::check_pulses() {
    idle(12);
    settle();
    if (seen_over != expected_over)
        error("hist_over pulses %" PRIu64 ", expected %" PRIu64, seen_over, expected_over);
    if (seen_late != expected_late)
        error("late_increment pulses %" PRIu64 ", expected %" PRIu64, seen_late, expected_late);
    if (seen_lost != expected_lost)
        error("window_lost pulses %" PRIu64 ", expected %" PRIu64, seen_lost, expected_lost);
    for (int bank = 0; bank < 2; ++bank)
        if (((top_->window_loss >> bank) & 1) != loss_flag[bank])
            error("window_loss of bank %d reads %d, expected %d", bank, (top_->window_loss >> bank) & 1,
                  int(loss_flag[bank]));
}

// Drain both banks and read the run spectrum against the scoreboard
void Bench::check_empty() {
    idle(12);
    settle();
    drain(0);
    drain(1);
    run_read();
    check_pulses();
}

// Preset a window count through Verilator's VPI access to the public RTL (--vpi
// --public-flat-rw). The engine keeps window w in lane w % 4, row {bank, w / 4}, and a row
// whose stale bit is set reads as zero in every lane.
//
// Write all four lanes of the row from the scoreboard before clearing its stale bit. A
// stale row still holds the counts of an earlier drain in its other lanes, and clearing
// the bit alone would bring them back.
#ifdef HISTOGRAM_TB_VPI
constexpr const char* kWindowLanes = "TOP.histogram.windows.g_lane[%d]";
constexpr const char* kWindowStale = "TOP.histogram.windows.stale";

bool Bench::preset_window_count(int bank, int window, uint32_t value) {
    int group = window / 4, row = bank * 4 + group;
    window_counts[bank][window] = value;

    // Write the row in every lane
    for (int lane = 0; lane < 4; ++lane) {
        char name[128];
        std::snprintf(name, sizeof name, kWindowLanes, lane);
        std::string counts_name = std::string(name) + ".counts";
        vpiHandle counts = vpi_handle_by_name(const_cast<PLI_BYTE8*>(counts_name.c_str()), nullptr);
        vpiHandle word = counts ? vpi_handle_by_index(counts, row) : nullptr;
        if (!word) {
            error("cannot reach %s[%d] through VPI", counts_name.c_str(), row);
            return false;
        }
        uint64_t expected = window_counts[bank][4 * group + lane];
        s_vpi_value data;
        data.format = vpiIntVal;
        data.value.integer = int32_t(uint32_t(expected));
        vpi_put_value(word, &data, nullptr, vpiNoDelay);
        top_->eval();
        vpi_get_value(word, &data);
        if (uint32_t(data.value.integer) != uint32_t(expected)) {
            error("preset of %s[%d] reads back 0x%08x", counts_name.c_str(), row, uint32_t(data.value.integer));
            return false;
        }
    }

    // Clear the stale bit of the row
    vpiHandle stale = vpi_handle_by_name(const_cast<PLI_BYTE8*>(kWindowStale), nullptr);
    if (!stale) {
        error("cannot reach %s through VPI", kWindowStale);
        return false;
    }
    s_vpi_value data;
    data.format = vpiIntVal;
    vpi_get_value(stale, &data);
    data.value.integer &= ~(1 << row);
    vpi_put_value(stale, &data, nullptr, vpiNoDelay);
    top_->eval();
    vpi_get_value(stale, &data);
    if ((data.value.integer >> row) & 1) {
        error("stale bit of row %d still set after the preset", row);
        return false;
    }
    return true;
}

// The engine waits in a cycle in which the drain reads window counts. The model follows
// those cycles from the engine's drain_read input.
bool Bench::engine_waits() {
    static char drain_read[] = "TOP.histogram.windows.drain_read";
    if (!engine_wait_) engine_wait_ = vpi_handle_by_name(drain_read, nullptr);
    if (!engine_wait_) {
        error("cannot reach TOP.histogram.windows.drain_read through VPI");
        return false;
    }
    s_vpi_value data;
    data.format = vpiIntVal;
    vpi_get_value(engine_wait_, &data);
    return data.value.integer != 0;
}
#else
bool Bench::engine_waits() {
    error("built without VPI access to the RTL, so the window engine's waits are not known");
    return false;
}

bool Bench::preset_window_count(int, int, uint32_t) {
    error("built without VPI access to the RTL, so a window count cannot be preset");
    return false;
}
#endif

// Test cases

using Case = std::function<void(Bench&)>;

struct Named {
    std::string name;
    Case body;
};

uint16_t energy_of_pixel_bin(const Bench& bench, int bin) { return uint16_t(bin << bench.pix_shift); }

// Increments of one bin at a fixed spacing, with a filler in the gaps
void spacing_case(Bench& bench, int spacing, int filler) {
    const int bin = 2 * 301 + (spacing & 1);
    const uint8_t tag = 3, other_tag = 9;
    bench.tag_bank = uint16_t(1u << other_tag);
    for (int i = 0; i < 48; ++i) {
        bench.increment(energy_of_pixel_bin(bench, bin), tag);
        for (int gap = 1; gap < spacing; ++gap) {
            switch (filler) {
            case 0: bench.step(); break;
            case 1: bench.increment(energy_of_pixel_bin(bench, bin ^ 1), tag); break;
            case 2: bench.increment(energy_of_pixel_bin(bench, bin), other_tag); break;
            case 3: bench.increment(energy_of_pixel_bin(bench, (bin + 2 * gap + 64) % kPixelBins), tag); break;
            }
        }
    }
    bench.check_empty();
}

void random_traffic(Bench& bench, uint64_t cycles, int bin_span) {
    auto& rng = bench.rng();
    int current = 0;
    uint8_t current_tag = 0;
    bench.tag_bank = 0;
    uint64_t next_advance = 2000 + rng() % 3000;
    uint64_t hold_end = 0;
    int held_bank = -1;
    uint8_t held_tag = 0;
    uint64_t next_read = 5000 + rng() % 20000;
    bool reading = false;
    uint64_t end = bench.cycle + cycles;

    uint64_t next_report = bench.cycle + 1000000;
    while (bench.cycle < end) {
        if (bench.cycle >= next_report) {
            std::printf("  %" PRIu64 " of %" PRIu64 " cycles\n", cycles - (end - bench.cycle), cycles);
            std::fflush(stdout);
            next_report += 1000000;
        }

        // Pixel advance: new tag on the other bank, old tag still busy for a while
        if (bench.cycle >= next_advance && held_bank < 0 && bench.drain_done() && !bench.top()->drain_busy) {
            held_bank = current;
            held_tag = current_tag;
            current = 1 - current;
            current_tag = uint8_t((current_tag + 1) & 15);
            bench.tag_bank = uint16_t((bench.tag_bank & ~(1u << current_tag)) | (current << current_tag));
            hold_end = bench.cycle + 200 + rng() % 600;
            next_advance = hold_end + 1500 + rng() % 4000;
        }
        if (held_bank >= 0 && bench.cycle >= hold_end) {
            bench.idle(4);
            bench.start_drain(held_bank);
            held_bank = -1;
        }
        if (bench.cycle >= next_read && !reading) {
            bench.start_run_read();
            reading = true;
            next_read = bench.cycle + 8000 + rng() % 30000;
        }
        if (reading && !bench.top()->run_read_busy) reading = false;

        // Increments: mostly the current pixel, some late ones of the held pixel
        int draw = int(rng() % 100);
        if (draw < 45) {
            bench.step();
            continue;
        }
        uint16_t energy;
        if (rng() % 16 == 0)
            energy = uint16_t(rng());
        else
            energy = uint16_t((rng() % bin_span) << bench.pix_shift | (rng() & ((1u << bench.pix_shift) - 1)));
        uint8_t tag = current_tag;
        if (held_bank >= 0 && draw < 60) tag = held_tag;
        if (held_bank < 0 && !bench.drain_done() && draw < 50 && bench.cycle % 7 == 0)
            tag = uint8_t((current_tag + 15) & 15);
        bench.increment(energy, tag);
    }
    bench.finish_drain();
    bench.finish_run_read();
}

// SCA mapping

// Run bin limits of the drain, from the record budget of the specification: 19 words
// plus the 12 cycles of counter row waits, and 19 words once drain_ready rises with the
// drain FIFO already full, plus two cycles
constexpr uint64_t kScaDrainCycles = 31;
constexpr uint64_t kScaRefillCycles = 21;

uint16_t energy_of_run_bin(Bench& bench, uint32_t bin) {
    uint32_t low_bits = uint32_t(bench.rng()()) & ((1u << bench.run_shift) - 1);
    return uint16_t(bin << bench.run_shift | low_bits);
}

// Windows 0 to 15 cut the run spectrum into slices of 256 bins, so each bin is in one window
void slice_windows(Bench& bench) {
    for (int w = 0; w < kWindows; ++w) bench.windows[w] = {uint16_t(256 * w), uint16_t(256 * w + 255)};
}

// Drain both banks, then leave SCA mode for the next case
void end_sca_case(Bench& bench) {
    bench.check_empty();
    bench.start_run(false);
    bench.pix_shift = bench.run_shift = 2;
    bench.tag_bank = 0;
}

// Every window bound, off windows and bins beyond the last run bin
void sca_bounds_case(Bench& bench, int shift) {
    bench.run_shift = shift;
    bench.pix_shift = 0;
    bench.tag_bank = 0x0002;
    bench.windows = {{{100, 199}, {199, 300}, {150, 160}, {0, 0}, {4095, 4095}, {0, 4095}, kWindowReset,
                      {500, 499}, {1000, 1000}, {4000, 4095}, {2048, 2047}, {3000, 3001}, {1, 4094}, {300, 300},
                      {0xFFF, 0xFFE}, {2047, 2048}}};
    bench.start_run(true);

    // Send each bin next to a bound once to each bank
    std::vector<uint32_t> bins;
    for (const Window& window : bench.windows)
        for (int delta = -1; delta <= 1; ++delta) {
            bins.push_back(uint32_t(std::max(0, window.low + delta)));
            bins.push_back(uint32_t(std::max(0, window.high + delta)));
        }
    for (uint32_t beyond : {4096u, 4097u, 4608u, 8191u, 65535u}) bins.push_back(beyond);
    int sent = 0;
    for (uint32_t bin : bins) {
        if (uint64_t(bin) << shift > 0xFFFF) continue;
        for (uint8_t tag = 0; tag < 2; ++tag) {
            bench.increment(energy_of_run_bin(bench, bin), tag);
            bench.idle(4);
            ++sent;
        }
    }
    std::printf("  run shift %d: %d events on and beside the bounds of 16 windows\n", shift, sent);
    end_sca_case(bench);
}

// Every form of an off window, against one event in every run bin
void sca_off_case(Bench& bench) {
    bench.run_shift = 2;
    bench.tag_bank = 0x0002;
    static const Window off[] = {kWindowReset, {1, 0}, {4095, 4094}, {2048, 2047}, {3000, 1000}, {4095, 0}};
    for (int w = 0; w < kWindows; ++w) bench.windows[w] = off[w % 6];
    bench.start_run(true);
    for (uint32_t bin = 0; bin < kRunBins; ++bin) {
        bench.increment(energy_of_run_bin(bench, bin), uint8_t(bin & 1));
        bench.idle(4);
    }
    bench.settle();
    bench.drain(0);
    bench.drain(1);
    uint64_t counted = 0;
    for (int bank = 0; bank < 2; ++bank)
        for (int w = 0; w < kWindows; ++w) counted += bench.drained[bank].size() == size_t(kScaWords)
                                                         ? bench.drained[bank][kExtensionWords + w]
                                                         : 0;
    std::printf("  %d events over every run bin, %" PRIu64 " window counts\n", kRunBins, counted);
    end_sca_case(bench);
}

// Energies whose run bin lies beyond bin 4,095, against windows that their low 12 bits
// would hit
void sca_beyond_case(Bench& bench, int shift) {
    bench.run_shift = shift;
    bench.tag_bank = 0x0002;
    slice_windows(bench);
    bench.windows[0] = {0, 0};
    bench.windows[1] = {0, 4095};
    bench.windows[2] = {512, 512};
    bench.windows[3] = {4095, 4095};
    bench.windows[4] = {1, 1};
    bench.start_run(true);
    uint64_t over_before = bench.seen_over;
    int beyond = 0, inside = 0;
    for (uint32_t bin : {4096u, 4097u, 4608u, 8191u, 8192u, 12800u, 16383u}) {
        if (uint64_t(bin) << shift > 0xFFFF) continue;
        for (int repeat = 0; repeat < 3; ++repeat) {
            bench.increment(energy_of_run_bin(bench, bin), uint8_t(repeat & 1));
            bench.idle(4);
            ++beyond;
        }
    }
    if (shift == 0) {
        for (int repeat = 0; repeat < 2; ++repeat) {
            bench.increment(0xFFFF, uint8_t(repeat));
            bench.idle(4);
            ++beyond;
        }
    }
    for (uint32_t bin : {0u, 1u, 512u, 4095u}) {
        bench.increment(energy_of_run_bin(bench, bin), 1);
        bench.idle(4);
        ++inside;
    }
    bench.check_pulses();
    std::printf("  run shift %d: %d events beyond the last run bin, %d inside, %" PRIu64 " hist_over pulses\n",
                shift, beyond, inside, bench.seen_over - over_before);
    if (bench.seen_over - over_before != uint64_t(beyond))
        bench.error("%" PRIu64 " hist_over pulses for %d events beyond the last run bin", bench.seen_over - over_before,
                    beyond);
    end_sca_case(bench);
}

void sca_overlap_case(Bench& bench) {
    auto& rng = bench.rng();
    bench.run_shift = 2;
    bench.pix_shift = 1;
    bench.tag_bank = 0x5A3C;
    for (int w = 0; w < kWindows; ++w) {
        uint16_t low = uint16_t(rng() % 3000);
        bench.windows[w] = {low, uint16_t(std::min<uint64_t>(4095, low + rng() % 1500))};
    }
    bench.windows[5] = {2000, 1999};
    bench.windows[11] = kWindowReset;
    bench.windows[12] = bench.windows[3];
    bench.start_run(true);
    for (int i = 0; i < 4000; ++i) {
        uint16_t energy = rng() % 8 == 0 ? uint16_t(rng()) : uint16_t(rng() % (kRunBins << 2));
        bench.increment(energy, uint8_t(rng() & 15));
        bench.idle(3 + int(rng() % 4));
    }
    end_sca_case(bench);
}

// Ballast model

// Run the presented events through the pixel records of the ballast model, on channel 0.
// model_pixel gives the model pixel of a tag, or -1 to leave the event out. The model
// takes an event's pixel as given, so the advances can follow the last event: pixel 0
// keeps its own bank, and pixels 1 and up open 64 cycles apart and merge into the other.
struct ModelView {
    bool ok = false;
    uint32_t window_lost = 0;
    uint32_t late = 0;
    std::array<std::vector<uint32_t>, 2> words;  // channel 0: live, input, output, windows 0 to 15
    std::array<bool, 2> window_loss{};
    std::array<bool, 2> merged{};
};

constexpr int64_t kModelFirstEvent = 200;
constexpr int64_t kModelAdvanceAfter = 100;

ModelView run_model(Bench& bench, const std::function<int(uint8_t)>& model_pixel) {
    ModelView view;
    ballast::RunParams params;
    params.sca_mode = true;
    params.run_shift = bench.run_shift;
    params.pixel_shift = bench.pix_shift;
    for (int w = 0; w < kWindows; ++w)
        params.sca_window[w] = uint32_t(bench.windows[w].low) | uint32_t(bench.windows[w].high) << 16;

    // Events of channel 0
    ballast::RunResult result;
    int pixels = 1;
    int64_t last = kModelFirstEvent;
    uint64_t first_edge = bench.presented.empty() ? 0 : bench.presented.front().edge;
    for (const Bench::Presented& event : bench.presented) {
        int pixel = model_pixel(event.tag);
        if (pixel < 0) continue;
        ballast::EventDecision decision;
        decision.channel = 0;
        decision.accepted = true;
        decision.energy = event.energy;
        decision.decision_cycle = kModelFirstEvent + int64_t(event.edge - first_edge);
        decision.pixel = uint32_t(pixel);
        result.events[0].push_back(decision);
        pixels = std::max(pixels, pixel + 1);
        last = decision.decision_cycle;
    }

    // Timeline: pixel 0 alone in its bank, the others merged
    ballast::RunTimeline line;
    for (int p = 1; p < pixels; ++p) line.advance_cycles.push_back(last + kModelAdvanceAfter + 64 * (p - 1));
    line.stop_cycle = last + kModelAdvanceAfter + 64 * pixels + 2000;
    line.timestamp.resize(size_t(line.stop_cycle + 1));
    for (size_t i = 0; i < line.timestamp.size(); ++i) line.timestamp[i] = i;
    ballast::PixelActivity activity;
    activity.live.resize(size_t(pixels));
    activity.input.resize(size_t(pixels));

    try {
        ballast::build_pixels(params, line, activity, result);
    } catch (const std::exception& failure) {
        bench.error("ballast model: %s", failure.what());
        return view;
    }

    // Full records of pixels 0 and 1, channel 0 words
    for (const ballast::PixelRecord& record : result.pixels) {
        if (record.overrun || record.pixel > 1) continue;
        size_t start = record.words.size() - size_t(ballast::kChannels) * ballast::kScaExtensionWords;
        view.words[record.pixel].assign(record.words.begin() + long(start),
                                        record.words.begin() + long(start) + ballast::kScaExtensionWords);
        view.window_loss[record.pixel] = record.window_loss;
        view.merged[record.pixel] = record.merged;
    }
    view.window_lost = result.window_lost[0];
    view.late = result.late_increments;
    view.ok = true;
    if (view.late != 0) bench.error("ballast model: %u late increments", view.late);
    return view;
}

// Compare the output count, window words, loss flag and loss count of the drained banks
// with the ballast model
ModelView compare_with_model(Bench& bench, const std::function<int(uint8_t)>& model_pixel, std::array<bool, 2> banks,
                             uint64_t seen_lost) {
    ModelView view = run_model(bench, model_pixel);
    if (!view.ok) return view;
    int differ = 0;
    for (int bank = 0; bank < 2; ++bank) {
        if (!banks[bank]) continue;
        const std::vector<uint32_t>& rtl = bench.drained[bank];
        if (view.words[bank].size() != size_t(kScaWords) || rtl.size() != size_t(kScaWords)) {
            bench.error("bank %d: %zu drained words and %zu model words", bank, rtl.size(), view.words[bank].size());
            continue;
        }
        for (int k = 2; k < kScaWords; ++k) {
            if (rtl[k] == view.words[bank][k]) continue;
            ++differ;
            bench.error("bank %d word %d: read %u, ballast model %u", bank, k, rtl[k], view.words[bank][k]);
        }
        if (bench.drained_loss[bank] != view.window_loss[bank])
            bench.error("bank %d: window_loss %d at drain, ballast model WINDOW_LOSS %d", bank,
                        int(bench.drained_loss[bank]), int(view.window_loss[bank]));
    }
    if (seen_lost != view.window_lost)
        bench.error("window_lost pulses %" PRIu64 ", ballast model WINDOW_LOST %u", seen_lost, view.window_lost);
    std::printf("  ballast model: WINDOW_LOST %u, WINDOW_LOSS bank 0 %d, bank 1 %d, MERGED bank 1 %d, %d words "
                "differ\n",
                view.window_lost, int(view.window_loss[0]), int(view.window_loss[1]), int(view.merged[1]), differ);
    return view;
}

// A burst of accepted events at the given gaps, each event in one slice window, so the
// counts show which events were lost. Tag 0 is bank 0 and model pixel 0, tag 1 bank 1 and
// model pixel 1.
//
// At two cycles sustained the queue gains an entry every second event, so the first loss
// comes at about event 32 of the burst. Counting the entry under comparison, it comes at
// event 30 from 0, so the tolerance is three events.
constexpr int kSustainedFill = 32;
constexpr int kFillTolerance = 3;

void sca_burst_case(Bench& bench, const std::vector<int>& gaps, int events,
                    const std::function<uint8_t(int)>& tag_of, bool must_lose, bool sustained_two) {
    bench.run_shift = 0;
    bench.tag_bank = 0x0002;
    slice_windows(bench);
    bench.start_run(true);
    uint64_t late_before = bench.expected_late;
    uint64_t lost_before = bench.expected_lost, seen_before = bench.seen_lost;
    size_t log_before = bench.loss_edges.size();
    std::vector<uint64_t> edges;
    std::array<bool, 2> used{};
    bench.presented.clear();
    bench.keep_events = true;
    for (int i = 0; i < events; ++i) {
        edges.push_back(bench.cycle);
        uint8_t tag = tag_of(i);
        used[tag & 1] = true;
        bench.increment(uint16_t((i * 397 + 11) % kRunBins), tag);
        int gap = gaps[size_t(i) % gaps.size()];
        bench.idle(gap - 1);
    }
    bench.keep_events = false;
    bench.check_pulses();
    uint64_t lost = bench.expected_lost - lost_before, seen = bench.seen_lost - seen_before;

    // First event that found the queue full
    int first_lost = -1;
    if (bench.loss_edges.size() > log_before)
        for (size_t i = 0; i < edges.size() && first_lost < 0; ++i)
            if (edges[i] + kPushLatency == bench.loss_edges[log_before]) first_lost = int(i);
    std::printf("  %d events: %" PRIu64 " lost (reference %" PRIu64 "), first loss at event %d, window_loss bank 0 "
                "%d, bank 1 %d\n",
                events, seen, lost, first_lost, bench.top()->window_loss & 1, (bench.top()->window_loss >> 1) & 1);
    if (must_lose && lost == 0) bench.error("the burst never filled the queue");
    if (!must_lose && lost != 0) bench.error("the reference lost %" PRIu64 " events", lost);
    if (bench.expected_late != late_before) bench.error("the burst met a drain");
    if (sustained_two && (first_lost < kSustainedFill - kFillTolerance || first_lost > kSustainedFill + kFillTolerance))
        bench.error("first loss at event %d, expected about %d at two cycles sustained", first_lost, kSustainedFill);

    bench.settle();
    bench.drain(0);
    bench.drain(1);
    compare_with_model(bench, [](uint8_t tag) { return int(tag & 1); }, used, seen);
    end_sca_case(bench);
}

// A backlog of nine entries, then one event every four cycles while the other bank drains.
// The engine may wait only in the 16 cycles of the drain that read window counts, so the
// queue gains at most four entries and never fills. At this spacing the engine never
// catches up, so a second drain would add four more.
void sca_drain_wait_case(Bench& bench) {
    bench.run_shift = 0;
    bench.tag_bank = 0x0002;
    slice_windows(bench);
    bench.start_run(true);
    for (int i = 0; i < 40; ++i) {
        bench.increment(uint16_t(i * 101 % kRunBins), 1);
        bench.idle(4);
    }
    bench.settle();
    uint64_t lost_before = bench.expected_lost, seen_before = bench.seen_lost;
    for (int i = 0; i < 9; ++i) bench.increment(uint16_t(i * 523 % kRunBins), 0);
    size_t deepest = 0;
    for (int i = 0; i < 200; ++i) {
        if (i == 40) bench.request_drain(1);
        bench.increment(uint16_t((i * 211 + 5) % kRunBins), 0);
        bench.idle(3);
        deepest = std::max(deepest, bench.queue_size());
    }
    bench.finish_drain();
    bench.check_pulses();
    std::printf("  deepest queue in the model %zu, %" PRIu64 " lost\n", deepest, bench.seen_lost - seen_before);
    if (bench.expected_lost != lost_before)
        bench.error("the model lost %" PRIu64 " events", bench.expected_lost - lost_before);
    end_sca_case(bench);
}

// Window counts preset near 2^32 - 1 through the simulator's public access
void sca_saturation_case(Bench& bench) {
    bench.run_shift = 0;
    bench.tag_bank = 0x0002;
    slice_windows(bench);
    bench.windows[2] = {10, 20};
    bench.windows[5] = {15, 30};
    bench.start_run(true);
    struct Preset {
        int bank, window;
        uint32_t value;
    };
    static const Preset presets[] = {{0, 2, 0xFFFFFFFD}, {0, 5, 0xFFFFFFFE}, {1, 2, 0xFFFFFFFF},
                                     {1, 5, 0xFFFFFFF0}, {0, 7, 0x12345678}, {1, 15, 0xFFFFFFFA}};
    for (const Preset& preset : presets) {
        if (!bench.preset_window_count(preset.bank, preset.window, preset.value)) {
            end_sca_case(bench);
            return;
        }
    }
    for (int i = 0; i < 6; ++i) {
        bench.increment(15, 0);
        bench.idle(4);
    }
    for (int i = 0; i < 3; ++i) {
        bench.increment(16, 1);
        bench.idle(4);
        bench.increment(4095, 1);
        bench.idle(4);
    }
    bench.settle();
    bench.drain(0);
    bench.drain(1);
    if (bench.drained[0].size() == size_t(kScaWords) && bench.drained[1].size() == size_t(kScaWords))
        std::printf("  bank 0 window 2 0x%08x, window 5 0x%08x after 6 hits, bank 1 window 5 0x%08x, window 15 "
                    "0x%08x after 3 hits\n",
                    bench.drained[0][kExtensionWords + 2], bench.drained[0][kExtensionWords + 5],
                    bench.drained[1][kExtensionWords + 5], bench.drained[1][kExtensionWords + 15]);
    end_sca_case(bench);
}

// Several pixels in one bank give one record with their sums. Pixel tags 4 to 7 share bank
// 1, as an overrun leaves them, and are pixels 1 to 4 of the ballast model, which merges
// them into one record.
void sca_merged_case(Bench& bench) {
    auto& rng = bench.rng();
    bench.run_shift = 1;
    bench.tag_bank = 0x00F0;
    slice_windows(bench);
    bench.windows[14] = {0, 4095};
    bench.windows[15] = {1000, 1999};
    bench.start_run(true);
    uint64_t seen_before = bench.seen_lost;
    bench.presented.clear();
    bench.keep_events = true;
    for (int pixel = 0; pixel < 4; ++pixel) {
        for (int i = 0; i < 300; ++i) {
            uint8_t tag = i % 5 == 0 ? uint8_t(rng() & 3) : uint8_t(4 + pixel);
            bench.increment(uint16_t(rng() % (kRunBins << 1)), tag);
            bench.idle(4 + int(rng() % 3));
        }
    }
    bench.keep_events = false;
    bench.settle();
    bench.drain(1);
    std::string words;
    for (size_t i = 0; i < bench.last_drain.size(); ++i) words += " " + std::to_string(bench.last_drain[i]);
    std::printf("  record of bank 1:%s\n", words.c_str());
    bench.drain(0);
    ModelView view = compare_with_model(
        bench, [](uint8_t tag) { return tag < 4 ? 0 : tag - 3; }, {true, true}, bench.seen_lost - seen_before);
    if (view.ok && !view.merged[1]) bench.error("the ballast model did not merge pixels 1 to 4");
    end_sca_case(bench);
}

void sca_drain_rate_case(Bench& bench) {
    auto& rng = bench.rng();
    bench.run_shift = 0;
    bench.tag_bank = 0x0000;
    slice_windows(bench);
    bench.start_run(true);

    // Ready always high
    for (int i = 0; i < 200; ++i) {
        bench.increment(uint16_t(rng() % kRunBins), 0);
        bench.idle(4);
    }
    bench.settle();
    bench.drain(0);
    if (bench.last_drain_cycles.size() == size_t(kScaWords)) {
        uint64_t first = bench.last_drain_cycles.front() - bench.last_drain_start;
        uint64_t last = bench.last_drain_cycles.back() - bench.last_drain_start;
        std::printf("  drain_ready high: word 0 at %" PRIu64 ", word 18 at %" PRIu64 " cycles after drain_start "
                    "(limit %" PRIu64 ")\n",
                    first, last, kScaDrainCycles);
        if (last > kScaDrainCycles)
            bench.error("the 19 words took %" PRIu64 " cycles after drain_start, limit %" PRIu64, last,
                        kScaDrainCycles);
    }

    // Ready low for 40 cycles, so the drain FIFO fills first
    for (int i = 0; i < 200; ++i) {
        bench.increment(uint16_t(rng() % kRunBins), 0);
        bench.idle(4);
    }
    bench.settle();
    bench.ready_low = true;
    bench.start_drain(0);
    bench.idle(40);
    bench.ready_low = false;
    uint64_t release = bench.cycle;
    bench.finish_drain();
    if (bench.last_drain_cycles.size() == size_t(kScaWords)) {
        uint64_t span = bench.last_drain_cycles.back() - release + 1;
        std::printf("  drain_ready held low for 40 cycles: 19 words in %" PRIu64 " cycles after it rose (limit "
                    "%" PRIu64 ")\n",
                    span, kScaRefillCycles);
        if (span > kScaRefillCycles)
            bench.error("the 19 words took %" PRIu64 " cycles after drain_ready rose, limit %" PRIu64, span,
                        kScaRefillCycles);
    }
    end_sca_case(bench);
}

// A drain of bank 0 starts while entries of both banks wait. Entries of bank 0 taken
// after it are dropped with a late pulse, entries of bank 1 still count.
void sca_late_entries_case(Bench& bench) {
    bench.run_shift = 0;
    bench.tag_bank = 0x0002;
    slice_windows(bench);
    bench.windows[15] = {0, 4095};
    bench.start_run(true);
    uint64_t taken = bench.entries_taken, late = bench.entries_late;
    for (int i = 0; i < 10; ++i) bench.increment(uint16_t(i * 409 % kRunBins), uint8_t(i & 1));

    // Start the drain two cycles after the third take, two before the fourth
    for (int waited = 0; bench.entries_taken < taken + 3 && waited < 100; ++waited) bench.step();
    bench.step();
    bench.ready_low = true;
    bench.request_drain(0);
    bench.idle(80);
    bench.ready_low = false;
    bench.finish_drain();
    bench.settle();
    std::printf("  %" PRIu64 " entries of bank 0 taken after drain_start\n", bench.entries_late - late);
    if (bench.entries_late - late < 2) bench.error("fewer than two entries met the drain");
    end_sca_case(bench);
}

// Entries of bank 0 wait behind 13 entries of bank 1 while a short drain of bank 0 starts and
// ends. They are taken after the drain has ended, and still count as late, not in the next
// drain of bank 0.
void sca_late_after_drain_case(Bench& bench) {
    bench.run_shift = 0;
    bench.tag_bank = 0x0002;
    slice_windows(bench);
    bench.start_run(true);
    uint64_t late = bench.entries_late;
    for (int i = 0; i < 13; ++i) bench.increment(uint16_t(i * 307 % kRunBins), 1);
    bench.increment(700, 0);
    bench.increment(1800, 0);
    bench.request_drain(0);
    bench.step();
    bench.finish_drain();
    uint64_t drain_end = bench.last_drain_end;
    bench.settle();
    std::printf("  drain of bank 0 ended at cycle %" PRIu64 ", its entries taken at %" PRIu64 "\n", drain_end,
                bench.last_take(0));
    if (bench.entries_late - late != 2) bench.error("%" PRIu64 " late entries, expected 2", bench.entries_late - late);
    if (bench.last_take(0) <= drain_end) bench.error("the entries of bank 0 were taken before the drain ended");
    end_sca_case(bench);
}

// A run start empties the queue and clears counts and loss flags
void sca_mem_clear_case(Bench& bench) {
    bench.run_shift = 0;
    bench.tag_bank = 0x0002;
    slice_windows(bench);
    bench.start_run(true);
    for (int i = 0; i < 24; ++i) bench.increment(uint16_t(i * 173 % kRunBins), uint8_t(i & 1));
    bench.start_run(true, false);

    // Pulses of events caught by mem_clear are not judged
    bench.seen_lost = bench.expected_lost = bench.seen_late = bench.expected_late = 0;
    bench.check_pulses();
    end_sca_case(bench);
}

// Spectrum mode, an SCA run and spectrum mode again. The SCA run leaves the pixel spectra
// as they were, and counts hist_over only beyond the last run bin.
void sca_mode_change_case(Bench& bench) {
    auto& rng = bench.rng();
    bench.pix_shift = 0;
    bench.run_shift = 1;
    bench.tag_bank = 0x0002;
    for (int i = 0; i < 2000; ++i) bench.increment(uint16_t(rng() % 8192), uint8_t(rng() & 1));
    slice_windows(bench);
    bench.start_run(true);
    uint64_t over_before = bench.seen_over;
    for (int i = 0; i < 2000; ++i) {
        bench.increment(uint16_t(rng() % 9000), uint8_t(rng() & 1));
        bench.idle(3 + int(rng() % 3));
    }
    bench.settle();
    bench.drain(0);
    bench.drain(1);
    bench.check_pulses();
    std::printf("  hist_over pulses in the SCA run %" PRIu64 "\n", bench.seen_over - over_before);
    bench.start_run(false);
    bench.check_empty();
    bench.pix_shift = bench.run_shift = 2;
    bench.tag_bank = 0;
}

// Random SCA traffic with advances, swap holds and drains, as run control gives them: an
// advance moves to the other bank, the held bank gets its last events early in its hold and
// drains after it. Bursts at one or two cycles come only while no drain is open or due.
void random_sca_traffic(Bench& bench, uint64_t cycles) {
    auto& rng = bench.rng();
    for (int w = 0; w < kWindows; ++w) {
        switch (rng() % 4) {
        case 0: bench.windows[w] = {uint16_t(256 * w), uint16_t(256 * w + 255)}; break;
        case 1: bench.windows[w] = {uint16_t(rng() % 4096), uint16_t(rng() % 4096)}; break;
        case 2: {
            uint16_t low = uint16_t(rng() % 4096);
            bench.windows[w] = {low, uint16_t(std::min<uint64_t>(4095, low + rng() % 64))};
            break;
        }
        default: bench.windows[w] = {uint16_t(rng() % 2048), uint16_t(2048 + rng() % 2048)}; break;
        }
    }
    bench.run_shift = int(rng() % 4);
    bench.pix_shift = int(rng() % 6);
    bench.tag_bank = 0;
    bench.start_run(true);

    int current = 0;
    uint8_t current_tag = 0;
    uint64_t next_advance = bench.cycle + 2000 + rng() % 3000;
    uint64_t hold_end = 0;
    int held_bank = -1;
    uint8_t held_tag = 0;
    uint64_t next_read = bench.cycle + 5000 + rng() % 20000;
    bool reading = false;
    int burst = 0, burst_gap = 1;
    uint64_t end = bench.cycle + cycles;
    uint64_t next_report = bench.cycle + 1000000;
    while (bench.cycle < end) {
        if (bench.cycle >= next_report) {
            std::printf("  %" PRIu64 " of %" PRIu64 " cycles\n", cycles - (end - bench.cycle), cycles);
            std::fflush(stdout);
            next_report += 1000000;
        }
        bool drain_open = !bench.drain_done() || bench.top()->drain_busy;

        // Advance and swap hold
        if (bench.cycle >= next_advance && held_bank < 0 && !drain_open) {
            held_bank = current;
            held_tag = current_tag;
            current = 1 - current;
            current_tag = uint8_t((current_tag + 1) & 15);
            bench.tag_bank = uint16_t((bench.tag_bank & ~(1u << current_tag)) | (current << current_tag));
            hold_end = bench.cycle + 300 + rng() % 600;
            next_advance = hold_end + 1500 + rng() % 4000;
        }
        if (held_bank >= 0 && bench.cycle >= hold_end && !drain_open && bench.bank_settled(held_bank) &&
            burst == 0) {
            bench.start_drain(held_bank);
            held_bank = -1;
            continue;
        }
        if (bench.cycle >= next_read && !reading) {
            bench.start_run_read();
            reading = true;
            next_read = bench.cycle + 8000 + rng() % 30000;
        }
        if (reading && !bench.top()->run_read_busy) reading = false;

        // Bursts only far from drains
        if (burst == 0 && held_bank < 0 && !drain_open && rng() % 3000 == 0) {
            burst = 20 + int(rng() % 30);
            burst_gap = 1 + int(rng() % 2);
        }
        uint16_t energy = rng() % 16 == 0 ? uint16_t(rng()) : uint16_t(rng() % (kRunBins << bench.run_shift));
        if (burst > 0) {
            --burst;
            bench.increment(energy, current_tag);
            bench.idle(burst_gap - 1);
            continue;
        }

        // Single events: the current pixel, the held pixel early in its hold, late ones of the
        // pixel under drain. Fewer while a drain may hold the engine.
        int draw = int(rng() % 100);
        if (draw < 80 || (drain_open && bench.queue_size() >= 6)) {
            bench.step();
            continue;
        }
        uint8_t tag = current_tag;
        if (held_bank >= 0 && draw < 84 && bench.cycle + 150 < hold_end) tag = held_tag;
        if (held_bank < 0 && drain_open && draw < 86) tag = uint8_t((current_tag + 15) & 15);
        bench.increment(energy, tag);
    }
    bench.finish_drain();
    bench.finish_run_read();
    std::printf("  %" PRIu64 " entries taken, %" PRIu64 " late, %" PRIu64 " lost\n", bench.entries_taken,
                bench.entries_late, bench.expected_lost);
}

void add_sca_cases(std::vector<Named>& list, bool full) {
    for (int shift : {0, 3})
        list.push_back({"SCA window bounds, run shift " + std::to_string(shift),
                        [shift](Bench& b) { sca_bounds_case(b, shift); }});
    list.push_back({"SCA windows off, every run bin", sca_off_case});
    for (int shift : {0, 3})
        list.push_back({"SCA events beyond the last run bin, run shift " + std::to_string(shift),
                        [shift](Bench& b) { sca_beyond_case(b, shift); }});
    list.push_back({"SCA overlapping windows", sca_overlap_case});
    list.push_back({"SCA window count saturation", sca_saturation_case});
    list.push_back({"SCA burst at the closest accepted spacing, pairs one cycle apart", [](Bench& b) {
                        sca_burst_case(b, {1, 3}, 100, [](int) { return uint8_t(1); }, true, true);
                    }});
    list.push_back({"SCA burst at two cycles, both banks", [](Bench& b) {
                        sca_burst_case(b, {2}, 120, [](int i) { return uint8_t(i / 7 & 1); }, true, true);
                    }});
    list.push_back({"SCA burst at one per cycle, closer than a channel accepts", [](Bench& b) {
                        sca_burst_case(b, {1}, 40, [](int) { return uint8_t(0); }, true, false);
                    }});
    list.push_back({"SCA events every four cycles", [](Bench& b) {
                        sca_burst_case(b, {4}, 2000, [](int i) { return uint8_t(i & 1); }, false, false);
                    }});
    list.push_back({"SCA engine waits during drains", sca_drain_wait_case});
    list.push_back({"SCA MERGED record", sca_merged_case});
    list.push_back({"SCA drain rate", sca_drain_rate_case});
    list.push_back({"SCA late window entries", sca_late_entries_case});
    list.push_back({"SCA window entry taken after its drain ended", sca_late_after_drain_case});
    list.push_back({"SCA run start empties the queue", sca_mem_clear_case});
    list.push_back({"SCA and spectrum mode in turn", sca_mode_change_case});
    list.push_back({"SCA random traffic with swaps and drains", [full](Bench& b) {
                        random_sca_traffic(b, full ? 20000000 : 300000);
                        end_sca_case(b);
                    }});
}

std::vector<Named> cases(bool full) {
    std::vector<Named> list;

    // Increments at every spacing, alone and with fillers
    static const char* filler_names[] = {"idle", "other lane", "other bank", "other bin"};
    for (int filler = 0; filler < 4; ++filler) {
        for (int spacing = 1; spacing <= 6; ++spacing) {
            if (filler > 0 && spacing == 1) continue;
            list.push_back({"spacing " + std::to_string(spacing) + ", " + filler_names[filler],
                            [spacing, filler](Bench& b) { spacing_case(b, spacing, filler); }});
        }
    }

    list.push_back({"alternating bins and banks", [](Bench& b) {
                        b.tag_bank = 0x00F0;
                        static const int pattern[][2] = {{10, 0}, {10, 4}, {10, 0}, {11, 0}, {10, 4},
                                                         {10, 0}, {11, 4}, {11, 4}, {10, 0}, {10, 0}};
                        for (int repeat = 0; repeat < 40; ++repeat)
                            for (const auto& entry : pattern) {
                                b.increment(energy_of_pixel_bin(b, entry[0]), uint8_t(entry[1]));
                                if (repeat % 3 == 1) b.step();
                            }
                        b.check_empty();
                    }});

    list.push_back({"random bins, every tag", [](Bench& b) {
                        b.tag_bank = 0x5A3C;
                        auto& rng = b.rng();
                        for (int i = 0; i < 20000; ++i) {
                            if (rng() % 3 == 0) {
                                b.step();
                                continue;
                            }
                            int bin = int(rng() % (i & 1 ? 16 : kPixelBins));
                            b.increment(uint16_t(bin << b.pix_shift | (rng() & 3)), uint8_t(rng() & 15));
                        }
                        b.check_empty();
                    }});

    list.push_back({"swap with increments in flight", [](Bench& b) {
                        // Old and new tag interleave on one bin across the tag_bank change
                        b.tag_bank = 0x0000;
                        for (int round = 0; round < 16; ++round) {
                            uint8_t old_tag = uint8_t(round), new_tag = uint8_t((round + 1) & 15);
                            int old_bank = (b.tag_bank >> old_tag) & 1;
                            for (int i = 0; i < 6; ++i) b.increment(energy_of_pixel_bin(b, 77), old_tag);
                            b.tag_bank = uint16_t((b.tag_bank & ~(1u << new_tag)) | ((1 - old_bank) << new_tag));
                            for (int i = 0; i < 12; ++i)
                                b.increment(energy_of_pixel_bin(b, 77 + (i % 3 == 2)), i & 1 ? old_tag : new_tag);
                            b.idle(round % 4);
                        }
                        b.check_empty();
                    }});

    list.push_back({"drain with late increments", [](Bench& b) {
                        b.tag_bank = 0x0002;
                        auto& rng = b.rng();
                        for (int i = 0; i < 3000; ++i)
                            b.increment(uint16_t((rng() % kPixelBins) << b.pix_shift), uint8_t(rng() & 1));
                        b.idle(8);
                        b.start_drain(0);
                        for (int i = 0; i < 40; ++i) b.step();
                        // Late increments to bank 0, counted ones to bank 1
                        for (int i = 0; i < 300; ++i)
                            b.increment(uint16_t((rng() % kPixelBins) << b.pix_shift), uint8_t(i & 1));
                        b.finish_drain();
                        b.check_empty();
                    }});

    list.push_back({"drain start and end boundaries", [](Bench& b) {
                        // One increment per cycle around drain_start and the last word, each in its own bin
                        b.tag_bank = 0x0000;
                        b.wait_drain_idle();
                        std::vector<int> before, after;
                        for (int offset = -8; offset <= 8; ++offset) {
                            if (offset == 0) b.request_drain(0);
                            before.push_back(1000 + 2 * (offset + 8));
                            b.increment(energy_of_pixel_bin(b, before.back()), 0);
                        }
                        for (int waited = 0; b.drain_count() < kPixelWords - 8 && waited < 4000; ++waited) b.step();
                        for (int offset = -8; offset <= 8; ++offset) {
                            after.push_back(1200 + 2 * (offset + 8));
                            b.increment(energy_of_pixel_bin(b, after.back()), 0);
                        }
                        b.finish_drain();
                        std::string start_pattern, end_pattern;
                        for (int bin : before) start_pattern += (b.last_drain[bin / 2] & 0xFFFF) ? 'c' : '.';
                        b.check_pulses();
                        b.drain(0);
                        for (int bin : after) end_pattern += (b.last_drain[bin / 2] & 0xFFFF) ? 'c' : '.';
                        std::printf("  around drain_start %s, around the last word %s (c counted, . late)\n",
                                    start_pattern.c_str(), end_pattern.c_str());
                        b.check_empty();
                    }});

    list.push_back({"drain with backpressure", [](Bench& b) {
                        b.tag_bank = 0x0000;
                        auto& rng = b.rng();
                        for (int i = 0; i < 4000; ++i)
                            b.increment(uint16_t((rng() % kPixelBins) << b.pix_shift), 0);
                        b.random_ready = true;
                        b.idle(8);
                        b.drain(0);
                        b.run_read();
                        b.random_ready = false;
                        b.check_empty();
                    }});

    list.push_back({"pixel saturation at 65535", [](Bench& b) {
                        b.tag_bank = 0x0000;
                        for (int i = 0; i < 65540; ++i) b.increment(energy_of_pixel_bin(b, 500), 0);
                        for (int i = 0; i < 3; ++i) b.increment(energy_of_pixel_bin(b, 501), 0);
                        for (int i = 0; i < 20; ++i) {
                            b.increment(energy_of_pixel_bin(b, 500), 0);
                            b.increment(energy_of_pixel_bin(b, 501), 0);
                        }
                        b.check_empty();
                    }});

    list.push_back({"run spectrum carry at 15, 255, 4095, 65535", [](Bench& b) {
                        b.tag_bank = 0x0000;
                        b.pix_shift = 5;
                        b.run_shift = 0;
                        static const uint32_t marks[] = {15, 16, 255, 256, 4095, 4096, 65535, 65536, 70001};
                        uint32_t done = 0;
                        for (uint32_t mark : marks) {
                            for (; done < mark; ++done) {
                                b.increment(3001, 0);
                                if (done % 5 == 0) b.increment(3002, 1);
                            }
                            b.idle(8);
                            b.run_read();
                            b.drain(0);
                            b.drain(1);
                        }
                        b.check_empty();
                        b.pix_shift = b.run_shift = 2;
                    }});

    list.push_back({"run read during increments", [](Bench& b) {
                        b.tag_bank = 0x0000;
                        auto& rng = b.rng();
                        for (int i = 0; i < 5000; ++i) b.increment(uint16_t(rng() % (kRunBins << 2)), 0);
                        b.start_run_read();
                        for (int i = 0; i < 12000; ++i) {
                            if (rng() % 4 == 0)
                                b.step();
                            else
                                b.increment(uint16_t((rng() % 64) * 64 * 4 + (rng() % 8)), 0);
                        }
                        b.finish_run_read();
                        // Re-read with no traffic to show that nothing was lost
                        b.idle(8);
                        b.check_empty();
                    }});

    list.push_back({"run read with backpressure and increments", [](Bench& b) {
                        b.tag_bank = 0x0000;
                        auto& rng = b.rng();
                        b.random_ready = true;
                        b.start_run_read();
                        for (int i = 0; i < 16000; ++i)
                            b.increment(uint16_t(rng() % (kRunBins << 2)), 0);
                        b.finish_run_read();
                        b.random_ready = false;
                        b.check_empty();
                    }});

    list.push_back({"HIST_OVER at the last bin", [](Bench& b) {
                        b.tag_bank = 0x0000;
                        static const int shifts[][2] = {{0, 0}, {2, 2}, {5, 5}, {0, 5}, {5, 0}, {1, 3}};
                        for (const auto& shift : shifts) {
                            b.pix_shift = shift[0];
                            b.run_shift = shift[1];
                            for (int spectrum = 0; spectrum < 2; ++spectrum) {
                                int bits = spectrum ? 12 : 11;
                                int s = shift[spectrum];
                                uint32_t last = ((1u << bits) - 1) << s;
                                uint32_t candidates[] = {last, last + (1u << s) - 1, last + (1u << s), 0xFFFF};
                                for (uint32_t energy : candidates)
                                    if (energy <= 0xFFFF) b.increment(uint16_t(energy), 0);
                            }
                            b.check_empty();
                        }
                        b.pix_shift = b.run_shift = 2;
                    }});

    list.push_back({"run spectrum clear, then read", [](Bench& b) {
                        b.tag_bank = 0x0000;
                        auto& rng = b.rng();
                        for (int i = 0; i < 3000; ++i) b.increment(uint16_t(rng()), 0);
                        b.idle(8);
                        b.run_clear();
                        // The read must wait for the clear
                        b.run_read();
                        b.check_empty();
                    }});

    list.push_back({"reset in mid-traffic and mem_clear", [](Bench& b) {
                        b.tag_bank = 0x00FF;
                        auto& rng = b.rng();
                        for (int i = 0; i < 4000; ++i) b.increment(uint16_t(rng()), uint8_t(rng() & 15));
                        b.start_drain(1);
                        b.start_run_read();
                        for (int i = 0; i < 300; ++i) b.increment(uint16_t(rng()), uint8_t(rng() & 15));
                        b.reset();
                        b.clear_after_reset();
                        b.seen_over = b.expected_over = b.seen_late = b.expected_late = 0;
                        // Access in the first cycle after the clear
                        b.increment(energy_of_pixel_bin(b, 12), 0);
                        b.start_drain(1);
                        b.finish_drain();
                        b.check_empty();
                    }});

    list.push_back({"random traffic with swaps and drains", [full](Bench& b) {
                        random_traffic(b, full ? 60000000 : 400000, 2048);
                        b.check_empty();
                    }});

    list.push_back({"random traffic on few bins", [full](Bench& b) {
                        random_traffic(b, full ? 30000000 : 200000, 6);
                        b.check_empty();
                    }});

    add_sca_cases(list, full);
    return list;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->commandArgs(argc, argv);

    bool full = false, inject_each = false;
    uint64_t seed = 1;
    int inject = 0;
    std::string only;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "+full")) full = true;
        if (!std::strncmp(argv[i], "+seed=", 6)) seed = std::strtoull(argv[i] + 6, nullptr, 0);
        if (!std::strcmp(argv[i], "+inject-error")) inject = 1;
        if (!std::strcmp(argv[i], "+inject-each")) inject_each = true;
        if (!std::strncmp(argv[i], "+case=", 6)) only = argv[i] + 6;
    }
    if (const char* text = std::getenv("HISTOGRAM_TB_INJECT")) inject = std::atoi(text);

    // Let an RTL assertion fail the case it fires in, not end the run
    context->errorLimit(1 << 30);

    Bench bench(context.get());
    bench.rng().seed(seed);
    std::printf("histogram testbench: seed %" PRIu64 "%s%s\n", seed, full ? ", full length" : "",
                inject_each ? ", with an injected scoreboard error in every case"
                : inject    ? ", with an injected scoreboard error"
                            : "");

    bench.recover();

    int passed = 0, failed = 0;
    for (const Named& test : cases(full)) {
        if (!only.empty() && test.name.find(only) == std::string::npos) continue;
        if (inject_each) inject = 1;
        bench.errors.clear();
        bench.inject = inject;
        uint64_t start = bench.cycle;
        int assertions = context->errorCount();
        test.body(bench);
        inject = bench.inject;
        if (context->errorCount() != assertions)
            bench.error("%d RTL assertion errors, printed above", context->errorCount() - assertions);
        if (bench.errors.empty()) {
            ++passed;
            std::printf("pass: %s (%" PRIu64 " cycles)\n", test.name.c_str(), bench.cycle - start);
        } else {
            ++failed;
            std::printf("FAIL: %s\n", test.name.c_str());
            for (const auto& text : bench.errors) std::printf("    %s\n", text.c_str());
            bench.recover();
        }
        std::fflush(stdout);
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

// Histogram unit testbench

#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vhistogram.h"
#include "verilated.h"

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

struct Increment {
    uint16_t energy;
    uint8_t tag;
};

class Bench {
public:
    explicit Bench(VerilatedContext* context) : top_(new Vhistogram(context)) {}
    ~Bench() { top_->final(); }

    // Options
    int inject = 0;
    bool random_ready = false;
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

    std::mt19937_64& rng() { return rng_; }
    Vhistogram* top() { return top_.get(); }

    std::vector<uint32_t> last_drain;

private:
    void score(const Increment& increment, bool drain_busy_next);
    void compare_drain();
    void compare_run();

    std::unique_ptr<Vhistogram> top_;
    std::mt19937_64 rng_{1};

    bool drain_request_ = false;
    bool draining_ = false;
    int drain_bank_ = 0;
    std::array<uint32_t, kPixelBins> drain_expected_{};
    std::array<uint64_t, kExtensionWords> counters_expected_{};
    std::vector<uint32_t> drain_words_;

    bool read_request_ = false;
    bool reading_ = false;
    std::array<uint64_t, kRunBins> read_low_{};
    std::vector<uint32_t> read_words_;
    std::vector<uint64_t> read_high_;

    bool clear_request_ = false;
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
    for (int i = 0; i < 4; ++i) {
        h->clk = 0;
        h->eval();
        h->clk = 1;
        h->eval();
        ++cycle;
    }
    h->rst = 0;
    draining_ = reading_ = false;
    drain_request_ = read_request_ = clear_request_ = false;
    drain_words_.clear();
    read_words_.clear();
}

// Clear after a core reset, as run control drives it
void Bench::clear_after_reset() {
    top_->mem_clear = 1;
    idle(kClearCycles);
    top_->mem_clear = 0;
    for (auto& bank : pixel) bank.fill(0);
    for (auto& bank : counters) bank.fill(0);
    run.fill(0);
}

// Recover between cases; the idle cycles keep a slow clear from failing the next case too
void Bench::recover() {
    reset();
    clear_after_reset();
    idle(64);
    seen_over = expected_over = seen_late = expected_late = 0;
    pix_shift = run_shift = 2;
    random_ready = false;
}

// An increment to the bank under drain is late when drain_busy is high in the next cycle
void Bench::score(const Increment& increment, bool drain_busy_next) {
    int bank = (tag_bank >> increment.tag) & 1;
    uint32_t pixel_bin = uint32_t(increment.energy) >> pix_shift;
    uint32_t run_bin = uint32_t(increment.energy) >> run_shift;
    bool late = drain_busy_next && bank == drain_bank_;
    if (!late && counters[bank][2] < kCounterMax) ++counters[bank][2];
    if (late) ++expected_late;
    if (pixel_bin >= kPixelBins || run_bin >= kRunBins) ++expected_over;
    if (run_bin < kRunBins && run[run_bin] < kRunMax) ++run[run_bin];
    if (pixel_bin >= kPixelBins || late) return;
    if (pixel[bank][pixel_bin] < kPixelMax) ++pixel[bank][pixel_bin];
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
    h->drain_ready = random_ready ? (rng_() % 4 != 0) : 1;
    h->run_ready = random_ready ? (rng_() % 3 != 0) : 1;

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
    bool drain_started = drain_request_;
    if (drain_request_) {
        for (int i = 0; i < kPixelBins; ++i) drain_expected_[i] = pixel[drain_bank_][i];
        pixel[drain_bank_].fill(0);
        counters_expected_ = counters[drain_bank_];
        counters[drain_bank_].fill(0);
        draining_ = true;
        drain_words_.clear();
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
    if (h->hist_over) ++seen_over;
    if (h->late_increment) ++seen_late;
    if (h->drain_valid && h->drain_ready) {
        if (!draining_)
            error("cycle %" PRIu64 ": drain word 0x%08x outside a drain", cycle, h->drain_data);
        else
            drain_words_.push_back(h->drain_data);
    }
    if (h->run_valid && h->run_ready) {
        if (!reading_) {
            error("cycle %" PRIu64 ": run word 0x%08x outside a read", cycle, h->run_data);
        } else {
            size_t bin = read_words_.size();
            read_words_.push_back(h->run_data);
            read_high_.push_back(bin < kRunBins ? run[bin] : 0);
        }
    }
    if (draining_ && drain_words_.size() == kDrainWords) {
        draining_ = false;
        compare_drain();
    }
    if (reading_ && read_words_.size() == kRunBins) {
        reading_ = false;
        compare_run();
    }

    h->clk = 1;
    h->eval();
    ++cycle;

    if (drain_started && !h->drain_busy) error("cycle %" PRIu64 ": drain_start was not taken", cycle - 1);
    if (increment) score(*increment, h->drain_busy);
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
    while (draining_) {
        step();
        if (++waited > kWaitLimit) {
            error("drain of bank %d ended after %zu of %d words", drain_bank_, drain_words_.size(), kDrainWords);
            draining_ = false;
            return;
        }
    }
    for (int i = 0; i < 8 && top_->drain_busy; ++i) step();
    if (top_->drain_busy) error("drain_busy still high after the last word");
    if (top_->drain_valid) error("drain_valid after the last word");
}

void Bench::compare_drain() {
    last_drain = drain_words_;
    int mismatches = 0;
    for (int i = 0; i < kPixelWords; ++i) {
        uint32_t low = drain_expected_[2 * i], high = drain_expected_[2 * i + 1];

        // Spoil one expected count that the histogram got right, to show that it is caught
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
    static const char* counter_names[] = {"live time", "input count", "output count"};
    for (int k = 0; k < kExtensionWords; ++k)
        if (drain_words_[kPixelWords + k] != counters_expected_[k])
            error("bank %d %s: read %u, expected %" PRIu64, drain_bank_, counter_names[k],
                  drain_words_[kPixelWords + k], counters_expected_[k]);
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
    if (seen_over != expected_over)
        error("hist_over pulses %" PRIu64 ", expected %" PRIu64, seen_over, expected_over);
    if (seen_late != expected_late)
        error("late_increment pulses %" PRIu64 ", expected %" PRIu64, seen_late, expected_late);
}

// Drain both banks and read the run spectrum against the scoreboard
void Bench::check_empty() {
    idle(12);
    drain(0);
    drain(1);
    run_read();
    check_pulses();
}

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

    return list;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->commandArgs(argc, argv);

    bool full = false;
    uint64_t seed = 1;
    int inject = 0;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "+full")) full = true;
        if (!std::strncmp(argv[i], "+seed=", 6)) seed = std::strtoull(argv[i] + 6, nullptr, 0);
        if (!std::strcmp(argv[i], "+inject-error")) inject = 1;
    }
    if (const char* text = std::getenv("HISTOGRAM_TB_INJECT")) inject = std::atoi(text);

    Bench bench(context.get());
    bench.rng().seed(seed);
    std::printf("histogram testbench: seed %" PRIu64 "%s%s\n", seed, full ? ", full length" : "",
                inject ? ", with an injected scoreboard error" : "");

    bench.recover();

    int passed = 0, failed = 0;
    for (const Named& test : cases(full)) {
        bench.errors.clear();
        bench.inject = inject;
        uint64_t start = bench.cycle;
        test.body(bench);
        inject = bench.inject;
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

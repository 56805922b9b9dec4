// Synthetic detector traces
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "ballast/random.h"

namespace ballast {

struct GeneratorConfig {
    double rate = 100e3;             // input count rate, counts per second
    double sample_rate = 65e6;
    double ev_per_count = 8.0;       // detector gain at the ADC
    double noise_rms = 10.0;         // white noise, ADC counts
    double leakage = 0.05;           // ramp slope, counts per sample
    double start_level = 2000.0;
    double reset_high = 15000.0;     // a reset is started when the level reaches this
    double reset_low = 1000.0;       // level after a reset
    int reset_fall = 4;              // samples
    int inhibit_lead = 8;            // inhibit pin asserts this long before the reset
    int inhibit_length = 40;
    double rise_min = 2.0;           // detector rise time range, samples
    double rise_max = 5.0;
    double line_energy = 5898.75;    // Mn K-alpha, eV
    double beta_energy = 6490.45;    // Mn K-beta, eV
    double beta_ratio = 0.13;
    double continuum_fraction = 0.2;
    double continuum_low = 1000.0;
    double continuum_high = 10000.0;
    double fano = 0.115;
    double pair_energy = 3.65;
    uint64_t seed = 1;

    std::string check() const;
};

struct TruePulse {
    double time = 0.0;    // arrival, in samples
    double energy = 0.0;  // deposited, eV, after Fano spread
    int line = 0;         // 0 K-alpha, 1 K-beta, 2 continuum
};

class TraceGenerator {
public:
    explicit TraceGenerator(const GeneratorConfig& config);

    // One ADC sample and the reset-inhibit pin for the next cycle
    void next(uint16_t& sample, bool& inhibit);

    void keep_truth(std::vector<TruePulse>* truth) { truth_ = truth; }
    int64_t cycle() const { return cycle_; }
    uint64_t resets() const { return resets_; }

private:
    struct Rising {
        double time;
        double amplitude;
        double rise;
    };

    void draw_arrival();

    GeneratorConfig config_;
    Random arrivals_;
    Random energies_;
    Random noise_;
    double mean_interval_;
    double next_arrival_;
    double level_;
    std::deque<Rising> rising_;
    int64_t cycle_ = 0;
    int64_t reset_at_ = -1;
    int64_t inhibit_until_ = -1;
    double fall_step_ = 0.0;
    int fall_left_ = 0;
    uint64_t resets_ = 0;
    std::vector<TruePulse>* truth_ = nullptr;
};

}  // namespace ballast

// Throughput and resolution versus input rate
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "ballast/generator.h"
#include "ballast/params.h"

namespace ballast {

struct GaussianFit {
    bool ok = false;
    double area = 0.0;
    double centroid = 0.0;  // calibrated LSB
    double sigma = 0.0;     // calibrated LSB
    double background = 0.0;
    double sigma_error = 0.0;
    double counts = 0.0;    // events in the fit window
    int first_bin = 0;
    int last_bin = 0;
};

// Poisson maximum-likelihood fit of a Gaussian on a flat background around guess
GaussianFit fit_peak(const std::vector<uint64_t>& histogram, double guess);

struct RatePoint {
    double rate = 0.0;
    double seconds = 0.0;
    int64_t cycles = 0;
    uint64_t generated = 0;
    uint64_t resets = 0;
    uint32_t input = 0;
    uint32_t output = 0;
    uint32_t rejected_pileup = 0;
    uint32_t rejected_inhibit = 0;
    uint32_t rejected_overrange = 0;
    uint32_t rejected_queue = 0;
    uint32_t live_time = 0;
    uint32_t real_time = 0;
    std::array<uint64_t, kFilters> per_filter{};
    GaussianFit peak;
    std::vector<uint64_t> spectrum;  // calibrated energy, one bin per LSB
};

struct RateSweep {
    ChannelParams channel;
    GeneratorConfig generator;
    double ev_per_lsb = 2.0;
    double target_counts = 20000.0;  // events in the K-alpha fit window
    double max_seconds = 4.0;
    double chunk_seconds = 0.01;
};

RatePoint run_rate_point(const RateSweep& sweep, double rate, uint64_t seed);

// Calibrate every filter of params to ev_per_lsb for a detector of ev_per_count
void set_calibration(ChannelParams& params, double ev_per_count, double ev_per_lsb);

}  // namespace ballast

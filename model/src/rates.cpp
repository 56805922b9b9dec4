// Throughput and resolution versus input rate

#include "ballast/rates.h"

#include <algorithm>
#include <cmath>

#include "ballast/channel.h"

namespace ballast {

namespace {

// Solve a 4x4 system in place by Gaussian elimination with partial pivoting
bool solve4(std::array<std::array<double, 4>, 4> a, std::array<double, 4> b, std::array<double, 4>& x) {
    for (int col = 0; col < 4; ++col) {
        int pivot = col;
        for (int row = col + 1; row < 4; ++row)
            if (std::fabs(a[row][col]) > std::fabs(a[pivot][col])) pivot = row;
        if (std::fabs(a[pivot][col]) < 1e-300) return false;
        std::swap(a[col], a[pivot]);
        std::swap(b[col], b[pivot]);
        for (int row = col + 1; row < 4; ++row) {
            double factor = a[row][col] / a[col][col];
            for (int k = col; k < 4; ++k) a[row][k] -= factor * a[col][k];
            b[row] -= factor * b[col];
        }
    }
    for (int row = 3; row >= 0; --row) {
        double sum = b[row];
        for (int k = row + 1; k < 4; ++k) sum -= a[row][k] * x[k];
        x[row] = sum / a[row][row];
    }
    return true;
}

bool invert4(const std::array<std::array<double, 4>, 4>& a, std::array<std::array<double, 4>, 4>& inverse) {
    for (int col = 0; col < 4; ++col) {
        std::array<double, 4> unit{}, x{};
        unit[col] = 1.0;
        if (!solve4(a, unit, x)) return false;
        for (int row = 0; row < 4; ++row) inverse[row][col] = x[row];
    }
    return true;
}

// One Newton pass of the Poisson likelihood over [first, last]; returns false on a singular system
bool fit_window(const std::vector<uint64_t>& histogram, int first, int last, std::array<double, 4>& p,
                std::array<std::array<double, 4>, 4>& information) {
    for (int iteration = 0; iteration < 60; ++iteration) {
        std::array<std::array<double, 4>, 4> fisher{};
        std::array<double, 4> score{};
        for (int bin = first; bin <= last; ++bin) {
            double x = bin;
            double z = (x - p[1]) / p[2];
            double shape = std::exp(-0.5 * z * z);
            double model = p[0] * shape + p[3];
            if (model < 1e-9) model = 1e-9;
            std::array<double, 4> gradient{shape, p[0] * shape * z / p[2], p[0] * shape * z * z / p[2], 1.0};
            double residual = double(histogram[bin]) / model - 1.0;
            for (int i = 0; i < 4; ++i) {
                score[i] += residual * gradient[i];
                for (int j = 0; j < 4; ++j) fisher[i][j] += gradient[i] * gradient[j] / model;
            }
        }
        std::array<double, 4> delta{};
        if (!solve4(fisher, score, delta)) return false;
        double damping = 1.0;
        while (damping > 1e-3 && (p[0] + damping * delta[0] <= 0.0 || p[2] + damping * delta[2] <= 0.0))
            damping *= 0.5;
        for (int i = 0; i < 4; ++i) p[i] += damping * delta[i];
        information = fisher;
        if (std::fabs(delta[1]) < 1e-6 && std::fabs(delta[2]) < 1e-6) break;
    }
    return true;
}

}  // namespace

GaussianFit fit_peak(const std::vector<uint64_t>& histogram, double guess) {
    GaussianFit fit;
    const int size = int(histogram.size());

    // Start from the largest bin near the guess and its half-maximum width
    int search = 200;
    int low = std::max(0, int(guess) - search), high = std::min(size - 1, int(guess) + search);
    int top = low;
    for (int bin = low; bin <= high; ++bin)
        if (histogram[bin] > histogram[top]) top = bin;
    if (histogram[top] < 10) return fit;
    double half = histogram[top] / 2.0;
    int left = top, right = top;
    while (left > low && histogram[left] > half) --left;
    while (right < high && histogram[right] > half) ++right;
    std::array<double, 4> p{double(histogram[top]), double(top), std::max(1.0, (right - left) / 2.3548), 0.0};

    // Fit twice, the second time over +/-2.5 sigma of the first result
    std::array<std::array<double, 4>, 4> information{};
    for (int pass = 0; pass < 2; ++pass) {
        fit.first_bin = std::max(0, int(std::floor(p[1] - 2.5 * p[2])));
        fit.last_bin = std::min(size - 1, int(std::ceil(p[1] + 2.5 * p[2])));
        if (!fit_window(histogram, fit.first_bin, fit.last_bin, p, information)) return fit;
    }
    std::array<std::array<double, 4>, 4> covariance{};
    if (!invert4(information, covariance)) return fit;

    fit.ok = true;
    fit.area = p[0];
    fit.centroid = p[1];
    fit.sigma = p[2];
    fit.background = p[3];
    fit.sigma_error = std::sqrt(std::max(0.0, covariance[2][2]));
    for (int bin = fit.first_bin; bin <= fit.last_bin; ++bin) fit.counts += double(histogram[bin]);
    return fit;
}

void set_calibration(ChannelParams& params, double ev_per_count, double ev_per_lsb) {
    for (int k = 0; k < kFilters; ++k) {
        double gain = 65536.0 * ev_per_count / (ev_per_lsb * params.slow_rise[k]);
        params.gain[k] = uint32_t(std::floor(gain + 0.5));
        params.offset[k] = 0;
    }
}

RatePoint run_rate_point(const RateSweep& sweep, double rate, uint64_t seed) {
    RatePoint point;
    point.rate = rate;
    point.spectrum.assign(65536, 0);

    GeneratorConfig config = sweep.generator;
    config.rate = rate;
    config.seed = seed;
    TraceGenerator generator(config);
    ChannelModel channel(sweep.channel, 0);
    std::vector<TruePulse> truth;
    generator.keep_truth(&truth);

    const double line_lsb = config.line_energy / sweep.ev_per_lsb;
    const int64_t chunk = int64_t(sweep.chunk_seconds * config.sample_rate);
    const int64_t limit = int64_t(sweep.max_seconds * config.sample_rate);
    double window_counts = 0.0;
    bool previous_pin = false, older_pin = false;

    // Simulate in chunks until the K-alpha window holds enough events
    while (point.cycles < limit && window_counts < sweep.target_counts) {
        for (int64_t i = 0; i < chunk; ++i) {
            uint16_t sample;
            bool inhibit;
            generator.next(sample, inhibit);
            channel.step(sample, older_pin, false, true);
            older_pin = previous_pin;
            previous_pin = inhibit;
        }
        point.cycles += chunk;
        point.generated += truth.size();
        truth.clear();
        for (const EventDecision& event : channel.take()) {
            if (!event.accepted) continue;
            ++point.spectrum[event.energy];
            ++point.per_filter[event.filter];
            if (std::fabs(event.energy - line_lsb) < 100.0) window_counts += 1.0;
        }
    }

    point.seconds = point.cycles / config.sample_rate;
    point.resets = generator.resets();
    const ChannelCounters& counters = channel.counters();
    point.input = counters.input;
    point.output = counters.output;
    point.rejected_pileup = counters.rejected_pileup;
    point.rejected_inhibit = counters.rejected_inhibit;
    point.rejected_overrange = counters.rejected_overrange;
    point.rejected_queue = counters.rejected_queue;
    point.live_time = counters.live_time;
    point.real_time = counters.real_time;
    point.peak = fit_peak(point.spectrum, line_lsb);
    return point;
}

}  // namespace ballast

// Synthetic detector traces

#include "ballast/generator.h"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace ballast {

std::string GeneratorConfig::check() const {
    if (!(rate >= 0.0)) return "negative count rate";
    if (!(ev_per_count > 0.0)) return "gain must be positive";
    if (!(noise_rms >= 0.0)) return "negative noise";
    if (!(reset_low < reset_high) || reset_high > 16383.0 || reset_low < 0.0) return "reset levels outside the ADC range";
    if (reset_fall < 1 || inhibit_lead < 0 || inhibit_length < 0) return "bad reset timing";
    if (!(rise_min >= 0.0) || rise_max < rise_min) return "bad rise time range";
    if (continuum_fraction < 0.0 || continuum_fraction > 1.0) return "continuum fraction outside 0 to 1";
    if (!(continuum_low < continuum_high)) return "bad continuum range";
    return "";
}

TraceGenerator::TraceGenerator(const GeneratorConfig& config) : config_(config) {
    std::string error = config.check();
    if (!error.empty()) throw std::invalid_argument(error);

    // Give each stream its own seed so that changing one draw leaves the others alone
    uint64_t seed = config.seed;
    arrivals_ = Random(splitmix64(seed));
    energies_ = Random(splitmix64(seed));
    noise_ = Random(splitmix64(seed));

    mean_interval_ = config.rate > 0.0 ? config.sample_rate / config.rate : 0.0;
    level_ = config.start_level;
    next_arrival_ = 0.0;
    draw_arrival();
}

void TraceGenerator::draw_arrival() {
    if (mean_interval_ <= 0.0) {
        next_arrival_ = 1e300;
        return;
    }
    next_arrival_ += mean_interval_ * arrivals_.exponential();
}

void TraceGenerator::next(uint16_t& sample, bool& inhibit) {
    const double now = double(cycle_);

    // Start pulses that arrived by now
    while (next_arrival_ <= now) {
        TruePulse pulse;
        pulse.time = next_arrival_;
        double pick = energies_.uniform();
        double line_share = 1.0 - config_.continuum_fraction;
        double beta_share = line_share * config_.beta_ratio / (1.0 + config_.beta_ratio);
        if (pick < line_share - beta_share) {
            pulse.energy = config_.line_energy;
            pulse.line = 0;
        } else if (pick < line_share) {
            pulse.energy = config_.beta_energy;
            pulse.line = 1;
        } else {
            pulse.energy = config_.continuum_low + (config_.continuum_high - config_.continuum_low) * energies_.uniform();
            pulse.line = 2;
        }
        double spread = std::sqrt(config_.fano * pulse.energy * config_.pair_energy);
        pulse.energy += spread * energies_.normal();
        double rise = config_.rise_min + (config_.rise_max - config_.rise_min) * energies_.uniform();
        rising_.push_back({pulse.time, pulse.energy / config_.ev_per_count, rise});
        if (truth_) truth_->push_back(pulse);
        draw_arrival();
    }

    // Leakage ramp and finished rises
    level_ += config_.leakage;
    double partial = 0.0;
    while (!rising_.empty() && now - rising_.front().time >= rising_.front().rise) {
        level_ += rising_.front().amplitude;
        rising_.pop_front();
    }
    for (const Rising& pulse : rising_) {
        double fraction = pulse.rise > 0.0 ? (now - pulse.time) / pulse.rise : 1.0;
        if (fraction >= 1.0) {
            partial += pulse.amplitude;
        } else if (fraction > 0.0) {
            partial += pulse.amplitude * fraction;
        }
    }

    // Preamp reset, announced by the inhibit pin
    if (reset_at_ < 0 && fall_left_ == 0 && level_ + partial >= config_.reset_high) {
        reset_at_ = cycle_ + config_.inhibit_lead;
        inhibit_until_ = cycle_ + config_.inhibit_length;
    }
    if (reset_at_ >= 0 && cycle_ >= reset_at_) {
        fall_step_ = (level_ - config_.reset_low) / config_.reset_fall;
        fall_left_ = config_.reset_fall;
        reset_at_ = -1;
        ++resets_;
    }
    if (fall_left_ > 0) {
        level_ -= fall_step_;
        --fall_left_;
    }
    inhibit = cycle_ < inhibit_until_;

    double analog = level_ + partial + config_.noise_rms * noise_.normal();
    double code = std::floor(analog + 0.5);
    sample = uint16_t(std::clamp(code, 0.0, 16383.0));
    ++cycle_;
}

}  // namespace ballast

// Portable random numbers

#include "ballast/random.h"

#include <cmath>

namespace ballast {

uint64_t splitmix64(uint64_t& state) {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

namespace {

uint64_t rotate_left(uint64_t value, int bits) { return (value << bits) | (value >> (64 - bits)); }

}  // namespace

Random::Random(uint64_t seed) {
    for (auto& word : state_) word = splitmix64(seed);
}

uint64_t Random::next() {
    uint64_t result = rotate_left(state_[1] * 5, 7) * 9;
    uint64_t shifted = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= shifted;
    state_[3] = rotate_left(state_[3], 45);
    return result;
}

double Random::uniform() { return double(next() >> 11) * 0x1.0p-53; }

double Random::uniform_open() { return (double(next() >> 12) + 0.5) * 0x1.0p-52; }

double Random::exponential() { return -portable_log(uniform_open()); }

double Random::normal() {
    if (have_spare_) {
        have_spare_ = false;
        return spare_;
    }

    // Marsaglia polar method
    double u, v, s;
    do {
        u = 2.0 * uniform() - 1.0;
        v = 2.0 * uniform() - 1.0;
        s = u * u + v * v;
    } while (s >= 1.0 || s == 0.0);
    double scale = std::sqrt(-2.0 * portable_log(s) / s);
    spare_ = v * scale;
    have_spare_ = true;
    return u * scale;
}

// Natural log from frexp and the atanh series, to avoid libm differences
double portable_log(double x) {
    int exponent = 0;
    double mantissa = std::frexp(x, &exponent);
    if (mantissa < 0.70710678118654752) {
        mantissa *= 2.0;
        exponent -= 1;
    }
    double s = (mantissa - 1.0) / (mantissa + 1.0);
    double s2 = s * s;
    double series = 1.0 / 23.0;
    for (int odd = 21; odd >= 1; odd -= 2) series = series * s2 + 1.0 / odd;
    const double ln2_high = 0.693147180369123816490;
    const double ln2_low = 1.90821492927058770002e-10;
    return exponent * ln2_high + (2.0 * s * series + exponent * ln2_low);
}

}  // namespace ballast

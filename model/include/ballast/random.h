// Portable random numbers
#pragma once

#include <cstdint>

namespace ballast {

// xoshiro256** seeded through splitmix64. Every draw uses only IEEE add, multiply,
// divide and sqrt, so a seed gives the same stream on every compiler and library.
class Random {
public:
    explicit Random(uint64_t seed = 1);

    uint64_t next();
    double uniform();           // [0, 1)
    double uniform_open();      // (0, 1)
    double exponential();       // mean 1
    double normal();            // mean 0, sd 1

private:
    uint64_t state_[4];
    bool have_spare_ = false;
    double spare_ = 0.0;
};

uint64_t splitmix64(uint64_t& state);
double portable_log(double x);

}  // namespace ballast

// Channel and run parameters
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace ballast {

constexpr int kChannels = 8;
constexpr int kFilters = 4;
constexpr int kBaselineLengths = 3;
constexpr int kWindows = 16;

// SCA_WINDOW_w after reset: low bound 4,095 above high bound 0, so the window is off
constexpr uint32_t kWindowReset = 0x00000FFF;

// Cycles after run start that count as inhibit while the delay lines fill
constexpr int64_t kStartupInhibit = 2 * 256 + 31;

struct ChannelParams {
    // FAST_CFG, FAST_THR
    int fast_rise = 3;
    int fast_gap = 2;
    int cf_delay = 4;
    int cf_frac = 128;
    int fast_maxw = 40;
    int fast_thr = 80;
    int fast_hyst = 20;

    // INH_CFG
    bool inh_polarity = false;
    int inh_delay = 4;
    int inh_hold = 200;

    // BL_CFG
    std::array<int, kBaselineLengths> bl_length{2, 5, 8};
    int bl_guard = 8;

    // per filter
    std::array<int, kFilters> slow_rise{16, 48, 128, 256};
    std::array<int, kFilters> slow_gap{4, 6, 8, 10};
    std::array<int, kFilters> slow_cap{10, 43, 124, 253};
    std::array<int, kFilters> slow_pre{26, 59, 140, 269};
    std::array<int, kFilters> slow_post{26, 59, 140, 269};
    std::array<int32_t, kFilters> ovr_limit{262143, 262143, 114688, 57344};
    std::array<uint32_t, kFilters> gain{0x10000, 0x10000, 0x10000, 0x10000};
    std::array<int32_t, kFilters> offset{0, 0, 0, 0};
    std::array<int32_t, kFilters> bl_thr1{3200, 9600, 25600, 51200};
    std::array<int32_t, kFilters> bl_thr2{32000, 96000, 256000, 512000};

    // CH_CTRL
    bool enable = true;

    int fast_rise_samples() const { return 1 << fast_rise; }
    int decision_delay() const;

    // Empty when the settings are legal, otherwise the first violated rule
    std::string check() const;
};

struct RunParams {
    std::array<ChannelParams, kChannels> channel;

    // RUN_CTRL, PIX_CTRL, PIX_DWELL
    bool list_enable = false;
    bool gate_enable = false;
    bool pixel_external = false;
    bool pixel_timer = true;
    bool sca_mode = false;
    uint32_t pixel_dwell = 65000;

    // SCA_WINDOW_0 to 15, low bound in bits 11:0 and high bound in bits 27:16
    std::array<uint32_t, kWindows> sca_window = make_windows();

    // TS_PRESET, HIST_SHIFT, LIST_FLUSH
    uint64_t timestamp_preset = 0;
    int pixel_shift = 2;
    int run_shift = 2;
    uint32_t list_flush = 100;

    // Not registers: readout timing that the core does not decide alone. A
    // pixel drain of -1 takes the default of the record kind.
    int64_t pixel_drain_cycles = -1;
    int64_t list_drain_period = 1;

    // Record timing measured on the design, by pixel number, for a testbench
    // that forces the end of a swap hold or holds the readout: the first drain
    // cycle of the bank of a full record, and the cycle a record leaves the
    // record queue. Every record not named keeps the model's estimate.
    std::map<uint32_t, int64_t> drain_begin_at;
    std::map<uint32_t, int64_t> record_leave_at;

    // LIST_FLUSH as the core uses it: 1 to 1,000 us of 65 cycles
    int64_t list_flush_cycles() const;

    // Cycles from the end of the swap hold until a drained bank is free
    int64_t pixel_drain() const;

    int window_low(int window) const { return int(sca_window[window] & 0xFFF); }
    int window_high(int window) const { return int(sca_window[window] >> 16 & 0xFFF); }
    bool in_window(int window, uint32_t run_bin) const {
        return int64_t(run_bin) >= window_low(window) && int64_t(run_bin) <= window_high(window);
    }

    static std::array<uint32_t, kWindows> make_windows() {
        std::array<uint32_t, kWindows> windows;
        windows.fill(kWindowReset);
        return windows;
    }

    std::string check() const;
};

// Register file: apply one bus write; returns false for an address the model does not know
bool apply_register_write(RunParams& params, uint32_t address, uint32_t data, std::string* error);

// Register words that reproduce params, for a register file
struct RegisterWrite {
    uint32_t address;
    uint32_t data;
    std::string name;
};
std::vector<RegisterWrite> encode_registers(const RunParams& params);

}  // namespace ballast

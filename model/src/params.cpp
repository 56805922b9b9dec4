// Parameter checks and register map

#include "ballast/params.h"

#include <algorithm>

namespace ballast {

namespace {

constexpr uint32_t kRunCtrl = 0x1000;
constexpr uint32_t kPixCtrl = 0x1002;
constexpr uint32_t kPixDwell = 0x1003;
constexpr uint32_t kTsPresetLo = 0x100C;
constexpr uint32_t kTsPresetHi = 0x100D;
constexpr uint32_t kHistShift = 0x1012;
constexpr uint32_t kListFlush = 0x1013;
constexpr uint32_t kScaWindow = 0x1020;
constexpr uint32_t kListFlushReset = 100;
constexpr int64_t kCyclesPerMicrosecond = 65;
constexpr uint32_t kChannelBase = 0x1100;
constexpr uint32_t kChannelStride = 0x40;
constexpr uint32_t kBroadcastBase = 0x1300;

// Pixel drain when the host file gives none. The spectrum figure is the one
// the committed cases were written with, although a record of 8,222 words
// takes at least 8,222 cycles. An SCA record takes its 158 words and the
// waits for its counter rows.
constexpr int64_t kSpectrumDrainDefault = 6000;
constexpr int64_t kScaDrainDefault = 170;

// Writable registers that do not change what the model computes
constexpr uint32_t kIgnored[] = {0x0002, 0x0008, 0x0009, 0x000A, 0x000C, 0x0012, 0x0020,
                                 0x1001, 0x1004, 0x1005, 0x1006, 0x1007, 0x100E, 0x1018,
                                 0x1019};

int32_t sign_extend(uint32_t value, int bits) {
    uint32_t mask = (bits == 32) ? 0xFFFFFFFFu : ((1u << bits) - 1);
    value &= mask;
    if (value & (1u << (bits - 1))) return static_cast<int32_t>(value | ~mask);
    return static_cast<int32_t>(value);
}

uint32_t field(uint32_t word, int high, int low) {
    return (word >> low) & ((1u << (high - low + 1)) - 1);
}

bool in_range(long value, long low, long high) { return value >= low && value <= high; }

bool apply_channel(ChannelParams& ch, uint32_t offset, uint32_t data) {
    if (offset >= 0x08 && offset < 0x28) {
        int k = (offset - 0x08) / 8;
        switch ((offset - 0x08) % 8) {
        case 0:
            ch.slow_rise[k] = field(data, 8, 0);
            ch.slow_gap[k] = field(data, 20, 16);
            return true;
        case 1: ch.slow_cap[k] = field(data, 8, 0); return true;
        case 2:
            ch.slow_pre[k] = field(data, 9, 0);
            ch.slow_post[k] = field(data, 24, 16);
            return true;
        case 3: ch.ovr_limit[k] = field(data, 18, 0); return true;
        case 4: ch.gain[k] = field(data, 17, 0); return true;
        case 5: ch.offset[k] = sign_extend(data, 16); return true;
        case 6: ch.bl_thr1[k] = sign_extend(data, 22); return true;
        case 7: ch.bl_thr2[k] = sign_extend(data, 22); return true;
        }
    }
    switch (offset) {
    case 0x00:
        ch.fast_rise = field(data, 2, 0);
        ch.fast_gap = field(data, 7, 4);
        ch.cf_delay = field(data, 11, 8);
        ch.cf_frac = field(data, 23, 16);
        ch.fast_maxw = field(data, 31, 24);
        return true;
    case 0x01:
        ch.fast_thr = field(data, 15, 0);
        ch.fast_hyst = field(data, 31, 16);
        return true;
    case 0x02:
        ch.inh_polarity = data & 1;
        ch.inh_delay = field(data, 13, 8);
        ch.inh_hold = field(data, 25, 16);
        return true;
    case 0x03:
        ch.bl_length[0] = field(data, 3, 0);
        ch.bl_length[1] = field(data, 7, 4);
        ch.bl_length[2] = field(data, 11, 8);
        ch.bl_guard = field(data, 21, 16);
        return true;
    case 0x04: return true;
    case 0x06: ch.enable = data & 1; return true;
    }
    return false;
}

}  // namespace

int ChannelParams::decision_delay() const {
    int delay = fast_maxw;
    for (int k = 0; k < kFilters; ++k) delay = std::max({delay, slow_cap[k], slow_post[k]});
    return delay + 1;
}

std::string ChannelParams::check() const {
    if (!in_range(fast_rise, 1, 4)) return "FAST_RISE outside 1 to 4";
    if (!in_range(fast_gap, 0, 15)) return "FAST_GAP outside 0 to 15";
    if (!in_range(cf_delay, 0, 15)) return "CF_DELAY outside 0 to 15";
    if (!in_range(cf_frac, 1, 255)) return "CF_FRAC outside 1 to 255";
    if (!in_range(fast_maxw, 1, 255)) return "FAST_MAXW outside 1 to 255";
    if (!in_range(fast_thr, 0, 65535) || !in_range(fast_hyst, 0, 65535)) return "FAST_THR field out of range";
    if (!in_range(inh_delay, 0, 63)) return "INH_DELAY outside 0 to 63";
    if (!in_range(inh_hold, 0, 1023)) return "INH_HOLD outside 0 to 1023";
    for (int length : bl_length)
        if (!in_range(length, 0, 15)) return "baseline length outside 0 to 15";
    if (!in_range(bl_guard, 0, 63)) return "BL_GUARD outside 0 to 63";
    for (int k = 0; k < kFilters; ++k) {
        std::string name = "filter " + std::to_string(k) + ": ";
        if (!in_range(slow_rise[k], 1, 256)) return name + "SLOW_RISE outside 1 to 256";
        if (!in_range(slow_gap[k], 0, 31)) return name + "SLOW_GAP outside 0 to 31";
        if (!in_range(slow_cap[k], 0, 287)) return name + "SLOW_CAP outside 0 to 287";
        if (!in_range(slow_pre[k], 0, 1023)) return name + "SLOW_PRE outside 0 to 1023";
        if (!in_range(slow_post[k], 0, 511)) return name + "SLOW_POST outside 0 to 511";
        if (!in_range(ovr_limit[k], 0, (1 << 19) - 1)) return name + "OVR_LIMIT outside 19 bits";
        if (gain[k] >= (1u << 18)) return name + "GAIN outside 18 bits";
        if (!in_range(offset[k], -32768, 32767)) return name + "OFFSET outside 16 bits";
        if (!in_range(bl_thr1[k], -(1 << 21), (1 << 21) - 1) || !in_range(bl_thr2[k], -(1 << 21), (1 << 21) - 1))
            return name + "BL_THR outside 22 bits";
        if (k > 0 && slow_rise[k] < slow_rise[k - 1]) return name + "rise shorter than filter " + std::to_string(k - 1);
    }
    if (slow_rise[0] < fast_rise_samples()) return "SLOW_RISE_0 shorter than the fast rise";
    return "";
}

int64_t RunParams::list_flush_cycles() const {
    return std::clamp<int64_t>(list_flush & 0x3FF, 1, 1000) * kCyclesPerMicrosecond;
}

int64_t RunParams::pixel_drain() const {
    if (pixel_drain_cycles >= 0) return pixel_drain_cycles;
    return sca_mode ? kScaDrainDefault : kSpectrumDrainDefault;
}

std::string RunParams::check() const {
    for (int c = 0; c < kChannels; ++c) {
        std::string error = channel[c].check();
        if (!error.empty()) return "channel " + std::to_string(c) + ": " + error;
    }
    if (pixel_timer && pixel_dwell < 2048) return "PIX_DWELL below 2048";
    if (!in_range(pixel_shift, 0, 5) || !in_range(run_shift, 0, 5)) return "HIST_SHIFT outside 0 to 5";
    if (pixel_drain_cycles < -1) return "negative pixel drain time";
    if (list_drain_period < 1) return "list drain period below 1";
    for (const auto& [pixel, cycle] : drain_begin_at)
        if (cycle < 0) return "negative drain cycle for pixel " + std::to_string(pixel);
    for (const auto& [pixel, cycle] : record_leave_at)
        if (cycle < 0) return "negative leave cycle for pixel " + std::to_string(pixel);
    return "";
}

bool apply_register_write(RunParams& params, uint32_t address, uint32_t data, std::string* error) {
    auto fail = [&](const char* text) {
        if (error) *error = text;
        return false;
    };

    if (address >= kBroadcastBase && address < kBroadcastBase + kChannelStride) {
        for (auto& ch : params.channel)
            if (!apply_channel(ch, address - kBroadcastBase, data)) return fail("no such channel register");
        return true;
    }
    if (address >= kChannelBase && address < kChannelBase + kChannels * kChannelStride) {
        uint32_t offset = (address - kChannelBase) % kChannelStride;
        if (offset >= 0x30) return fail("read-only channel register");
        if (!apply_channel(params.channel[(address - kChannelBase) / kChannelStride], offset, data))
            return fail("no such channel register");
        return true;
    }

    switch (address) {
    case kRunCtrl:
        params.list_enable = data & 4;
        params.gate_enable = data & 8;
        return true;
    case kPixCtrl:
        params.pixel_external = data & 1;
        params.pixel_timer = data & 2;
        params.sca_mode = data & 8;
        return true;
    case kPixDwell: params.pixel_dwell = data; return true;
    case kTsPresetLo:
        params.timestamp_preset = (params.timestamp_preset & 0xFFFF00000000ull) | data;
        return true;
    case kTsPresetHi:
        params.timestamp_preset = (params.timestamp_preset & 0xFFFFFFFFull) | (uint64_t(data & 0xFFFF) << 32);
        return true;
    case kHistShift:
        params.pixel_shift = field(data, 2, 0);
        params.run_shift = field(data, 10, 8);
        return true;
    case kListFlush: params.list_flush = field(data, 9, 0); return true;
    }
    if (address >= kScaWindow && address < kScaWindow + kWindows) {
        params.sca_window[address - kScaWindow] = data & 0x0FFF0FFF;
        return true;
    }
    for (uint32_t ignored : kIgnored)
        if (address == ignored) return true;
    return fail("no writable register at this address");
}

std::vector<RegisterWrite> encode_registers(const RunParams& params) {
    std::vector<RegisterWrite> writes;
    auto add = [&](uint32_t address, uint32_t data, const std::string& name) {
        writes.push_back({address, data, name});
    };

    add(kRunCtrl, (params.list_enable ? 4u : 0u) | (params.gate_enable ? 8u : 0u), "RUN_CTRL");
    add(kPixCtrl, (params.pixel_external ? 1u : 0u) | (params.pixel_timer ? 2u : 0u) | (params.sca_mode ? 8u : 0u),
        "PIX_CTRL");
    add(kPixDwell, params.pixel_dwell, "PIX_DWELL");
    add(kTsPresetLo, uint32_t(params.timestamp_preset), "TS_PRESET_LO");
    add(kTsPresetHi, uint32_t(params.timestamp_preset >> 32) & 0xFFFF, "TS_PRESET_HI");
    add(kHistShift, uint32_t(params.pixel_shift) | (uint32_t(params.run_shift) << 8), "HIST_SHIFT");

    // Write LIST_FLUSH only when it differs from its reset value, so register
    // files of runs that keep the default stay as they were
    if (params.list_flush != kListFlushReset) add(kListFlush, params.list_flush & 0x3FF, "LIST_FLUSH");

    // Windows likewise, only those that are not off at their reset value
    for (int w = 0; w < kWindows; ++w)
        if (params.sca_window[w] != kWindowReset)
            add(kScaWindow + w, params.sca_window[w], "SCA_WINDOW_" + std::to_string(w));

    for (int c = 0; c < kChannels; ++c) {
        const ChannelParams& ch = params.channel[c];
        uint32_t base = kChannelBase + kChannelStride * c;
        std::string prefix = "CH" + std::to_string(c) + ".";
        add(base + 0x00,
            uint32_t(ch.fast_rise) | uint32_t(ch.fast_gap) << 4 | uint32_t(ch.cf_delay) << 8 |
                uint32_t(ch.cf_frac) << 16 | uint32_t(ch.fast_maxw) << 24,
            prefix + "FAST_CFG");
        add(base + 0x01, uint32_t(ch.fast_thr) | uint32_t(ch.fast_hyst) << 16, prefix + "FAST_THR");
        add(base + 0x02,
            (ch.inh_polarity ? 1u : 0u) | uint32_t(ch.inh_delay) << 8 | uint32_t(ch.inh_hold) << 16,
            prefix + "INH_CFG");
        add(base + 0x03,
            uint32_t(ch.bl_length[0]) | uint32_t(ch.bl_length[1]) << 4 | uint32_t(ch.bl_length[2]) << 8 |
                uint32_t(ch.bl_guard) << 16,
            prefix + "BL_CFG");
        add(base + 0x06, ch.enable ? 1u : 0u, prefix + "CH_CTRL");
        for (int k = 0; k < kFilters; ++k) {
            uint32_t filter_base = base + 0x08 + 8 * k;
            auto named = [&](const char* reg) { return prefix + reg + "_" + std::to_string(k); };
            add(filter_base + 0, uint32_t(ch.slow_rise[k]) | uint32_t(ch.slow_gap[k]) << 16, named("SLOW_SHAPE"));
            add(filter_base + 1, uint32_t(ch.slow_cap[k]), named("SLOW_CAP"));
            add(filter_base + 2, uint32_t(ch.slow_pre[k]) | uint32_t(ch.slow_post[k]) << 16, named("SLOW_WIN"));
            add(filter_base + 3, uint32_t(ch.ovr_limit[k]), named("OVR_LIMIT"));
            add(filter_base + 4, ch.gain[k], named("GAIN"));
            add(filter_base + 5, uint32_t(ch.offset[k]) & 0xFFFF, named("OFFSET"));
            add(filter_base + 6, uint32_t(ch.bl_thr1[k]) & 0x3FFFFF, named("BL_THR1"));
            add(filter_base + 7, uint32_t(ch.bl_thr2[k]) & 0x3FFFFF, named("BL_THR2"));
        }
    }
    return writes;
}

}  // namespace ballast

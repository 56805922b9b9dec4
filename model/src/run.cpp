// Run model

#include "ballast/run.h"

#include <algorithm>
#include <deque>
#include <map>
#include <stdexcept>

namespace ballast {

namespace {

constexpr uint32_t kTypeEvent = 0;
constexpr uint32_t kTypeRollover = 1;
constexpr uint32_t kTypeGap = 2;
constexpr uint32_t kTypeSync = 3;
constexpr uint32_t kTypePixel = 4;

uint64_t make_record(uint32_t energy_word, uint32_t time_word) {
    return (uint64_t(energy_word) << 32) | time_word;
}

void saturating_increment(uint32_t& counter) {
    if (counter != 0xFFFFFFFFu) ++counter;
}

bool pin(const std::vector<uint8_t>& levels, int64_t n, uint8_t bit) {
    if (levels.empty()) return false;
    return levels[std::clamp<int64_t>(n, 0, int64_t(levels.size()) - 1)] & bit;
}

// Timing inputs pass two flops and an edge detector, three cycles in all
bool rising_edge(const std::vector<uint8_t>& levels, int64_t n, uint8_t bit) {
    return pin(levels, n - 3, bit) && !pin(levels, n - 4, bit);
}

#ifndef BALLAST_PERTURB_PIXELS
#define BALLAST_PERTURB_PIXELS 0
#endif

// Deliberately wrong pixel records for the perturbed tests, 0 in the model:
// 1 a merged record counts live time and triggers of its first pixel only,
// 2 its word 3 holds its first pixel's length, 3 late events are output
// counts, 4 counters wrap, 5 short records ignore the queue limit, 6 short
// records carry their own pixel's counters, 7 the late bit goes to the full
// record of the late event's own group, 8 a window leaves out its high bound,
// 9 the window queue holds one entry more
constexpr int kPerturb = BALLAST_PERTURB_PIXELS;

struct PixelGroup {
    uint32_t first_pixel = 0;
    uint32_t last_pixel = 0;
    int64_t close_cycle = -1;
    int64_t drain_begin = 0;
    int64_t free_cycle = 0;
    bool late_own = false;
    bool window_loss = false;
    std::array<std::vector<uint32_t>, kChannels> spectrum;
    std::array<uint64_t, kChannels> live{};
    std::array<uint64_t, kChannels> input{};
    std::array<uint64_t, kChannels> output{};
    std::array<std::array<uint32_t, kWindows>, kChannels> window{};
};

// Window queue entry of one accepted event: the cycle it is pushed, its
// group, its run bin and the cycle the engine takes it (-1 when lost)
struct WindowEntry {
    int64_t push = 0;
    int group = 0;
    uint32_t run_bin = 0;
    int64_t taken = -1;
};

// Step the window queue of one channel through its entries in push order.
// The engine takes an entry no sooner than kWindowTakeDelay cycles after its
// push and compares it over the next kWindowEntryCycles cycles, and it takes
// the next entry in the last of them. An entry holds its place until the
// cycle after its last compare, so the engine's own entry is one of the 16.
void run_window_queue(std::vector<WindowEntry>& entries) {
    const size_t depth = kWindowQueueDepth + (kPerturb == 9 ? 1 : 0);
    std::deque<int64_t> finish;
    int64_t last_take = -kWindowEntryCycles;
    for (WindowEntry& entry : entries) {
        while (!finish.empty() && finish.front() < entry.push) finish.pop_front();
        if (finish.size() >= depth) continue;
        entry.taken = std::max(last_take + kWindowEntryCycles, entry.push + kWindowTakeDelay);
        last_take = entry.taken;
        finish.push_back(entry.taken + kWindowEntryCycles);
    }
}

bool window_holds(const RunResult& result, int window, int bin) {
    int low = int(result.sca_window[window] & 0xFFF);
    int high = int(result.sca_window[window] >> 16 & 0xFFF);
    return bin >= low && bin <= high;
}

uint32_t counter_word(uint64_t count) {
    if (kPerturb == 4) return uint32_t(count);
    return count > 0xFFFFFFFFu ? 0xFFFFFFFFu : uint32_t(count);
}

}  // namespace

void Stimulus::resize(size_t cycles) {
    samples.resize(cycles);
    inhibit.resize(cycles);
    timing.resize(cycles);
    control.resize(cycles);
}

bool HostSchedule::stalled(int64_t cycle) const {
    for (const auto& stall : stalls)
        if (cycle >= stall.first && cycle <= stall.second) return true;
    return false;
}

uint64_t event_record(const EventDecision& event) {
    uint32_t energy_word = kTypeEvent << 29 | uint32_t(event.channel) << 26 | uint32_t(event.filter & 3) << 24 |
                           uint32_t((event.timestamp >> 32) & 1) << 23 | uint32_t(event.sync_count & 3) << 21 |
                           uint32_t(event.no_cf ? 1 : 0) << 20 | (event.pixel & 15) << 16 | event.energy;
    return make_record(energy_word, uint32_t(event.timestamp));
}

RunTimeline build_timeline(const RunParams& params, const Stimulus& stimulus, std::vector<ListEntry>* markers) {
    RunTimeline line;
    const int64_t cycles = stimulus.size();
    line.timestamp.resize(cycles);
    line.pixel.resize(cycles);
    line.sync_count.resize(cycles);

    line.stop_cycle = cycles;
    for (int64_t n = 0; n < cycles; ++n) {
        if (stimulus.control[n] & kControlStop) {
            line.stop_cycle = n;
            break;
        }
    }

    uint64_t timestamp = params.timestamp_preset & kTimestampMask;
    uint32_t pixel = 0;
    uint16_t sync = 0;
    int64_t last_advance = 0;
    int advances_waiting = 0;
    for (int64_t n = 0; n < cycles; ++n) {
        bool running = n < line.stop_cycle;
        if (n > 0) {
            uint64_t counted = (timestamp + 1) & kTimestampMask;
            if (running && rising_edge(stimulus.timing, n, kSyncIn)) {
                ++sync;
                if (markers) {
                    uint32_t energy_word = kTypeSync << 29 | uint32_t(sync & 0xFF) << 21 | uint32_t(counted >> 32);
                    markers->push_back({n, -1, make_record(energy_word, uint32_t(counted))});
                }
                timestamp = 0;
            } else {
                if (running && markers && ((counted ^ timestamp) >> 32 & 1)) {
                    uint32_t energy_word = kTypeRollover << 29 | uint32_t(counted >> 32);
                    markers->push_back({n, -1, make_record(energy_word, uint32_t(counted))});
                }
                timestamp = counted;
            }

            // Pixel advance from the input or the dwell timer, at least 64 cycles apart
            bool external = params.pixel_external && rising_edge(stimulus.timing, n, kPixelAdvanceIn);
            bool timer = params.pixel_timer && n - last_advance >= int64_t(params.pixel_dwell);
            bool request = running && (external || timer);
            bool take = running && (request || advances_waiting > 0) && n - last_advance >= kAdvanceSpacing;
            if (request && !take && advances_waiting < 255) ++advances_waiting;
            if (!request && take) --advances_waiting;
            if (take) {
                ++pixel;
                last_advance = n;
                line.advance_cycles.push_back(n);
                if (markers) {
                    uint32_t energy_word = kTypePixel << 29 | uint32_t(timestamp >> 32 & 1) << 23 |
                                           (pixel & 15) << 16 | (pixel & 0xFFFF);
                    markers->push_back({n, -1, make_record(energy_word, uint32_t(timestamp))});
                }
            }
        }
        line.timestamp[n] = timestamp;
        line.pixel[n] = pixel;
        line.sync_count[n] = sync;
    }
    return line;
}

void merge_list(const RunParams& params, const RunTimeline& line, const HostSchedule& host, RunResult& result) {
    const std::vector<ListEntry>& markers = result.markers;
    const int64_t cycles = line.timestamp.size();
    if (cycles == 0) throw std::invalid_argument("list model without a timeline");
    result.list.clear();
    result.list_dropped = 0;

    auto timestamp_at = [&](int64_t n) {
        if (n < cycles) return line.timestamp[n];
        return (line.timestamp[cycles - 1] + uint64_t(n - cycles + 1)) & kTimestampMask;
    };
    auto sync_at = [&](int64_t n) { return line.sync_count[std::min(n, cycles - 1)]; };

    // Markers leave run control one per cycle, in the order they arose
    std::vector<int64_t> marker_arrival(markers.size());
    for (size_t i = 0; i < markers.size(); ++i) {
        marker_arrival[i] = markers[i].cycle + kListMarkerDelay;
        if (i > 0) marker_arrival[i] = std::max(marker_arrival[i], marker_arrival[i - 1] + 1);
    }

    struct ChannelQueue {
        std::deque<ListEntry> stored;
        ListEntry head;
        bool head_valid = false;
        int total = 0;
    };
    std::array<ChannelQueue, kChannels> queue;
    std::array<size_t, kChannels> next_record{};
    std::deque<ListEntry> marker_slots;
    size_t next_marker = 0;
    std::deque<int64_t> unread;  // write cycles of the records in the list FIFO
    int64_t level = 0;
    bool dropping = false;
    bool gap_pending = false;
    uint32_t gap_count = 0;
    int last_channel = 0;

    const bool measured = !host.reads.empty();
    const int64_t last_read = measured ? host.reads.back().second : -1;
    size_t read_run = 0;
    auto host_reads = [&](int64_t n) {
        if (!measured) {
            return n % params.list_drain_period == 0 && !host.stalled(n) && !unread.empty() &&
                   unread.front() + kListReadDelay <= n;
        }
        while (read_run < host.reads.size() && host.reads[read_run].second < n) ++read_run;
        return read_run < host.reads.size() && host.reads[read_run].first <= n;
    };
    auto busy = [&]() {
        if (next_marker < markers.size() || !marker_slots.empty()) return true;
        for (int c = 0; c < kChannels; ++c)
            if (next_record[c] < result.channel_records[c].size() || queue[c].total > 0) return true;
        return false;
    };

    int64_t limit = std::max(cycles, last_read);
    for (const auto& stall : host.stalls) limit = std::max(limit, stall.second);
    limit += int64_t(1) << 20;
    for (int64_t n = 0; n < cycles || n <= last_read || busy() || (gap_pending && !measured); ++n) {
        if (n > limit) throw std::runtime_error("list model does not settle");

        // Arbiter: a due gap marker, then markers, then channels in round-robin order
        bool waiting = !marker_slots.empty();
        for (int c = 0; c < kChannels; ++c) waiting |= queue[c].head_valid;
        bool resume = dropping && level <= kListFifoDepth - kListResumeRoom;
        bool take_gap = gap_pending && (dropping ? resume : !waiting);
        bool take_marker = !take_gap && !marker_slots.empty();
        int grant = -1;
        if (!take_gap && !take_marker) {
            for (int i = 1; i <= kChannels && grant < 0; ++i) {
                int c = (last_channel + i) % kChannels;
                if (queue[c].head_valid) grant = c;
            }
        }
        bool take_item = take_marker || grant >= 0;
        bool discard = take_item && dropping && !resume;
        uint32_t drops = discard ? 1 : 0;

        ListEntry written;
        bool accept = false;
        if (take_gap) {
            uint32_t energy_word =
                kTypeGap << 29 | uint32_t(sync_at(n) & 0xFF) << 21 | uint32_t(timestamp_at(n) >> 32 & 0xFFFF);
            written = {n, -1, make_record(energy_word, gap_count)};
            accept = true;
            gap_count = 0;
        } else if (take_item && !discard) {
            written = take_marker ? marker_slots.front() : queue[grant].head;
            written.cycle = n;
            accept = true;
        }
        if (accept) {
            result.list.push_back(written);
            unread.push_back(n);
        }

        // Host read
        bool read = host_reads(n);
        if (read) {
            if (unread.empty() || unread.front() + kListReadDelay > n)
                throw std::runtime_error("host reads the list in cycle " + std::to_string(n) +
                                         " with no record ready in the model's list FIFO");
            unread.pop_front();
        }

        // Marker slots
        if (take_marker) marker_slots.pop_front();
        if (next_marker < markers.size() && marker_arrival[next_marker] == n) {
            if (marker_slots.size() < size_t(kMarkerSlots))
                marker_slots.push_back(markers[next_marker]);
            else
                ++drops;
            ++next_marker;
        }

        // Channel queues: the head register refills from the stored entries of earlier cycles
        for (int c = 0; c < kChannels; ++c) {
            ChannelQueue& q = queue[c];
            bool pop = grant == c;
            int total = q.total;
            if (!q.stored.empty() && (!q.head_valid || pop)) {
                q.head = q.stored.front();
                q.stored.pop_front();
                q.head_valid = true;
            } else if (pop) {
                q.head_valid = false;
            }
            q.total -= pop ? 1 : 0;
            auto& records = result.channel_records[c];
            if (next_record[c] < records.size() && records[next_record[c]].cycle + kListEventDelay == n) {
                if (total < kChannelListQueue) {
                    q.stored.push_back(records[next_record[c]]);
                    ++q.total;
                } else {
                    ++drops;
                }
                ++next_record[c];
                if (next_record[c] < records.size() && records[next_record[c]].cycle + kListEventDelay == n)
                    throw std::logic_error("two list records of one channel in one cycle");
            }
        }
        if (grant >= 0) last_channel = grant;

        // Drop counts, FIFO level and the dropping state
        for (uint32_t i = 0; i < drops; ++i) {
            saturating_increment(gap_count);
            saturating_increment(result.list_dropped);
        }
        gap_pending = (gap_pending && !take_gap) || drops > 0;
        level += (accept ? 1 : 0) - (read ? 1 : 0);
        dropping = level == kListFifoDepth || (dropping && !resume);
    }
}

void count_windows(const RunParams& params, uint32_t run_bin, std::array<uint32_t, kWindows>& counts) {
    for (int w = 0; w < kWindows; ++w) {
        bool hit = params.in_window(w, run_bin);
        if (kPerturb == 8) hit = hit && int64_t(run_bin) < params.window_high(w);
        if (!hit) continue;
        if (kPerturb == 4)
            ++counts[w];
        else
            saturating_increment(counts[w]);
    }
}

void build_pixels(const RunParams& params, const RunTimeline& line, const PixelActivity& activity, RunResult& result) {
    const int64_t cycles = line.timestamp.size();
    const int64_t stop = line.stop_cycle;
    const int64_t drain = params.pixel_drain();
    const uint32_t pixel_count = uint32_t(line.advance_cycles.size()) + 1;
    if (cycles == 0) throw std::invalid_argument("pixel records without a timeline");
    if (activity.live.size() < pixel_count || activity.input.size() < pixel_count)
        throw std::invalid_argument("pixel activity does not cover every pixel of the run");

    // Pixel banks: an advance that finds the other bank held or draining merges
    std::vector<PixelGroup> groups;
    std::vector<int> group_of(pixel_count, 0);
    std::vector<int64_t> open_cycle(pixel_count, 0), close_cycle(pixel_count, stop);
    for (size_t i = 0; i < line.advance_cycles.size(); ++i) {
        open_cycle[i + 1] = line.advance_cycles[i];
        close_cycle[i] = line.advance_cycles[i];
    }
    std::array<int64_t, 2> bank_free{0, 0};
    int bank = 0;
    groups.push_back(PixelGroup{});
    for (uint32_t p = 1; p < pixel_count; ++p) {
        int64_t advance = open_cycle[p];
        if (advance >= bank_free[1 - bank]) {
            groups.back().close_cycle = advance;
            bank_free[bank] = advance + kSwapHold + drain;
            bank = 1 - bank;
            PixelGroup next;
            next.first_pixel = next.last_pixel = p;
            groups.push_back(next);
        } else {
            groups.back().last_pixel = p;
        }
        group_of[p] = int(groups.size()) - 1;
    }
    groups.back().close_cycle = stop;
    for (auto& group : groups)
        for (auto& spectrum : group.spectrum) spectrum.assign(params.sca_mode ? 0 : kPixelBins, 0);

    // Record queue: a full record leaves when its drain starts, after its swap
    // hold and once the drain before it has ended, and the records queued
    // behind it leave once its bank is free. A pixel that joins a bank gets
    // its short record only while fewer than 14 records wait.
    struct Slot {
        uint32_t pixel;
        int64_t leave;
    };
    std::vector<Slot> slots;
    size_t first_waiting = 0;
    int64_t last_leave = 0;
    int64_t previous_free = 0;
    result.unrecorded_pixels = 0;
    for (size_t g = 0; g < groups.size(); ++g) {
        PixelGroup& group = groups[g];
        bool closed_by_stop = g + 1 == groups.size();
        for (uint32_t p = group.first_pixel; p <= group.last_pixel; ++p) {
            bool full = p == group.first_pixel;
            while (first_waiting < slots.size() && slots[first_waiting].leave < close_cycle[p]) ++first_waiting;
            size_t waiting = slots.size() - first_waiting;
            if (!full && waiting >= size_t(kRecordQueueShortLimit) && kPerturb != 5) {
                ++result.unrecorded_pixels;
                continue;
            }
            int64_t ready = group.free_cycle;
            if (full) {
                ready = std::max(group.close_cycle + kSwapHold + 1 + (closed_by_stop ? kStopDrainDelay : 0),
                                 previous_free + 1);
            }
            auto forced = params.drain_begin_at.find(p);
            if (forced != params.drain_begin_at.end()) {
                if (!full) throw std::invalid_argument("drain cycle given for pixel " + std::to_string(p) +
                                                       ", which has no full record");
                ready = forced->second;
            }
            last_leave = std::max(ready, last_leave + 1);
            if (full) {
                group.drain_begin = last_leave;
                group.free_cycle = last_leave - 1 + drain;
            }

            // A measured leave cycle replaces the estimate of this record only
            auto measured = params.record_leave_at.find(p);
            if (measured != params.record_leave_at.end()) {
                if (measured->second < (full ? group.drain_begin : 0) ||
                    (!slots.empty() && measured->second <= slots.back().leave))
                    throw std::invalid_argument("leave cycle of pixel " + std::to_string(p) +
                                                " before its drain or the record ahead of it");
                last_leave = measured->second;
            }
            slots.push_back({p, last_leave});
        }
        previous_free = group.free_cycle;
    }
    for (const auto* named : {&params.drain_begin_at, &params.record_leave_at})
        for (const auto& [pixel, cycle] : *named)
            if (std::none_of(slots.begin(), slots.end(), [&](const Slot& slot) { return slot.pixel == pixel; }))
                throw std::invalid_argument("record timing given for pixel " + std::to_string(pixel) +
                                            ", which has no record");

    // Live time and input count go to the counter set of the pixel's bank
    for (uint32_t p = 0; p < pixel_count; ++p) {
        PixelGroup& group = groups[group_of[p]];
        for (int c = 0; c < kChannels; ++c) {
            group.live[c] += activity.live[p][c];
            group.input[c] += activity.input[p][c];
        }
    }

    // Cycles in which run control's late bit rises, for the record headers
    std::vector<int64_t> late_visible;
    auto mark_late = [&](PixelGroup& group, int64_t visible) {
        late_visible.push_back(visible);
        group.late_own = true;
    };

    // Spectrum increments, output counts and window queue entries. An event
    // that finds its bank draining is lost, flagged and no output count,
    // whatever its bin.
    for (int c = 0; c < kChannels; ++c) {
        result.hist_over[c] = 0;
        result.window_lost[c] = 0;
        result.run_spectrum[c].assign(kRunBins, 0);
        if (!result.run_spectrum_start[c].empty()) {
            if (result.run_spectrum_start[c].size() != size_t(kRunBins))
                throw std::invalid_argument("run spectrum at START without 4,096 bins");
            result.run_spectrum[c] = result.run_spectrum_start[c];
        }

        std::vector<WindowEntry> entries;
        for (const EventDecision& event : result.events[c]) {
            if (!event.accepted) continue;
            if (event.pixel >= pixel_count) throw std::invalid_argument("event of a pixel after the run");
            uint32_t pixel_bin = event.energy >> params.pixel_shift;
            uint32_t run_bin = event.energy >> params.run_shift;
            bool pixel_over = pixel_bin >= uint32_t(kPixelBins);
            bool run_over = run_bin >= uint32_t(kRunBins);
            if (run_over || (pixel_over && !params.sca_mode)) saturating_increment(result.hist_over[c]);
            if (!run_over) saturating_increment(result.run_spectrum[c][run_bin]);

            int g = group_of[event.pixel];
            PixelGroup& group = groups[g];
            int64_t lookup = event.decision_cycle + kIncrementDelay;
            bool late = lookup >= group.drain_begin;
            if (late) {
                mark_late(group, lookup + kLateVisibleDelay);
            } else if (params.sca_mode) {
                if (!run_over) entries.push_back({lookup + kWindowPushDelay, g, run_bin, -1});
            } else if (!pixel_over) {
                uint32_t& bin = group.spectrum[c][pixel_bin];
                if (bin < 65535) ++bin;
            }
            if (!late || kPerturb == 3) ++group.output[c];
        }

        // Window engine: entries that find the queue full lose their window
        // counts, and an entry taken once its bank drains is late
        run_window_queue(entries);
        for (const WindowEntry& entry : entries) {
            PixelGroup& group = groups[entry.group];
            if (entry.taken < 0) {
                saturating_increment(result.window_lost[c]);
                group.window_loss = true;
            } else if (entry.taken >= group.drain_begin) {
                mark_late(group, entry.taken + kWindowLateDelay);
            } else {
                count_windows(params, entry.run_bin, group.window[c]);
            }
        }
    }
    std::sort(late_visible.begin(), late_visible.end());
    result.late_increments = uint32_t(std::min<size_t>(late_visible.size(), 0xFFFFFFFFu));

    // Pixel records in the order they leave. A record carries the late bit
    // when a late increment came after the record before it left and before
    // it leaves itself.
    result.pixels.clear();
    result.sca_mode = params.sca_mode;
    result.sca_window = params.sca_window;
    result.late_records = 0;
    result.window_loss_records = 0;
    result.late_after_last_record = false;
    result.pixel_sums = {};
    size_t next_late = 0;
    for (const Slot& slot : slots) {
        const uint32_t p = slot.pixel;
        const PixelGroup& group = groups[group_of[p]];
        bool full = p == group.first_pixel;
        bool late_bit = false;
        while (next_late < late_visible.size() && late_visible[next_late] < slot.leave) {
            late_bit = true;
            ++next_late;
        }
        if (kPerturb == 7) late_bit = full && group.late_own;
        bool window_loss = full && params.sca_mode && group.window_loss;

        PixelRecord record;
        record.pixel = p;
        record.open_cycle = open_cycle[p];
        record.close_cycle = close_cycle[p];
        record.merged = full && group.last_pixel > group.first_pixel;
        record.overrun = !full;
        record.late = late_bit;
        record.window_loss = window_loss;
        bool counters = full || kPerturb == 6;
        uint32_t spectrum_words = full && !params.sca_mode ? kPixelBins / 2 : 0;
        uint32_t extension_words = counters ? (params.sca_mode ? kScaExtensionWords : kExtensionWords) : 0;
        uint32_t length = 6 + kChannels * (spectrum_words + extension_words);
        uint32_t flags = (record.merged ? 1u : 0u) | (record.overrun ? 2u : 0u);
        int64_t opened_at = std::min<int64_t>(record.open_cycle, cycles - 1);
        uint64_t opened = line.timestamp[opened_at];
        int64_t cycles_held = full && kPerturb != 2 ? group.close_cycle - record.open_cycle
                                                    : record.close_cycle - record.open_cycle;

        auto& words = record.words;
        words.push_back(2u << 28 | flags << 24 | length);
        words.push_back(p);
        words.push_back((window_loss ? 1u << 9 : 0u) | (late_bit ? 1u << 8 : 0u) | spectrum_words << 16);
        words.push_back(uint32_t(cycles_held));
        words.push_back(uint32_t(opened));
        words.push_back(uint32_t(opened >> 32) | extension_words << 16);
        if (spectrum_words) {
            for (int c = 0; c < kChannels; ++c)
                for (int i = 0; i < kPixelBins / 2; ++i)
                    words.push_back(group.spectrum[c][2 * i] | group.spectrum[c][2 * i + 1] << 16);
        }
        for (int c = 0; c < kChannels && counters; ++c) {
            bool own = !full || kPerturb == 1;
            words.push_back(counter_word(own ? activity.live[p][c] : group.live[c]));
            words.push_back(counter_word(own ? activity.input[p][c] : group.input[c]));
            words.push_back(counter_word(group.output[c]));
            if (params.sca_mode)
                for (uint32_t count : group.window[c]) words.push_back(count);
        }

        // Sums over the full records
        result.late_records += late_bit ? 1 : 0;
        if (full) {
            result.window_loss_records += window_loss ? 1 : 0;
            size_t extension = words.size() - kChannels * extension_words;
            for (int c = 0; c < kChannels; ++c) {
                const uint32_t* set = &words[extension + extension_words * c];
                CounterSums& sums = result.pixel_sums[c];
                sums.live += set[0];
                sums.input += set[1];
                sums.output += set[2];
                sums.saturated |= set[0] == 0xFFFFFFFFu || set[1] == 0xFFFFFFFFu || set[2] == 0xFFFFFFFFu;
                for (uint32_t w = 0; w + kExtensionWords < extension_words; ++w) {
                    sums.window[w] += set[kExtensionWords + w];
                    sums.window_saturated |= set[kExtensionWords + w] == 0xFFFFFFFFu;
                }
            }
        }
        result.pixels.push_back(std::move(record));
    }
    result.late_after_last_record = next_late < late_visible.size() && kPerturb != 7;
}

void check_pixel_sums(const RunResult& result) {
    for (const PixelRecord& record : result.pixels) {
        if (record.overrun) continue;
        uint32_t per_channel = record.words[5] >> 16;
        size_t extension = record.words.size() - kChannels * per_channel;
        for (int c = 0; c < kChannels; ++c) {
            if (record.words[extension + per_channel * c] > record.words[3])
                throw std::logic_error("pixel " + std::to_string(record.pixel) + " channel " + std::to_string(c) +
                                       ": live time " + std::to_string(record.words[extension + per_channel * c]) +
                                       " exceeds the record length " + std::to_string(record.words[3]));
        }
    }
    if (result.late_increments) return;

    for (int c = 0; c < kChannels; ++c) {
        const CounterSums& sums = result.pixel_sums[c];
        const ChannelCounters& run = result.counters[c];
        if (sums.saturated || run.live_time == 0xFFFFFFFFu || run.input == 0xFFFFFFFFu || run.output == 0xFFFFFFFFu)
            continue;
        if (sums.live != run.live_time || sums.input != run.input || sums.output != run.output)
            throw std::logic_error("channel " + std::to_string(c) + ": extension words sum to live " +
                                   std::to_string(sums.live) + ", input " + std::to_string(sums.input) + ", output " +
                                   std::to_string(sums.output) + " against LIVE_TIME " + std::to_string(run.live_time) +
                                   ", INPUT_COUNT " + std::to_string(run.input) + ", OUTPUT_COUNT " +
                                   std::to_string(run.output));
    }

    // Window words against the run spectrum over each window, counting only
    // the increments of this run
    if (!result.sca_mode) return;
    for (int c = 0; c < kChannels; ++c) {
        const CounterSums& sums = result.pixel_sums[c];
        if (result.window_lost[c] || sums.window_saturated) continue;
        for (int w = 0; w < kWindows; ++w) {
            uint64_t expected = 0;
            bool saturated = false;
            for (int bin = 0; bin < kRunBins; ++bin) {
                if (!window_holds(result, w, bin)) continue;
                uint32_t count = result.run_spectrum[c][bin];
                saturated |= count == 0xFFFFFFFFu;
                expected += count - (result.run_spectrum_start[c].empty() ? 0 : result.run_spectrum_start[c][bin]);
            }
            if (!saturated && sums.window[w] != expected)
                throw std::logic_error("channel " + std::to_string(c) + ": window " + std::to_string(w) +
                                       " sums to " + std::to_string(sums.window[w]) + " over the records against " +
                                       std::to_string(expected) + " in the run spectrum");
        }
    }
}

RunResult run_model(const RunParams& params, const Stimulus& stimulus, const HostSchedule& host, int probe_channel,
                    std::vector<ChannelProbe>* probe,
                    const std::array<std::vector<uint32_t>, kChannels>* run_spectrum_start) {
    std::string error = params.check();
    if (!error.empty()) throw std::invalid_argument(error);

    RunResult result;
    const int64_t cycles = stimulus.size();
    std::vector<ListEntry> markers;
    result.timeline = build_timeline(params, stimulus, &markers);
    const RunTimeline& line = result.timeline;
    const int64_t stop = line.stop_cycle;
    const uint32_t pixel_count = uint32_t(line.advance_cycles.size()) + 1;

    // Channels, with live cycles and triggers per pixel
    PixelActivity activity;
    activity.live.assign(pixel_count, {});
    activity.input.assign(pixel_count, {});
    for (int c = 0; c < kChannels; ++c) {
        ChannelModel channel(params.channel[c], c);
        if (c == probe_channel && probe) channel.set_probe(probe);
        for (int64_t n = 0; n < cycles; ++n) {
            bool running = n < stop;
            bool inhibit_sync = pin(stimulus.inhibit, n - 2, uint8_t(1u << c));
            bool gate = params.gate_enable && !pin(stimulus.timing, n - 3, kGateIn);
            uint32_t triggers = channel.counters().input;
            channel.step(stimulus.samples[n][c], inhibit_sync, gate, running);
            if (running && !channel.last_inhibit()) ++activity.live[line.pixel[n]][c];
            if (channel.counters().input != triggers) ++activity.input[line.pixel[n]][c];
        }
        channel.finish();
        result.undecided += channel.undecided();
        result.counters[c] = channel.counters();
        result.events[c] = channel.take();
        for (EventDecision& event : result.events[c]) {
            event.pixel = line.pixel[event.trigger_cycle];
            event.sync_count = line.sync_count[event.trigger_cycle];
            event.timestamp = line.timestamp[event.cf_cycle];
        }
    }

    if (run_spectrum_start) result.run_spectrum_start = *run_spectrum_start;
    build_pixels(params, line, activity, result);
    if (result.undecided == 0) check_pixel_sums(result);

    if (!params.list_enable) return result;

    // Event records per channel, in decision order
    for (int c = 0; c < kChannels; ++c)
        for (const EventDecision& event : result.events[c])
            if (event.accepted) result.channel_records[c].push_back({event.decision_cycle, c, event_record(event)});
    result.markers = markers;

    merge_list(params, line, host, result);
    return result;
}

}  // namespace ballast

// Run model: timing lines, timestamp, pixels, spectra and records
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "ballast/channel.h"
#include "ballast/params.h"

namespace ballast {

constexpr int kPixelBins = 2048;
constexpr int kRunBins = 4096;
constexpr int64_t kSwapHold = 1024;
constexpr int64_t kAdvanceSpacing = 64;
constexpr int kListFifoDepth = 4096;
constexpr int kListResumeRoom = 16;
constexpr int kChannelListQueue = 4;
constexpr int kMarkerSlots = 2;
constexpr int kExtensionWords = 3;

// Record queue of run control: a short record is queued only while fewer than
// kRecordQueueShortLimit records wait
constexpr int kRecordQueueShortLimit = 14;

// List arbiter timing of the RTL: an accepted event enters its channel queue
// kListEventDelay cycles after its decision cycle, a marker enters its slot
// kListMarkerDelay cycles after the cycle it arose in, and a record written
// into the list FIFO can be read kListReadDelay cycles later
constexpr int64_t kListEventDelay = 92;
constexpr int64_t kListMarkerDelay = 1;
constexpr int64_t kListReadDelay = 3;
constexpr uint64_t kTimestampMask = (uint64_t(1) << 48) - 1;

// Timing line bits of a stimulus cycle
enum TimingBit : uint8_t {
    kPixelAdvanceIn = 1 << 0,
    kGateIn = 1 << 1,
    kTriggerIn = 1 << 2,
    kSyncIn = 1 << 3,
};

// Control bits of a stimulus cycle
enum ControlBit : uint8_t {
    kControlStop = 1 << 0,
};

struct Stimulus {
    std::vector<std::array<uint16_t, kChannels>> samples;
    std::vector<uint8_t> inhibit;  // pin level, bit c for channel c
    std::vector<uint8_t> timing;
    std::vector<uint8_t> control;
    std::string header;

    size_t size() const { return samples.size(); }
    void resize(size_t cycles);
};

// Host side of the list FIFO. Without read runs the FIFO is read every
// list_drain_period cycles outside the stalls. With read runs it is read in
// exactly the cycles of the runs, as measured on the design.
struct HostSchedule {
    std::vector<std::pair<int64_t, int64_t>> stalls;  // [first, last] cycles without reads
    std::vector<std::pair<int64_t, int64_t>> reads;   // [first, last] cycles with one read each
    bool stalled(int64_t cycle) const;
};

struct PixelRecord {
    uint32_t pixel = 0;
    bool merged = false;
    bool overrun = false;
    int64_t open_cycle = 0;
    int64_t close_cycle = 0;
    std::vector<uint32_t> words;
};

// Live cycles and triggers of each channel, per pixel number
struct PixelActivity {
    std::vector<std::array<uint64_t, kChannels>> live;
    std::vector<std::array<uint64_t, kChannels>> input;
};

// Extension words of the full records summed per channel, against the run counters
struct CounterSums {
    uint64_t live = 0;
    uint64_t input = 0;
    uint64_t output = 0;
    bool saturated = false;
};

struct ListEntry {
    int64_t cycle = 0;  // creation cycle, or FIFO write cycle in the merged stream
    int channel = -1;   // -1 for markers
    uint64_t record = 0;
};

struct RunTimeline {
    std::vector<uint64_t> timestamp;
    std::vector<uint32_t> pixel;
    std::vector<uint16_t> sync_count;
    std::vector<int64_t> advance_cycles;
    int64_t stop_cycle = 0;
};

struct RunResult {
    RunTimeline timeline;
    std::array<std::vector<EventDecision>, kChannels> events;
    std::array<ChannelCounters, kChannels> counters{};
    std::array<uint32_t, kChannels> hist_over{};
    std::array<std::vector<uint32_t>, kChannels> run_spectrum;
    std::vector<PixelRecord> pixels;
    std::array<CounterSums, kChannels> pixel_sums{};
    uint32_t late_records = 0;
    uint32_t unrecorded_pixels = 0;
    std::array<std::vector<ListEntry>, kChannels> channel_records;
    std::vector<ListEntry> markers;
    std::vector<ListEntry> list;
    uint32_t list_dropped = 0;
    size_t undecided = 0;
};

uint64_t event_record(const EventDecision& event);

RunTimeline build_timeline(const RunParams& params, const Stimulus& stimulus,
                           std::vector<ListEntry>* markers);

// List arbiter and list FIFO, cycle by cycle as in the RTL. Takes the channel
// records (decision cycles) and markers (cycles they arose in) from result and
// fills result.list and result.list_dropped.
void merge_list(const RunParams& params, const RunTimeline& line, const HostSchedule& host, RunResult& result);

// Pixel banks, spectra, counter sets and pixel records from the decided events
// in result.events and the per-pixel activity; fills result.pixels,
// result.run_spectrum, result.hist_over and result.pixel_sums
void build_pixels(const RunParams& params, const RunTimeline& line, const PixelActivity& activity, RunResult& result);

// Throws std::logic_error when the extension words of a channel do not sum to
// its run counters, unless a record is late or a counter saturated, or when a
// live time exceeds its record length
void check_pixel_sums(const RunResult& result);

RunResult run_model(const RunParams& params, const Stimulus& stimulus, const HostSchedule& host,
                    int probe_channel = -1, std::vector<ChannelProbe>* probe = nullptr);

}  // namespace ballast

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
constexpr int kScaExtensionWords = kExtensionWords + kWindows;

// Histogram timing of the RTL, in cycles of the timestamp. An accepted event
// reaches the bank lookup of its histogram kIncrementDelay cycles after its
// decision cycle, and a late increment shows in run control's late bit two
// cycles after that lookup. The drain of a bank starts in the histogram
// kSwapHold + 1 cycles after the advance that closed it, or kStopDrainDelay
// cycles later for the bank closed by STOP.
constexpr int64_t kIncrementDelay = 92;
constexpr int64_t kLateVisibleDelay = 2;
constexpr int64_t kStopDrainDelay = 3;

// Window queue of the histogram: kWindowQueueDepth entries, and the engine
// compares four windows a cycle, so it takes one entry every kWindowEntryCycles
constexpr int kWindowQueueDepth = 16;
constexpr int64_t kWindowEntryCycles = kWindows / 4;

// Entry timing of the window queue, from the bank lookup of its increment:
// pushed kWindowPushDelay cycles after it, taken by the engine no sooner than
// kWindowTakeDelay cycles after the push, and a late entry shows in run
// control's late bit kWindowLateDelay cycles after it is taken
constexpr int64_t kWindowPushDelay = 1;
constexpr int64_t kWindowTakeDelay = 1;
constexpr int64_t kWindowLateDelay = 3;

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
    bool late = false;
    bool window_loss = false;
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
    std::array<uint64_t, kWindows> window{};
    bool window_saturated = false;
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
    std::array<uint32_t, kChannels> window_lost{};
    bool sca_mode = false;
    std::array<uint32_t, kWindows> sca_window{};

    // Run spectra at the end of the run, and at its START when an earlier run
    // left counts there (empty when the run started from a cleared spectrum)
    std::array<std::vector<uint32_t>, kChannels> run_spectrum;
    std::array<std::vector<uint32_t>, kChannels> run_spectrum_start;

    std::vector<PixelRecord> pixels;
    std::array<CounterSums, kChannels> pixel_sums{};
    uint32_t late_records = 0;
    uint32_t late_increments = 0;
    bool late_after_last_record = false;
    uint32_t window_loss_records = 0;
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

// Pixel banks, spectra, counter sets, window counts and pixel records from the
// decided events in result.events and the per-pixel activity; fills
// result.pixels, result.run_spectrum, result.hist_over, result.window_lost and
// result.pixel_sums. The run spectra start from result.run_spectrum_start.
void build_pixels(const RunParams& params, const RunTimeline& line, const PixelActivity& activity, RunResult& result);

// Add one entry of run bin run_bin to the window counts of a bank, saturating
void count_windows(const RunParams& params, uint32_t run_bin, std::array<uint32_t, kWindows>& counts);

// Throws std::logic_error when the extension words of a channel do not sum to
// its run counters, or its window words to its run spectrum over the window,
// unless an increment was late, a window count was lost or a counter
// saturated, or when a live time exceeds its record length
void check_pixel_sums(const RunResult& result);

RunResult run_model(const RunParams& params, const Stimulus& stimulus, const HostSchedule& host,
                    int probe_channel = -1, std::vector<ChannelProbe>* probe = nullptr,
                    const std::array<std::vector<uint32_t>, kChannels>* run_spectrum_start = nullptr);

}  // namespace ballast

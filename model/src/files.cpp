// Stimulus, register and expected-output files

#include "ballast/files.h"

#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace ballast {

namespace {

class LineReader {
public:
    explicit LineReader(const std::string& path) : path_(path), in_(path) {
        if (!in_) throw std::runtime_error(path + ": cannot open");
    }

    // Next line that is neither blank nor a comment; false at the end
    bool next(std::string& line) {
        while (std::getline(in_, line)) {
            ++number_;
            size_t start = line.find_first_not_of(" \t\r");
            if (start == std::string::npos || line[start] == '#') continue;
            return true;
        }
        return false;
    }

    [[noreturn]] void fail(const std::string& what) const {
        throw std::runtime_error(path_ + ":" + std::to_string(number_) + ": " + what);
    }

private:
    std::string path_;
    std::ifstream in_;
    int number_ = 0;
};

FILE* open_output(const std::string& path) {
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) throw std::runtime_error(path + ": cannot write");
    return file;
}

void close_output(FILE* file, const std::string& path) {
    if (std::ferror(file) || std::fclose(file) != 0) throw std::runtime_error(path + ": write failed");
}

bool parse_hex(const std::string& token, uint64_t& value, size_t max_digits) {
    if (token.empty() || token.size() > max_digits) return false;
    value = 0;
    for (char ch : token) {
        int digit;
        if (ch >= '0' && ch <= '9')
            digit = ch - '0';
        else if (ch >= 'a' && ch <= 'f')
            digit = ch - 'a' + 10;
        else if (ch >= 'A' && ch <= 'F')
            digit = ch - 'A' + 10;
        else
            return false;
        value = value * 16 + digit;
    }
    return true;
}

bool parse_decimal(const std::string& token, int64_t& value) {
    if (token.empty() || token.size() > 18) return false;
    value = 0;
    for (char ch : token) {
        if (ch < '0' || ch > '9') return false;
        value = value * 10 + (ch - '0');
    }
    return true;
}

std::vector<std::string> split(const std::string& line) {
    std::vector<std::string> tokens;
    std::istringstream in(line.substr(0, line.find('#')));
    std::string token;
    while (in >> token) tokens.push_back(token);
    return tokens;
}

std::string first_line(const std::string& path) {
    std::ifstream in(path);
    std::string line;
    std::getline(in, line);
    return line;
}

}  // namespace

Stimulus read_stimulus(const std::string& path) {
    Stimulus stimulus;
    stimulus.header = first_line(path);
    LineReader reader(path);
    std::string line;
    while (reader.next(line)) {
        std::vector<std::string> tokens = split(line);
        if (tokens.size() != 12) reader.fail("expected 12 fields");
        int64_t cycle;
        if (!parse_decimal(tokens[0], cycle) || cycle != int64_t(stimulus.size())) reader.fail("cycle out of sequence");
        std::array<uint16_t, kChannels> samples;
        for (int c = 0; c < kChannels; ++c) {
            uint64_t value;
            if (!parse_hex(tokens[1 + c], value, 4) || value > 0x3FFF) reader.fail("bad 14-bit sample");
            samples[c] = uint16_t(value);
        }
        uint64_t inhibit, timing, control;
        if (!parse_hex(tokens[9], inhibit, 2)) reader.fail("bad inhibit field");
        if (!parse_hex(tokens[10], timing, 1)) reader.fail("bad timing field");
        if (!parse_hex(tokens[11], control, 1) || control > 1) reader.fail("bad control field");
        stimulus.samples.push_back(samples);
        stimulus.inhibit.push_back(uint8_t(inhibit));
        stimulus.timing.push_back(uint8_t(timing));
        stimulus.control.push_back(uint8_t(control));
    }
    if (stimulus.size() == 0) throw std::runtime_error(path + ": no cycles");
    return stimulus;
}

void write_stimulus(const std::string& path, const Stimulus& stimulus) {
    FILE* out = open_output(path);
    std::fprintf(out, "%s\n", stimulus.header.c_str());
    std::fprintf(out, "# cycle x0 x1 x2 x3 x4 x5 x6 x7 inhibit timing control\n");
    for (size_t n = 0; n < stimulus.size(); ++n) {
        std::fprintf(out, "%zu", n);
        for (uint16_t sample : stimulus.samples[n]) std::fprintf(out, " %04x", sample);
        std::fprintf(out, " %02x %x %x\n", stimulus.inhibit[n], stimulus.timing[n], stimulus.control[n]);
    }
    close_output(out, path);
}

void read_registers(const std::string& path, RunParams& params) {
    LineReader reader(path);
    std::string line;
    while (reader.next(line)) {
        std::vector<std::string> tokens = split(line);
        uint64_t address, data;
        if (tokens.size() != 2 || !parse_hex(tokens[0], address, 4) || !parse_hex(tokens[1], data, 8))
            reader.fail("expected a hex address and a hex data word");
        std::string error;
        if (!apply_register_write(params, uint32_t(address), uint32_t(data), &error)) reader.fail(error);
    }
    std::string error = params.check();
    if (!error.empty()) throw std::runtime_error(path + ": " + error);
}

void write_registers(const std::string& path, const RunParams& params, const std::string& header) {
    FILE* out = open_output(path);
    std::fprintf(out, "%s\n# address data\n", header.c_str());
    for (const RegisterWrite& write : encode_registers(params))
        std::fprintf(out, "%04x %08x # %s\n", write.address, write.data, write.name.c_str());
    close_output(out, path);
}

void read_host(const std::string& path, RunParams& params, HostSchedule& host) {
    LineReader reader(path);
    std::string line;
    while (reader.next(line)) {
        std::vector<std::string> tokens = split(line);
        int64_t first, last;
        if (tokens.size() == 3 && tokens[0] == "stall" && parse_decimal(tokens[1], first) &&
            parse_decimal(tokens[2], last) && first <= last) {
            host.stalls.push_back({first, last});
        } else if (tokens.size() == 3 && tokens[0] == "read" && parse_decimal(tokens[1], first) &&
                   parse_decimal(tokens[2], last) && first <= last) {
            if (!host.reads.empty() && first <= host.reads.back().second)
                reader.fail("read runs must be in ascending order without overlap");
            host.reads.push_back({first, last});
        } else if (tokens.size() == 2 && tokens[0] == "list_period" && parse_decimal(tokens[1], first) && first > 0) {
            params.list_drain_period = first;
        } else if (tokens.size() == 2 && tokens[0] == "pixel_drain" && parse_decimal(tokens[1], first)) {
            params.pixel_drain_cycles = first;
        } else if (tokens.size() == 3 && (tokens[0] == "drain" || tokens[0] == "leave") &&
                   parse_decimal(tokens[1], first) && parse_decimal(tokens[2], last) && first <= 0xFFFFFFFFll) {
            auto& cycles = tokens[0] == "drain" ? params.drain_begin_at : params.record_leave_at;
            if (!cycles.emplace(uint32_t(first), last).second) reader.fail(tokens[0] + " given twice for one pixel");
        } else {
            reader.fail("expected 'stall FIRST LAST', 'read FIRST LAST', 'list_period N', 'pixel_drain N', "
                        "'drain PIXEL CYCLE' or 'leave PIXEL CYCLE'");
        }
    }
    if (!host.reads.empty() && (!host.stalls.empty() || params.list_drain_period != 1))
        throw std::runtime_error(path + ": read runs replace the stall and list_period lines");
}

std::array<std::vector<uint32_t>, kChannels> read_run_spectrum(const std::string& path) {
    std::array<std::vector<uint32_t>, kChannels> spectrum;
    std::vector<bool> seen(kChannels * kRunBins, false);
    for (auto& bins : spectrum) bins.assign(kRunBins, 0);
    LineReader reader(path);
    std::string line;
    while (reader.next(line)) {
        std::vector<std::string> tokens = split(line);
        int64_t channel, bin, count;
        if (tokens.size() != 3 || !parse_decimal(tokens[0], channel) || !parse_decimal(tokens[1], bin) ||
            !parse_decimal(tokens[2], count) || channel >= kChannels || bin >= kRunBins || count > 0xFFFFFFFFll)
            reader.fail("expected a channel, a bin and a 32-bit count");
        if (seen[channel * kRunBins + bin]) reader.fail("bin given twice");
        seen[channel * kRunBins + bin] = true;
        spectrum[channel][bin] = uint32_t(count);
    }
    return spectrum;
}

void write_expected(const std::string& directory, const RunResult& result, const std::string& header) {
    // Event decisions
    std::string path = directory + "/events.txt";
    FILE* out = open_output(path);
    std::fprintf(out, "%s\n", header.c_str());
    std::fprintf(out, "# ch n0 t decision accepted filter energy reject flags pixel sync timestamp fast_t"
                      " a0 a1 a2 a3 reasons0 reasons1 reasons2 reasons3\n");
    for (int c = 0; c < kChannels; ++c) {
        for (const EventDecision& e : result.events[c]) {
            int flags = (e.no_cf ? 1 : 0) | (e.piled_up ? 2 : 0);
            std::fprintf(out, "%d %" PRId64 " %" PRId64 " %" PRId64 " %d %d %u %d %d %u %u %012" PRIx64 " %d", c,
                         e.trigger_cycle, e.cf_cycle, e.decision_cycle, e.accepted ? 1 : 0, e.filter, e.energy,
                         int(e.rejection), flags, e.pixel, e.sync_count, e.timestamp, e.fast_at_t);
            for (const FilterResult& f : e.filters) std::fprintf(out, " %d", f.amplitude);
            for (const FilterResult& f : e.filters) std::fprintf(out, " %02x", f.reasons);
            std::fprintf(out, "\n");
        }
    }
    close_output(out, path);

    // List records per channel, markers, merged stream
    path = directory + "/list_channels.txt";
    out = open_output(path);
    std::fprintf(out, "%s\n# ch decision_cycle record\n", header.c_str());
    for (int c = 0; c < kChannels; ++c)
        for (const ListEntry& entry : result.channel_records[c])
            std::fprintf(out, "%d %" PRId64 " %016" PRIx64 "\n", c, entry.cycle, entry.record);
    close_output(out, path);

    path = directory + "/list_markers.txt";
    out = open_output(path);
    std::fprintf(out, "%s\n# cycle record\n", header.c_str());
    for (const ListEntry& entry : result.markers) std::fprintf(out, "%" PRId64 " %016" PRIx64 "\n", entry.cycle, entry.record);
    close_output(out, path);

    path = directory + "/list_merged.txt";
    out = open_output(path);
    std::fprintf(out, "%s\n# write_cycle ch record (ch -1 for markers)\n", header.c_str());
    for (const ListEntry& entry : result.list)
        std::fprintf(out, "%" PRId64 " %d %016" PRIx64 "\n", entry.cycle, entry.channel, entry.record);
    close_output(out, path);

    // Pixel records, one word a line
    path = directory + "/pixels.txt";
    out = open_output(path);
    std::fprintf(out, "%s\n# one 32-bit word a line, records back to back\n", header.c_str());
    for (const PixelRecord& record : result.pixels) {
        std::fprintf(out, "# pixel %u words %zu opened %" PRId64 " closed %" PRId64 "%s%s%s%s\n", record.pixel,
                     record.words.size(), record.open_cycle, record.close_cycle, record.merged ? " merged" : "",
                     record.overrun ? " overrun" : "", record.late ? " late" : "",
                     record.window_loss ? " window_loss" : "");
        for (uint32_t word : record.words) std::fprintf(out, "%08x\n", word);
    }
    close_output(out, path);

    // Counters
    path = directory + "/counters.txt";
    out = open_output(path);
    std::fprintf(out, "%s\n# ch register value\n", header.c_str());
    for (int c = 0; c < kChannels; ++c) {
        const ChannelCounters& k = result.counters[c];
        std::fprintf(out, "%d INPUT_COUNT %u\n%d OUTPUT_COUNT %u\n%d REJ_PILEUP %u\n%d REJ_INHIBIT %u\n", c, k.input, c,
                     k.output, c, k.rejected_pileup, c, k.rejected_inhibit);
        std::fprintf(out, "%d REJ_OVERRANGE %u\n%d REJ_QUEUE %u\n%d LIVE_TIME %u\n%d REAL_TIME %u\n%d HIST_OVER %u\n", c,
                     k.rejected_overrange, c, k.rejected_queue, c, k.live_time, c, k.real_time, c, result.hist_over[c]);
        std::fprintf(out, "%d WINDOW_LOST %u\n", c, result.window_lost[c]);
    }
    std::fprintf(out, "- LIST_DROPPED %u\n", result.list_dropped);
    std::fprintf(out, "- PIXEL_NUMBER %u\n", result.timeline.pixel.empty() ? 0 : result.timeline.pixel.back());
    std::fprintf(out, "- SYNC_COUNT %u\n", result.timeline.sync_count.empty() ? 0 : result.timeline.sync_count.back());
    close_output(out, path);

    // Extension words summed over the full records, against the run counters
    path = directory + "/pixel_sums.txt";
    out = open_output(path);
    std::fprintf(out, "%s\n# ch live_sum input_sum output_sum LIVE_TIME INPUT_COUNT OUTPUT_COUNT saturated\n",
                 header.c_str());
    for (int c = 0; c < kChannels; ++c) {
        const CounterSums& sums = result.pixel_sums[c];
        const ChannelCounters& k = result.counters[c];
        std::fprintf(out, "%d %" PRIu64 " %" PRIu64 " %" PRIu64 " %u %u %u %d\n", c, sums.live, sums.input, sums.output,
                     k.live_time, k.input, k.output, sums.saturated ? 1 : 0);
    }
    std::fprintf(out, "- LATE_RECORDS %u\n", result.late_records);
    std::fprintf(out, "- LATE_AFTER_LAST_RECORD %d\n", result.late_after_last_record ? 1 : 0);
    std::fprintf(out, "- UNRECORDED_PIXELS %u\n", result.unrecorded_pixels);
    close_output(out, path);

    // Window words summed over the full records, against the run spectrum over each window
    if (result.sca_mode) {
        path = directory + "/window_sums.txt";
        out = open_output(path);
        std::fprintf(out, "%s\n# ch window low high record_sum run_spectrum_sum run_spectrum_at_start\n", header.c_str());
        for (int c = 0; c < kChannels; ++c) {
            for (int w = 0; w < kWindows; ++w) {
                int low = int(result.sca_window[w] & 0xFFF), high = int(result.sca_window[w] >> 16 & 0xFFF);
                uint64_t spectrum = 0, start = 0;
                for (int bin = low; bin <= high; ++bin) {
                    spectrum += result.run_spectrum[c][bin];
                    if (!result.run_spectrum_start[c].empty()) start += result.run_spectrum_start[c][bin];
                }
                std::fprintf(out, "%d %d %d %d %" PRIu64 " %" PRIu64 " %" PRIu64 "\n", c, w, low, high,
                             result.pixel_sums[c].window[w], spectrum, start);
            }
        }
        std::fprintf(out, "- WINDOW_LOSS_RECORDS %u\n", result.window_loss_records);
        close_output(out, path);
    }

    // Run spectra, nonzero bins only
    path = directory + "/run_spectrum.txt";
    out = open_output(path);
    std::fprintf(out, "%s\n# ch bin count (bins not listed are zero)\n", header.c_str());
    for (int c = 0; c < kChannels; ++c)
        for (int bin = 0; bin < kRunBins; ++bin)
            if (result.run_spectrum[c][bin]) std::fprintf(out, "%d %d %u\n", c, bin, result.run_spectrum[c][bin]);
    close_output(out, path);
}

void write_probe(const std::string& path, const std::vector<ChannelProbe>& probe, const std::string& header) {
    FILE* out = open_output(path);
    std::fprintf(out, "%s\n# cycle x inh fast armed trigger t0 t1 t2 t3 base(bit k)\n", header.c_str());
    for (const ChannelProbe& p : probe) {
        int base = 0;
        for (int k = 0; k < kFilters; ++k) base |= p.base[k] << k;
        std::fprintf(out, "%" PRId64 " %u %d %d %d %d %d %d %d %d %x\n", p.cycle, p.sample, p.inhibit, p.fast, p.armed,
                     p.trigger, p.trapezoid[0], p.trapezoid[1], p.trapezoid[2], p.trapezoid[3], base);
    }
    close_output(out, path);
}

}  // namespace ballast

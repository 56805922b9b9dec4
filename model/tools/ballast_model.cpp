// ballast-model command-line tool

#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <map>
#include <stdexcept>
#include <string>
#include <sys/stat.h>
#include <thread>
#include <vector>

#include "ballast/channel.h"
#include "ballast/files.h"
#include "ballast/generator.h"
#include "ballast/params.h"
#include "ballast/rates.h"
#include "ballast/run.h"

using namespace ballast;

namespace {

struct Options {
    std::map<std::string, std::string> values;
    std::string command_line;

    bool has(const std::string& key) const { return values.count(key) != 0; }
    std::string text(const std::string& key, const std::string& fallback = "") const {
        auto it = values.find(key);
        return it == values.end() ? fallback : it->second;
    }
    double number(const std::string& key, double fallback) const {
        auto it = values.find(key);
        if (it == values.end()) return fallback;
        char* end = nullptr;
        double value = std::strtod(it->second.c_str(), &end);
        if (!end || *end) throw std::runtime_error("--" + key + ": not a number: " + it->second);
        return value;
    }
    int64_t integer(const std::string& key, int64_t fallback) const {
        auto it = values.find(key);
        if (it == values.end()) return fallback;
        char* end = nullptr;
        long long value = std::strtoll(it->second.c_str(), &end, 0);
        if (!end || *end) throw std::runtime_error("--" + key + ": not an integer: " + it->second);
        return value;
    }
};

Options parse(int argc, char** argv, const std::vector<std::string>& known) {
    Options options;
    options.command_line = "ballast-model";
    for (int i = 1; i < argc; ++i) options.command_line += std::string(" ") + argv[i];
    for (int i = 2; i < argc; ++i) {
        std::string key = argv[i];
        if (key.rfind("--", 0) != 0 || i + 1 >= argc) throw std::runtime_error("expected --option value at " + key);
        key = key.substr(2);
        bool found = false;
        for (const auto& name : known) found |= name == key;
        if (!found) throw std::runtime_error("unknown option --" + key);
        options.values[key] = argv[++i];
    }
    return options;
}

GeneratorConfig generator_from(const Options& options) {
    GeneratorConfig config;
    config.rate = options.number("rate", config.rate);
    config.ev_per_count = options.number("ev-per-count", config.ev_per_count);
    config.noise_rms = options.number("noise", config.noise_rms);
    config.leakage = options.number("leakage", config.leakage);
    config.rise_min = options.number("rise-min", config.rise_min);
    config.rise_max = options.number("rise-max", config.rise_max);
    config.continuum_fraction = options.number("continuum", config.continuum_fraction);
    config.inhibit_lead = int(options.integer("inhibit-lead", config.inhibit_lead));
    config.inhibit_length = int(options.integer("inhibit-length", config.inhibit_length));
    config.seed = uint64_t(options.integer("seed", int64_t(config.seed)));
    return config;
}

// Register settings that go with the generator defaults
RunParams run_params_for(const Options& options, double ev_per_count) {
    RunParams params;
    for (auto& ch : params.channel) {
        ch.fast_thr = int(options.integer("thr", 300));
        set_calibration(ch, ev_per_count, 2.0);
    }
    params.list_enable = options.integer("list", 1) != 0;
    params.pixel_timer = options.has("dwell");
    params.pixel_dwell = uint32_t(options.integer("dwell", 65000));
    params.pixel_external = options.has("pixel-every");
    params.timestamp_preset = uint64_t(options.integer("ts-preset", 0)) & kTimestampMask;
    int64_t flush = options.integer("list-flush", params.list_flush);
    if (flush < 0 || flush > 1023) throw std::runtime_error("--list-flush outside the 10-bit field of LIST_FLUSH");
    params.list_flush = uint32_t(flush);
    params.sca_mode = options.integer("sca", 0) != 0;

    // Windows from 0 up, each given as LOW-HIGH in run spectrum bins
    std::string list = options.text("windows");
    for (size_t start = 0, w = 0; start < list.size(); ++w) {
        size_t comma = list.find(',', start);
        std::string item = list.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
        unsigned low = 0, high = 0;
        char tail = 0;
        if (w >= size_t(kWindows) || std::sscanf(item.c_str(), "%u-%u%c", &low, &high, &tail) != 2 || low > 4095 ||
            high > 4095)
            throw std::runtime_error("--windows: expected up to 16 windows LOW-HIGH of bins 0 to 4095, not " + item);
        params.sca_window[w] = low | high << 16;
        start = comma == std::string::npos ? list.size() : comma + 1;
    }
    return params;
}

int command_gen(int argc, char** argv) {
    Options options = parse(argc, argv,
                            {"out", "cycles", "rate", "seed", "ev-per-count", "noise", "leakage", "rise-min",
                             "rise-max", "continuum", "inhibit-lead", "inhibit-length", "thr", "list", "dwell",
                             "pixel-every", "sync-at", "ts-preset", "tail", "channels", "list-flush", "sca", "windows"});
    if (!options.has("out")) throw std::runtime_error("gen needs --out PREFIX");
    GeneratorConfig base = generator_from(options);
    int64_t run_cycles = options.integer("cycles", 20000);
    int64_t tail = options.integer("tail", 2048);
    int active = int(options.integer("channels", 0xFF));
    std::string header = "# generated by " + options.command_line;

    Stimulus stimulus;
    stimulus.header = header;
    stimulus.resize(run_cycles + tail);
    for (int c = 0; c < kChannels; ++c) {
        GeneratorConfig config = base;
        config.seed = base.seed * 16 + c;
        if (!(active >> c & 1)) config.rate = 0.0;
        TraceGenerator generator(config);
        for (int64_t n = 0; n < run_cycles + tail; ++n) {
            bool inhibit;
            generator.next(stimulus.samples[n][c], inhibit);
            if (inhibit) stimulus.inhibit[n] |= uint8_t(1u << c);
        }
    }

    // Timing lines: gate high, advance pulses of 4 cycles, one sync pulse
    int64_t every = options.integer("pixel-every", 0);
    int64_t sync_at = options.integer("sync-at", -1);
    for (int64_t n = 0; n < run_cycles + tail; ++n) {
        uint8_t timing = kGateIn;
        if (every > 0 && n > 0 && n % every < 4 && n >= every) timing |= kPixelAdvanceIn;
        if (sync_at >= 0 && n >= sync_at && n < sync_at + 4) timing |= kSyncIn;
        stimulus.timing[n] = timing;
    }
    stimulus.control[run_cycles] = kControlStop;

    std::string prefix = options.text("out");
    write_stimulus(prefix + ".stim", stimulus);
    write_registers(prefix + ".regs", run_params_for(options, base.ev_per_count), header);
    std::printf("gen: %" PRId64 " cycles (stop at %" PRId64 ") -> %s.stim, %s.regs\n", run_cycles + tail, run_cycles,
                prefix.c_str(), prefix.c_str());
    return 0;
}

int command_run(int argc, char** argv) {
    Options options = parse(argc, argv, {"stim", "regs", "host", "out", "probe", "run-spectrum"});
    if (!options.has("stim") || !options.has("out")) throw std::runtime_error("run needs --stim FILE and --out DIR");
    Stimulus stimulus = read_stimulus(options.text("stim"));
    RunParams params;
    if (options.has("regs")) read_registers(options.text("regs"), params);
    HostSchedule host;
    if (options.has("host")) read_host(options.text("host"), params, host);
    std::string error = params.check();
    if (!error.empty()) throw std::runtime_error(error);

    int probe_channel = int(options.integer("probe", -1));
    std::vector<ChannelProbe> probe;
    std::array<std::vector<uint32_t>, kChannels> start_spectrum;
    if (options.has("run-spectrum")) start_spectrum = read_run_spectrum(options.text("run-spectrum"));
    RunResult result = run_model(params, stimulus, host, probe_channel, &probe,
                                 options.has("run-spectrum") ? &start_spectrum : nullptr);

    std::string directory = options.text("out");
    mkdir(directory.c_str(), 0777);
    std::string header = "# generated by " + options.command_line;
    write_expected(directory, result, header);
    if (probe_channel >= 0) write_probe(directory + "/probe.txt", probe, header);

    uint32_t input = 0, output = 0;
    for (const auto& counters : result.counters) {
        input += counters.input;
        output += counters.output;
    }
    std::printf("run: %zu cycles, %u triggers, %u accepted, %zu pixel records, %zu list records, %u dropped\n",
                stimulus.size(), input, output, result.pixels.size(), result.list.size(), result.list_dropped);
    std::printf("run: LIST_FLUSH %u us (%" PRId64 " cycles), %u pixels without a record, %u records late\n",
                params.list_flush, params.list_flush_cycles(), result.unrecorded_pixels, result.late_records);
    if (params.sca_mode) {
        uint32_t lost = 0;
        for (uint32_t count : result.window_lost) lost += count;
        std::printf("run: SCA mode, pixel drain %" PRId64 " cycles, %u window counts lost, %u records with WINDOW_LOSS\n",
                    params.pixel_drain(), lost, result.window_loss_records);
    }
    if (result.late_after_last_record)
        std::printf("run: a late increment came after the last record left, so the design flags the next run's first record\n");
    if (result.undecided) {
        std::fprintf(stderr, "run: %zu events still undecided at the end of the stimulus\n", result.undecided);
        return 1;
    }
    return 0;
}

int command_rates(int argc, char** argv) {
    Options options = parse(argc, argv,
                            {"out", "rates", "seed", "target", "max-seconds", "jobs", "ev-per-count", "noise",
                             "leakage", "rise-min", "rise-max", "continuum", "thr", "inhibit-lead", "inhibit-length"});
    RateSweep sweep;
    sweep.generator = generator_from(options);
    sweep.channel.fast_thr = int(options.integer("thr", 300));
    set_calibration(sweep.channel, sweep.generator.ev_per_count, sweep.ev_per_lsb);
    sweep.target_counts = options.number("target", sweep.target_counts);
    sweep.max_seconds = options.number("max-seconds", sweep.max_seconds);
    uint64_t seed = uint64_t(options.integer("seed", 1));
    int jobs = int(std::max<int64_t>(1, std::min<int64_t>(2, options.integer("jobs", 2))));

    std::vector<double> rates;
    std::string list = options.text("rates", "10e3,20e3,50e3,100e3,200e3,500e3,1e6,1.5e6,2e6,3e6");
    for (size_t start = 0; start < list.size();) {
        size_t comma = list.find(',', start);
        std::string item = list.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
        rates.push_back(std::strtod(item.c_str(), nullptr));
        if (rates.back() <= 0.0) throw std::runtime_error("bad rate " + item);
        start = comma == std::string::npos ? list.size() : comma + 1;
    }

    std::vector<RatePoint> points(rates.size());
    for (size_t first = 0; first < rates.size(); first += jobs) {
        std::vector<std::thread> workers;
        for (size_t i = first; i < rates.size() && i < first + size_t(jobs); ++i)
            workers.emplace_back([&, i] { points[i] = run_rate_point(sweep, rates[i], seed + i); });
        for (auto& worker : workers) worker.join();
        for (size_t i = first; i < rates.size() && i < first + size_t(jobs); ++i) {
            const RatePoint& p = points[i];
            std::printf("rates: %.0f cps, %.3f s simulated, %u accepted, FWHM %.1f eV\n", p.rate, p.seconds, p.output,
                        p.peak.ok ? 2.3548 * p.peak.sigma * sweep.ev_per_lsb : 0.0);
            std::fflush(stdout);
        }
    }

    std::string path = options.text("out", "-");
    FILE* out = path == "-" ? stdout : std::fopen(path.c_str(), "w");
    if (!out) throw std::runtime_error(path + ": cannot write");
    std::fprintf(out, "# generated by %s\n", options.command_line.c_str());
    std::fprintf(out, "# one channel, interface default filters except FAST_THR %d, 1 LSB = %.1f eV\n",
                 sweep.channel.fast_thr, sweep.ev_per_lsb);
    std::fprintf(out, "# icr_cps seconds generated triggers ocr_cps throughput live_fraction fwhm_ev fwhm_err_ev"
                      " peak_counts centroid_ev share0 share1 share2 share3 rej_pileup rej_inhibit rej_overrange"
                      " rej_queue resets\n");
    bool all_fitted = true;
    for (const RatePoint& p : points) {
        double ocr = p.output / p.seconds;
        double total = std::max<double>(1.0, p.output);
        double fwhm = 2.3548 * p.peak.sigma * sweep.ev_per_lsb;
        double fwhm_error = 2.3548 * p.peak.sigma_error * sweep.ev_per_lsb;
        all_fitted &= p.peak.ok;
        std::fprintf(out, "%.0f %.4f %" PRIu64 " %u %.0f %.4f %.4f %.2f %.2f %.0f %.1f %.4f %.4f %.4f %.4f %u %u %u %u %" PRIu64 "\n",
                     p.rate, p.seconds, p.generated, p.input, ocr, ocr / p.rate,
                     double(p.live_time) / std::max<uint32_t>(1, p.real_time), fwhm, fwhm_error, p.peak.counts,
                     p.peak.centroid * sweep.ev_per_lsb, p.per_filter[0] / total, p.per_filter[1] / total,
                     p.per_filter[2] / total, p.per_filter[3] / total, p.rejected_pileup, p.rejected_inhibit,
                     p.rejected_overrange, p.rejected_queue, p.resets);
    }
    if (out != stdout) std::fclose(out);
    if (!all_fitted) {
        std::fprintf(stderr, "rates: a K-alpha fit failed\n");
        return 1;
    }
    return 0;
}

void usage() {
    std::fprintf(stderr,
                 "usage: ballast-model gen --out PREFIX [--cycles N --rate CPS --seed S ...]\n"
                 "       ballast-model run --stim FILE [--regs FILE] [--host FILE] --out DIR [--probe CH]\n"
                 "                         [--run-spectrum FILE]\n"
                 "       ballast-model rates [--out FILE] [--rates LIST] [--target N] [--jobs 1|2]\n");
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        usage();
        return 2;
    }
    try {
        std::string command = argv[1];
        if (command == "gen") return command_gen(argc, argv);
        if (command == "run") return command_run(argc, argv);
        if (command == "rates") return command_rates(argc, argv);
        usage();
        return 2;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "ballast-model: %s\n", error.what());
        return 1;
    }
}

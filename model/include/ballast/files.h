// Stimulus, register and expected-output files
#pragma once

#include <string>

#include "ballast/params.h"
#include "ballast/run.h"

namespace ballast {

// Each reader throws std::runtime_error naming the file and line of the first bad line
Stimulus read_stimulus(const std::string& path);
void write_stimulus(const std::string& path, const Stimulus& stimulus);

void read_registers(const std::string& path, RunParams& params);
void write_registers(const std::string& path, const RunParams& params, const std::string& header);

void read_host(const std::string& path, RunParams& params, HostSchedule& host);

// Run spectra as written in run_spectrum.txt, for a run that starts without a clear
std::array<std::vector<uint32_t>, kChannels> read_run_spectrum(const std::string& path);

// Expected outputs of a run, one file per kind in directory
void write_expected(const std::string& directory, const RunResult& result, const std::string& header);
void write_probe(const std::string& path, const std::vector<ChannelProbe>& probe, const std::string& header);

}  // namespace ballast

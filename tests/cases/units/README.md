# Channel and histogram unit tests

Both testbenches are C++ harnesses around the Verilator model of one unit. The channel
testbench links the reference model library, so one generated trace drives the RTL and
`ballast::ChannelModel` cycle by cycle. The histogram testbench checks against its own
scoreboard, written from the functional specification, because the reference model
keeps spectra only per pixel and not per cycle. The stimulus is built in the harnesses
(`tb/channel/channel_tb.cpp`, `tb/histogram/histogram_tb.cpp`), so this folder holds no
input files.

## Running

| Command | What it runs | Time |
|---|---|---|
| `make test-channel` | every channel case, generated traces of 200,000 to 400,000 samples | about 25 s with the build |
| `make test-histogram` | every histogram case, random traffic of 600,000 cycles | about 15 s with the build |
| `make test-channel-selfcheck` | the amplitude sweep with one expected energy raised by 1, which must fail | about 10 s |
| `make test-histogram-selfcheck` | one expected count raised by 1, and the histogram built with `HIST_BREAK_FORWARDING`, which must both fail | about 15 s |
| `make test-channel-full` | generated traces of 5 to 10 million samples, two more traces | about 2 min |
| `make test-histogram-full` | random traffic of 90 million cycles | about 1 min |

Results and logs go to `build/tb_units/`. You can run a binary by hand with `+case=TEXT`
(channel, cases whose name contains TEXT), `+seed=N` (histogram), `+full` and
`+inject-error`. Each target fails if the build fails, the run crashes or passes
`TB_UNITS_TIMEOUT` (180 s), the last line is not `N passed, 0 failed`, or the exit status
is not zero.

## Channel testbench

The channel is reset, `mem_clear` is held for 4,096 cycles, and the registers of the case
are written through the register port and read back. A run starts with `run_start` in the
first of 512 `mem_clear` cycles, and `running` rises with sample 0. Before sample 0 the
harness drives the first sample and pin level, which the channel must ignore and the model
takes as the pin history. The timestamp, pixel tag and sync generation come from the
model's `build_timeline`. After the run, 2,048 more samples let pending events be decided,
and the counters are read through the register port.

The model receives the pin two cycles late, as after the two synchronizer flops, and
`gate_inhibit` or `adc_lost` as its external inhibit. Every decision is compared in order
with `event_valid`: accept, filter, energy, `event_time` (timestamp of cycle t), pixel tag,
sync generation and `NO_CF`, and its cycle must be t + D_dec + `DECISION_LATENCY`. An
event dropped by a full decision queue gives no `event_valid` and is seen only in
`REJ_QUEUE` and in the decisions of its neighbors. `trigger` and `inh_aligned` must match
the model `TRIGGER_LATENCY` cycles later. Both latencies are read from the localparams in
the header of `rtl/channel/channel.sv`, and the run fails if they are not stated there.

| Case | What it covers | Finding |
|---|---|---|
| register map | reset values, every writable bit, `READ_ONLY` on 0x30 to 0x38, `DECODE` on holes, `reg_ack` exactly one cycle after `reg_req` | |
| amplitude sweep | isolated sharp steps from the threshold (h = 10, F = 80) to h = 15,300, each side of the over-range limits of filters 3 and 2, and the model's A_k = R_k h | R2 |
| neighbor windows | a neighbor at `SLOW_POST_k`, `SLOW_POST_k + 1`, `SLOW_PRE_k - 1` and `SLOW_PRE_k` of each filter, with pre and post windows unequal, and a 2,000 and 110 step pair 7, 20 and 30 samples apart in both orders | R2 |
| reset before capture | a preamp reset 4 and 1 samples before and 1 after each filter's capture, and just outside its post window | S3 |
| over-range | limits lowered to 20,000, 15,000, 10,000 and 5,000, steps on each side of each | |
| pile-up width | linear rises of 0 to 16 samples and double steps 1 to 16 samples apart around `FAST_MAXW` = 24 | |
| inhibit, gate and ADC loss | inverted pin polarity, `INH_DELAY` 9, `INH_HOLD` 150, and 30-cycle pin, `gate_inhibit` and `adc_lost` windows from 300 before to 400 after a step | |
| pin timing (three cases) | pin pulses of 1, 2 and 5 cycles just before and after a step, at `INH_DELAY`/`INH_HOLD` of 0/0, 4/200 and 63/1023 | S3 |
| timestamp, pixel tag, sync generation | sync, advance and both from 2 samples before to 10 after a step, timestamp crossing 2^48 | R6, S4 |
| fast shapes and NO_CF | Rf = 4, gap 5, `CF_DELAY` 15 and `CF_FRAC` 255, so no crossing is found | |
| events pending at the stop | steps 700 down to 3 samples before `running` falls | |
| capture queue full | `SLOW_PRE` of 0, 30 and 2 on filters 0, 1 and 3, short trapezoids on filters 0 and 1, and `SLOW_POST_3` of 511 (D_dec = 512). Trains of sharp steps 24 to 40 samples apart put more than 16 events in the queues of filters 0, 1 and 3, so the 17th gets no capture and falls back to filter 1 or is rejected | |
| capture queue boundary | the same settings, 16 events 32 samples apart, then the 17th at t_0 + D_dec and at t_0 + D_dec + 1, the 18th at t_1 + D_dec and at t_1 + D_dec + 1, and an event without a capture, which must hold no entry | |
| decision queue full | Rf = 2 without a gap, `FAST_MAXW` 4 and D_dec = 512. Of 90 triggers 6 samples apart, the 65th to 86th are dropped. A dropped event lies 30 samples after the event before it and 250 samples before the event after it, so the filter selected for both depends on it being a neighbor | |
| decision queue boundary | the same settings, the 65th event at t_0 + D_dec and at t_0 + D_dec + 1, and the 66th at t_1 + D_dec, which a dropped 65th leaves free | |
| run with register writes, second run, third run | writes during a run take effect at the next start, runs without a reset in between, counters cleared at start, `CH_CTRL` off | |
| core reset in mid-run, run after the reset | `rst` in mid-run, a read in the first cycle after its release, then a run after only the clear | R8 (unit part) |
| generated traces | leakage ramps, preamp resets with the pin, Poisson arrivals at 100 kcps, 300 kcps and 1 Mcps, noise of 10 counts, random gate and ADC loss windows, syncs, advances and `hist_over` pulses. One trace changes the baseline lengths, guard, thresholds and calibration offsets, and one has other trapezoids, windows and hysteresis | R2, S3, R6 |

The four queue cases also check that the model reaches the condition that each was built
for, so that a change of settings or of the model cannot leave them passing without a full
queue. Each planned event must be decided by the model at its planned constant-fraction
time, with the per-filter reasons of `events.txt` set or clear as planned: capture queue
full (bit 5), decision queue full (bit 6), and next or previous neighbor (bits 2 and 1)
for the two events beside a dropped one. Otherwise the case fails. The harness prints the
model's `REJ_QUEUE`, the number of events per filter that found the capture queue full,
and how many of the planned conditions were reached.

## Histogram testbench

The scoreboard keeps both pixel banks and the run spectrum. An increment is routed by
`tag_bank` in its own cycle and saturates at 65,535 or 2^32 - 1. An energy whose pixel or
run bin lies beyond the last bin counts one `hist_over` pulse. An increment to the bank
under drain is late, and dropped with one `late_increment` pulse, when `drain_busy` is high
in the cycle after it. The specification does not give the exact cycles, so the harness
uses this rule and prints the boundary it found. A drain must give 1,024 words equal to
the bank at `drain_start`, and the bank must then be empty. A run spectrum bin read during
increments must lie between its count at `run_read_start` and its count when the word is
taken. Every case ends by draining both banks and reading the run spectrum again.

| Case | What it covers |
|---|---|
| spacing 1 to 6 (21 cases) | 48 increments of one bin at each spacing, with idle cycles or increments of the other lane of the word, of the same bin in the other bank, or of other bins in the gaps |
| alternating bins and banks | a repeated pattern over two bins of one word in both banks |
| random bins, every tag | 20,000 increments over all bins and over 16 bins, random tags and a mixed `tag_bank` |
| swap with increments in flight | `tag_bank` changes while old-tag and new-tag increments of one bin interleave every cycle (R6) |
| drain with late increments | 300 increments to both banks during a drain, half of them late |
| drain start and end boundaries | one increment per cycle from 8 before to 8 after `drain_start` and the last drain word |
| drain with backpressure | random `drain_ready` and `run_ready` |
| pixel saturation at 65535 | 65,540 increments of one bin, and the other bin of the word beside it |
| run spectrum carry | run bin counts of 15, 16, 255, 256, 4,095, 4,096, 65,535, 65,536 and 70,001 |
| run read during increments | reads with increments to 64 bins throughout, and with random `run_ready` |
| HIST_OVER at the last bin | energies at the last bin and the first bin beyond it, for six shift pairs |
| run spectrum clear, then read | `run_clear` followed at once by a read, which must wait |
| reset in mid-traffic and mem_clear | `rst` during a drain and a run read with increments, the 4,096-cycle clear, then an increment and a drain in the first cycle after it (R8, unit part) |
| random traffic (two cases) | advances with a swap hold, drains, late increments, run reads, all bins or six bins |

## Self-checks

`test-channel-selfcheck` raises one expected energy by 1 on an event that the channel got
right and passes only when the run fails and reports it. `test-histogram-selfcheck` does
the same with one expected count, and also builds the histogram with
`HIST_BREAK_FORWARDING`, which loses the write that collides with a read. It passes only
when that build fails a case that passes on the unbroken histogram. If the define leaves
the RTL, this target fails.

## Not covered

- A full capture queue of filter 2, and full queues together with inhibit, over-range or
  pile-up.
- Run spectrum saturation at 2^32 - 1, which would take 2^32 increments without a back door.
- `run_clear` with increments in flight, because the interface specification gives no
  outcome for it.
- `mem_clear` at run start for the histogram, whose effect on the spectra is not specified.
- The `hist_over` input of the channel is counted in `HIST_OVER`, but that port is not in
  the unit ports of the design description.
- Several channels together (R1 coincidence), other reset domains and the four-state
  behavior after reset. Verilator runs two-state with random initial values.

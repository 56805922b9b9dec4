# Rate run cases

The rate runs (`make rate-runs`) drive the whole `ballast_top` image in Verilator at the full
input rate and compare everything that leaves the bridge with the reference model. The harness
is the top-level testbench with the sequence in `tb/rate/tb_rate.svh` in place of its
scenarios, so the ADC models, the bridge host model and the comparisons are the same. The
stimuli are generated at build time into `build/rate/cases/` and are not kept here. This folder
holds the host files, which give the host stalls in run cycles to both the model
(`ballast-model run --host`) and the testbench.

## Cases

| Case | Stimulus | Host file | Mode |
|---|---|---|---|
| `rate` | 1,320,000 cycles (20.3 ms), 1 Mcps on each of the eight channels, seed 41, dwell 65,000 cycles (1 ms), list mode | none | plain |
| `rate_budget` | as `rate` | `budget.host`: nine stalls of 120 us at the start of a drain, across an advance and with no drain | budget |
| `rate_loss` | as `rate` | `loss.host`: 150 us from the start of a drain, 1.2 ms and 1.4 ms across an advance | loss |
| `rate_overrun` | 1,450,000 cycles (22.3 ms), otherwise as `rate` | `overrun.host`: 20 ms from the start of the first drain, and the drain time the model needs for it | overrun |
| `limit` | 350,000 cycles (5.4 ms) and a pause of the pulses, 1.342 Mcps of short pulses on each channel, seed 51, dwell 1 ms, `LIST_FLUSH` 1,000 us | none | limit |
| `limit_loss` | as `limit` | none | limit_loss |
| `limit_drain` | as `limit` | none | drain |
| `sca` | 325,000 cycles (5.0 ms), 1 Mcps on each channel, seed 61, dwell 2,048 cycles, SCA mode with 11 windows, list mode | none | sca |
| `sca_stall` | as `sca` | `sca_stall.host`: three stalls of 128 us, in a drain, across an advance and from an advance | sca_stall |
| `rate_short` | 215,000 cycles, three full pixels, otherwise as `rate` | none | self-check |
| `rate_short_loss` | as `rate_short` | `short_loss.host`: 1.23 ms across an advance | self-check |
| `rate_short_budget` | as `rate_short` | `short_budget.host`: 120 us with no drain | self-check |
| `rate_short_overrun` | as `rate_short` | `overrun_bad.host`: 1.14 ms from the start of the first drain past the next advance | self-check |
| `limit_short` | 117,500 cycles and a pause, dwell 0.5 ms, seed 52, otherwise as `limit` | none | self-check |
| `limit_short_flush` | as `limit_short` with `LIST_FLUSH` 1 us | none | self-check |
| `limit_short_drain` | as `limit_short` | none | self-check |
| `sca_short` | 40,000 cycles, seed 62, otherwise as `sca` | none | self-check |
| `sca_short_stall` | as `sca_short` | `sca_short_stall.host`: 128 us in a drain | self-check |
| `sca_short_brief` | as `sca_short` | `sca_short_brief.host`: 10 us in a drain | self-check |

The register file is the one that `ballast-model gen` writes: the interface reset values with
`FAST_THR` 300 and 2 eV per energy LSB. The limit cases take the short filters of the top-level
`list_stall` case with `FAST_THR` 200 and 16 eV per ADC count, which give 8 Mcps of accepted
events in all (1 Mcps a channel) at 1.342 Mcps of input a channel. Every stimulus holds its
first 64 lines and everything from 640 cycles before STOP, as in the top-level cases, and the
run ends 20,000 cycles after the last dwell advance so that STOP never meets an advance.

## Limit case

The limit run needs 255 records in the list FIFO, below the block size of 256, at the moment a
host stall begins with a run spectrum block while a pixel record waits. `tb/rate/limit_case.py`
inserts a pause into the shaped stimulus, during which every sample repeats the one before it.
The pause ends 300 cycles after the swap hold of the advance at 2 ms (1 ms in `limit_short`)
has ended, and its start is chosen, with a model run for each candidate, so that the records
written before the window from 300 cycles before to 400 cycles after that swap hold end number
255 modulo 256, and none is written inside it. `LIST_FLUSH` is 1,000 us, so every block before
the pause is sent at 256 records, and the list FIFO then holds exactly 255. The pause lasts 2,943
cycles (45 us) in `limit`, so the case gives 7.98 Mcps averaged over the run.

The testbench sends a trace read and a run spectrum read 330 cycles before that swap hold ends.
The trace block goes first. After it, the arbiter's turn passes to the run spectrum block, which
goes ahead of the pixel record that became ready in the meantime. The host raises TXE_N from the
edge after the header of the run spectrum block crosses, for 128 us in `limit` and 400 us in
`limit_loss` (`+limit_stall_us`).

## SCA cases

The SCA cases run in SCA mapping mode at the dwell timer's minimum of 2,048 cycles, with
`HIST_SHIFT` at its reset value, so a run spectrum bin is 8 eV wide and Mn K-alpha lies
around bin 737. The windows are 0-4095, 700-775, 790-830, 0-699, 776-4095, 730-745,
737-737, 4095-4095, 700-830, 1-1 and 2000-3000, and windows 11 to 15 stay off. The
testbench clears the run spectrum of every channel and waits 4,200 cycles before START, so
the window sums of the records must equal the run spectrum summed over each window's bins.

In `sca` mode the testbench sends a trace read 330 cycles before the end of the swap hold
of every fourth pixel, channel by channel, so that the trace block is being sent when the
record becomes ready. `+sca_read_kind=2` sends run spectrum reads instead, which the
2,048-cycle dwell cannot absorb.

The model of `sca_stall` runs with the stalls of the host file for its list reads, but
its pixel drains are not held by them, so it merges no pixel. The design merges the
pixels whose advance finds the other bank still draining, and the testbench compares each
`MERGED` record with the sum of the model's records of its pixels.

## Host

The host model accepts words on 70 of every 100 bridge edges and raises TXE_N for the other 30
in one block, so it takes 280 MB/s. `+host_period` and `+host_accept` change the pattern.
A stall from the host file or the limit stall raises TXE_N for its whole span on top of that.

In `drain` mode the host takes 59 of every 200 bridge edges (`+drain_accept`,
`+drain_period`) from the header of the pixel record that waited behind the limit stall to
its last word. Two edges are lost each time TXE_N returns, so that is 57 words every 200
edges, the 28.5 M words/s at which the list stall budget still holds, and the 8,222-word
record takes about 288 us.

The ADC phases drift by 1 fs a frame during the run, instead of the 4 and 3 fs of the top-level
scenarios. The ADCs run from the sample reference, so their phase cannot drift without bound, and
at 4 fs a frame the frame start of ADC A reaches a bit time before its reference edge after about
17 ms, where the ADC model sends two bits on one DCO edge.

## Modes

| Mode | List checks | Other checks |
|---|---|---|
| plain | every channel's records and the markers exactly as the model, `LIST_DROPPED` zero | pixel records complete, in order and inside the bandwidth window, no `MERGED` or `OVERRUN` flag and no `RUN_STATUS` bit, every pixel record with its extension words, the channel counters and the run registers, all eight run spectra, upstream framing |
| budget | as plain, and `LIST_DROPPED` unchanged after every stall | as plain |
| loss | every received record found in order among the model's records, records plus gap marker counts equal to the model's total, `LIST_DROPPED` equal to the gap marker counts, gap marker upper words as the model's, every received event's 48-bit timestamp rebuilt from the markers, at least one drop | as plain, without the run registers |
| limit | as plain, `LIST_DROPPED` zero 30,000 cycles after the stall, 255 records waiting, a run spectrum block crossing and a pixel record waiting at the stall start, then that pixel record before any list block, the model's records at 8 Mcps within 3%, list blocks at most 65 MB/s at the bridge | as plain |
| limit_loss | as loss, without the gap marker words of a model run with a host file, and the stall conditions of limit | as loss |
| drain | as limit | as limit, and the pixel record behind the stall crosses in 287.5 to 289.0 us |
| sca | as plain | every full record an SCA record of 158 words and as the model, no `MERGED` or `OVERRUN` flag, every record drained within 1,024 cycles of its swap hold end, the extension sums against the counters and `WINDOW_LOST` 0, all eight run spectra read back as the model, the window sums equal to the run spectrum over each window |
| sca_stall | as budget | as sca, except that every record equals the sum of the model's records of its pixels, a `MERGED` record with its `OVERRUN` records for each stall, `RUN_STATUS` clear, and no drain bound |
| overrun | as loss | every pixel record with its `MERGED` and `OVERRUN` flags and word 3 as the model, at least ten pixels merged, `RUN_STATUS` clear, and the other checks of loss without the bandwidth window |

In every mode the testbench also records the cycles in which the design reads its list FIFO,
runs the model again with exactly those reads, and compares the whole received list stream with
the model's, record by record and gap marker by gap marker, together with `LIST_DROPPED`. The
model run with the stalls of the host file reads its list in other cycles than the design, so its
drop count is only printed. Every run also checks that every list block crosses ahead of the
run's last pixel record, and that the extension words of the full records sum to `LIVE_TIME`,
`INPUT_COUNT` and `OUTPUT_COUNT` with no live time above its record's word 3
(`check_record_counters` of the top-level testbench).

## Self-check

`make rate-runs-selfcheck` runs the short cases twice on good inputs (`rate_short` in plain
mode and `sca_short` in sca mode), which must pass, and sixteen times on bad ones, four at a
time (`RATE_JOBS`). `tb/rate/corrupt_rate.py` changes one spectrum
word of pixel 1, removes one list record of channel 3 and adds one count to a run spectrum bin
of channel 5 in a copy of `rate_short`, removes a record of channel 6 and moves an event time of
channel 2 in a copy of `rate_short_loss`, which also runs with `+selfcheck` so that the model's
drop counts are raised by one, and removes a record of channel 4 in a copy of `limit_short`.
It changes window 1 of channel 2 in the record of pixel 3 of a copy of `sca_short`, and
raises window 0 of channel 1 by one in every record of a copy of `sca_short_stall`.

| Run | Bad input | Checks that must fail |
|---|---|---|
| records | corrupted `rate_short` in plain mode | pixel 1 spectra, list records of channel 3, run spectrum of channel 5 |
| overrun | `overrun_bad.host` in budget mode | the drop, overrun, order and bandwidth window checks |
| loss | corrupted `rate_short_loss`, model drops raised | records accounted, timestamps rebuilt, stream as the model |
| no_loss | `rate_short_budget` in loss mode | drops, gap marker words |
| limit_flush | `limit_short_flush` in limit mode with no stall (`+limit_stall_us=0`) | 255 records at the stall start, 65 MB/s at the bridge |
| limit_rate | `rate_short_budget` in limit mode | the pause in the list, 8 Mcps |
| limit_late | `limit_short` in limit mode, reads sent 2,000 cycles after the swap hold end and a 600 us stall | no drop in the stall, the waiting pixel record before the list |
| limit_loss | corrupted `limit_short` in limit_loss mode with a 128 us stall | the stall drops records, records accounted |
| overrun_flags | `rate_short_overrun` in overrun mode, whose model does not merge | flags and word 3 as the model, ten pixels merged |
| sca_word | corrupted `sca_short` in sca mode | pixel 3 extension words |
| sca_clear | `sca_short_stall` in sca mode without the clear before START (`+sca_no_clear`), so the calibration runs' counts stay in channel 0 | run spectra as the model, window sums |
| sca_spectrum | a copy of `sca_short` in sca mode with run spectrum reads in place of trace reads | records within 1,024 cycles of the swap hold end, no overrun |
| sca_merge | corrupted `sca_short_stall` in sca_stall mode | every record as the sum of the model's records |
| sca_no_merge | `sca_short_brief` in sca_stall mode | one `MERGED` record for each stall |
| drain_fast | `limit_short_drain` in drain mode with the host at 70 of every 100 edges in the drain | the held record takes 287.5 to 289.0 us |
| drain_slow | a copy of `limit_short_drain` in drain mode with the host at 40 of every 200 edges in the drain | no drop in the stall |

The target passes only when every check in the list in `tb/rate/selfcheck.sh` fails on its bad
input. The check that `LIST_DROPPED` equals the gap marker counts has no bad input.

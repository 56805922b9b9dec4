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
| `rate_short` | 215,000 cycles, three full pixels, otherwise as `rate` | none | self-check |
| `rate_short_loss` | as `rate_short` | `short_loss.host`: 1.23 ms across an advance | self-check |
| `rate_short_budget` | as `rate_short` | `short_budget.host`: 120 us with no drain | self-check |
| `rate_short_overrun` | as `rate_short` | `overrun_bad.host`: 1.14 ms from the start of the first drain past the next advance | self-check |
| `limit_short` | 117,500 cycles and a pause, dwell 0.5 ms, seed 52, otherwise as `limit` | none | self-check |
| `limit_short_flush` | as `limit_short` with `LIST_FLUSH` 1 us | none | self-check |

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

## Host

The host model accepts words on 70 of every 100 bridge edges and raises TXE_N for the other 30
in one block, so it takes 280 MB/s. `+host_period` and `+host_accept` change the pattern.
A stall from the host file or the limit stall raises TXE_N for its whole span on top of that.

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

`make rate-runs-selfcheck` runs the short cases once on good inputs, which must pass, and nine
times on bad ones, four at a time (`RATE_JOBS`). `tb/rate/corrupt_rate.py` changes one spectrum
word of pixel 1, removes one list record of channel 3 and adds one count to a run spectrum bin
of channel 5 in a copy of `rate_short`, removes a record of channel 6 and moves an event time of
channel 2 in a copy of `rate_short_loss`, which also runs with `+selfcheck` so that the model's
drop counts are raised by one, and removes a record of channel 4 in a copy of `limit_short`.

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

The target passes only when every check in the list in `tb/rate/selfcheck.sh` fails on its bad
input. The check that `LIST_DROPPED` equals the gap marker counts has no bad input.

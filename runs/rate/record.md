# Rate runs of the whole image

Release 1.1 adds two runs at the full list rate and a long overrun to the three runs of
release 1.0. The rate lane of `make release` on a clean clone of release commit 18fb141
ran `make rate-runs-selfcheck` (passed, 921 s) and `make rate-runs` (6 passed, 0 failed,
1,847 s) and printed the same checks, rates and records per block as below for every
run (`runs/release/release_1.1.md`). The figures below were first made with `make BUILD=build/h_rate rate-runs` and
`make BUILD=build/h_rate rate-runs-selfcheck` on the working tree of commit 65d7f48 (RTL and
model of release 1.1 committed there), with the rate harness (`mk/rate.mk`, `tb/rate/`,
`tests/cases/rate/`) and the top-level testbench (`tb/top/`, with `check_record_counters`)
still uncommitted on top of it. The RTL sources hashed to `09e238a3...` (sha256 of
`rtl/*/*.sv` without `rtl/proof`, concatenated in name order), and the testbench build key
(`build/h_rate/rate/obj/build.stamp`) was `61c645b4...`. Verilator 5.046, one thread per run, four
runs side by side, with the work of other engineers on the same machine.

## Settings

The plain, budget and loss runs use the 1.0 stimulus (1,320,000 cycles, 1 Mcps a channel,
seed 41, 1 ms dwell, list mode), which gives 3.65 Mcps of accepted events. The host takes 70 of
every 100 bridge edges (280 MB/s). `LIST_FLUSH` keeps its reset value of 100 us. The budget run
keeps its nine stalls of 120 us. The stalls of the 1.0 loss run (150 us, 700 us and 1 ms) no
longer lose records at this rate, because the list FIFO now holds 4,096 records, about 1.1 ms
of the traces, and the upstream FIFO takes two more blocks once a stall begins. The loss run
therefore keeps the 150 us stall and stalls for 1.2 ms and 1.4 ms across an advance, each ending
early enough that the held drain is done before the next advance.

The overrun run drives the same trace for 1,450,000 cycles with a 20 ms stall from cycle 66,200,
just after the drain of pixel 0 has begun. The advances at 130,000 to 1,365,000 find that bank
draining, so pixels 1 to 21 share one bank. Its record queue fills with 14 records, so pixels 15
to 21 get no short record. The model takes the held drain from `pixel_drain 1330000` in
`tests/cases/rate/overrun.host`.

The limit runs use the short filters of the top-level `list_stall` case at 1.342 Mcps of input a
channel (seed 51), which the model turns into 7.98 Mcps of accepted events over the 5.43 ms run,
with `LIST_FLUSH` at 1,000 us so that every block before the stall is sent at 256 records.
`tb/rate/limit_case.py` pauses the pulses for 2,943 cycles (45 us) so that the list FIFO holds
255 records, and nothing is written, from 300 cycles before to 400 cycles after the end of the
swap hold of the advance at 130,000. The testbench sends a trace read and a run spectrum read
330 cycles before that swap hold ends. The trace block goes first, the arbiter's turn then gives
the run spectrum block precedence over the pixel record that has become ready, and the host
raises TXE_N from the edge after the header of the run spectrum block, for 128 us (limit) or
400 us (limit_loss). The pulses resume 64 cycles after the stall begins, and the first record
after the pause is written 179 cycles (2.8 us) into the stall.

## Results

| | plain | budget | loss | overrun | limit | limit_loss |
|---|---|---|---|---|---|---|
| List records of the model | 3.65 Mcps | 3.65 Mcps | 3.65 Mcps | 3.65 Mcps | 7.98 Mcps | 7.98 Mcps |
| Host stalls | none | nine of 120 us | 150 us, 1.2 ms, 1.4 ms | 20 ms | 128 us | 400 us |
| Simulated time | 23 ms | 23 ms | 23 ms | 25 ms | 8 ms | 8 ms |
| Wall time | 1,171 s | 1,204 s | 1,255 s | 1,382 s | 363 s | 384 s |
| Checks | 144 passed, 0 failed | 145 passed, 0 failed | 138 passed, 0 failed | 124 passed, 0 failed | 105 passed, 0 failed | 98 passed, 0 failed |
| Bandwidth window | 19.0 ms | 19.0 ms | 19.0 ms | 1.29 ms after the stall | 4.0 ms | 4.0 ms |
| Host accepting, share of bridge edges | 70.0% | 66.0% | 59.9% | 70.0% | 67.8% | 63.0% |
| Pixel records at the bridge | 32.89 MB/s | 32.89 MB/s | 32.89 MB/s | 50.76 MB/s | 32.89 MB/s | 32.89 MB/s |
| Run spectrum blocks at the bridge | 0 | 0 | 0 | 0 | 4.10 MB/s | 4.10 MB/s |
| List blocks at the bridge | 29.22 MB/s | 29.22 MB/s | 28.86 MB/s | 52.17 MB/s | 64.03 MB/s | 62.63 MB/s |
| List records inside the blocks | 29.10 MB/s | 29.10 MB/s | 28.75 MB/s | 51.96 MB/s | 63.78 MB/s | 62.38 MB/s |
| Records per list block | 245.1 | 246.8 | 246.5 | 253.8 | 255.1 | 255.7 |
| Total at the bridge | 62.11 MB/s | 62.12 MB/s | 61.76 MB/s | 102.95 MB/s | 101.55 MB/s | 100.15 MB/s |
| Time for one full pixel record to cross | 126.0 to 127.3 us | 120.6 to 241.2 us | 120.9 to 271.2 us | 126.0 us to 20.1 ms | 120.9 to 128.3 us | 120.9 to 128.3 us |
| List records dropped | 0 | 0 | 846 in 3 gap markers | 69,341 in 1 gap marker | 0 | 748 in 1 gap marker |

The bandwidth window runs from the first advance to the last, so it holds whole dwells, except
in the overrun run, where it runs from the end of the stall to STOP. The limit runs' total
includes the trace block and the register replies (0.53 MB/s). The limit check of 65 MB/s at
the bridge passed with 64.03 MB/s. `make rate-runs` took 1,993 s, of which 227 s built the
testbench and generated the cases from nothing and 1,766 s ran the six runs, four at a time.
The testbench simulated 18.0 to 21.5 us of run time per wall second.

Every run passed. In every run all pixel records arrived complete and in the model's order,
with every extension word as the model, the extension words summed to `LIVE_TIME`,
`INPUT_COUNT` and `OUTPUT_COUNT`, no live time exceeded its record's word 3, every list block
crossed ahead of the run's last pixel record, and the whole received list stream equaled the
model run on the design's read cycles, gap markers and `LIST_DROPPED` included.

## List packing

Blocks now carry about 245 records at 3.65 Mcps and 255 at 8 Mcps, so the headers add 0.4% to
the list traffic instead of 86%.

| Run | Records per block, 1.0 | 1.1 | List blocks, 1.0 | 1.1 | List records inside, 1.0 | 1.1 |
|---|---|---|---|---|---|---|
| plain | 1.17 | 245.1 | 54.18 MB/s | 29.22 MB/s | 29.18 MB/s | 29.10 MB/s |
| budget | 1.23 | 246.8 | 52.94 MB/s | 29.22 MB/s | 29.18 MB/s | 29.10 MB/s |
| loss | 1.26 | 246.5 | 50.17 MB/s | 28.86 MB/s | 28.02 MB/s | 28.75 MB/s |

The release 1.0 loss run had other stalls, so its figures differ for that reason as well.

## List stall limit

At the stall start the list FIFO held 255 records, the run spectrum block had begun and the
pixel record of pixel 1 was waiting. The list then waited for the stall, the rest of the run
spectrum block and the whole pixel record, 309.5 us against the 317 us (128 + 63 + 126) of the
specification's budget, and the level peaked at 2,708 of 4,096 records. That is 255 + 8 Mcps x
(309.5 - 2.8) us = 2,709 records, the 2.8 us being the part of the stall before the paused
records resume. The budget's 2,795 records assume the full 317 us at exactly 8 Mcps. Nothing was
lost. With the 400 us stall the list waited 581.5 us, and 748 records were lost in one gap
marker, with `LIST_DROPPED` 748 and the stream equal to the model run on the design's reads.

```
limit: rate limit limit: swap hold of pixel 1 ends at run cycle 131024, 15871 model records before it (255 below a block)
limit: rate limit limit: trace block began -300 cycles and the run spectrum block crossed 236 cycles after the swap hold end
limit: rate limit limit: limit stall of 128.0 us from run cycle 131260, 255 records waiting, pixel record waiting 1
limit: rate limit limit: list records 63.78 MB/s inside the blocks, 125 blocks, 255.12 records a block
limit: rate limit limit: run spectrum block crossed in cycles 131260-143514, pixel record 143515-151375, first list block from 151375
limit: rate limit limit: list held from the stall start for 309.5 us, highest level 2708 of 4,096
limit_loss: rate limit_loss limit_loss: list held from the stall start for 581.5 us, highest level 4096 of 4,096
limit_loss: run limit_loss limit_loss: 42589 list records expected, 1 gap markers counting 748 drops, LIST_DROPPED 748
```

## Overrun

The 20 ms stall held the drain of pixel 0, and the 20 advances during it merged pixels 1 to 21
into the bank of pixel 1. The design sent the 16 records of the model: pixel 0, the `MERGED`
record of pixel 1 with word 3 at 1,365,000 cycles (21 pixels), the `OVERRUN` records of pixels
2 to 14 and the record of pixel 22, closed by STOP. Pixels 15 to 21 have no record, because 14
records waited when they joined the bank. Every record's flags, word 3, spectra and extension
words equal the model's. The merged record's live times (1,107,480 cycles on channel 0) stay
below its word 3, and the extension words of the three full records sum to the channel counters.
The stall lost 69,341 list records in one gap marker, as the model does with the design's reads.

```
overrun: rate overrun rate_overrun: stall at cycles 66200-1366199 (20000.0 us): 69341 records dropped, 1094 waiting 13000 cycles after it
overrun: rate overrun rate_overrun: 16 records, 1 MERGED and 13 OVERRUN in the model
overrun: run overrun rate_overrun: 12010 list records expected, 1 gap markers counting 69341 drops, LIST_DROPPED 69341
```

## Self-check

`make rate-runs-selfcheck RATE_JOBS=2` passed 24 of 24 in 1,408 s. The short case passed
93 of 93 on good inputs, and each of the 23 listed checks failed on its bad input, among them
the new ones:

| Bad input | New checks that failed |
|---|---|
| `LIST_FLUSH` 1 us, no stall | 255 records at the stall start (level 0), list blocks at most 65 MB/s (67.42 MB/s, 14.1 records a block) |
| the 1 Mcps case in limit mode | a swap hold in a pause with 255 records, 8 Mcps within 3% (3.62 Mcps) |
| reads sent 2,000 cycles after the swap hold end, 600 us stall | no drop in the stall (2,404 dropped), the waiting pixel record before the list (pixel 2 followed) |
| a removed expected record, 128 us stall in limit_loss mode | the stall drops records (none), every record received or counted |
| the short overrun case, whose model does not merge, in overrun mode | flags and word 3 as the model, at least ten pixels merged |

## Development runs

The same harness ran on the release 1.1 RTL before its commit and gave the figures above for
limit, limit_loss, overrun, plain, budget and loss. Its first self-check run missed three checks.
Two check names had been changed by an edit of the harness, and the order check took any pixel
record after the run spectrum block, so the late run passed it with the next pixel's record.
That check now requires the pixel record that waited at the stall start. The first bad input
for the 65 MB/s check, `LIST_FLUSH` 1 us with the 128 us stall, failed it by 2% only (66.3
MB/s), because the backlog of the stall fills its blocks, so that input now runs without a
stall.

The release 1.0 record, with the ADC phase drift found in its first runs, is this file at
commit b5d02b6.

## Not checked

- The limit stimulus pauses its pulses for 45 us at the stall, so the records resume 2.8 us
  into the stall, and the run averages 7.98 Mcps, not 8 Mcps. The level check at the stall
  start depends on the pause, and the case generator fails when it finds no pause start that
  leaves 255 records.
- The limit stall relies on a trace read to put the run spectrum block ahead of a ready pixel
  record. A run spectrum block that follows a list block takes the same place in the
  arbiter's turn, and that order was not run.
- The list stall budget was run with the host pattern of 70 of every 100 edges, under which a
  pixel record takes 121 to 128 us. The slowest drain the specification admits (289 us) was
  not run.
- Each run used one trace seed and one host pattern, and only the RTL ran at full length, in
  Verilator. No netlist was run.
- The check that `LIST_DROPPED` equals the gap marker sum still has no bad input in the
  self-check. The 65 MB/s check fails in the self-check by 3.7% only (67.42 MB/s with
  `LIST_FLUSH` 1 us), because the pixel drains of the short case fill many blocks.
- The rate runs do not exercise `RUN_STATUS` bit 9, since STOP never meets an advance there.
  They only check that it stays clear.

## Release 1.2

Release 1.2 adds three runs to `make rate-runs`: the slowest pixel drain that the list stall
budget admits (drain), and two runs in SCA mapping mode at the 2,048-cycle dwell (sca and
sca_stall). The release run (`make release` from a clean clone of release commit 85a6ff9)
ran `make rate-runs-selfcheck`, which passed in 1,526 s, and then `make rate-runs`: 9 passed,
0 failed, in 2,234 s with the testbench build (2,040 s for the runs). Its drain, sca and
sca_stall runs gave exactly the figures below (106, 556 and 78 checks passed), and so did the
six runs of release 1.1.

The figures below were first taken in development, from `make rate-runs RATE_JOBS=4` and
`make rate-runs-selfcheck BUILD=build/h_rate RATE_JOBS=4` on the uncommitted working tree
of commit 52cff0f, with the SCA mode of the RTL, model and top-level testbench still
uncommitted there. The RTL sources hashed to `6ce5011c...` (sha256 as in release 1.1) in
every run. The testbench build key was `31be84be...` for `make rate-runs` and `f669d088...`
for the self-check and the repeated sca_stall run, after the change to the merge check below.
Verilator 5.046, one thread per run, with the work of other engineers on the same machine.

### Slowest drain

The drain run is the limit run with one change. From the header of the pixel record that
waits behind the run spectrum block, the host takes 59 of every 200 bridge edges, so 57
words every 200 edges once the two restart edges are counted. That is exactly the 28.5 M
words/s of the specification's list stall budget, and the 8,222-word record takes 288.1 us.
A longer pattern (286 of every 998 edges) would come within 0.1 us of 289 us. The run keeps
the 7.98 Mcps of the limit case, because the 45 us pulse pause that leaves 255 records below a
block is part of the stimulus. Outside the pause the model's records come at 8.05 Mcps.

```
drain: rate drain limit_drain: limit stall of 128.0 us from run cycle 131260, 255 records waiting, pixel record waiting 1
drain: rate drain limit_drain: run spectrum block crossed in cycles 131260-143514, pixel record 143515-162242, first list block from 162243
drain: rate drain limit_drain: list held from the stall start for 476.7 us, highest level 3774 of 4,096
drain: rate drain limit_drain: pixel record 1 crossed in 288.10 us with the host taking 59 of every 200 bridge edges
drain: rate drain limit_drain: 0 records dropped, 382 waiting 30000 cycles after the stall
```

The list waited 476.7 us against the 480 us (128 + 63 + 289) of the budget and lost nothing,
with no overrun and no merge. The level peaked at 3,774 records, below the 4,037 that 255
records plus 7.98 Mcps over the wait would give, because the readout takes the list block
once the last record word is in the upstream FIFO, about 1,000 words before the bridge has
taken it.

### SCA mapping

The sca run drives 5.0 ms (325,000 cycles) at 1 Mcps a channel (seed 61), list mode on,
`LIST_FLUSH` 100 us and the host at 70 of every 100 edges, in SCA mode at the 2,048-cycle dwell
with 11 windows. The run spectra were cleared, and the clear had ended, before START. A trace
read goes out 330 cycles before the swap hold end of every fourth pixel, so 39 trace blocks
cross ahead of a ready record. All 159 SCA records equal the model's, none has `MERGED`,
`OVERRUN`, `WINDOW_LOSS` or the late bit, and every record left the readout at most 503 cycles
after its swap hold end, against 1,024. `WINDOW_LOST` reads 0, the run spectra read back as the
model's, and the window sums of every channel equal the run spectrum over each window.

The sca_stall run takes the same stimulus with three host stalls of 128 us. The model does not
hold its pixel drains for a stall, so it merges nothing, and the testbench compares each record
with the sum of the model's records of its pixels. Two stalls merged pixels (27 and 28, 100 to
102), each group as one `MERGED` record with `OVERRUN` records behind it, and every word equal
to the sums. The second stall, across the advance at 120,832, merged nothing. A 158-word
record fits into the 1,024-word upstream FIFO, so a stall holds a drain only once that FIFO is
full, and why it did not fill in the second stall was not traced. The window sums still equal
the run spectrum, and no list record was dropped.

### Results

| | drain | sca | sca_stall |
|---|---|---|---|
| List records of the model | 7.98 Mcps | 3.67 Mcps | 3.67 Mcps |
| Host | 128 us stall, then 57 of 200 edges for one record | 70 of 100 edges | three stalls of 128 us |
| Wall time | 420 s | 379 s | 379 s (first run), 379 s (re-run) |
| Checks | 106 passed, 0 failed | 556 passed, 0 failed | 77 passed, 1 failed (first run), 78 passed, 0 failed (re-run) |
| Bandwidth window | 4.0 ms | 4.95 ms | 4.95 ms |
| Pixel records at the bridge | 32.89 MB/s | 20.06 MB/s | 19.69 MB/s |
| List blocks at the bridge | 64.03 MB/s | 29.62 MB/s | 29.65 MB/s |
| Trace blocks at the bridge | 0.52 MB/s | 16.27 MB/s | 0 |
| Run spectrum blocks at the bridge | 4.10 MB/s | 0 | 0 |
| Total at the bridge | 101.55 MB/s | 66.08 MB/s | 49.36 MB/s |
| Records per list block | 255.1 | 240.0 | 246.7 |
| List records dropped | 0 | 0 | 0 |

The six runs of release 1.1 gave the same figures as in its table above on this tree, with the
same checks passing: plain 144, budget 145, loss 138, overrun 124, limit 105 and limit_loss 98.
Their wall times were 1,306 s, 1,298 s, 1,321 s, 1,403 s, 428 s and 421 s. `make rate-runs`
took 2,208 s for the nine runs, testbench build included, with the cases generated before by
`make rate-cases` (about four minutes, not timed). It ended 8 passed, 1 failed, on the check
below.

### Self-check

`make rate-runs-selfcheck BUILD=build/h_rate RATE_JOBS=4` passed 34 of 34 in 1,203 s, with
the sca_stall run beside it. Both good runs passed (plain `rate_short` 93 checks, sca
`sca_short` 139 checks), and each of the 32 listed checks failed on its bad input, among them
the new ones:

| Bad input | Check that failed |
|---|---|
| window 1 of channel 2 changed in pixel 3 of `sca_short` | pixel 3 extension words |
| no `RUN_SPEC_CLEAR` before START, so the calibration counts stay in channel 0 | run spectra as the model, window sums (channel 0 window 0 sums to 281, the run spectrum holds 297) |
| run spectrum reads in place of the trace reads | records within 1,024 cycles of the swap hold end (3,990 cycles), no overrun |
| window 0 of channel 1 raised in every record of `sca_short_stall` | every record as the sum of the model's records |
| a 10 us stall | the stalls merge pixels |
| the host at 70 of 100 edges in the held drain | the held record crosses in 287.5 to 289.0 us (120.6 us) |
| the host at 40 of 200 edges in the held drain (432.1 us) | no list record dropped in the stall (737 dropped, level at 4,096) |

### Development runs

The first sca_stall run failed its own check that each 128 us stall gives one `MERGED` record,
because the second stall merged nothing. The specification gives 10,280 cycles as the dwell
below which a 128 us stall can merge, not one at which it must, so the check was wrong. It now
requires at least one merge, at most one for each stall, and the first merged advance of each
group inside a stall or the dwell after it. The sca_stall run was then repeated alone with the
corrected testbench (78 passed, 0 failed), not inside a whole `make rate-runs`.

### Not checked

- The held drain takes 288.1 us, not 289 us, and only the record behind the limit stall is
  slowed. The run averages 7.98 Mcps, as the limit run does.
- The model does not hold pixel drains for host stalls, so which pixels merge in sca_stall is
  the design's, checked only to begin in a stall or the dwell after it. The merged counts are
  checked against the sums of the model's records.
- The record budget is measured at the readout (`record_drained`, reached by name) from the
  model's advance cycle, not at the bridge. The trace blocks were timed to meet the swap hold
  end, but a list block and a trace block both ahead of one record were not forced, so the 936
  cycles of the specification's worst case were not reached (503 at most).
- No window count was lost or late at these rates, so the sums' exceptions were not exercised
  here. A second SCA run without a clear runs only in the top-level testbench (scenario z).
- Each run used one trace seed, and only the RTL ran, in Verilator.

## Release 1.5

The release run of commit cd88ee8 (`runs/release/release_1.5.md`) ran `make
rate-runs-selfcheck`, 34 passed, 0 failed in 965 s, and `make rate-runs`, 7 passed, 2
failed in 1,516 s. Budget, loss, plain, sca, sca_stall, limit and limit_loss passed with
145, 138, 144, 556, 78, 105 and 98 checks. Two runs failed one check each:

```
drain: rate drain limit_drain: list held from the stall start for 481.9 us, highest level 3817 of 4,096
drain: rate drain limit_drain: pixel record 1 crossed in 292.42 us with the host taking 59 of every 200 bridge edges
drain: FAIL: drain limit_drain: the pixel record behind the stall takes 287.5 to 289.0 us to cross (pixel 1 in 292.42 us)
overrun: FAIL: overrun rate_overrun: every pixel record with its MERGED and OVERRUN flags and word 3 as the model ( pixel 22 flags 00 and word 3 20001, model 00 and 20000;)
```

| Drain run | Record crossed in | Edges lost per return of `TXE_N` | List held | Highest level |
|---|---|---|---|---|
| Release 1.4 (e9a9bac) | 288.10 us | 1.92 | 476.7 us | 3,774 |
| Release 1.5 (cd88ee8) | 292.42 us | 2.77 | 481.9 us | 3,817 |

The edges lost per return are worked out from the record time: 8,222 words over
28,810 and 29,242 bridge edges, in blocks of 200 edges of which 59 accept. The bridge
now decides a transfer one cycle after its edge, and `present` waits for both the
registered and the decided `TXE_N` to be low, so a return of `TXE_N` costs three edges
instead of two. The stimulus was set for two, so the drain is 3.4 us longer than the
slowest that the budget admits, and the list waited 1.9 us longer than the 480 us of
the budget, without a drop.

A development run of the drain case on the release build, with the host at 60 of every
200 edges (`+drain_accept=60`, 57 words every 200 edges with three edges lost), took the
record in 288.10 us, held the list 477.6 us with a peak of 3,780 records, and ended with
106 passed, 0 failed. The committed stimulus still holds 59.

The overrun run gives pixel 22 a word 3 (the length of its record's first pixel) one
cycle longer than the model. The cause was not traced. The other 123 checks of that run
passed.

## Release 1.6

`usb_bridge` drives the oldest word not taken in the cycle that decides a refusal, so
each return of `TXE_N` costs two edges again. A development run of `make rate-runs` on
the RTL of commit bb98b7e ended with 9 passed, 0 failed in 1,419 s, and the release run
of commit b5c0278 (`runs/release/release_1.6.md`) with 9 passed, 0 failed in 1,513 s,
with the same figures:

```
drain: rate drain limit_drain: list held from the stall start for 476.7 us, highest level 3774 of 4,096
drain: rate drain limit_drain: pixel record 1 crossed in 288.10 us with the host taking 59 of every 200 bridge edges
```

| Drain run | Record crossed in | Edges lost per return of `TXE_N` | List held | Highest level |
|---|---|---|---|---|
| Release 1.5 (cd88ee8) | 292.42 us | 2.77 | 481.9 us | 3,817 |
| Release 1.6 (b5c0278) | 288.10 us | 1.92 | 476.7 us | 3,774 |

The drain is back inside its 287.5 to 289.0 us window on the committed stimulus (59 of
every 200 edges). The overrun run gives every pixel record the model's word 3 again;
its release 1.5 miss came with the third edge, and how that edge moved pixel 22 was not
traced.

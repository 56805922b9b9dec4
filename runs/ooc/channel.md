# Channel out-of-context timing

The channel (`rtl/channel/*.sv`, top `channel`) was placed and routed alone with

    scripts/ooc_timing.sh channel 87 build/channel/ooc rtl/channel/*.sv

which is what `make ooc-channel` runs. The target is 87 MHz against the 65 MHz core clock.

## Result

The channel now uses 5,928 logic cells and meets 87 MHz with a wider margin than before.
Eight channels and about 17,000 cells of other units then take about 64,400 of the 83,640
cells of the LFE5U-85F (77%).

    Info: Max frequency for clock 'clk': 103.97 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 107.75 MHz (PASS at 87.00 MHz)

    Info:               DP16KD:       8/    208     3%
    Info:           MULT18X18D:       3/    156     1%
    Info:           TRELLIS_FF:    5425/  83640     6%
    Info:         TRELLIS_COMB:    5928/  83640     7%
    Info:         TRELLIS_RAMW:     183/  10455     1%

Yosys counts 3,188 LUT4, 653 CCU2C in 79 carry chains, 183 TRELLIS_DPR16X4, 5,425
flip-flops, 8 DP16KD and 3 MULT18X18D. The limiting path runs from the decision queue
block RAM (5.05 ns clock to output) through the write bypass and the head time compare
into the decision strobe, 9.28 ns in all. The path from that RAM into the capture queues,
which limited the previous cut, is gone.

## Before and after

Per-module figures come from synthesizing each module alone with `synth_ecp5 -nowidelut`.
The channel row is the rest of the flattened total (register file, run parameters, delay
ring, cycle counter, and before this cut the counters). Cells are estimated as LUT4 +
2 CCU2C + 6 DPR16X4, which is the logic LUT count that nextpnr prints before packing.
After packing, nextpnr adds about 4 cells per carry chain, which was measured on small
counters and compares (a 5-bit counter takes 13 cells on a carry chain and 7 in LUTs), so
short adders and compares cost more than their LUT4 and CCU2C counts suggest. The first
cut is in the history below.

| Module | Cells before | Cells after | LUT4 | CCU2C | DPR16X4 | FF before | FF after | EBR | MULT |
|---|---|---|---|---|---|---|---|---|---|
| `channel_slow_filter` (4) | 1,496 | 1,492 | 568 to 628 | 320 to 288 | 48 to 48 | 920 | 848 | 4 | 0 |
| `channel_baseline` | 330 | 330 | 264 | 33 | 0 | 734 | 734 | 0 | 0 |
| `channel_decision` | 2,997 | 1,642 | 1,427 to 1,030 | 317 to 102 | 156 to 68 | 1,102 | 997 | 3 | 2 |
| `channel_fast` | 826 | 728 | 424 to 360 | 144 to 127 | 19 to 19 | 988 | 984 | 0 | 1 |
| `channel_inhibit` | 112 | 106 | 86 to 86 | 13 to 10 | 0 | 100 | 100 | 0 | 0 |
| `channel_counters` | | 373 | 175 | 51 | 16 | | 90 | 0 | 0 |
| `channel`, rest | 1,513 | 921 | 821 to 645 | 250 to 42 | 32 to 32 | 2,008 | 1,672 | 1 | 0 |
| Total, yosys | 7,274 | 5,592 | 3,590 to 3,188 | 1,077 to 653 | 255 to 183 | 5,852 | 5,425 | 8 | 3 |
| Carry chains | 161 | 79 | | | | | | | |
| Total, nextpnr COMB | 7,940 | 5,928 | | | | | | | |
| Fmax after routing | 88.2 MHz | 107.75 MHz | | | | | | | |

## Capture queues and counters

Each filter keeps one 16-entry capture queue as two LUT RAMs and three 5-bit pointers.
An admitted event whose pre window is clear takes the entry at the admission pointer in
cycle `t` and writes its constant-fraction time there. The capture pointer reads the
oldest waiting time, compares it one cycle ahead with `t + CAP_k`, and the amplitude
pipeline writes `A_k` into the second RAM at that entry four cycles after the capture.
The decision queue entry carries one held flag per filter in place of the pre window
flag, which the held flag implies, so the decision gives back its entries and takes the
amplitude index from the decision pointer without comparing times. The queue is full
when the admission and decision pointers are 16 apart. A decision frees its entry at the
end of its cycle, so an event in cycle `t` still finds held the entries decided in `t`.
A freed entry can be taken again one cycle after the decision, and its new amplitude is
written one cycle after the old one has been read.

LIVE_TIME and REAL_TIME stay in flops. The seven event counters are rows of a LUT RAM
that take turns at one saturating 32-bit adder, one row per cycle. Each row collects its
pulses in a 3-bit pending count, and its turn adds the count and the pulse of that cycle.
The input, output, reject and queue pulses of one source are at least two cycles apart,
and only HIST_OVER can pulse in every cycle, so no count passes 7 in the seven cycles
between turns (a simulation check reports a wrap). Register reads come from a second
copy of the rows. After a reset or a run start the first turn of each row writes only the
new pulses, and a row not yet reached reads as zero. A counter read therefore shows the
count as of its last turn, at most eight cycles old.

## Carry chains

Most of the remaining cut removed short carry chains:

- one 9-bit cycle counter addresses the delay lines of the four slow filters, the fast
  channel and the delay ring, which had ten counters of their own;
- the pre and post window compares, the inhibit-before compare and the baseline span
  compare are flags per filter that are set as their counter passes the window, so they
  need equality compares, and the next-neighbor table stores four flags instead of a
  10-bit distance;
- the pointers and short counters of the decision and the fast channel count up in LUTs;
- `D_dec - 1` is found over nine cycles after the run start latch with one comparator,
  because the run begins at least 512 cycles later;
- the rounding of the calibration enters the offset addition as its carry, and the clamp
  tests bits instead of comparing;
- the `+ run` of the one-cycle-ahead compares is folded into one shared sample index.

## Changes of the first cut

The twelve baseline averages now circulate through one read-modify-write pipeline in
`channel_baseline`. Twelve registers form a ring, so the average of slot n mod 12 reaches the
head in the cycle in which stage D5 holds sample n, and no read multiplexer is needed. A copy
of bits 31:9 of each average is kept for the captures, written when its slot leaves the adder,
and a capture reads it three cycles after the trapezoid stage, which is exactly after the
update of its own cycle and before the next update of that slot. The capture then forms
A = (2 raw - (B >>> 9)) >>> 1, which equals raw - ((B + 512) >>> 10) with one subtraction.

The capture queues hold A (23 bits) instead of E, and one calibration path after the
selection replaces the four, which leaves three multipliers per channel. The decision
pipeline waits one stage for the amplitude instead of five, so `DECISION_LATENCY` stays 90.

The record payloads (timestamp, tags, flags, over-range bits) wait in two block RAMs by record
number, and only the constant-fraction times stay in a 64-entry LUT RAM FIFO. The decision
queue is a block RAM holding the times, window flags, group and record number. The 128-entry
ring that delays the fast channel for the slow path is a block RAM read one cycle ahead. A
write bypass in `channel_blockram` makes each registered read return what the former
asynchronous LUT RAM read returned.

The slow filter writes x[n] with S[n - G - 2] into its delay line, so one read R samples
back gives x[n - R] at once and S[n - R - G] two cycles later, when S[n] leaves the running
sum. Rises below 5 no longer need register histories. Register reads come from a LUT RAM
copy of the written words with a flag per word for the reset value.

## Runs

| Run | Change before the run | Fmax after routing | Limiting path |
|---|---|---|---|
| 1 | first complete channel | 34.4 MHz, fail | maximum of CAP, POST and FAST_MAXW for D_dec in one combinational chain |
| 2 | D_dec maximum as a registered tree | 74.2 MHz, fail | decision queue read, sample-time compare, capture tag compare, tag count update |
| 3 | entry, decision, capture and tag compares made one cycle ahead | 87.1 MHz, pass | record FIFO read, subtraction from the sample index, tag pop |
| 4 | target sample indices held in registers, so the compares are equalities | 94.8 MHz, pass | baseline average loop |
| 5 | processing kept alive after the stop, pin timing moved by two cycles | 99.2 MHz, pass | baseline average loop |
| 6 | shared baseline, block RAM queues and ring, one calibration path, slow filter line, counters (8,005 COMB) | 91.1 MHz, pass | decision queue block RAM read into the tag pop |
| 7 | register reads from a LUT RAM copy (7,940 COMB) | 88.2 MHz, pass | the same path |
| 8 | 16-entry capture queues (6,758 COMB) | 98.4 MHz, pass | fast channel search state into the F[t] register of the record |
| 9 | counters in LUT RAM, shared cycle counter, queue pointers in LUTs, shared compare index, baseline span flags, one calibration chain (6,242 COMB) | 103.0 MHz, pass | decision queue block RAM read into the decision strobe |
| 10 | window flags, sequential `D_dec`, registered base ring address, other constant chains (6,007 COMB) | 106.2 MHz, pass | the same path |
| 11 | remaining short counters in LUTs (5,928 COMB) | 107.8 MHz, pass | the same path |

Runs 1 to 5 were made before the baseline averages took turns. Every change of runs 6 and 7
was checked with `make test-channel` (22 cases) and `make smoke-channel`, and the final RTL
of that cut with `make test-channel-full` (24 cases, all passing). Every change of runs 8 to
11 was checked with `make test-channel` (26 cases, among them the full and boundary cases
of the capture and decision queues), `make smoke-channel` and `make smoke-channel-fault`,
and the final RTL with `make test-channel-full` (28 cases, all passing). The smoke test now
also counts a burst of 500 HIST_OVER pulses in consecutive cycles. A local copy of the
channel testbench with extra trains of 70 events, 6 to 40 samples apart, also passed, and it
failed when the queue was made to free an entry in its decision cycle. That copy is not
kept.

## Not met and not checked

The record of the first cut asked for about 5,500 cells per channel, and 5,928 misses that
by about 430. The largest remaining parts are the four trapezoids with their capture
arithmetic (373 each, of which the two baseline threshold compares and the baseline
subtraction are three 11- or 12-stage carry chains), the decision and selection (1,642),
the fast channel (728) and the counters (373). The event counters answer a read with the
count of up to eight cycles earlier, which the interface specification does not rule on.
`D_dec` is found in the nine cycles after the run start, which relies on the 512-cycle
clear before the run. The out-of-context run printed no hold analysis, so hold was not
checked, and only one seed was run.

## Release 1.2: WINDOW_LOST

The channel gained the `WINDOW_LOST` counter at offset 0x39. It takes the eighth row
of the counter LUT RAM, which was already there and fed with a constant zero, so no
new adder or RAM is needed. Both runs used `scripts/ooc_timing.sh channel 87` with the
build folder `build/h_core`: run 12 on the channel RTL of commit 52cff0f, and run 13 on
the uncommitted working tree of that commit.

    Info: Max frequency for clock 'clk': 115.01 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 110.66 MHz (PASS at 87.00 MHz)
    Info:           TRELLIS_FF:    5432/  83640     6%
    Info:         TRELLIS_COMB:    5881/  83640     7%

| Run | Change | Fmax (routed) | TRELLIS_COMB | TRELLIS_FF | LUT4 (Yosys) |
|---|---|---|---|---|---|
| 12 | commit 52cff0f, repeated on this machine | 106.60 MHz | 5,969 | 5,429 | 3,229 |
| 13 | `WINDOW_LOST` counter | 110.66 MHz | 5,881 | 5,432 | 3,141 |

The limiting path is still the decision queue block RAM into the decision strobe
(9.04 ns, 5.05 ns of it the RAM clock to output). The 88 fewer LUT4 come from the
mapping of the counter row inputs and were not traced further. Only the default seed
was run, and hold was not reported.

## Registered trigger terms

On seeds 1 and 2 of release 1.3, the two whose reports were read, the core clock was
limited inside one channel's fast channel, from the trigger through the constant-fraction search end to the select
of the stage 9 time, amplitude and timestamp: nine LUT levels, 11 to 13 ns of it
routing, because at 85.9% fill the 78 select loads lie up to 30 tiles from the
trigger logic (seed 1: 62.72 MHz, from `pile_open` to `record_fast`; seed 2: 72.99
MHz, from `run_8` to `time_9`).

`channel_fast` now registers run, inhibit and threshold of stage 8 together one stage
early (`fire_ready`), and holds the next search index as a register (`next_index`), so
that the trigger is one LUT deep and no count lies between the trigger and the search
end. The behaviour is unchanged: `make proof-channel` proves by k-induction that the
trigger and the two index compares equal the plain terms, and fails on the two broken
variants; `make test-channel` passed its 26 cases against the model.

    scripts/ooc_timing.sh channel 87 <folder> rtl/channel/*.sv

    Info: Max frequency for clock 'clk': 110.44 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 105.32 MHz (PASS at 87.00 MHz)
    Info:           TRELLIS_FF:    5432/  83640     6%
    Info:         TRELLIS_COMB:    5869/  83640     7%

Out of context the limit stays the decision queue path above (9.49 ns).

# Channel out-of-context timing

The channel (`rtl/channel/*.sv`, top `channel`) was placed and routed alone with

    scripts/ooc_timing.sh channel 87 build/channel/ooc rtl/channel/*.sv

which is what `make ooc-channel` runs. The target is 87 MHz against the 65 MHz core clock.

## Result

The final run meets 87 MHz, but the channel is still well above its area target:

    Info: Max frequency for clock 'clk': 89.34 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 88.20 MHz (PASS at 87.00 MHz)

    Info:               DP16KD:       8/    208     3%
    Info:           MULT18X18D:       3/    156     1%
    Info:           TRELLIS_FF:    5852/  83640     6%
    Info:         TRELLIS_COMB:    7940/  83640     9%
    Info:         TRELLIS_RAMW:     255/  10455     2%

Yosys counts 3,590 LUT4, 1,077 CCU2C, 255 TRELLIS_DPR16X4, 5,852 flip-flops, 8 DP16KD (the
four delay lines and four others) and 3 MULT18X18D. The limiting path runs from the decision
queue block RAM (5.05 ns clock to output without the output register) through the write
bypass, the head time compare and the decision strobe into the tag pop of a capture queue,
11.34 ns in all.

## Before and after

Per-module figures come from synthesizing each module alone with `synth_ecp5 -nowidelut`.
The channel row is the rest of the flattened total (register file, counters, delay ring, run
parameters). Cells are estimated as LUT4 + 2 CCU2C + 6 DPR16X4, which is how nextpnr counts
them before packing. Fmax is that of the whole unit after routing.

| Module | Cells before | Cells after | LUT4 | CCU2C | DPR16X4 | FF before | FF after | EBR | MULT |
|---|---|---|---|---|---|---|---|---|---|
| `channel_slow_filter` (4) | 5,204 | 1,496 | 2,980 to 568 | 968 to 320 | 48 to 48 | 2,800 | 920 | 4 to 4 | 8 to 0 |
| `channel_baseline` | | 330 | 264 | 33 | 0 | | 734 | 0 | 0 |
| `channel_decision` | 3,741 | 2,997 | 1,599 to 1,427 | 261 to 317 | 270 to 156 | 1,021 | 1,102 | 0 to 3 | 0 to 2 |
| `channel_fast` | 825 | 826 | 423 to 424 | 144 | 19 | 988 | 988 | 0 | 1 |
| `channel_inhibit` | 112 | 112 | 86 | 13 | 0 | 100 | 100 | 0 | 0 |
| `channel`, rest | 2,251 | 1,513 | 1,571 to 821 | 250 to 250 | 30 to 32 | 1,725 | 2,008 | 0 to 1 | 0 |
| Total, yosys | 12,133 | 7,274 | 6,659 to 3,590 | 1,636 to 1,077 | 367 to 255 | 6,634 | 5,852 | 4 to 8 | 9 to 3 |
| Total, nextpnr COMB | 12,979 | 7,940 | | | | | | | |
| Fmax after routing | 99.2 MHz | 88.2 MHz | | | | | | | |

## Changes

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
sum. Rises below 5 no longer need register histories. The run counters use the flop reset
for their run start clear, and register reads come from a LUT RAM copy of the written words
with a flag per word for the reset value.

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

Runs 1 to 5 were made before the baseline averages took turns. Every change of runs 6 and 7
was checked with `make test-channel` (22 cases) and `make smoke-channel`, and the final RTL
with `make test-channel-full` (24 cases, all passing).

## Not met and not checked

The channel needs about 5,500 COMB sites for eight channels to fit the device with the other
units, and it uses 7,940. The largest remaining parts are the capture machinery of the four
filters in `channel_decision` (about 535 cells per filter: a 64-entry pending FIFO, a 32-entry
tag FIFO and a 32-entry amplitude RAM, all in LUT RAM because each filter needs its own read
and write ports), the register read path and the nine 32-bit counters (about 1,050 cells), the
fast channel (826) and the four trapezoids (374 each). The timing margin is small (88.2 MHz
against 87 MHz). The out-of-context run printed no hold analysis, so hold was not checked, and
only one seed was run.

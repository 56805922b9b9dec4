# Histogram engine, out-of-context timing

Command: `make histogram-ooc`, which runs
`scripts/ooc_timing.sh histogram 87 build/histogram/ooc rtl/histogram/hist_rmw.sv rtl/histogram/hist_fifo.sv rtl/histogram/histogram.sv`
(yosys synth_ecp5 -nowidelut, nextpnr-ecp5 0.11 --out-of-context --placer static, LFE5U-85F grade 7, default seed).

Final run:

```
Info: Max frequency for clock 'clk': 142.27 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock 'clk': 147.49 MHz (PASS at 87.00 MHz)
Info:               DP16KD:      12/    208     5%
Info:           TRELLIS_FF:     428/  83640     0%
Info:         TRELLIS_COMB:     563/  83640     0%
Info:         TRELLIS_RAMW:       8/  10455     0%
```

The second Fmax line is the routed figure. The limiting path starts at the
clock-to-output of a pixel DP16KD (5.05 ns without the output register) and
goes through one LUT into the base-count register, 6.78 ns in all. In run 6
the limit was the path from the same outputs to the write data of the drain
FIFO (6.72 ns). The increment adders and the forwarding compares have more
slack. Yosys `stat` reports 397 LUT4, 48 CCU2C, 8 TRELLIS_DPR16X4 (the drain
FIFO) and 12 DP16KD: 4 for the two pixel banks (2048 x 32 as four 2048 x 9
blocks) and 8 for the run spectrum (4096 x 4 each).

The first version forwarded whole 32-bit counts from three pipeline stages
and had a LUT-RAM FIFO on each output. It met timing easily but used 893 LUT
cells against the estimate of 500 per channel. The forwarding was changed to
count the increments still in flight on the same bin and add them to the
count read from memory, with a 32-bit value taken only from the one older
operation whose write meets the read in the same cycle. That removed the
one-cycle loop through the adder as well. The run read now takes each bin
from the write port in a cycle without a write, and the block RAM output
holds the word while the reader stalls, so its FIFO went.

| Run | Change | Fmax routed (MHz) | TRELLIS_COMB | TRELLIS_FF | RAMW |
|---|---|---|---|---|---|
| 1 | value forwarding from three stages, two output FIFOs | 143.10 | 893 | 442 | 16 |
| 2 | forwarding by counting, completion from credits | 154.06 | 602 | 434 | 16 |
| 3 | run read through the write port, no run FIFO | 155.30 | 555 | 420 | 8 |
| 4 | no side-read address mux on the pixel memory | 154.18 | 547 | 420 | 8 |
| 5 | shifts captured with each increment | 153.12 | 548 | 426 | 8 |
| 6 | requests wait for the clear after reset | 148.88 | 536 | 426 | 8 |
| 7 | clear sweeps without the four-cycle wait, read wait counter (final) | 147.49 | 563 | 428 | 8 |

Run 7 fixed a fault found by the unit testbench: the clear after reset
issued its last operation a few cycles after mem_clear fell, so an increment
in the first cycle after the clear was dropped. The run clear now starts
without the four-cycle wait, which only reads need.

The unit stays about 13% above the 500-LUT estimate. The two 16-bit barrel
shifters for binning take about 85 LUT4 and the 16:1 bank lookup about 15,
and both are needed at one increment per cycle.

Not checked here: hold time (the script reports setup Fmax only), other
seeds, and timing in the full image.

## Release 1.1: pixel counters

The two counter sets of the pixel counters (three 32-bit rows per bank) wait in LUT RAM
and take turns at one saturating adder, with a 3-bit pending count per row, because six
separate flop counters cost 416 LUTs per channel. `make histogram-ooc` on the working
tree of commit 65d7f48 gave 110.56 MHz before routing and 119.98 MHz routed, with
786 TRELLIS_COMB, 457 TRELLIS_FF and 16 TRELLIS_RAMW (563, 428 and 8 in release 1.0).
The limiting path runs from the bank of the output count through the pending count
select and the 33-bit adder into the LUT RAM write.

## Release 1.2: SCA window engine

`make histogram-ooc` on the uncommitted working tree of release 1.2 (parent commit
52cff0f), with `rtl/histogram/hist_window.sv` in the source list, gave:

```
Info: Max frequency for clock 'clk': 107.57 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock 'clk': 108.85 MHz (PASS at 87.00 MHz)
Info: 	          TRELLIS_FF:     654/  83640     0%
Info: 	        TRELLIS_COMB:    1745/  83640     2%
Info: 	        TRELLIS_RAMW:      76/  10455     0%
Info: 3.29 ns logic, 5.89 ns routing
```

The routed figure is 108.85 MHz against the 86.7 MHz target, so nothing was changed for
timing. The limiting path is the one of release 1.1, from the counter slot through the
LUT RAM read of a counter row and the 33-bit saturating adder into the write data of
the drain FIFO (9.18 ns). The window engine is not on it. A first run, with the window
bounds compared by the borrows of two subtractions, gave 113.60 MHz routed with 1,711
TRELLIS_COMB. The compare was then written as two plain comparisons, which the unit
testbench's planted bound fault edits, and cost 34 cells and 4.8 MHz.

Yosys `synth_ecp5 -nowidelut` and `stat` give for one histogram:

| Build | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| Release 1.1 (commit 18fb141) | 540 | 65 | 16 | 457 | 12 |
| Release 1.2 working tree | 783 | 202 | 76 | 654 | 12 |
| `hist_window` alone | 168 | 125 | 60 | 198 | 0 |

Counting a CCU2C as two LUT4, the window engine adds 517 LUT4 of logic, 197 flops and
60 LUT RAMs of 16 x 4 per channel: 32 for the window counts (4 lanes of 16 x 32), 24
for the bounds (4 lanes of 4 x 24) and 4 for the queue (16 x 14). After packing,
nextpnr reports 959 more TRELLIS_COMB per channel than release 1.1 (1,745 against 786),
since each LUT RAM takes LUT sites and nextpnr adds carry feed-through cells. This
misses the plan's 300 to 400 LUTs a channel. The four 33-bit count adders and the
eight 13-bit bound comparators take 124 of the 125 CCU2C of `hist_window`. For eight channels the excess over
400 LUTs is about 4,500 packed cells, which the image utilization record of the 1.2
netlist must take in.

Not checked here: hold, other seeds and timing in the full image.

# Channel out-of-context timing

The channel (`rtl/channel/*.sv`, top `channel`) was placed and routed alone with

    scripts/ooc_timing.sh channel 87 build/channel/ooc rtl/channel/*.sv

which is what `make ooc-channel` runs. The target is 87 MHz against the 65 MHz core clock.

## Result

The final run meets 87 MHz:

    Info: Max frequency for clock 'clk': 92.70 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 99.22 MHz (PASS at 87.00 MHz)

    Info:               DP16KD:       4/    208     1%
    Info:           MULT18X18D:       9/    156     5%
    Info:           TRELLIS_FF:    6634/  83640     7%
    Info:         TRELLIS_COMB:   12979/  83640    15%
    Info:         TRELLIS_RAMW:     367/  10455     3%

Yosys counts 6,659 LUT4, 1,636 CCU2C, 367 TRELLIS_DPR16X4, 6,634 flip-flops, 4 DP16KD and
9 MULT18X18D. The limiting path is now the baseline average loop of a slow filter (trapezoid
register, error subtraction, shift by L_j, addition back into the average, 10.08 ns). That loop
is the per-sample feedback of the specification and has no pipeline register to give.

## Runs

| Run | Change before the run | Fmax after routing | Limiting path |
|---|---|---|---|
| 1 | first complete channel | 34.4 MHz, fail | maximum of CAP, POST and FAST_MAXW for D_dec in one combinational chain |
| 2 | D_dec maximum as a registered tree | 74.2 MHz, fail | decision queue read, sample-time compare, capture tag compare, tag count update |
| 3 | entry, decision, capture and tag compares made one cycle ahead | 87.1 MHz, pass | record FIFO read, subtraction from the sample index, tag pop |
| 4 | target sample indices held in registers, so the compares are equalities | 94.8 MHz, pass | baseline average loop |
| 5 | processing kept alive after the stop, pin timing moved by two cycles | 99.2 MHz, pass | baseline average loop |

The compares made one cycle ahead rely on events being at least two samples apart, so that
the queue head popped in one cycle can never match in the next. The D_dec = 1 case, where an
event entering an empty queue is decided in the next cycle, is handled separately. Both rules
were exercised by the channel unit testbench against the model (`make test-channel`, 22 cases,
and `make test-channel-full`, 24 cases, all passing on the final RTL).

## Not met and not checked

The LUT figure is about three times the unit estimate of 4,200 LUTs per channel (1,200 for the
fast channel and 3,000 for the slow channel). Eight channels at 12,979 COMB sites would not fit
the 83,640 LUTs of the device together with the other units. The largest parts are the twelve
baseline averages (about 2,500 sites, each with a 33-bit shifter by L_j in its loop), the LUT
RAM queues and delay lines (367 DPR16X4), the four capture and calibration paths and the
register file. The out-of-context run printed no hold analysis, so hold was not checked, and only
one seed was run.

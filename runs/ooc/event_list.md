# event_list out-of-context timing

Command (target `core-ooc` in `mk/core.mk`, here with the build folder
`build/h_listctl`):

    scripts/ooc_timing.sh event_list 87 build/h_listctl/core/ooc/event_list rtl/core/event_list.sv

Result of the release 1.1 run, nextpnr-ecp5 0.11.1, LFE5U-85F grade 7, static
placer, with the 4,096-record list FIFO, the flush timer and the STOP flush of
the functional specification (List blocks):

    Info: Max frequency for clock 'clk': 90.92 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 97.13 MHz (PASS at 87.00 MHz)
    Info:               DP16KD:      16/    208     7%
    Info:           TRELLIS_FF:    1047/  83640     1%
    Info:         TRELLIS_COMB:    2037/  83640     2%
    Info:         TRELLIS_RAMW:     120/  10455     1%

The first line is the estimate before routing, and the second is the routed
figure. Yosys maps the list FIFO (4,096 x 64) to 16 DP16KD in the 4,096 x 4
shape, 8 more than release 1.0, and the eight channel queues to 120
TRELLIS_DPR16X4 (15 per queue, 58 bits wide).

## Cause and fix

In the first run the arbiter read each queue's LUT RAM through its read
address. So the round-robin priority chain, the 4:1 read and the 8:1 channel mux
all fell in one cycle ahead of the write stage, and the run reached 68.5 MHz. Each
queue now refills a head register from its LUT RAM, and the arbiter selects
between the eight head registers with an AND-OR over a one-hot grant. The
lowest-set-bit grant was first written as `x & -x`. It mapped to a carry chain
that was slower than LUT logic once routed, so it was rewritten as a priority
loop. The drop counters add the drops of a cycle one cycle later, which keeps the
32-bit saturating adders off the arbiter path.

| Run | Change | Fmax (routed) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 1 | queue read in the arbiter cycle | 68.50 MHz, fail | 1,806 | 494 |
| 2 | head registers, grant by carry chain | 91.11 MHz | 1,998 | 1,007 |
| 3 | grant by priority loop | 103.14 MHz | 1,935 | 1,007 |
| 4 | full FIFO holds the queues, gap marker spacing | 104.30 MHz | 1,987 | 1,011 |
| 5 | run 4 with the 2,048-record FIFO (commit 9738f6b) | 107.42 MHz | 1,937 | 1,015 |
| 6 | arbiter never waits, drops while the FIFO is full, resumes with room for 16 | 99.88 MHz | 1,940 | 1,012 |
| 7 | release 1.1: 4,096-record FIFO, 13-bit level, flush timer, STOP flush count | 97.13 MHz | 2,037 | 1,047 |

Runs 4 and 6 change behavior, not timing. The smoke test had shown that the gap
marker, at strict priority, filled the FIFO with gap markers alone under a
sustained overload. In run 4 a full FIFO held records in the channel queues and
dropped only at a full queue, so the gap marker came before older records and
the model could not follow the drops. Run 6 drops at the arbiter, writes the gap
marker for a full FIFO first when it resumes, and holds back the gap marker for
a queue overflow until the arbiter is idle. Run 5 was made for this comparison,
with the same command on `rtl/core/event_list.sv` of commit 9738f6b.

In run 6 the critical path ran from a queue's refill control through the grant
and the record mux into `write_record` (10.01 ns, 7.68 ns of it routing). The
loss of 7.5 MHz against run 5 is in the routing of that path.

Run 7 adds 97 LUTs and 35 flops for the 17-bit flush timer, the 13-bit count of
the STOP flush, the wider level and pointers, and the `list_send` compare. The
critical path does not pass through them. It starts at the same refill control
and now ends at the clock enables of a queue head register (10.30 ns, 8.17 ns
of it routing), and the margin to 87 MHz is 11.6%. The arbiter is unchanged
and only the default seed was run, so the 2.75 MHz lost against run 6 is taken
to be placement.

## Not checked

The LUT count is above what the requirements estimate for this unit. The
requirements give 2,500 LUTs for the event list and the readout arbiter
together. In release 1.0 the two units used 1,940 + 1,196 = 3,136
TRELLIS_COMB, and the event list alone now uses 2,037. These
shares are estimates from the difference between the yosys and nextpnr counts
and from yosys runs with parts removed. The channel queues take about 740 of
them (about 6 per DPR16X4), and the channel record mux about 300. Timing with
the unit placed inside the full design has not been run, and no seed other
than the default was tried for run 7.

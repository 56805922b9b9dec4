# Release 1.6 place and route seeds

## Before the release run: the two-edge return of TXE_N

`make pnr-seeds` ran on a clean clone of commit bb98b7e, whose RTL differs from
release 1.5 only in `usb_bridge`: the cycle that decides a refusal drives the oldest
word not taken (one LUT on the transmit queue's read address), and `present` no longer
waits for the decided `TXE_N`. The four seeds ran side by side from 07:43 UTC on
2026-12-23, with the rate runs (four at a time), the out-of-context bridge runs and
top-level testbench builds beside them.

| Seed | Routed in | core | usb | rx_a | rx_b | ctrl MHz | Least margin | Hold worst slack, met up to skew | Bridge to usb |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 33 min | 80.12 | 122.67 | 87.59 | 116.21 | 115.53 | 22.7% (usb) | 0.140 ns, 0.340 ns | 1.33 ns |
| 2 | 34 min | 73.78 | 119.59 | 91.82 | 111.77 | 114.56 | 13.5% (core) | 0.161 ns, 0.361 ns | 1.13 ns |
| 3 | 31 min | 74.25 | 126.34 | 90.39 | 163.35 | 115.18 | 14.2% (core) | 0.140 ns, 0.340 ns | 1.75 ns |
| 4 | 34 min | 66.12 | 120.31 | 85.10 | 125.42 | 127.36 | 1.7% (core) | 0.065 ns, 0.265 ns | 0.89 ns |

Every seed routed, met every clock, hold at the assumed 0.20 ns skew, the crossing
bounds with every listed pair reported (19 of 19), the clock rule and the receive
spread (0.847 ns on both ADCs):

```
committed seed 1: met, least clock margin 22.7% against 5.0%; other seeds met: [2, 3, 4], 2 needed
seeds not routed in their time: none
1 passed, 0 failed
```

The core clock is limited by routing on every seed: seed 1 from the event list's
`level_next` into run control's extension setting (12.48 ns, 8.36 ns of it routing),
seed 2 inside the event list's decision queue refill (13.56 ns, 10.81 ns of routing),
seed 3 inside the fast channel of channel 4 (13.47 ns, 11.55 ns of routing) and seed 4
inside run control's extension setting (15.13 ns, 12.17 ns of routing). Seed 4 meets
the core clock by 1.7%, which the release rule allows for a seed other than the
committed one.

The placement picture of seed 1 is `runs/pnr/placement_bb98b7e_seed1.png`:

```
python3 scripts/placement_png.py build/flow/seed1/routed.json \
    runs/pnr/placement_bb98b7e_seed1.png --run "commit bb98b7e, seed 1"
```

## Release run

`make release` on a clean clone of b5c0278 (the same RTL) placed and routed the four
seeds again from 08:35 UTC, beside the other release lanes, in 32 (seed 3) to 35
minutes. Every figure above came out the same, and the routed netlist of seed 1 is the
same file (`runs/release/release_1.6.md`).

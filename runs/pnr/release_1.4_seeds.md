# Release 1.4 place and route seeds

## Before the release run: the netlist of the registered trigger terms

`make pnr-seeds` ran on a clone of commit 5cd196b with the `channel_fast` change of
commit 2b6ed51 applied (the same logic; the committed file adds only the proof
assertions under `FORMAL` and the two broken variants, so the synthesized netlist
differs from that of 2b6ed51 only in the line numbers of its `src` attributes). The
four seeds ran side by side from 15:56 UTC on 2026-12-22, with CI and a testbench
build beside them.

| Seed | Ended | core | usb | rx_a | rx_b | ctrl MHz | Least margin | Hold, met up to skew |
|---|---|---|---|---|---|---|---|---|
| 1 | 16:32 | 81.18 | 114.36 | 93.57 | 121.95 | 108.23 | 14.4% (usb) | 0.005 ns, 0.205 ns |
| 2 | 16:39 | 68.22 | 120.69 | 95.17 | 147.04 | 113.99 | 5.0% (core, 4.95) | 0.140 ns, 0.340 ns |
| 3 | 16:42 | 71.59 | 119.49 | 90.39 | 142.59 | 101.52 | 10.1% (core) | 0.105 ns, 0.305 ns |
| 4 | 16:28 | 78.93 | 117.14 | 87.18 | 131.54 | 107.01 | 17.1% (usb) | 0.065 ns, 0.265 ns |

Every seed routed, met every clock, hold, the crossing bounds, the clock rule and the
receive spread. `pnr-checks` failed only the margin rule of the committed seed, which
was seed 2 at 4.95% against 5%. On the release 1.3 netlist the same four seeds gave
core 62.72, 72.99 and 71.15 MHz on seeds 1 to 3, and seed 4 did not route in 80
minutes.

Seed 4 is now the committed seed (`mk/flow.mk`), because it had the widest least
margin of the four.

## Release run

`make release` on a clean clone of e9a9bac placed and routed the four seeds again from
16:57 UTC, beside the other release lanes. Each seed gave the same clock, hold, crossing
and spread figures as above, in 38 (seed 4), 42, 47 and 49 minutes, and `pnr-checks`
passed: committed seed 4 met with 17.1% against 5.0%, seeds 1, 2 and 3 met, none
unrouted (`runs/release/release_1.4.md`).

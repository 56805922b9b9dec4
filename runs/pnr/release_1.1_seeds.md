# Release 1.1 place and route, seeds 1 to 4

`make pnr-seeds` ran inside `make release` from a clean clone of release commit 18fb141
with an empty build folder, on 2026-12-21 from 08:37 UTC. Synthesis took 528 s, and the
four seeds ran side by side with router1 and the 6 by 10 tile receiver regions, while
the rate, coverage and gates lanes shared the machine. `scripts/pnr.sh` stops a seed
after 80 minutes. `make pnr-checks` then ran the hold, crossing, clock rule and receive
spread checks on every seed. Frequencies are nextpnr's routed Fmax, and the spread and
pointer skew include 0.40 ns of assumed clock skew.

| Seed | Exit | usb MHz | core MHz | rx_a MHz | rx_b MHz | ctrl MHz | Hold worst, violations | Crossings | Clock rule | Spread A / B | Pointer skew, worst | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 124 (stopped at 80 min) | - | - | - | - | - | - | - | - | - | - | no |
| 2 (committed) | 0 | 109.97 | 71.95 | 96.19 | 137.01 | 117.87 | 0.065 ns, 0 | 18 passed, 0 failed | 15 passed, 0 failed | 0.835 / 0.832 ns | 1.112 ns | yes |
| 3 | 124 (stopped at 80 min) | - | - | - | - | - | - | - | - | - | - | no |
| 4 | 0 | 121.98 | 71.67 | 84.86 | 138.64 | 120.96 | 0.161 ns, 0 | 18 passed, 0 failed | 15 passed, 0 failed | 1.056 / 0.801 ns | 0.914 ns | yes |

Seed 1 never left the static placer's strict legalisation of 77,768 cells, as in the
trial of run 5 (`runs/pnr/record.md`). Seed 3 was still routing when it was stopped
(11,387 overused wires after 3,488 s of routing); the frequencies that the summary
prints for it are nextpnr's estimates after placement (usb 99.63, core 56.57, rx_a
62.68 MHz), not routed results.

The requirements' rule, every clock met with hold on the committed seed and on one of
three others, with no allow-fail or allow-unconstrained option, is met by seeds 2 and 4.
The committed seed has 10.0% of margin on usb and 10.7% on core. The project's stricter
rule also asks for the receive spread bound of 1.0 ns, which seed 4 misses on ADC A by
0.056 ns, so `make pnr-seeds` failed:

```
seed 1: FAILED to report (no Fmax line)
seed 2: exit 0, routed True, hold worst slack 0.065 ns, 0 violations, crossings passed, clock rule passed, receive spread passed, all clocks met
seed 3: exit 124, routed False, hold not analysed (no routed.sdf), crossings NOT passed (1 failed), clock rule NOT passed (1 failed), receive spread NOT passed (1 failed), NOT met
seed 4: exit 0, routed True, hold worst slack 0.161 ns, 0 violations, crossings passed, clock rule passed, receive spread NOT passed (1 failed), NOT met
committed seed 2: met; other seeds met: none
0 passed, 1 failed
```

The results of seeds 2 and 4 equal those of the trial on commit 65d7f48, whose RTL,
constraints and placement script are the same, because nextpnr is deterministic.
`runs/pnr/placement_seed2.png` shows the placement of the committed seed.

## Same pins

`git diff c0f518e 18fb141 -- constraints/ballast.lpf` is empty, so every LPF site and
I/O standard line is that of release 1.0.

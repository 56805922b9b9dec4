# Release 1.2 place and route, seeds 1 to 4

`make pnr-seeds` ran inside `make release` from a clean clone of release commit 85a6ff9
with an empty build folder, on 2026-12-21 from 15:30 UTC, after 775 s of synthesis. The
four seeds ran side by side with the static placer, router1, the fixed crossing sites
and the bound crossing routes, while the rate, coverage and gates lanes shared the
machine. `scripts/pnr.sh` stops a seed after 80 minutes (4,800 s). `make pnr-checks`
then ran the hold, crossing, clock rule and receive spread checks on every seed.
Frequencies are nextpnr's routed Fmax, and the spread and pointer skew include 0.40 ns
of assumed clock skew. No allow-fail or allow-unconstrained option was used.

| Seed | Exit, wall time | usb MHz | core MHz | rx_a MHz | rx_b MHz | ctrl MHz | Least margin | Hold worst, violations | Hold met up to a skew of | Crossings | Clock rule | Spread A / B | Pointer skew, worst | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 0, 3,642 s | 105.83 | 71.77 | 95.80 | 159.24 | 119.36 | 5.8% (usb) | 0.073 ns, 0 | 0.273 ns | 18 passed, 0 failed | 15 passed, 0 failed | 0.847 / 0.847 ns | 1.274 ns | yes |
| 2 (committed) | 0, 4,630 s | 121.73 | 79.85 | 90.79 | 152.00 | 115.46 | 21.7% (usb) | 0.065 ns, 0 | 0.265 ns | 18 passed, 0 failed | 15 passed, 0 failed | 0.847 / 0.847 ns | 1.242 ns | yes |
| 3 | 0, 3,729 s | 118.67 | 76.48 | 95.48 | 152.39 | 112.59 | 17.7% (core) | 0.161 ns, 0 | 0.361 ns | 18 passed, 0 failed | 15 passed, 0 failed | 0.847 / 0.847 ns | 1.351 ns | yes |
| 4 | 124, stopped at 4,800 s | - | - | - | - | - | - | - | - | - | - | - | - | no |

Seed 4 was still routing when it was stopped, with 32,183 arcs left after 3,036 s of
routing; the frequencies that the summary prints for it are nextpnr's estimates, not
routed results. Placement took about 28 minutes on every seed and router1 between 33
and 50 minutes on the three seeds that finished. The image fills 71,820 of 83,640 logic
cells after packing (85.9%, `runs/utilization/record.md`), and router1 needs more time
on some placements than the 80 minutes of a seed leave it (`runs/pnr/diagnosis_1.2.md`).

The committed seed and two others meet every clock with hold, the crossing bounds, the
clock rule and the receive spread bound, and the committed seed has 21.7% or more on
every clock. The spread is 0.847 ns on both ADCs of every routed seed, because the
crossing arcs are bound to the same paths before routing. `make pnr-seeds` failed only
because seed 4 did not route in its time:

```
seed 1: exit 0, routed True, hold worst slack 0.073 ns, 0 violations, met up to 0.273 ns of skew, crossings passed, clock rule passed, receive spread passed, all clocks met
seed 2: exit 0, routed True, hold worst slack 0.065 ns, 0 violations, met up to 0.265 ns of skew, crossings passed, clock rule passed, receive spread passed, all clocks met
seed 3: exit 0, routed True, hold worst slack 0.161 ns, 0 violations, met up to 0.361 ns of skew, crossings passed, clock rule passed, receive spread passed, all clocks met
seed 4: exit 124, routed False, hold not analysed (no routed.sdf), crossings NOT passed (1 failed), clock rule NOT passed (1 failed), receive spread NOT passed (1 failed), NOT met
committed seed 2: met, least clock margin 21.7% against 5.0%; other seeds met: [1, 3], 2 needed
seeds not routed in their time: [4]
0 passed, 1 failed
```

`runs/pnr/placement_release_1.2_seed2.png` shows the placement of the committed seed.

## Same pins

`git diff c0f518e 85a6ff9 -- constraints/ballast.lpf` is empty, so every LPF site and
I/O standard line is that of release 1.0.

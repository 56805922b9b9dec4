# Release 1.4 run record

Release 1.4 is commit e9a9bac. `make release` (`scripts/release.sh`) was run once from
a clean clone of it with an empty build folder and an empty `HOME`, on 2026-12-22
from 16:49 UTC, in 3,573 s of wall time. It ended with 12 passed, 0 failed. The
machine ran nothing else until 17:42, when CI started on a second clone.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | passed | 418 s |
| `make pack` | passed | 15 s |
| `make pnr-seeds` | passed | 3100 s |
| `make utilization` | passed | 40 s |
| `make rate-runs-selfcheck` | passed | 993 s |
| `make rate-runs` | passed | 1523 s |
| `make release-coverage-selfcheck` | passed | 1 s |
| `make release-coverage` | passed | 3064 s |
| `make release-fourstate-selfcheck` | passed | 4 s |
| `make release-fourstate` | passed | 91 s |
| `make release-netlist-selfcheck` | passed | 1548 s |
| `make release-netlist` | passed | 1139 s |

## Place and route (`make pnr-seeds`, router1, fixed receiver sites)

The four seeds ran side by side from 16:57 UTC.

| Seed | Routed in | core | usb | rx_a | rx_b | ctrl MHz | Least margin | Hold worst slack, met up to skew | Crossings | Spread A / B |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 42 min | 81.18 | 114.36 | 93.57 | 121.95 | 108.23 | 14.4% (usb) | 0.005 ns, 0.205 ns | 18/0 | 0.847 / 0.847 ns |
| 2 | 47 min | 68.22 | 120.69 | 95.17 | 147.04 | 113.99 | 5.0% (core, 4.95) | 0.140 ns, 0.340 ns | 18/0 | 0.847 / 0.847 ns |
| 3 | 49 min | 71.59 | 119.49 | 90.39 | 142.59 | 101.52 | 10.1% (core) | 0.105 ns, 0.305 ns | 18/0 | 0.847 / 0.847 ns |
| 4 (committed) | 38 min | 78.93 | 117.14 | 87.18 | 131.54 | 107.01 | 17.1% (usb) | 0.065 ns, 0.265 ns | 18/0 | 0.847 / 0.847 ns |

`scripts/pnr_summary.py` with the release rule:

```
committed seed 4: met, least clock margin 17.1% against 5.0%; other seeds met: [1, 2, 3], 2 needed
seeds not routed in their time: none
1 passed, 0 failed
```

Every seed met every clock, hold at the assumed 0.20 ns skew, the crossing bounds with
every listed pair reported (`--require-all`), the clock rule and the receive spread.
The figures equal those of the run before the release on the same logic
(`runs/pnr/release_1.4_seeds.md`). On the committed seed the core clock is now limited
in the event list (`list.level_next` into a clock enable, 12.67 ns, 9.92 ns of it
routing), and on seed 2 by the same logic (14.66 ns). Seed 1 meets hold only up to
0.205 ns of primary clock skew.

The placement picture of the committed seed is `runs/pnr/placement_release_1.4_seed4.png`:

```
python3 scripts/placement_png.py build/flow/seed4/routed.json \
    runs/pnr/placement_release_1.4_seed4.png --run "release 1.4, seed 4, commit e9a9bac"
```

## Other lanes

- Utilization: 67,735 LUT sites, 71,879 packed cells of 83,640 (85.9%), 59,630 flops,
  196 block RAMs, 24 multipliers.
- Rate runs: 9 passed, 0 failed (loss 138, budget 145, plain 144, overrun 124,
  sca_stall 78, sca 556, drain 106, limit 105, limit_loss 98 checks); the self-check
  ended 34 passed, 0 failed.
- Line coverage: 97.9% of 3,601 lines (93.9% counting every point),
  `runs/release/coverage.md`.
- Four-state power-up run 29 passed, 0 failed; its self-check reported the planted
  unknown on `trig_out`.
- Netlist smoke test 84 passed, 0 failed; its self-check caught the corrupted record.

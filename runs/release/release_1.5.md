# Release 1.5 run record

Release 1.5 is commit cd88ee8. `make release` (`scripts/release.sh`) was run once from
a clean clone of it with an empty build folder and an empty `HOME`, on 2026-12-23 from
03:14 UTC, in 5,316 s of wall time. It ended with 10 passed, 2 failed. The machine ran
nothing else until 04:42, when CI started on a second clone as the last seed had
stopped.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | passed | 311 s |
| `make pack` | passed | 12 s |
| `make pnr-seeds` | failed | 4942 s |
| `make utilization` | passed | 51 s |
| `make rate-runs-selfcheck` | passed | 965 s |
| `make rate-runs` | failed | 1577 s |
| `make release-coverage-selfcheck` | passed | 1 s |
| `make release-coverage` | passed | 2348 s |
| `make release-fourstate-selfcheck` | passed | 2 s |
| `make release-fourstate` | passed | 46 s |
| `make release-netlist-selfcheck` | passed | 1328 s |
| `make release-netlist` | passed | 1243 s |

## Place and route (`make pnr-seeds`, router1, fixed receiver sites)

The four seeds ran side by side from 03:19 UTC, beside the other release lanes.

| Seed | Routed in | core | usb | rx_a | rx_b | ctrl MHz | Least margin | Hold worst slack, met up to skew | Bridge to usb |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 32 min | 75.67 | 118.51 | 84.11 | 117.61 | 113.37 | 16.4% (core) | 0.105 ns, 0.305 ns | 1.05 ns |
| 2 | stopped at 80 min | - | - | - | - | - | - | not analysed | - |
| 3 | 67 min | 69.83 | 110.84 | 91.37 | 138.18 | 110.28 | 7.4% (core) | 0.161 ns, 0.361 ns | 1.66 ns |
| 4 | 37 min | 69.43 | 115.41 | 92.70 | 171.82 | 117.91 | 6.8% (core) | 0.065 ns, 0.265 ns | 1.59 ns |

```
committed seed 1: met, least clock margin 16.4% against 5.0%; other seeds met: [3, 4], 2 needed
seeds not routed in their time: [2]
0 passed, 1 failed
```

Seeds 1, 3 and 4 met every clock, hold at the assumed 0.20 ns skew, the crossing bounds
with every listed pair reported (19 of 19), the clock rule and the receive spread
(0.847 ns on both ADCs). Their figures equal those of the run on commit 7ca107a
(`runs/pnr/release_1.5_seeds.md`), whose RTL is the same. Seed 2 was stopped by the
80-minute limit of `scripts/pnr.sh` while routing, at iteration 691,000 with 9,982
overused wires; on 7ca107a, with less load beside it, the same placement routed in 73
minutes and met every clock. The release rule asks for every seed routed in its time,
so `pnr-seeds` fails.

The placement picture of the committed seed is `runs/pnr/placement_release_1.5_seed1.png`:

```
python3 scripts/placement_png.py build/flow/seed1/routed.json \
    runs/pnr/placement_release_1.5_seed1.png --run "release 1.5, seed 1, commit cd88ee8"
```

## Rate runs

`make rate-runs` ended with 7 passed, 2 failed (budget 145, loss 138, plain 144, sca
556, sca_stall 78, limit 105 and limit_loss 98 checks passed):

```
FAIL: drain limit_drain: the pixel record behind the stall takes 287.5 to 289.0 us to cross (pixel 1 in 292.42 us)
rate drain limit_drain: list held from the stall start for 481.9 us, highest level 3817 of 4,096
FAIL: overrun rate_overrun: every pixel record with its MERGED and OVERRUN flags and word 3 as the model ( pixel 22 flags 00 and word 3 20001, model 00 and 20000;)
```

The drain run holds the host at 59 of every 200 bridge edges. In release 1.4 the
record took 288.10 us, 1.92 edges lost per return of `TXE_N`; here it took 292.42 us,
2.77 edges per return. The bridge now decides a transfer one cycle after its edge and
drives again only once `TXE_N` has been low for two cycles, so each return of `TXE_N`
costs three edges, not two. The functional specification (List stall budget) now
counts three. The stimulus still gives a drain just inside the budget only with two,
so the check fails; no list record was dropped, and the list peaked at 3,817 of 4,096.

The overrun run gives pixel 22 a length one cycle longer than the model. The cause was
not traced.

## Other lanes

- Utilization: 67,762 LUT sites, 71,908 packed cells of 83,640 (86.0%), 12 passed,
  0 failed.
- Line coverage: 97.9% of 3,623 lines (94.0% counting every point),
  `runs/release/coverage.md`.
- Four-state power-up run 29 passed, 0 failed; its self-check reported the planted
  unknown on `trig_out`.
- Netlist smoke test 84 passed, 0 failed; its self-check caught the corrupted record.
- The rate-run self-check ended 34 passed, 0 failed.

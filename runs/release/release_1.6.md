# Release 1.6 run record

Release 1.6 is commit b5c0278. `make release` (`scripts/release.sh`) was run once from
a clean clone of it with an empty build folder and an empty `HOME`, on 2026-12-23 from
08:30 UTC, in 2,570 s of wall time. It ended with 12 passed, 0 failed. Three top-level
testbench runs (`make test-top-bridge-full`, `-edges` and `-fall`) ran beside it in
another checkout until 08:54; CI started on a second clone after it ended.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | passed | 293 s |
| `make pack` | passed | 12 s |
| `make pnr-seeds` | passed | 2227 s |
| `make utilization` | passed | 38 s |
| `make rate-runs-selfcheck` | passed | 944 s |
| `make rate-runs` | passed | 1513 s |
| `make release-coverage-selfcheck` | passed | 0 s |
| `make release-coverage` | passed | 2270 s |
| `make release-fourstate-selfcheck` | passed | 2 s |
| `make release-fourstate` | passed | 47 s |
| `make release-netlist-selfcheck` | passed | 1358 s |
| `make release-netlist` | passed | 1019 s |

## What changed

Release 1.5 decided each upstream transfer a cycle after its edge and drove again only
once `TXE_N` had been low at two edges, so each return of `TXE_N` cost three bridge
edges. In `usb_bridge` the cycle that decides a refusal now drives the oldest word not
taken, and `present` needs only the registered `TXE_N`. A return costs two edges, as in
release 1.4, and a word still leaves the transmit queue only when its edge was given
with `TXE_N` low.

| Host refusing edges 7, 8 and 9 of every ten (scenario bridge_drain) | Edges per pixel record | Words per 10 edges |
|---|---|---|
| RTL of release 1.5 (0475c58) | 20,558 and 20,553 | 4.0 |
| RTL of release 1.6 (b5c0278) | 16,449 and 16,444 | 5.0 |
| Bound (List stall budget) | 16,454 | |

## Place and route (`make pnr-seeds`, router1, fixed receiver sites)

The four seeds ran side by side from 08:35 UTC, beside the other release lanes.

| Seed | Routed in | core | usb | rx_a | rx_b | ctrl MHz | Least margin | Hold worst slack, met up to skew | Bridge to usb |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 35 min | 80.12 | 122.67 | 87.59 | 116.21 | 115.53 | 22.7% (usb) | 0.140 ns, 0.340 ns | 1.33 ns |
| 2 | 35 min | 73.78 | 119.59 | 91.82 | 111.77 | 114.56 | 13.5% (core) | 0.161 ns, 0.361 ns | 1.13 ns |
| 3 | 32 min | 74.25 | 126.34 | 90.39 | 163.35 | 115.18 | 14.2% (core) | 0.140 ns, 0.340 ns | 1.75 ns |
| 4 | 35 min | 66.12 | 120.31 | 85.10 | 125.42 | 127.36 | 1.7% (core) | 0.065 ns, 0.265 ns | 0.89 ns |

```
committed seed 1: met, least clock margin 22.7% against 5.0%; other seeds met: [2, 3, 4], 2 needed
seeds not routed in their time: none
```

Every seed met every clock, hold at the assumed 0.20 ns skew, the crossing bounds with
every listed pair reported (19 of 19), the clock rule and the receive spread (0.847 ns
on both ADCs). The figures equal those of the run on commit bb98b7e
(`runs/pnr/release_1.6_seeds.md`), whose RTL is the same; the routed netlist of seed 1
is byte for byte the same file. The placement picture of the committed seed is
`runs/pnr/placement_release_1.6_seed1.png`:

```
python3 scripts/placement_png.py build/flow/seed1/routed.json \
    runs/pnr/placement_release_1.6_seed1.png --run "release 1.6, seed 1, commit b5c0278"
```

## Rate runs

`make rate-runs` ended with 9 passed, 0 failed (budget 145, plain 144, loss 138,
overrun 124, sca 556, sca_stall 78, drain 106, limit 105 and limit_loss 98 checks):

```
drain: rate drain limit_drain: list held from the stall start for 476.7 us, highest level 3774 of 4,096
drain: rate drain limit_drain: pixel record 1 crossed in 288.10 us with the host taking 59 of every 200 bridge edges
overrun: pass: overrun rate_overrun: every pixel record with its MERGED and OVERRUN flags and word 3 as the model
```

| Drain run | Record crossed in | List held | Highest level |
|---|---|---|---|
| Release 1.4 (e9a9bac) | 288.10 us | 476.7 us | 3,774 |
| Release 1.5 (cd88ee8) | 292.42 us | 481.9 us | 3,817 |
| Release 1.6 (b5c0278) | 288.10 us | 476.7 us | 3,774 |

The overrun run, which gave pixel 22 one cycle more than the model in release 1.5,
passes with the two-edge return. How the third edge moved that pixel's length was not
traced.

## Other lanes

- Utilization: 67,775 LUT sites, 71,921 packed cells of 83,640 (86.0%), 12 passed,
  0 failed.
- Line coverage: 97.9% of 3,622 lines (94.0% counting every point),
  `runs/release/coverage.md`. `usb_bridge` 106 of 107 lines.
- Four-state power-up run 29 passed, 0 failed; its self-check reported the planted
  unknown on `trig_out`.
- Netlist smoke test 84 passed, 0 failed; its self-check caught the corrupted record.
- The rate-run self-check ended 34 passed, 0 failed.

## Beside the release

On commit b5c0278 in another checkout, from 08:31 UTC:

| Run | Result | Wall time |
|---|---|---|
| `make test-top-bridge-full` (30 stop runs, every write case, bridge_drain) | 1,214 passed, 0 failed | 1,372 s |
| `make test-top-bridge-edges` | 411 passed, 0 failed, whole writes executed from 3 further bridge edges | 314 s |
| `make test-top-bridge-fall` | 164 passed, 0 failed | 145 s |

Not run for this release: `make test-top-full` and the out-of-context runs of units
other than the bridge and its FIFOs.

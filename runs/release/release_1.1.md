# Release 1.1 runs

Release 1.1 is commit 18fb141. `make release` (`scripts/release.sh`) was run once from
a clean clone of that commit with an empty build folder, on 2026-12-21 from 08:28 UTC,
its four lanes side by side. It took 5,525 s and ended with 11 passed, 1 failed.

| Lane | Target | Result | Wall time |
|---|---|---|---|
| pnr | `make synth` | passed, 60,229 LUTs, 196 EBR | 528 s |
| pnr | `make pack` | passed | 21 s |
| pnr | `make pnr-seeds` | failed: seeds 2 (committed) and 4 meet every clock with hold, crossings and the clock rule, seed 4 misses the receive spread bound on ADC A, seeds 1 and 3 were stopped at 80 minutes (`runs/pnr/release_1.1_seeds.md`) | 4,946 s |
| pnr | `make utilization` | passed, 10 passed, 0 failed (`runs/utilization/record.md`) | 30 s |
| rate | `make rate-runs-selfcheck` | passed | 921 s |
| rate | `make rate-runs` | passed, 6 runs, 6 passed, 0 failed (`runs/rate/record.md`) | 1,847 s |
| coverage | `make release-coverage-selfcheck` | passed | 0 s |
| coverage | `make release-coverage` | passed, 97.7% of 3,320 lines (`runs/release/coverage.md`) | 2,739 s |
| gates | `make release-fourstate-selfcheck` | passed, the planted X on `trig_out` reported | 4 s |
| gates | `make release-fourstate` | passed, 29 passed, 0 failed | 133 s |
| gates | `make release-netlist-selfcheck` | passed, the corrupted record caught | 2,261 s |
| gates | `make release-netlist` | passed, setup and scenario a on the synthesized netlist, 83 passed, 0 failed | 1,682 s |

An earlier start of the same target on commit 9e3d3e4 was stopped after 44 minutes,
because CI on that commit failed the histogram proof: its harness still expected a late
increment only for bins in range. Commit 18fb141 fixes the harness and shortens the
seed time limit from 100 to 80 minutes, and the release was started again from it.

`make pnr-seeds` failed only on the project's receive spread rule, as in release 1.0.
Every other release check passed on the release commit itself.

CI (`.ci/run`) on a clean clone of 18fb141 with an empty `HOME`, beside the last hour of
the release run, gave 49 passed, 0 failed in 1,317 s.

The rate runs of the rate lane gave the figures of `runs/rate/record.md`, which were
first made on the working tree before the release commit:

```
rate: rate overrun rate_overrun: 16 records, 1 MERGED and 13 OVERRUN in the model
rate: run overrun rate_overrun: 12010 list records expected, 1 gap markers counting 69341 drops, LIST_DROPPED 69341
rate-runs: 6 passed, 0 failed
```

The LPF is unchanged: `git diff c0f518e 18fb141 -- constraints/ballast.lpf` is empty.

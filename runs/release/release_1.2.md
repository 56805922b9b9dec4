# Release 1.2 runs

Release 1.2 is commit 85a6ff9. `make release` (`scripts/release.sh`) was run once from
a clean clone of that commit with an empty build folder, on 2026-12-21 from 15:17 UTC,
its four lanes side by side. It took 5,928 s and ended with 11 passed, 1 failed.

| Lane | Target | Result | Wall time |
|---|---|---|---|
| pnr | `make synth` | passed, 67,674 LUT sites, 196 EBR | 775 s |
| pnr | `make pack` | passed | 30 s |
| pnr | `make pnr-seeds` | failed: seeds 2 (committed), 1 and 3 meet every clock with hold, crossings, the clock rule and the receive spread bound, the committed seed with 21.7% or more on every clock; seed 4 was stopped at 80 minutes while routing (`runs/pnr/release_1.2_seeds.md`) | 5,030 s |
| pnr | `make utilization` | passed, 12 passed, 0 failed (`runs/utilization/record.md`) | 93 s |
| rate | `make rate-runs-selfcheck` | passed | 1,526 s |
| rate | `make rate-runs` | passed, 9 runs, 9 passed, 0 failed (`runs/rate/record.md`) | 2,234 s |
| coverage | `make release-coverage-selfcheck` | passed | 0 s |
| coverage | `make release-coverage` | passed, 97.9% of 3,583 lines (`runs/release/coverage.md`) | 4,442 s |
| gates | `make release-fourstate-selfcheck` | passed, the planted X on `trig_out` reported | 4 s |
| gates | `make release-fourstate` | passed, 29 passed, 0 failed | 139 s |
| gates | `make release-netlist-selfcheck` | passed, the corrupted record caught | 2,881 s |
| gates | `make release-netlist` | passed, setup and scenario a on the synthesized netlist, 83 passed, 0 failed | 1,788 s |

`make pnr-seeds` failed only because seed 4 did not route within the 80 minutes of a
seed. Every other release check passed on the release commit itself.

An earlier start of the same target on commit 049ae53 was stopped after 36 minutes,
because its netlist smoke test did not compile: the usb reset word account of scenario b
reads bridge signals that the flat netlist does not have. Commit 85a6ff9 leaves that
account out of the netlist build, and the release was started again from it. Its RTL,
flow and constraints are those of 049ae53.

## Same pins

`git diff c0f518e 85a6ff9 -- constraints/ballast.lpf` prints nothing, so every LPF
site and I/O standard line is that of release 1.0.

## CI

A CI run (`.ci/run`) on a clean clone of 85a6ff9 with an empty `HOME`, started at nice 19
beside the release run, ended 54 passed, 2 failed in 2,694 s. The two failures were time
limits: `histogram-formal` (300 s per proof task, its windows task was stopped at step
34) and `core-budget-selfcheck` (120 s per planted fault, two runs stopped), both on a
machine saturated by the release. The same targets passed in CI on commit 63def19, with
the same RTL and harness, in 245 s and 232 s.

After the release run, CI on another clean clone of 85a6ff9 with an empty `HOME`, on an
otherwise idle machine, gave 57 passed, 0 failed in 1,952 s.

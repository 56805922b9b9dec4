# CI run record

`.ci/run` runs every lint and test target in lanes side by side. Each top-level
testbench run has a wall-clock limit (`mk/tb_top.mk`) that only stops a hung process,
since the testbench stops itself at its simulated time limit.

## Commit f7a10b7

CI on the CI host: 56 passed, 2 failed, 1,931 s. `test-top` and `test-top-counters`
reached their 900 s wall-clock limit while still passing checks (scenario c and
scenario bridge_record). The other lanes took about 2.4 times as long as on an idle
machine (`test-top-sca` 797 s, `test-channel` 31 s).

`.ci/run` on a clean clone of the same commit on an idle 15-core machine, empty `HOME`:
58 passed, 0 failed, 859 s. `test-top` 367 s, `test-top-counters` 402 s,
`test-top-extra` 341 s, `test-top-sca` 331 s, `test-top-sca-selfcheck` 317 s, testbench
build about 6 minutes.

## Change

- The wall-clock limits of `test-top`, `test-top-extra`, `test-top-counters`,
  `test-top-sca` and their self-checks went from 900 s to 2,700 s, about six times the
  idle wall time of the longest.
- Scenarios p and q (PLL losses, receiver resets) joined CI as `test-top-resets`, with
  `test-top-resets-selfcheck` after it in a lane of its own.

The run of the changed tree on the idle machine, with the testbench already built, took
486 s: 60 passed, 0 failed, `test-top-resets` 164 s, `test-top-resets-selfcheck` 186 s,
`test-top-counters` 413 s. The figures of the clean clone of the commit that carries
these changes are in the README.

## Commits 5cd196b and e9a9bac

`.ci/run` on a clean clone of 5cd196b with an empty `HOME`, beside four place and route
seeds and a `test-top-full` run: 60 passed, 0 failed, 1,003 s.

`.ci/run` on a clean clone of e9a9bac (release 1.4) with an empty `HOME`, on a machine
otherwise idle after the release run: 61 passed, 0 failed, 937 s. `test-top` 389 s
(449 passed), `test-top-extra` 348 s (451), `test-top-counters` 410 s (518),
`test-top-sca` 332 s (498), `test-top-resets` 165 s (188), `test-top-resets-selfcheck`
169 s.

`.ci/run` on a clean clone of 859e557 (release 1.4 with a new smoke-ctrl case and
records) with an empty `HOME`: 61 passed, 0 failed, 943 s.

## Commits cd88ee8 and cd62118

`.ci/run` on a clean clone of cd88ee8 (release 1.5) with an empty `HOME`, started as
the release run's last seed stopped: 63 passed, 1 failed, 901 s. `test-faults` failed
because planted fault 5 named line 111 of `constraints/ballast.lpf`, which the
`clk_bridge` frequency line had moved to 112:

```
faults: 5 constraints/ballast.lpf:111 FAILED (line gone; remove the row)
```

The row was moved to line 112 in cd62118. `.ci/run` on a clean clone of cd62118 with
an empty `HOME`, on an otherwise idle machine: 64 passed, 0 failed, 790 s. `test-top`
454 s (449 passed), `test-top-extra` 430 s (451), `test-top-counters` 486 s (518),
`test-top-sca` 393 s (498), `test-top-resets` 196 s (188), `test-top-bridge` 215 s
(198) and `test-top-bridge-selfcheck` 155 s in the new bridge lane, `test-faults` 90 s
(8 passed).

## Commit b5c0278 (release 1.6)

`.ci/run` on a clean clone of b5c0278 with an empty `HOME`, started after the release
run had ended, on an otherwise idle machine: 64 passed, 0 failed, 712 s. `test-top`
410 s (449 passed), `test-top-extra` 379 s (451), `test-top-counters` 425 s (518),
`test-top-sca` 348 s (498), `test-top-resets` 174 s (188), `test-top-bridge` 235 s
(235, bridge_drain included) and `test-top-bridge-selfcheck` 185 s (11 of 11 planted
faults caught), `test-faults` 73 s.

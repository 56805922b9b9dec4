# Release 1.3 run record

Release 1.3 is commit fb0949d. `make release` (`scripts/release.sh`) was run once from
a clean clone of it with an empty build folder, on 2026-12-22 from 09:33 UTC, in
6,158 s of wall time. It ended with 11 passed, 1 failed.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | passed | 703 s |
| `make pack` | passed | 19 s |
| `make pnr-seeds` | failed | 5068 s |
| `make utilization` | passed | 86 s |
| `make rate-runs-selfcheck` | passed | 2059 s |
| `make rate-runs` | passed | 3325 s |
| `make release-coverage-selfcheck` | passed | 1 s |
| `make release-coverage` | passed | 6157 s |
| `make release-fourstate-selfcheck` | passed | 4 s |
| `make release-fourstate` | passed | 132 s |
| `make release-netlist-selfcheck` | passed | 3196 s |
| `make release-netlist` | passed | 2693 s |

## Place and route (`make pnr-seeds`, router1, fixed receiver sites)

| Seed | Routed | core | usb | rx_a | rx_b | ctrl | Hold | Crossings | Spread |
|---|---|---|---|---|---|---|---|---|---|
| 1 | yes | 62.72 MHz, FAIL at 65 | 124.49 | 87.80 | 123.40 | 106.12 | met, 0.161 ns worst slack | 18/0 | passed |
| 2 (committed) | yes | 72.99 | 120.41 | 83.06 | 123.44 | 120.16 | met, 0.005 ns worst slack, up to 0.205 ns skew | 18/0 | passed |
| 3 | yes | 71.15 | 112.44 | 94.61 | 159.57 | 113.69 | met, 0.161 ns, up to 0.361 ns skew | 18/0 | passed |
| 4 | no, stopped at 80 min | - | - | - | - | - | not analysed | - | - |

The committed seed meets every clock with a least margin of 12.3% (core) against the
5% rule, and seed 3 meets every clock. The release rule asks for two more seeds, so
`make pnr-seeds` fails: seed 1 misses the core clock by 3.5% and seed 4 did not route
in its time. In release 1.2 seeds 1 to 3 met every clock (core 71.77, 79.85 and 76.48
MHz). The RTL change of this release adds a few control flops and removes the flush
terms, so the spread of core Fmax over seeds (62.72 to 72.99 MHz here) reflects the
placement at 85.9% fill rather than a new path; the critical core paths were not
compared with release 1.2 in this run. The routed crossings check now runs with
--require-all, and every listed pair was reported on seeds 1 to 3.

## Other lanes

- Utilization: 67,723 LUT sites, 71,871 packed cells of 83,640 (85.9%).
- Rate runs: 9 passed, 0 failed (plain, overrun, sca_stall, sca, drain, limit, limit_loss and the others).
- Line coverage: 97.9% of 3,597 lines (93.9% counting every point).
- Four-state power-up run and netlist smoke test passed with their self-checks.

The placement picture `runs/pnr/placement_release_1.3_seed2.png` comes from a second
`make pnr SEED=2` on a clean clone of fb0949d, run on 2026-12-22 from 15:04 UTC on an
idle machine (30 minutes, exit status 0). It gave the same figures as the release run
(core 72.99, usb 120.41, rx_a 83.06, rx_b 123.44, ctrl 120.16 MHz), since nextpnr is
deterministic for a given netlist and seed. It was drawn with:

```
python3 scripts/placement_png.py build/flow/seed2/routed.json \
    runs/pnr/placement_release_1.3_seed2.png --run "release 1.3, seed 2, commit fb0949d"
```

CI was not run on a clean clone of fb0949d; `runs/release/ci.md` has the CI of the
commits after it.

# Release 1.2 place and route diagnosis

These runs placed and routed the release 1.2 image with the SCA logic in, on seeds 1 to
4, to find why seeds stall or do not converge and to judge each fix on all four seeds.
The netlist was synthesized (`make synth`, Yosys 0.69) from a snapshot of the working
tree on commit 52cff0f, with the RTL of that day's uncommitted SCA work. nextpnr-ecp5
0.11.1 ran with the static placer and no allow-fail or allow-unconstrained option.
`scripts/hold_check.py`, `scripts/crossings.py`, the `pnr-clocks` rule of
`scripts/pincheck.py` and `scripts/rx_spread.py` ran on every routed seed as
`make pnr-checks` runs them. The machine was shared, with a load of 10 to 27 on 15
cores, so nextpnr got 57% to 80% of a core and every time below is wall time under that
load.

## Round 1: the flow as found

The four seeds ran side by side with the fixed crossing sites, router1, a switch to
router2 after 2,100 s of routing and the 4,800 s limit of a seed. Only seed 4 routed.
Placement alone took 2,649 to 2,899 s, so router1 reached the limit before its share
ended and router2 never ran:

```
Info:     510000 |   120019     382527 |  509   491 |     36410|       5.22    1955.71|   (seed 1, stopped)
Info:     553000 |   125042     418776 |  378   590 |      6806|       7.63    1920.79|   (seed 2, stopped)
Info:     551622 |   120166     421524 |  172   420 |         0|       7.61    1805.09|   (seed 4, routed)
```

The cause is the size of the netlist. Packing gives 71,686 logic cells of 83,640 (85%),
against about 63,750 (76%) for release 1.1 and the 67,000 (80%) that the plan allowed
for the SCA logic. `scripts/unit_report.py` puts the histogram engine at 14,210 LUTs
against 6,757 in release 1.1, about 930 more per channel where 300 to 400 were planned.

```
Info: 	          TRELLIS_FF:   59516/  83640    71%
Info: 	        TRELLIS_COMB:   71686/  83640    85%
Info: 	              DP16KD:     196/    208    94%
```

Router2 was run on the same four placements (`REPLAY=` in `scripts/pnr.sh`) to see
whether it could take over. It diverged on every seed. The overused wires fell to
6,917, 3,626, 6,838 and 1,681 (seeds 1 to 4) by iteration 14 to 24 and then rose again:

```
Info:     iter=24 wires=1549460 overused=1681 overuse=1689 archfail=NA
Info:     iter=30 wires=1555554 overused=2156 overuse=2167 archfail=NA
Info:     iter=39 wires=1570326 overused=5117 overuse=5174 archfail=NA
```

Its congestion maps put the overuse in the middle of the die (X60 to X98, Y41 to Y64),
where the readout meets the eight channels. The nets that `scripts/pnr_diagnose.py`
names there are the readout's SCA word selection (`packets.held_sca_*`, up to 31
overused wires each), `mem_clear` (608 LUT inputs in all eight histograms across X18
to X103, driven by one LUT with no stage) and each channel's `run_start_stage` (651
clock enables, channel 1 spread from X3 to X121). None of these is in a flow file.

Router1 without a limit (the same placements, `REPLAY=`) routed every seed, so the
router converges and only the time is short. Seeds 1 and 3 need more than the whole
limit for routing alone:

| Seed | Placement | Router1 | Projected seed | usb | core | rx_a | rx_b | ctrl MHz |
|---|---|---|---|---|---|---|---|---|
| 1 | 2,833 s | 3,344 s | 6,230 s | 110.00 | 75.26 | 82.95 | 136.57 | 117.32 |
| 2 | 2,866 s | 1,935 s | 4,860 s | 110.78 | 67.39 | 99.68 | 169.84 | 120.88 |
| 3 | 2,899 s | 3,691 s | 6,650 s | 114.40 | 73.87 | 86.52 | 125.61 | 104.19 |
| 4 | 2,649 s | 1,805 s | 4,555 s (measured) | 116.82 | 65.86 | 94.22 | 110.20 | 123.20 |

The projected time adds the round 1 placement to the routing of the replay, so it is
not one measured run. The heap placer was tried on the same netlist as another way to
place. Its annealing refinement reached a wirelength of 691,764 on seed 4 after 35
iterations against 543,555 for the static placer, so it was stopped.

## Legaliser stall

The fixed crossing sites legalised at once on all four seeds. The 6 by 10 tile regions
also legalised seed 1 of this netlist (80,745 cells). To confirm the cause of the
release 1.1 stall, seed 1 was placed with a 4 by 5 tile region, which stalled in strict
legalisation, and `scripts/pnr_diagnose.py --attach` probed the running process:

```
legaliser: 59804 cells stay unplaced; the cell in work is g_receiver[0].receiver.quarter_270.q_TRELLIS_FF_Q
legaliser: also moving: g_receiver[0].receiver.quarter_90.q_TRELLIS_FF_Q
legaliser: cell  g_receiver[0].receiver.quarter_270.q_TRELLIS_FF_Q  TRELLIS_FF  clock clk_core_90 inverted, reset - -, enable -
legaliser: tile  X2/Y47  flops 1/8  legal 0  clock clk_core_90, reset - -, enable - x1
legaliser: tile  X2/Y49  flops 1/8  legal 0  clock clk_core_180, reset - -, enable - x1
legaliser: sites  free 63  legal 0
```

A tile takes flops of one clock, one polarity and one reset, and every tile the
inverted core_90 detector was tried in already held a flop of another one, so it found
no legal site among 63 free ones, and it and the other core_90 detector kept taking
each other's site. The legaliser retries a cell without limit, so it never ends. The
fixed sites bind these flops before placement and remove the stall.

## Receive spread

The slot choice of `flow/receiver_sites.py` held the 1.0 ns bound (functional
specification, Deterministic latency) on seeds 1 and 4 but not on seeds 2 and 3, where
the router took a detour for one pointer arc into a core capture flop (1.071 ns on ADC
B of seed 2, 1.051 ns on ADC A of seed 3):

```
    pointer 1 posedge core        1.071  0.150   0.150  1.531  g_receiver[1].receiver.write_gray[1] -> ...rise_capture.q_TRELLIS_FF_Q_1/M
  ADC B                              spread  1.046 ns (routed 0.646, clock skew 0.40)  FAIL, bound 1.00 ns, receive spread bound
```

The router does not time these arcs, so a congested seed can route any of them the
long way. `flow/receiver_routes.py` now binds the 24 detector and capture arcs on their
fastest free paths before the router starts. The bound paths take 0.425 to 0.865 ns on
both ADCs, so the spread is 0.840 ns on every seed whatever the congestion.

## Fix

- `scripts/pnr.sh` places with the fixed crossing sites, binds the crossing routes and
  gives router1 the whole 4,800 s. The switch to router2 is gone, because router2
  diverged on every placement. `REPLAY=FOLDER` routes a recorded placement again.
- `scripts/pnr_diagnose.py` prints the utilisation, labels the clocks of an unrouted
  seed as placement estimates and leaves nets on global networks out of its demand
  estimate. Its probe now lifts a cell that the legaliser holds at the moment of the
  probe.
- `make pnr-checks` asks for every seed routed in its time, the committed seed with 5%
  on every clock and two other seeds, each meeting every clock, hold, the crossing
  bounds, the clock rule and the receive spread.

## Round 2: the fixed flow

The round 1 placements were routed again with `REPLAY=` and the fixed `scripts/pnr.sh`,
so each seed has the same placement as before, now with the crossing routes bound.
Router1 needed about the same number of iterations as without the binding (544,802
against 551,622 on seed 4, 561,602 against 561,403 on seed 2). The routing times are
longer than in round 1 only because the machine was busier. Seeds 1 and 3 were still
routing when this record was written.

| Seed | Router1 | Projected seed | usb | core | rx_a | rx_b | ctrl MHz | Hold worst, met up to skew | Crossings | Clock rule | Spread A / B |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 2 | 2,388 s | 5,254 s | 110.78 | 69.08 | 96.17 | 166.97 | 115.75 | 0.065 ns, 0.265 ns | 18 passed | 15 passed | 0.847 / 0.847 ns |
| 4 | 2,179 s | 4,828 s | 117.07 | 67.68 | 94.42 | 110.39 | 121.71 | 0.140 ns, 0.340 ns | 18 passed | 15 passed | 0.847 / 0.847 ns |

Each seed before and after:

| Seed | Release 1.1 | Release 1.2, flow as found | Release 1.2, fixed flow |
|---|---|---|---|
| 1 | stalled in legalisation, stopped at 80 min | stopped at 4,800 s with 36,410 arcs left. Without a limit it routed in 3,344 s, every clock and hold met (0.005 ns), spread 0.847 / 0.835 ns | routing when written |
| 2 | every check met, core 10.7%, spread 0.835 / 0.832 ns | stopped at 4,800 s with 6,806 arcs left. Without a limit it routed in 1,935 s, core 3.7%, spread B 1.046 ns (fail) | every check met, core 6.3%, spread 0.847 / 0.847 ns, 5,254 s projected |
| 3 | stopped at 80 min while routing | stopped at 4,800 s with 50,306 arcs left. Without a limit it routed in 3,691 s, spread A 1.026 ns (fail) | routing when written |
| 4 | every clock met, spread A 1.056 ns (fail) | routed in 4,555 s, core 1.3%, spread 0.835 / 0.874 ns | every check met, core 4.1%, spread 0.847 / 0.847 ns, 4,828 s projected |

`scripts/pnr_summary.py` with the release rule on the round 2 folders:

```
seed 2: exit 0, routed True, hold worst slack 0.065 ns, 0 violations, met up to 0.265 ns of skew, crossings passed, clock rule passed, receive spread passed, all clocks met
seed 4: exit 0, routed True, hold worst slack 0.140 ns, 0 violations, met up to 0.340 ns of skew, crossings passed, clock rule passed, receive spread passed, all clocks met
committed seed 2: met, least clock margin 6.3% against 5.0%; other seeds met: [4], 2 needed
```

## Not met and not checked

- The goal of every seed routed within 4,800 s is not met. Under this load only seed 4
  fitted (4,555 s in round 1), seed 2 needs about 4,860 to 5,250 s and seeds 1 and 3
  about 6,200 to 6,700 s. The flow cannot remove the cause, which is the 85% logic
  utilisation of the netlist. A less busy machine shortens placement (the 4 by 5
  region run reached legalisation in 12 minutes against 26 in round 1), but that was
  not measured for a whole seed.
- No whole seed was run with the fixed flow from placement to bitstream. Round 2 routed
  recorded placements, so its own time leaves out placement, and the summary's "routed"
  for those folders does not show the time limit. The projected times add the round 1
  placement.
- The committed seed has 6.3% on core with the bound routes and 3.7% without them on the
  same placement, so its margin moves with small changes to the routing.
- Seed 1 meets hold only up to 0.205 ns of primary clock skew, against the assumed
  0.20 ns.
- The routes are bound one arc at a time. Pointer 1 into its rise capture takes 0.865 ns
  because the path to its fall capture is bound first, while the router alone found
  0.592 ns for it on seed 2. Binding both arcs of a net together would narrow the spread
  further and was not tried.
- `scripts/pnr_diagnose.py --attach` and `flow/receiver_routes.py` need a running or
  placed whole image, so CI does not run them. The probe was run once, on the stalled
  4 by 5 region seed above.

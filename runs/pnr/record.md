# Whole-image place and route

These are the first place and route runs of the whole eight-channel image on the
pinout, with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf
constraints/ballast.lpf --placer static` and no allow-fail or allow-unconstrained
option. `make pnr-seeds` runs seeds 1 to 4 side by side through `scripts/pnr.sh` and
then `scripts/pnr_summary.py` and `scripts/crossings.py`. nextpnr-ecp5 0.11.1, Yosys
0.69 with `synth_ecp5 -nowidelut`.

## Run 1: central run signals and reset

The first netlists (RTL of commits c2025fa and 3421789) were placed with router1 and
with router2. After placement nextpnr estimated the core clock at 25 to 41 MHz and the
usb clock at 58 to 94 MHz, with thousands of endpoints failing by 5 to 18 ns:

```
Info: Max frequency for clock '$glbnet$clk_core': 38.90 MHz (FAIL at 65.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_usb': 58.17 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_a': 66.51 MHz (PASS at 65.00 MHz)
Info: [-18127, -16254) |+
Info: [-10635,  -8762) |******+
```

The fan-out of the netlist showed the cause. The core reset reached 10,682 flop LSR
inputs and run start 5,673 flops from one flop each, and the channels, histograms
and trace buffers took their run timing and register port straight from the central
units across the die. Router1 had not converged after 70 minutes on any seed, and
router2 on the first netlist stalled between 4,000 and 8,500 overused wires.

## Run 2: staged run signals, reset on a global network

The fix (commits bb316e5 and 885d5a6) drives the core reset through a DCCA onto a
global network and gives every channel, histogram and trace buffer its own register
stage for run timing, samples, pins and the register port, with registered streams
for the drain, spectrum and trace reads. The synthesis script keeps the per-unit
stage flops apart, because Yosys had merged the eight copies back into one. After
placement of the RTL of commit 885d5a6 (seed 1):

| Clock | Before (run 1, seed 1) | After (run 2, seed 1) | Target |
|---|---|---|---|
| core | 38.90 MHz | 65.56 MHz | 65 MHz |
| usb | 58.17 MHz | 89.07 MHz | 100 MHz |
| rx_a | 66.51 MHz | 68.81 MHz | 65 MHz |
| rx_b | 97.34 MHz | 76.26 MHz | 65 MHz |
| ctrl | 133.74 MHz | 100.46 MHz | 50 MHz |

These are the placer's estimates, not routed figures. Utilisation after packing:

```
Info:           TRELLIS_COMB:   60958/  83640    72%
Info:             TRELLIS_FF:   56524/  83640    67%
Info:                 DP16KD:     188/    208    90%
Info:             MULT18X18D:      24/    156    15%
Info:           TRELLIS_RAMW:    1551/  10455    14%
```

Router2 on this netlist (seeds 1 to 4) came down from about 85,000 overused wires to
1,900 on seed 1 after 33 iterations and then rose again, to between 3,600 and 5,800
on every seed after 15 to 44 iterations, so those runs were stopped. Router1 on the
same placement routed much faster than on the first netlist (seed 1 had 149,096 arcs
left after 294 s, where run 1 still had 266,000 after 30 minutes), so the flow now
defaults to router1 and seeds 1 to 4 were started with it.

## Run 3: router1 on the staged netlist

Seed 1 with router1 (`scripts/pnr.sh ... 1 ... router1`, RTL of commit 885d5a6)
placed and routed in 36 minutes, 1,177 s of it in the router, and nextpnr exited with
status 0. ecppack packed the bitstream. Every constrained clock meets its target after
routing:

```
Info: Max frequency for clock  '$glbnet$clk_usb': 100.95 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 80.12 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_b': 105.20 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_a': 95.90 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_ctrl': 129.48 MHz (PASS at 50.00 MHz)
```

| Clock | Placement estimate | Routed | Target | Margin |
|---|---|---|---|---|
| core | 65.56 MHz | 80.12 MHz | 65 MHz | 23% |
| usb | 89.07 MHz | 100.95 MHz | 100 MHz | 1% |
| rx_a | 68.81 MHz | 95.90 MHz | 65 MHz | 48% |
| rx_b | 76.26 MHz | 105.20 MHz | 65 MHz | 62% |
| ctrl | 100.46 MHz | 129.48 MHz | 50 MHz | 159% |

The core critical path runs from the record queue of run control through the packet
choice of the readout into a carry chain (12.5 ns). The usb critical path runs from the
transmit queue pointer of the bridge through its push logic. The usb margin is thin.

Every crossing between two clocks is under its bound (`seed1_crossings.txt`, 18 passed,
0 failed). The worst is ctrl to rx_a at 7.35 ns against 15.38 ns, and core_90 to core,
the quarter-period retiming, is 1.06 ns against 3.85 ns. The clocks core_90 and
core_180 have no path inside their own domain, only the crossings into core, so
nextpnr prints no Fmax for them, and the `pnr-clocks` rule of `scripts/pincheck.py`,
which wants an Fmax line for every planned clock, fails on this log for that reason.
nextpnr printed no hold violation for the run. Whether nextpnr 0.11 checks hold on
ECP5 at all was not established, so hold is not claimed as met.

`scripts/pnr_summary.py` on seed 1 alone reports the committed seed as met and no
other seed as met (`seeds_summary.txt`), because seeds 2 to 4 had not finished.

![placement of seed 1](placement_seed1.png)

## Run 3, seed 2

Seed 2 with router1 on the same netlist routed in 49 minutes, but nextpnr exited with
status 1 because the usb clock failed:

```
ERROR: Max frequency for clock  '$glbnet$clk_usb': 79.29 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 68.18 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_b': 139.96 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_a': 87.54 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_ctrl': 125.13 MHz (PASS at 50.00 MHz)
```

The usb critical path (12.61 ns) runs through the read side of the reply FIFO: the
first-word and pop logic decide the fetch, which reaches the clock enable of the FIFO's
block RAM over a 3.67 ns route. The planned fix is to register the fetch one cycle
ahead, so that the block RAM enable comes from a flop, and to keep the reply and
upstream FIFOs' usb sides next to the bridge. The core clock passed with 5% margin on
this seed, against 23% on seed 1.

## Run 3, seed 4

Seed 4 placed and routed in 51 minutes and also missed the usb clock, while the core kept an 18%
margin:

```
ERROR: Max frequency for clock  '$glbnet$clk_usb': 90.16 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 76.96 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_b': 122.65 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_a': 83.24 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_ctrl': 131.04 MHz (PASS at 50.00 MHz)
```

Its usb path (11.09 ns) runs from the transmit queue pointer of the bridge into the
clock enable of the upstream FIFO's output register. Both failing usb paths are the
same kind: the bridge decides combinationally whether a FIFO gives its next word, and
that decision drives a wide enable on the FIFO's read side. The planned fix registers
the read decision of both FIFOs one word ahead, so the enables come from flops.
Seed 3 was still routing when this record was written.

## Open

Seeds 2 and 4 miss the usb clock and seed 3 was still routing when this record was
written, so the release rule (the committed seed and one of three others) is not met.
The usb clock meets 100 MHz by 1% on seed 1 and misses it by 21% on seed 2 and 10% on
seed 4, so the read decisions of the reply and upstream FIFOs must be registered
before the release. The core clock meets 65 MHz on every routed seed (80.12, 68.18
and 76.96 MHz).

## Hold on the ECP5

nextpnr-ecp5 0.11.1 does not check hold. The evidence is a small design
(`tests/cases/hold/hold_violation.sv`) in which one flop feeds another whose clock
passes through twelve fabric LUTs, so the capture edge arrives about 5 ns after the
launch edge and the data changes long before it. It was synthesized with
`synth_ecp5` and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--placer static` and a 100 MHz constraint. nextpnr exits with status 0, and its log
shows the skew only as part of a setup path:

```
Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge late_clk[12]':
Info: clk-to-clk  2.50  2.50 Net  (60,47) -> (60,48)
Info:   clk-skew  5.05  7.55 Net  (60,47) -> (60,48)
Info: No Fmax available; no interior timing paths found in design.
Info: Program finished normally.
```

Neither `--verbose`, `--debug`, a FREQUENCY NET on the delayed clock nor `--report
--detailed-timing-report` brings out a hold or minimum-delay section, and report.json
holds only `critical_paths`, `fmax`, `utilization` and `detailed_net_timings`. A log
without a hold line therefore says nothing, yet `scripts/pnr_summary.py` counted it as
zero hold violations. The SDF written with `--sdf` does carry the minimum and maximum
of every arc and the hold figure of every flop and block RAM port:

```
(INTERCONNECT launch_TRELLIS_FF_Q/Q capture_TRELLIS_FF_Q/M (472:534:596) (472:534:596))
(IOPATH CLK Q (379:419:460) (379:419:460))
(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
```

Hold is now checked by `scripts/hold_check.py` from the SDF, as described in the
clock and reset plan (Hold and routed clocks). `scripts/pnr_summary.py` reads its
result from `hold.txt` beside each seed and reports "hold not analysed" for a seed
without one, which then does not count as met. `make test-hold` keeps the violating
design as the bad case.

| Design | Fast corner | Slow corner | Violations | Run time |
|---|---|---|---|---|
| `hold_violation.sv` | -5.830 ns | -7.970 ns | 1 of 1 | under 1 s |
| `hold_clean.sv` | 0.167 ns | 0.320 ns | 0 of 8 | under 1 s |
| whole image, seed 1 | 0.005 ns | 0.091 ns | 0 of 136,028 | 42 s, 0.9 GB |

The whole-image figures come from the seed 1 run of `scripts/pnr.sh` (router1) on the
netlist synthesized from the working tree at commit 9738f6b, with `scripts/hold_check.py
--sdf build/flow/seed1/routed.sdf --report build/flow/seed1/report.json --lpf
constraints/ballast.lpf --crossings constraints/crossings.tsv`. The SDF has 119,428
cells and 389,919 interconnect arcs.

| Clock | Endpoints | Fast | Slow |
|---|---|---|---|
| core | 130,663 | 0.005 ns | 0.091 ns |
| ctrl | 2,438 | 0.161 ns | 0.312 ns |
| usb | 1,633 | 0.161 ns | 0.312 ns |
| rx_a, rx_b | 644 each | 0.161 ns | 0.312 ns |
| core_180 to core | 10 | 7.787 ns | 7.957 ns |
| core_90 to core | 4 | 4.076 ns | 4.268 ns |

The two worst paths run from a flop straight into a block RAM data input over a 77 ps
route (`g_channel[5].processing.fast.x_out` into the ring memory, and
`g_channel[1].processing.fast.record_stamp` into the decision payload RAM). Their slack
of 0.005 ns is what remains after the assumed primary clock skew of 0.20 ns, so a data
sheet skew above 0.205 ns would make them fail. The same seed misses the usb clock
(95.56 MHz), which is a setup result and not part of this check.

| Check on the earlier seed 1 run (`r1s1`) | Before | After |
|---|---|---|
| `scripts/pnr_summary.py` | hold violations 0, all clocks met | hold not analysed (no hold.txt), NOT met |
| `pnr-clocks` rule of `scripts/pincheck.py` | fails, core_90 and core_180 have no Fmax line | passes (15 passed), core_90 to core 1.48 ns against 3.85 ns |

The `pnr-clocks` rule now passes a clock without an Fmax line only when nextpnr says
it has no interior paths and every crossing to or from it in the last Max delay table
is within its bound. It compares the worse edge of each pair, so core_90 to core is
1.48 ns (rising edge), where `seed1_crossings.txt` lists 1.06 ns because
`scripts/crossings.py` keeps the last edge it reads.

Not checked: the primary clock skew and the minimum of the 269 single-valued arcs are
assumed figures, and the SDF minimums are nextpnr's model, not measured against the
data sheet or silicon. Crossings between asynchronous clocks have no hold relation and
rely on their synchronizers, and pad inputs are left to the interface timing budgets.
Seeds 2 to 4 were not rerun with an SDF, so none of them has a hold result.

## Run 4: usb read-ahead, input delays, receive spread

Seed 1 of the netlist of commit 9738f6b (the RTL of run 3 with the light gating fix)
was routed again with the SDF and the detailed report, for the hold and spread checks.
It missed the usb clock at 95.56 MHz on the same kind of path as seeds 2 and 4 of run
3, from the reply FIFO's pop decision into its fetch enable, and its receive spread
was 1.93 ns on ADC A and 2.19 ns on ADC B against the 1.0 ns bound, because the parity
register of ADC A sat about 30 columns from its detector flops.

Commit 770f0af reads the bridge FIFOs one word ahead (`dual_clock_fifo`) and adds the
DELAYF input delays. Seeds 2 to 4 of its netlist, routed without a region, met every
clock and hold, with every crossing bounded, but failed the receive spread:

| Seed | usb | core | rx_a | rx_b | ctrl | Hold, worst | Spread A | Spread B |
|---|---|---|---|---|---|---|---|---|
| 2 | 114.12 MHz | 79.46 MHz | 83.88 MHz | 113.78 MHz | 125.33 MHz | 0.073 ns | 1.837 ns | 1.383 ns |
| 3 | 106.18 MHz | 74.37 MHz | 83.97 MHz | 163.24 MHz | 116.14 MHz | 0.065 ns | 1.408 ns | 3.152 ns |
| 4 | 106.80 MHz | 68.21 MHz | 89.79 MHz | 129.80 MHz | 114.19 MHz | 0.140 ns | 1.680 ns | 3.965 ns |

The spreads include 0.40 ns of assumed clock skew. Before the read-ahead the usb clock
met 100 MHz on one seed of three (79.29 to 100.95 MHz); after it, on every seed, with
6 to 14% of margin. The hold check of the first seeds reported 18 violations of 1 ps
on the receive lanes, which were nextpnr's generic IOLOGIC arc from CLK to INDD taken
as a register path; INDD carries the pad data into the new input delay, so the check
now takes it as pad data (commit d58561c).

`flow/receiver_regions.py` then constrained each ADC's parity and pointer flops, their
LUTs and the 12 detector and capture flops to a region beside its FCO pad. Three sizes
were tried on seed 1 of the same netlist:

| Region | Placement | usb | core | Spread A | Spread B |
|---|---|---|---|---|---|
| 4 by 5 tiles | strict legalisation made no progress in 14 minutes, stopped | | | | |
| 8 by 8 tiles | 91 minutes in all | 113.26 MHz | 78.46 MHz | 0.985 ns | 1.097 ns (fail) |
| 6 by 10 tiles | 86 minutes in all | 111.93 MHz | 78.50 MHz | 0.932 ns | 0.927 ns |

Both region runs met every other check (hold worst 0.005 and 0.074 ns, 18 crossings
within bounds). The flow uses 6 by 10 tiles (commit b96eaaf). Within the region the
parity routes are still the longest (up to 1.13 ns on ADC B with 8 by 8), because the
parity register also feeds the sample FIFO addressing. The margin to the bound is
small on every seed, and most of the spread is the assumed 0.40 ns of clock skew.

## Run 5: release 1.1 netlist, trial before the release

The netlist of commit 65d7f48 (pixel counters, 4,096-record list FIFO, list blocks,
the registered usb framer; RTL equal to that of the release 1.1 run) was placed and
routed with `make pnr-seeds` from a clean clone, seeds 1 to 4 side by side with the
flow of release 1.0 (6 by 10 tile regions, router1), while unit and top-level
testbenches shared the machine.

| Seed | Result | usb | core | rx_a | rx_b | ctrl | Hold | Spread A / B |
|---|---|---|---|---|---|---|---|---|
| 1 | strict legalisation of 77,768 cells did not end in 56 minutes, stopped | | | | | | | |
| 2 | every clock met, crossings 18/0, clock rule 15/0 | 109.97 | 71.95 | 96.19 | 137.01 | 117.87 | 0 violations, worst 0.065 ns | 0.835 / 0.832 ns |
| 3 | still routing after 63 minutes (33,794 overused wires), stopped | | | | | | | |
| 4 | every clock met, crossings 18/0, clock rule 15/0 | 121.98 | 71.67 | 84.86 | 138.64 | 120.96 | 0 violations, worst 0.161 ns | 1.056 / 0.801 ns |

Seeds 2 and 4 took 41 and 49 minutes (placement 696 and 740 s, routing 1,274 and
1,701 s). The usb clock, which missed on seeds 2 and 3 of release 1.0, now has 10%
and 22% of margin, and core has 10.7% and 10.3%.

Seed 1 stalled in the static placer's strict legalisation, the step that stalled with
a 4 by 5 region before release 1.0. The same seed with the fixed crossing sites of
`flow/receiver_sites.py` legalised at once and was in annealing when it was stopped, so
the regions cause the stall. nextpnr is deterministic, so seed 1 would stall again on
this netlist. `scripts/pnr.sh` now stops a seed after 80 minutes (`PNR_TIMEOUT`), so
that `make pnr-seeds` ends, and seed 2 became the committed seed because it met every
clock, hold, the crossing bounds, the clock rule and the spread bound. All four seeds
are still run and reported. Seed 3 was stopped only to free the machine for the
release run, which places the same netlist.

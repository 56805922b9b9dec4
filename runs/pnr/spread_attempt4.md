# Receive spread, fixed crossing sites

The receive spread bound of 1.0 ns (functional specification, Deterministic latency)
was missed by every 6 by 10 tile region of release 1.0. This attempt binds the crossing
flops of each ADC to fixed sites instead (`flow/receiver_sites.py`, selected with
`PLACEMENT=receiver_sites scripts/pnr.sh ...`). It does not meet the bound either, and
the flow keeps the regions.

All runs placed the synthesized netlist of release 1.0, whose receiver RTL is that of
the current `rtl/receiver/adc_receiver.sv` apart from the frame error counter. Seeds 1
to 4 ran side by side with nextpnr-ecp5 0.11.1, the static placer and router1, held to
five processor cores after their first three minutes, and `make check-seed-N` ran the hold, crossing, clock rule and
spread checks on each. The release 1.1 RTL was not placed with these scripts.

## Cause

Route delay between two flops depends mostly on the hop. In the routed SDF of release
seed 1 the shortest flop-to-flop routes into a flop's M input are:

| Sink from source | Shortest route | Median |
|---|---|---|
| same tile | 0.361 ns | 0.369 ns |
| one column left or right | 0.425 to 0.437 ns | 0.59 ns |
| two columns left or right | 0.431 to 0.442 ns | 0.60 ns |
| one row up or down | 0.586 to 0.616 ns | 0.60 to 0.84 ns |
| one row and one column | 0.649 to 0.670 ns | 0.76 to 0.83 ns |
| three rows | 0.827 to 0.853 ns | 0.84 to 0.88 ns |

The regions left the twelve flops of an ADC spread over up to five rows, and some arcs
took detours (a two-row route of 1.178 ns on seed 1). The static placer did not hold
every flop inside the region either: on seed 1 the quarter_0 detector of ADC A sat at
X6/Y39, three rows above the region of rows 42 to 51.

## Fix tried

An ECP5 logic tile takes flops of one clock, one clock polarity and one reset only, so
the crossing needs five tiles per ADC. The script puts them in one row, on the row of
the FCO pad (Y47 for both ADCs), with the sources in the middle:

| Column, ADC A / B | Flops bound | Clock |
|---|---|---|
| X2 / X120 | quarter_90 detector | core_90 |
| X3 / X121 | quarter_0 detector, rise captures 0 to 3 | core |
| X4 / X122 | parity and pointer registers, each with the LUT that feeds it | rx_a / rx_b |
| X5 / X123 | quarter_180 detector, fall captures 0 to 3 | core_180 |
| X6 / X124 | quarter_270 detector | core_90, inverted |

A small test design showed that nextpnr-ecp5 0.11.1 keeps both a `BEL` attribute set in
the pre-place script and `ctx.bindBel(..., STRENGTH_USER)` through the static placer and
the annealing refinement, and the script binds. A flop bound without the LUT that
feeds its DI made the refinement abort (`Assertion failure: slot == nullptr`,
`ecp5/arch.h:585`), so every source flop is bound with its LUT. Legalisation did not
stall: the annealing refinement took 706 to 899 s per seed, as in release 1.0.

## Results

The routed part is the spread of the SDF offsets, to which 0.40 ns of assumed clock
skew is added. All 44 bound cells were at their sites on every seed.

| Seed | Release 1.0 regions, A / B | Fixed sites, A | Fixed sites, B | Routed part, A / B | Pass |
|---|---|---|---|---|---|
| 1 | 1.141 / 1.109 ns | 1.010 ns | 1.049 ns | 0.610 / 0.649 ns | neither |
| 2 | 0.816 / 0.873 ns | 1.140 ns | 1.050 ns | 0.740 / 0.650 ns | neither |
| 3 | 0.706 / 1.071 ns | 1.037 ns | 0.862 ns | 0.637 / 0.462 ns | B only |
| 4 | 1.083 / 0.923 ns | 1.015 ns | 1.015 ns | 0.615 / 0.615 ns | neither |

The regions passed on four of the eight ADC and seed pairs, the fixed sites on one.
Every clock still met its target on every seed with the fixed sites, and the other
checks passed:

| Seed | usb | core | rx_a | rx_b | ctrl | Hold worst, violations | Crossings | Clock rule |
|---|---|---|---|---|---|---|---|---|
| 1 | 100.75 MHz | 83.26 MHz | 91.90 MHz | 107.68 MHz | 112.97 MHz | 0.065 ns, 0 | 18 passed | 15 passed |
| 2 | 112.66 MHz | 70.52 MHz | 84.13 MHz | 133.78 MHz | 119.89 MHz | 0.065 ns, 0 | 18 passed | 15 passed |
| 3 | 109.18 MHz | 73.60 MHz | 79.55 MHz | 127.08 MHz | 116.24 MHz | 0.161 ns, 0 | 18 passed | 15 passed |
| 4 | 100.49 MHz | 75.87 MHz | 94.77 MHz | 141.28 MHz | 112.82 MHz | 0.005 ns, 0 | 18 passed | 15 passed |

The release seeds had usb at 101.18, 92.10, 99.39 and 110.72 MHz. The usb margin on
seeds 1 and 4 is under 1%, and the worst hold slack of seed 4 is 0.005 ns.

## What limits the spread

At least ten of the twelve arcs of every ADC routed in 0.43 to 0.71 ns. On every seed
the slowest arc is a pointer bit into a capture flop of the core tile (X3 or X121), 0.90
to 1.17 ns, and the fastest is pointer bit 3, which reaches its capture flops over a
direct wire in 0.425 or 0.437 ns:

```
    pointer 0 posedge core        1.165  0.150   0.150  1.625  g_receiver[0].receiver.write_gray[0] -> ...rise_capture.q_TRELLIS_FF_Q/M
    pointer 3 posedge core        0.425  0.150   0.150  0.885  g_receiver[0].receiver.write_bin[3] -> ...rise_capture.q_TRELLIS_FF_Q_3/M
  ADC A                              spread  1.140 ns (routed 0.740, clock skew 0.40)  FAIL, bound 1.00 ns, receive spread bound
```

The core tile is the only one of the five that the placer fills to all eight flops,
with three core flops of the channels or the receiver, and on seed 1 it also holds a
distributed RAM. The slow arcs are not congestion alone, though. A second run of seeds
1 and 3 bound the twelve routes before the router started, each on the fastest of up
to 40 candidate paths measured with nextpnr's own delay model on the empty fabric.
The best paths into rise captures 1 and 2 were still 0.872 and 1.060 ns (five and six
pips), because the wires from those source slots reach those M inputs only through
extra hops, so that run gave 1.023 ns (0.623 ns routed) on both ADCs of both seeds.
Router1 kept the bound routes and the SDF matched them. Seed 1 then missed the usb clock,
so route binding was not kept:

| Seed, routes bound | usb | core | rx_a | rx_b | ctrl | Exit |
|---|---|---|---|---|---|---|
| 1 | 95.99 MHz (fail) | 80.95 MHz | 92.10 MHz | 107.27 MHz | 119.85 MHz | 1 |
| 3 | 110.79 MHz | 73.41 MHz | 80.64 MHz | 130.29 MHz | 119.29 MHz | 0 |

The hold, crossing and clock rule checks were not run on these two seeds.

The spread is therefore set by which source slot feeds which capture slot, and the
slots of this attempt were assigned in order without regard to that. The route binding
script was not added to the flow.

## Not done

The slot assignment was not searched. A search that scores each assignment by routing
the twelve arcs on the empty fabric was written but took more than 30 minutes for one
ADC and was stopped, so no seed was placed with it. The parity copy flop, which would
take the 31-user parity net off the detectors, was not tried. Seed 4 of the route
binding run was stopped during placement. On seeds 2 and 4 of the fixed-site run
`scripts/pnr.sh` stopped after nextpnr because the script was edited while it ran, so
their exit status was not recorded. Both logs end with `Program finished normally` and
no error, and ecppack packed both bitstreams when run by hand afterwards.

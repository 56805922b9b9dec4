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

## Open

No seed has finished routing yet, so no routed Fmax, hold result, crossing delay or
bitstream exists for the whole image. The usb clock misses 100 MHz already in the
placement estimate, and its critical path is not known until a route completes.

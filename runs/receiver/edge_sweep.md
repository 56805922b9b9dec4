# Receive latency with each edge stored

Command: `make sweep-receiver-edges` on the tree of the commit that adds it
(receiver RTL as in release 1.4). The receiver smoke testbench places the
receive clock edge at a series of offsets after the core edge, runs a
calibration to read the detector's winning quadrant, and then measures the
latency over 60 core cycles with `core` stored and again with `core_180`
stored, whichever edge calibration would pick. The FCO column is the frame
boundary of the ADC model after a core edge, the axis of Deterministic
latency in the functional specification. Three runs: the whole period in
0.25 ns steps (62 points), 0.84 to 1.06 ns in 0.02 ns steps and 8.45 to
8.80 ns in 0.025 ns steps. All three runs ended with 0 failed (188, 38 and
47 passed), 89 points in all.

Where the winner is quadrant 3, `core` stored gives 10 for a boundary up to
0.94 ns after a core edge and 11 from 12.75 ns on:

    edge sweep: FCO  0.114 ns, rx 14.499 ns, quadrant 3, votes 4095, latency 10 with core, 10 with core_180
    edge sweep: FCO  0.364 ns, rx 14.749 ns, quadrant 3, votes 4095, latency 10 with core, 10 with core_180
    edge sweep: FCO  0.614 ns, rx 14.999 ns, quadrant 3, votes 4095, latency 10 with core, 10 with core_180
    edge sweep: FCO  0.864 ns, rx 15.249 ns, quadrant 3, votes 4095, latency 10 with core, 10 with core_180
    edge sweep: FCO 12.749 ns, rx 11.749 ns, quadrant 3, votes 2081, latency 11 with core, 11 with core_180
    edge sweep: FCO 12.999 ns, rx 11.999 ns, quadrant 3, votes 4095, latency 11 with core, 11 with core_180

Between 0.96 and 1.06 ns the receive edge falls within the capture aperture
of the core edge (the detector splits its votes about evenly) and the count
takes either value:

    edge sweep: FCO  0.939 ns, rx 15.324 ns, quadrant 3, votes 4095, latency 10 with core, 10 with core_180
    edge sweep: FCO  0.959 ns, rx 15.344 ns, quadrant 0, votes 2084, latency 10 with core, 10 with core_180
    edge sweep: FCO  0.979 ns, rx 15.364 ns, quadrant 3, votes 2056, latency 11 with core, 10 with core_180
    edge sweep: FCO  0.999 ns, rx 15.384 ns, quadrant 3, votes 2061, latency 10 with core, 10 with core_180
    edge sweep: FCO  1.019 ns, rx  0.018 ns, quadrant 3, votes 2065, latency 10 with core, 10 with core_180
    edge sweep: FCO  1.039 ns, rx  0.038 ns, quadrant 3, votes 2082, latency 10 with core, 10 with core_180
    edge sweep: FCO  1.059 ns, rx  0.058 ns, quadrant 3, votes 2050, latency 11 with core, 10 with core_180

Where the winner is quadrant 1 or 2, `core_180` stored gives 10 from 5.25 to
8.62 ns and 11 from 9.00 to 12.50 ns. Between 8.65 and 8.80 ns, where the
pointer change meets the `core_180` edge, it takes either value:

    edge sweep: FCO  8.599 ns, rx  7.599 ns, quadrant 1, votes 4095, latency 11 with core, 10 with core_180
    edge sweep: FCO  8.624 ns, rx  7.624 ns, quadrant 1, votes 4095, latency 11 with core, 10 with core_180
    edge sweep: FCO  8.649 ns, rx  7.649 ns, quadrant 2, votes 2071, latency 11 with core, 10 with core_180
    edge sweep: FCO  8.674 ns, rx  7.674 ns, quadrant 1, votes 2102, latency 11 with core, 11 with core_180
    edge sweep: FCO  8.699 ns, rx  7.699 ns, quadrant 2, votes 2089, latency 11 with core, 10 with core_180
    edge sweep: FCO  8.724 ns, rx  7.724 ns, quadrant 1, votes 2048, latency 11 with core, 11 with core_180
    edge sweep: FCO  8.749 ns, rx  7.749 ns, quadrant 1, votes 2055, latency 11 with core, 11 with core_180
    edge sweep: FCO  8.774 ns, rx  7.774 ns, quadrant 2, votes 2105, latency 11 with core, 10 with core_180
    edge sweep: FCO  8.799 ns, rx  7.799 ns, quadrant 2, votes 2083, latency 11 with core, 10 with core_180

The specification rounds the two steps to about 1.0 ns and about 8.7 ns.
With the edge that calibration stores, every point agrees with the figures
already given there: `core` in quadrants 1 and 2 gives 11, and `core_180` in
quadrants 0 and 3 gives 10 up to about 5.0 ns and 11 after.

The target's checks (89 points, no failed run, three finished runs) were
seen to fail on a log cut to 36 points, on a log with one failed run and on
a log with one run's summary line missing. The sweep runs on the simulation
models, so the steps on a board move by the routed delays of the receive
clock and pointer flops.

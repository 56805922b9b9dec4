# Release 1.5 place and route seeds

## Before the release run: the netlist with the bridge clock presence check

`make pnr-seeds` ran on a clean clone of commit 7ca107a, whose RTL adds the bridge
clock (`clk_bridge`, a primary clock from the `usb_clk` ball), the presence toggle and
the later transfer decision in `usb_bridge`, and the framer's late count kept through
a usb reset. The four seeds ran side by side from 00:21 UTC on 2026-12-23, with
testbench builds and runs beside them.

| Seed | Ended | core | usb | rx_a | rx_b | ctrl MHz | Least margin | Hold, met up to skew |
|---|---|---|---|---|---|---|---|---|
| 1 | 00:51 | 75.67 | 118.51 | 84.11 | 117.61 | 113.37 | 16.4% (core) | 0.105 ns, 0.305 ns |
| 2 | 01:34 | 75.78 | 118.79 | 101.90 | 156.13 | 121.54 | 16.6% (core) | 0.161 ns, 0.361 ns |
| 3 | 01:18 | 69.83 | 110.84 | 91.37 | 138.18 | 110.28 | 7.4% (core) | 0.161 ns, 0.361 ns |
| 4 | 00:55 | 69.43 | 115.41 | 92.70 | 171.82 | 117.91 | 6.8% (core) | 0.065 ns, 0.265 ns |

`clk_bridge` drives only the toggle and passes at 1009.08 MHz on every seed. Every
seed routed, met every clock, hold, the crossing bounds with every listed pair
reported, the clock rule and the receive spread (0.847 ns on both ADCs). On seed 1
the toggle reaches its capture flop in 1.05 ns against the 4.00 ns bound:

```
  bridge    -> usb         1.05 ns  ok, bound 4.00 ns
committed seed 4: met, least clock margin 6.8% against 5.0%; other seeds met: [1, 2, 3], 2 needed
seeds not routed in their time: none
1 passed, 0 failed
```

The core clock is limited by routing on every seed: on seed 1 from run control's
extension setting into a clock enable (13.22 ns, 10.26 ns of it routing), on seeds 2
to 4 from the readout's `held_sca` into the packet state or the list FIFO read enable
(13.20 to 14.40 ns, 10.66 to 11.65 ns of routing).

On the netlist of commit 34803fd (the presence check without the quiesce read gate
and the framer change) seeds 2, 3 and 4 met every clock and seed 1 failed the core
clock at 61.49 MHz in the event list (`list.level_next`, 13.31 ns of routing).

Seed 1 is now the committed seed (`mk/flow.mk`). Seed 2 has 0.2 points more margin
but routed in 73 minutes against 30 for seed 1, close to the 80-minute limit of a
release run beside the other lanes. `make pnr-checks SEED=1` on the same build:

```
committed seed 1: met, least clock margin 16.4% against 5.0%; other seeds met: [2, 3, 4], 2 needed
seeds not routed in their time: none
1 passed, 0 failed
```

The placement picture of seed 1 is `runs/pnr/placement_7ca107a_seed1.png`:

```
python3 scripts/placement_png.py build/flow/seed1/routed.json \
    runs/pnr/placement_7ca107a_seed1.png --run "commit 7ca107a, seed 1"
```

## Release run

`make release` on a clean clone of cd88ee8 (the same RTL) placed and routed the four
seeds again from 03:19 UTC, beside the other release lanes. Seeds 1, 3 and 4 gave the
same clock, hold, crossing and spread figures as above, in 32 (seed 1), 37 (seed 4) and
67 minutes (seed 3). Seed 2 was stopped by the 80-minute limit while routing, so
`pnr-checks` failed on the rule that every seed routes in its time
(`runs/release/release_1.5.md`).

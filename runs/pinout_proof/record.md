# Pinout proof run

This run builds the pinout proof top (`rtl/proof/pinout_proof_top.sv`), not the
design. The proof top has the final `ballast_top` port list, the three PLL
wrappers, both `adc_phy` receivers and enough placeholder logic to give every
pin its real direction and register, so that the pin plan, the clock network
and the constraints go through synthesis, place and route and packing.

- Commit: f0a5551 for the first three runs, then f18deca with core_90 added
  to `pll_core`, the proof top, the LPF and `scripts/pincheck.py` for run 4
- Command: `make pinout-proof` (outputs in `build/pinout/`)
- Tools: Yosys 0.69+post (read_slang), nextpnr-ecp5 0.11.1 (static placer,
  default seed), ecppack from Project Trellis 1.4-12-ge821bcb, Verilator 5.046,
  Icarus Verilog 13.0
- Device: LFE5U-85F, `--85k --package CABGA554 --speed 7`, no allow-fail or
  allow-unconstrained option

The flow ran `scripts/pincheck.py` on the constraints (14 passed, 0 failed),
yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5, the clock check of
`scripts/pincheck.py --pnr-log` (15 passed, 0 failed) and ecppack. The
bitstream packed. `make lint-pinout` (Verilator `--lint-only -Wall` and Icarus
`-g2012`) and `make test-pincheck` (23 passed, 0 failed) also passed. All of
this was repeated, with the same counts, after core_90 was added (run 4).

## Results

Fmax per clock, from the final timing report of nextpnr in run 4:

```
Info: Max frequency for clock     'clk_core_180': 956.02 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock      'clk_core_90': 1206.27 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_usb': 197.63 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_b': 358.55 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_rx_a': 342.58 MHz (PASS at 65.00 MHz)
Info: Max frequency for clock '$glbnet$clk_ctrl': 181.75 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 220.12 MHz (PASS at 65.00 MHz)
```

Utilization excerpt from run 4:

```
Info: 	          TRELLIS_IO:      94/    365    25%
Info: 	                DCCA:       7/     56    12%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             IOLOGIC:      18/    224     8%
Info: 	            SIOLOGIC:      38/    141    26%
Info: 	             CLKDIVF:       2/      4    50%
Info: 	           ECLKSYNCB:       2/     10    20%
Info: 	     TRELLIS_ECLKBUF:       2/      8    25%
Info: 	          TRELLIS_FF:     676/  83640     0%
Info: 	        TRELLIS_COMB:     486/  83640     0%
```

The PLLs were placed at `EHXPLL_LL` (core), `EHXPLL_UR` (usb) and
`EHXPLL_UL` (ctrl), next to their input balls. The PLL_LL tile of the
configuration has CLKOS2 enabled with divider word 7 and CPHASE 9, and both
shifted core clocks were promoted to the global network through their DCCAs.
nextpnr promoted the DCO nets
to bank 6 ECLK0 and bank 3 ECLK0. The 18 IOLOGIC are the IDDR71B gearboxes,
and the 38 SIOLOGIC hold the bridge pin registers.

Worst cross-domain paths of the proof top (logic plus routing, from source
flop to first destination flop). These come from placeholder logic and only
show that nextpnr reports every pair.

| From | To | Run 3 | Run 4 | Bound |
|---|---|---|---|---|
| rx_a | core | 2.49 ns | 2.14 ns | 15.38 ns |
| rx_b | core | 1.68 ns | 1.68 ns | 15.38 ns |
| rx_a | core_90 | - | 1.10 ns | 15.38 ns |
| rx_a | core_180 | 1.09 ns | 1.15 ns | 15.38 ns |
| core_90 | core | - | 1.05 ns | 3.85 ns |
| core_180 | core | 1.05 ns | 1.05 ns | 7.69 ns |
| core | usb | 1.85 ns | 1.85 ns | 10.00 ns |
| ctrl | usb | 1.06 ns | 1.29 ns | 10.00 ns |
| usb | ctrl | 1.31 ns | 1.10 ns | 10.00 ns |
| rx_a | ctrl | 1.12 ns | 1.10 ns | 15.38 ns |

The proof top samples the receive heartbeat on the rising edge of core_90
only, so its core_90 to core path has three quarters of a period. The bound
in the table is the one of the receiver, which samples on both core_90
edges.

## Cause and fix

The first route stopped in packing with `ERROR: IOLOGIC 'usb_data[9]$tr_io$IOL'
has conflicting LSR signals 'usb_reset' and
'bridge.data_in_q_TRELLIS_FF_Q_9.LSR$const'`. The input and output registers of
one bridge pin share the LSR of their I/O cell, and only the output register
had a reset. Both pin registers are now free of reset and enable, and the
output enable stays in the fabric.

The second route passed, but core_180 was left on fabric routing because it
drives only the two phase detector flops, and nextpnr warned `Trellis
limitation: DRIVE can only be set on 3V3 IO pins` for the 2.5 V outputs. A
DCCA in `pll_core` now puts core_180 on a primary clock, and the 2.5 V pins
carry no DRIVE setting.

The run was repeated after the receive phase detector moved to four samples a
quarter period apart. `pll_core` gained CLKOS2 at 90 degrees (clk_core_90)
through its own DCCA, the LPF a FREQUENCY NET for clk_core_90 at 65 MHz and
`scripts/pincheck.py` the net as a planned clock. The proof top samples the
receive heartbeat on core_90 as well, so that the clock has a load and an Fmax
line. Run 4 routed with every clock passing and no warning. The pnr-clocks bad
cases in `tests/cases/pincheck/` gained a clk_core_90 line, so that each still
fails on its own fault and not on the missing core_90.

| Run | Result | Change after it |
|---|---|---|
| 1 | packing error, conflicting LSR on bridge I/O | pin registers without reset |
| 2 | routed, core_180 on fabric, DRIVE warning | DCCA on core_180, DRIVE removed on 2.5 V |
| 3 | routed, every clock passes, no warning | core_90 added for the quadrant phase detector |
| 4 | routed, every clock passes, no warning | none |

Before the full build, a four-lane test design was run through nextpnr with
`--lpf-allow-unconstrained` to find where IDDR71B and ECLKSYNCB can go. Those
runs and the placement rules they showed are described in `doc/pinout.rst`.
A further run without the FREQUENCY NET lines showed that nextpnr derives
every generated clock itself, with the receive clocks at 65.01 MHz.

## Not checked

- nextpnr-ecp5 0.11 printed no hold analysis, so hold was not checked.
- Only the default seed was run.
- The edge clocks have no register-to-register path, so they have no Fmax
  line. The pad-to-IDDR71B capture and the bridge pins are not timed by
  nextpnr and need their interface budgets.
- The proof top was not simulated, and the bitstream was not loaded on a
  board.
- nextpnr times core_90 and core_180 as clocks of their own, not as shifted
  copies of core, so the paths between them and core appear only as
  cross-clock delays and were compared with the bounds by hand.
- The PLL limits were checked against figures quoted from the data sheet, not
  against the data sheet itself (see `doc/clocks.rst`).

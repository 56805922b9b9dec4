# ballast-dpp

ballast-dpp is the FPGA image of an eight-channel pulse processor for silicon-drift
X-ray detectors, for XRF mapping heads and electron-microscope EDS detectors. It runs
on a Lattice ECP5 LFE5U-85F, speed grade 7, in the CABGA554 package. Two quad 14-bit
ADCs deliver 8 x 65 MSPS over 7:1 LVDS. Every channel has its own fast channel
(trigger, constant-fraction timestamp, pile-up inspection) and slow channel (four
trapezoids, baseline, filter selection, calibration). Accepted events increment a
double-buffered 2,048-bin pixel spectrum and a 4,096-bin run spectrum, and in list mode
they leave as 64-bit records. The host reaches everything through a 32-bit, 100 MHz
USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Functional specification: every computation to the bit |
| `doc/interface.rst` | Ports, framing, commands, packets, records, registers |
| `doc/design.rst` | Unit hierarchy and the ports between units |
| `doc/design_core.rst`, `doc/design_usb.rst`, `doc/design_ctrl.rst` | Core, bridge and control units |
| `doc/pinout.rst` | Pin and bank plan |
| `doc/clocks.rst` | Clocks, resets and clock crossings |
| `doc/bridge_timing.rst` | Timing budget of the bridge interface |
| `doc/design_review.rst` | Review cases, fixes and the tests that cover them |
| `doc/model.rst` | Reference model, trace generator and file formats |
| `doc/protocol_models.rst` | Murphi models of the access handshake and the histogram pipeline |

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog 13, SymbiYosys with Yices and Z3, g++ and Python 3 with NumPy. `make model`
also needs rumur, which it installs from Debian's packages when it is missing.

The test command, which `.ci/run` calls, is:

```
make ci
```

`.ci/run` runs every lint and test target in turn and ends with a line
`N passed, N failed`. It covers lint of every unit and of the whole image, the pin
check, the reference model and its tests, the unit smoke tests, the channel and
histogram testbenches against the model, the top-level testbench (`test-top` and
`test-top-extra`), the formal checks, whole-image synthesis and a nextpnr pack, the
clock crossing check and the planted faults (`tests/faults/faults.tsv`).

Full-size runs are outside CI:

| Command | What it runs |
|---|---|
| `make full` | every long run below and the out-of-context timing of each unit |
| `make pnr-seeds` | place and route of the whole image on seeds 1 to 4 side by side, with the crossing check |
| `make utilization` | cell counts per unit against the estimates |
| `make pinout-proof` | the pinout proof build |
| `make model` | the C++ model and the Murphi protocol models |
| `make model-rates` | throughput and resolution versus input rate |

Build results go to `build/`. Link it to a folder under `/var/cache` to keep results
between checkouts. Stages are redone when the content of their inputs changes.

## Status

Figures below come from the runs named beside them, on the RTL of the commit given.

### Met

| Item | Figure | Where |
|---|---|---|
| Pin and bank plan, 115 balls, every port with ball and I/O standard | pin check 23 passed, each bad case caught | `make test-pincheck`, `doc/pinout.rst` |
| Pinout proof (real ports, PLLs, gearboxes) routes and packs | every clock passes, core_90 included | `runs/pinout_proof/record.md` |
| Reference model, generator and rate sweep | 20 unit tests; FWHM 117.7 eV at 10 kcps to 135.1 eV at 2 Mcps | `runs/model_rates/record.md`, commit c2f5ddc |
| Channel bit-exact with the model | 26 cases, 140,861 decisions at 2 Mcps in the long run | `make test-channel`, `make test-channel-full` |
| Histogram forwarding, swap, saturation, clear | 36 cases; bounded proof of count conservation | `make test-histogram`, `make histogram-formal` |
| Top-level testbench against the model | 424 passed (scenarios a to e), 213 passed (f to k) | `make test-top`, `make test-top-extra`, commit 02a3384 |
| Register handshake never replays an access | induction proof, Murphi model with 9.5 M states | `make proof-ctrl`, `make model` |
| Planted faults | 6 caught, 1 shown equivalent | `make test-faults`, `tests/faults/faults.tsv` |
| Every unit timed alone at 87 MHz (133 MHz for usb units) | channel 107.8 MHz, receiver 167.6 MHz, list 104.3 MHz, bridge 147.0 MHz | `runs/ooc/` |
| Line coverage of the top-level testbench | 92.2% of 3,091 lines (88.5% counting every point) | `runs/release/coverage.md`, commit cffcc6d |
| Whole image placed and routed on the pinout, seed 1 | every constrained clock met: core 80.12 MHz, usb 100.95 MHz, rx_a 95.90 MHz, rx_b 105.20 MHz, ctrl 129.48 MHz; bitstream packed | `runs/pnr/record.md`, commit 885d5a6, router1 |
| Routed clock crossings under their bounds, seed 1 | 18 passed, 0 failed | `runs/pnr/seed1_crossings.txt` |
| CI on a clean clone | 39 passed, 0 failed in 832 s on this machine | `.ci/run` on commit dff4c33 |

### Open

| Item | State | Where |
|---|---|---|
| Timing on a second seed | seeds 2 and 4 miss the usb clock (79.29 and 90.16 MHz against 100 MHz), seed 3 was still routing; the release needs one of seeds 2 to 4 to meet every clock | `runs/pnr/record.md`, `runs/pnr/seeds_summary.txt` |
| usb clock | 100.95 MHz on seed 1, 79.29 and 90.16 MHz on seeds 2 and 4, through the FIFO read decisions of the bridge | `runs/pnr/record.md` |
| LUT estimate | 52,380 against 46,800 (1.12); channel 1.16, bridge and register bus 1.42 | `runs/utilization/record.md` |
| Block RAM | 188 of 208 used against 144 planned | `runs/pnr/record.md` |
| Hold timing | not reported by nextpnr for any run | |
| Four-state run | 28 passed, 1 failed on commit 885d5a6 (aligned lights); fixed in d068050, not rerun | `runs/release/record.md` |
| Netlist smoke test | 81 passed on commit b8aceab; not rerun on the staged top level | `runs/release/record.md` |

### Known issues

- Seed 1 of the whole image meets every clock, seeds 2 and 4 miss the usb clock at
  79.29 and 90.16 MHz, and seed 3 had not finished, so the release rule of one more
  seed meeting every clock is not met. Both failing paths run from the bridge's
  decision to take a FIFO word into a wide enable on the read side of the reply or
  upstream FIFO; the planned fix registers those read decisions one word ahead. The
  core clock meets 65 MHz on every routed seed. Router2 did not converge on this design and router1 is
  the flow's router. nextpnr prints no Fmax for core_90 and core_180, which have only
  crossing paths, so the `pnr-clocks` rule of the pin check fails on the whole-image
  log; their crossings are bounded by `scripts/crossings.py`.
- The image uses more logic than estimated (1.12 overall). The channel was cut from
  12,979 to 5,928 logic cells with exact behaviour kept, and is still above its share.
  Neither figure was padded or cut to meet an estimate.
- Block RAM use is 188 of 208, above the 144 planned, because queue payloads moved
  from LUT RAM into block RAM to save logic and the list FIFO doubled to keep the
  128 us stall budget during a pixel drain (review row R10).
- When the list FIFO is full, the design holds records in its channel queues and
  marker slots, while the model drops at the arbiter, so their drop counts differ.
  The specification does not settle which is right, and the top-level testbench
  compares only the totals.
- The phase warning of a receiver can come and go by chance when the pointer change
  sits on a quadrant boundary, where either edge still has a quarter period of margin.
- The event counters can lag by up to 8 cycles when read during a run.
- Line coverage is below 90% in `spi_master` (45%), `trace_buffer` (53% in the CI
  scenarios), `adc_restart`, `rx_regs`, `reg_handshake` and `core_regs`.
- The PLL limits in `doc/clocks.rst` come from notes that quote the data sheet, not
  from the data sheet itself.
- The bridge timing budget uses assumed bridge figures, marked in
  `doc/bridge_timing.rst`.
- The primitive simulation models follow the Lattice documents as summarized in the
  specification; bit order and ALIGNWD behaviour must be checked at bring-up with the
  ADC test patterns.
- The Murphi models were written after the RTL, so they check the protocols as built.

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
| `doc/budgets.rst` | Timing budgets of the ADC LVDS, ADC SPI, timing and inhibit inputs |
| `doc/bridge_timing.rst` | Timing budget of the bridge interface |
| `doc/floorplan.rst` | Where each unit is placed, placement constraints, clock networks |
| `doc/testbench.rst` | Top-level scenarios and the reset each one covers |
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

`.ci/run` runs every lint and test target in lanes side by side and ends with a line
`N passed, N failed`. It covers lint of every unit and of the whole image, the pin
check, the reference model and its tests, the unit smoke tests, the channel and
histogram testbenches against the model, the top-level testbench (`test-top`,
`test-top-extra` and `test-top-counters`), the formal checks, whole-image synthesis
and a nextpnr pack, the clock crossing check and the planted faults
(`tests/faults/faults.tsv`).

Full-size runs are outside CI:

| Command | What it runs |
|---|---|
| `make release` | every full-size release check from this checkout, in four lanes (`scripts/release.sh`) |
| `make full` | every long run below and the out-of-context timing of each unit |
| `make pnr-seeds` | place and route of the whole image on seeds 1 to 4 side by side, then `make pnr-checks` |
| `make pnr-checks` | hold, crossing bounds, clock rule and receive spread of every routed seed, and the release rule |
| `make rate-runs` | full-length top-level runs at the stated rates in Verilator |
| `make release-coverage`, `make release-fourstate`, `make release-netlist` | line coverage, the four-state power-up run and the netlist smoke test |
| `make utilization` | cell counts per unit against the estimates |
| `make pinout-proof` | the pinout proof build |
| `make model` | the C++ model and the Murphi protocol models |
| `make model-rates` | throughput and resolution versus input rate |

Build results go to `build/`. Link it to a folder under `/var/cache` to keep results
between checkouts. Stages are redone when the content of their inputs changes.

## Status

Release 1.1 is commit 18fb141 (`CHANGELOG.md`). Every figure below is of that commit
unless another is named. `make release` was run once on this machine from a clean
clone of it with an empty build folder, and `runs/release/release_1.1.md` records each
result. It ended with 11 passed, 1 failed: `make pnr-seeds` fails on the project's
receive spread rule, because seed 4 misses the bound on one ADC (Open, below). The pins
and I/O standards are those of release 1.0 (`git diff c0f518e 18fb141 --
constraints/ballast.lpf` is empty).

### Met

| Item | Figure | Where |
|---|---|---|
| CI on a clean clone | 49 passed, 0 failed in 1,317 s on this machine, with the release run beside it | `.ci/run` on commit 18fb141 |
| Pin and bank plan, 115 balls, every port with ball and I/O standard, unchanged from 1.0 | pin check 23 passed, each bad case caught | `make test-pincheck`, `doc/pinout.rst` |
| Pinout proof (real ports, PLLs, gearboxes, input delays) routes and packs | every clock passes, core_90 included (release 1.0) | `runs/pinout_proof/record.md` |
| Every clock met on the committed seed and one other, hold too, no allow-fail option | seed 2 (committed): usb 109.97, core 71.95, rx_a 96.19, rx_b 137.01, ctrl 117.87 MHz; seed 4: usb 121.98, core 71.67, rx_a 84.86, rx_b 138.64, ctrl 120.96 MHz | `runs/pnr/release_1.1_seeds.md` |
| 5% or more on every clock of the committed seed | usb 10.0%, core 10.7%, the others more | `runs/pnr/release_1.1_seeds.md` |
| Hold on every routed seed, from the routed delays | 0 violations, worst slack 0.065 ns (seed 2) and 0.161 ns (seed 4), with the assumed figures of `doc/clocks.rst` | `runs/pnr/release_1.1_seeds.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 18 passed, 0 failed on seeds 2 and 4; gray pointer bit skew at most 1.112 ns against 9.70 ns or more | `runs/pnr/release_1.1_seeds.md`, `constraints/crossings.tsv` |
| Receive spread bound on the committed seed | 0.835 and 0.832 ns against 1.0 ns | `runs/pnr/release_1.1_seeds.md` |
| Bitstream packs | seeds 2 and 4 | `make pnr-seeds` |
| Pixel counters in every pixel record, every word as the model | live time, input and output count per channel (8,222-word records), sums equal to `LIVE_TIME`, `INPUT_COUNT` and `OUTPUT_COUNT` after every full run, live time never above word 3 | `make test-top`, `make test-top-counters`, `make rate-runs` |
| Full-length rate runs, 8 x 65 MSPS, 1 Mcps per channel, 1 ms pixels with list mode, 280 MB/s host | plain, budget and loss runs of 20.3 ms: spectrum 32.89 MB/s, list blocks 29.22 MB/s with 245 records per block, every record as the model; 1.2 and 1.4 ms stalls lose records, each counted | `runs/rate/record.md` |
| List stall limit at the full list rate | 7.98 Mcps for 5 ms, 255 records waiting when a 128 us stall begins on a run spectrum block with a pixel record behind it: the list waits 309.5 us, peaks at 2,708 of 4,096 records, loses nothing; 400 us stall loses 748 records, all counted | `runs/rate/record.md` |
| List traffic at 8 Mcps at or under 65 MB/s | 64.03 MB/s of list blocks, 255.1 records per block | `runs/rate/record.md` |
| Overrun from a 20 ms host stall at 1 ms dwell | one MERGED record of 21 pixels (word 3 1,365,000 cycles), counters and every record as the model | `runs/rate/record.md` |
| Top-level testbench against the model | 444 passed (a to e), 444 passed (f to o), 352 passed (r to v), each self-check catches its bad inputs | `make test-top`, `make test-top-extra`, `make test-top-counters` |
| Line coverage of the top-level testbench | 97.7% of 3,320 lines (93.6% counting every point) | `runs/release/coverage.md` |
| Four-state power-up run | 29 passed, 0 failed, no unknown control output after reset | `runs/release/release_1.1.md` |
| Netlist smoke test | setup and scenario a on the synthesized netlist, 83 passed, 0 failed | `runs/release/release_1.1.md` |
| Every external interface has a timing budget, assumed figures marked | ADC LVDS, ADC SPI (SDIO held to the SCLK fall after the 16th rise), timing and inhibit inputs, bridge | `doc/budgets.rst`, `doc/bridge_timing.rst` |
| Every unit timed alone a third above its clock | histogram 119.98 MHz, readout 100.14 MHz, event list 97.13 MHz, run control 138.05 MHz, bridge 166.47 MHz, bridge with its three FIFOs 154.75 MHz against 133 MHz; channel 107.8 MHz and receiver 167.6 MHz from release 1.0 | `runs/ooc/` |
| Reference model, generator and rate sweep | 28 unit tests, six perturbed pixel record models caught; FWHM 117.7 eV at 10 kcps to 135.1 eV at 2 Mcps | `make test-model`, `runs/model_rates/record.md`, commit c2f5ddc |
| Channel bit-exact with the model | 26 cases, 140,861 decisions at 2 Mcps in the long run | `make test-channel`, `make test-channel-full` |
| Histogram forwarding, swap, saturation, clear, pixel counters | 36 cases with a per-bank scoreboard of the counter words; bounded proof of count conservation | `make test-histogram`, `make histogram-formal` |
| Register handshake never replays an access | induction proof, Murphi model with 9.5 M states | `make proof-ctrl`, `make model` |
| Planted faults | 8 caught, 1 shown equivalent | `make test-faults`, `tests/faults/faults.tsv` |

### Open

| Item | State | Where |
|---|---|---|
| Receive spread bound of 1.0 ns on every seed | met on seed 2 (0.835 and 0.832 ns); seed 4 has 1.056 ns on ADC A; 0.40 ns of each is assumed clock skew | `runs/pnr/release_1.1_seeds.md`, `runs/pnr/spread_attempt4.md` |
| usb met on all four seeds | seeds 2 and 4 meet it with 10% and 22%; seed 1 stalls in placement and seed 3 did not finish routing in 80 minutes | `runs/pnr/release_1.1_seeds.md` |
| LUT estimate | 60,229 LUTs against 46,800 (1.29) | `runs/utilization/record.md` |
| Block RAM | 196 of 208 used against 144 planned | `runs/utilization/record.md` |

### Known issues

- The receive spread bound of the specification (1.0 ns of the 3.5 ns guard band) is
  not met on every seed after four placements: none (1.4 to 4.0 ns), an 8 by 8 tile
  region per ADC (1.10 ns), the flow's 6 by 10 tile region (0.71 to 1.14 ns on the release 1.0 seeds, 0.80 to
  1.06 ns on the two routed release 1.1 seeds), and fixed
  sites for the twelve detector and capture flops and their sources in the FCO row
  (0.862 to 1.140 ns on the release 1.0 netlist, `runs/pnr/spread_attempt4.md`). The
  spread is set by which source slot feeds which capture slot (0.90 to 1.17 ns into the
  core captures against 0.43 ns for a direct wire) plus 0.40 ns of assumed clock skew,
  since nextpnr gives the global clock networks no delay. A parity copy that drives only
  the detectors was not tried, because the slowest arcs are pointer arcs. The detector
  still finds the pointer change with at least 2.44 ns of the guard band left on the
  routed release 1.1 seeds.
- Seed 1 stalls in the static placer's strict legalisation on the release 1.1 netlist
  with the 6 by 10 regions (the fixed sites legalise at once), so `scripts/pnr.sh`
  stops every seed after 80 minutes and seed 2 is the committed seed. Seed 3
  was still routing when it was stopped, so only two of the four seeds give routed
  results.
- Hold is established by `scripts/hold_check.py` from nextpnr's SDF, because
  nextpnr-ecp5 0.11.1 reports no hold. The primary clock skew (0.20 ns), the minimum
  of single-valued arcs (0.35 times the figure) and the 5% derate are assumed; the
  worst slack (0.065 ns, flop into a block RAM data input) depends on the skew.
- The image uses 60,229 LUTs, 1.29 times the estimate, and 196 of 208 block
  RAMs (`runs/utilization/record.md`); neither was padded or cut to meet an estimate.
  The pixel counters add about 210 LUTs per channel, the 4,096-record list FIFO 8 EBR.
- The DELAYF behaviour (step edge, direction, 25 ps tap) is taken from Lattice's
  simulation model, not the data sheet, and the eye scan is a host procedure
  (`doc/budgets.rst`); the LVDS margin of 0.31 ns per side rests on assumed ADC and
  board figures. `RX_FRAME_ERRORS` sees only FCO, and the delay line is not
  compensated over temperature.
- The ADC SPI turnaround margin (4.9 ns) rests on an assumed 10 ns from the SCLK fall
  to the ADC driving SDIO. The model's hold check sees a release only when the pull-up
  moves the line, so the tests read addresses whose last bit is 0.
- The late increment bit goes into the next record header that the readout sends,
  while the model sets it on the full record of the pixel group; no test reaches a late
  increment or a saturated pixel counter at the top level (the histogram testbench and
  the model unit tests do). The histogram relies on run control never giving a
  draining bank a new pixel, and on every `mem_clear` lasting at least 8 cycles (a
  comment, not an assertion). The proof harness of the histogram does not check the
  counter words.
- The STOP flush sends every list record of a run ahead of its last pixel record only
  if each reaches the list FIFO within 1,025 cycles of STOP (about 650 cycles of
  decision latency plus the list path); scenario u checks it with events in every
  decision queue, but no test approaches the bound. No top-level scenario takes an
  advance in the exact STOP cycle (the run control smoke test does).
- The limit rate run holds 7.98 Mcps, not 8.00, because of the pause that sets up
  255 waiting records, and its 64.03 MB/s against the 65 MB/s limit depends on the
  input rate. The slowest drain the budget admits (289 us) and host patterns other than
  70 of every 100 bridge cycles were not run. The 20 ms overrun run uses one held drain
  time in the model.
- The exact list comparison needs the design's list FIFO read cycles, which the
  testbench feeds back to the model; the model's own read schedule forms no list blocks,
  so its drop counts are estimates. The model estimates when a full record leaves the
  record queue, so with the upstream FIFO full at the end of a swap hold the design can
  drop one more short record than the model. The model repeats the RTL latencies.
- A usb reset loses up to 18 words already inside the bridge without counting them in
  `UPSTREAM_DISCARD`. The bridge loses two cycles each time TXE_N returns, which the
  list stall budget counts.
- The testbench monitors reach into the RTL by name (`list.accept`,
  `packets.list_level`, `list_block_start`, `list_priority`), so a rename breaks its
  build.
- The ADC model cannot start a frame more than one bit time before its reference edge,
  so with the top-level testbench's constant phase drift a run longer than about 17 ms
  corrupts ADC A; the rate runs drift 1 fs per frame for that reason.
- After a ctrl PLL loss with a reply in flight, the cut reply is padded only when the
  next reply starts (found by reading `usb_framer`, not tested). After a usb PLL loss
  inside a pixel record, the rest of the record is skipped after the 16,384-word fill
  run, and a pixel advance in that time is flagged as an overrun.
- `upstream_fifo` stores a restart entry on every core cycle while the core reset is
  held with quiesce low; the reader skips them. After a restart entry the upstream
  FIFO can give one cycle without a word. A bus timeout shorter than the core's answer
  returns the core's reply.
- The quiesce timeout and the abandon path of `reg_handshake` cannot be reached at the
  top level; scenarios p and q run only in `make test-top-full` and are not counted in
  the coverage.
- A run-spectrum clear during a run loses increments to bins it has not reached yet.
- The phase warning of a receiver can come and go when the pointer change sits on a
  quadrant boundary. The event counters can lag by up to 8 cycles when read in a run.
- The 2.5 V output drive, the pin states during configuration and the unused balls are
  not checked. The PLL limits come from notes that quote the data sheet, the bridge
  budget uses assumed bridge figures, and the primitive models follow the Lattice
  documents as summarized in the specification.
- Per-unit LUT figures are good to a few hundred LUTs. The Murphi models were written
  after the RTL, so they check the protocols as built.

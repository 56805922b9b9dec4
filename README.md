# ballast-dpp

ballast-dpp is the FPGA image of an eight-channel pulse processor for silicon-drift
X-ray detectors, for XRF mapping heads and electron-microscope EDS detectors. It runs
on a Lattice ECP5 LFE5U-85F, speed grade 7, in the CABGA554 package. Two quad 14-bit
ADCs deliver 8 x 65 MSPS over 7:1 LVDS. Every channel has its own fast channel
(trigger, constant-fraction timestamp, pile-up inspection) and slow channel (four
trapezoids, baseline, filter selection, calibration). Accepted events increment a
double-buffered 2,048-bin pixel spectrum and a 4,096-bin run spectrum, and in list mode
they leave as 64-bit records. In SCA mapping mode a pixel record carries the counts of 16
energy windows per channel in place of the spectra, for dwells down to 31.5 us. The host reaches everything through a 32-bit, 100 MHz
USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Functional specification: every computation to the bit |
| `doc/interface.rst` | Ports, framing, commands, packets, records, registers, and how to set up and read an SCA run |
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
`test-top-extra`, `test-top-counters`, `test-top-sca` and `test-top-resets`), the formal
checks, whole-image synthesis and a nextpnr pack, the clock crossing check and the
planted faults (`tests/faults/faults.tsv`).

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

Release 1.3 is commit fb0949d (`CHANGELOG.md`). `make release` was run once on this
machine from a clean clone of it with an empty build folder, and
`runs/release/release_1.3.md` records each result. It ended with 11 passed, 1 failed:
`make pnr-seeds` fails the project's release rule because seed 1 misses the core clock
(62.72 MHz) and seed 4 did not route within its 80 minutes (Open, below). Figures of
release 1.3 name that record; the other figures below are of release 1.2, commit
85a6ff9, unless another is named. The pins and I/O standards are those of release 1.0
(`git diff c0f518e fb0949d -- constraints/ballast.lpf` is empty).

Release 1.3 on the committed seed 2: core 72.99, usb 120.41, rx_a 83.06, rx_b 123.44,
ctrl 120.16 MHz, least margin 12.3%, hold met up to 0.205 ns of skew, crossings 18/0
with every listed pair reported, receive spread passed. Seed 3 meets every clock too.
Rate runs 9 passed, 0 failed; coverage 97.9% of 3,597 lines; four-state 29/0; netlist
83/0; 71,871 of 83,640 logic cells after packing (85.9%).

### Met

| Item | Figure | Where |
|---|---|---|
| CI on a clean clone | 57 passed, 0 failed in 1,952 s, empty `HOME` | `.ci/run` on commit 85a6ff9 |
| Pin and bank plan, 115 balls, every port with ball and I/O standard, unchanged from 1.0 | pin check 23 passed, each bad case caught | `make test-pincheck`, `doc/pinout.rst` |
| Pinout proof (real ports, PLLs, gearboxes, input delays) routes and packs | every clock passes, core_90 included (release 1.0) | `runs/pinout_proof/record.md` |
| Every clock met on the committed seed and two others, hold too, no allow-fail option | seed 2 (committed): usb 121.73, core 79.85, rx_a 90.79, rx_b 152.00, ctrl 115.46 MHz; seed 1: usb 105.83, core 71.77 MHz; seed 3: usb 118.67, core 76.48 MHz | `runs/pnr/release_1.2_seeds.md` |
| 5% or more on every clock of the committed seed | 21.7% (usb) or more | `runs/pnr/release_1.2_seeds.md` |
| Hold on every routed seed, from the routed delays | 0 violations; met up to a primary clock skew of 0.273, 0.265 and 0.361 ns (seeds 1 to 3) | `runs/pnr/release_1.2_seeds.md`, `doc/clocks.rst` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 18 passed, 0 failed on seeds 1 to 3; gray pointer bit skew at most 1.351 ns against 9.70 ns or more | `runs/pnr/release_1.2_seeds.md`, `constraints/crossings.tsv` |
| Receive spread bound on every routed seed (M2) | 0.847 ns on both ADCs of seeds 1 to 3, against 1.0 ns, with the crossing routes bound | `runs/pnr/release_1.2_seeds.md` |
| Placement on every seed (H1) | all four seeds legalise with the fixed crossing sites; the regions' stall was found and reproduced | `runs/pnr/diagnosis_1.2.md` |
| Bitstream packs | seeds 1, 2 and 3 | `make pnr-seeds` |
| SCA mapping mode, every SCA record word as the model | 158-word records with 16 window counts per channel; scenarios w, x, y, z and late, 496 passed; window writes refused with `BUSY` in the first access after START, the start phase and the run | `make test-top-sca`, `doc/interface.rst` (SCA record) |
| Window sums against the run spectrum (M1) | equal over every window after a completed clear; without a clear, as the specification says | scenario z, `make rate-runs` (sca run) |
| Window engine at the closest accepted spacing (M4) | bursts longer than the queue: loss count, `WINDOW_LOSS` and window words as the model; 17 SCA cases of 55 | `make test-histogram`, `make test-histogram-selfcheck` |
| SCA record drain within the budget at the 2,048-cycle dwell | 936 cycles with a list block and a trace block ahead, against 1,024; the sca rate run: 159 records at 8 x 1 Mcps with list mode, 39 trace reads and the host at 70 of 100, 5 ms, no overrun, every record and the window sums as the model and the specification; 20.06 MB/s of SCA records, 66.08 MB/s in all | `make core-budget`, `make rate-runs`, `runs/rate/record.md` |
| SCA merges under a host stall flagged, no count lost | three 128 us stalls at the 2,048-cycle dwell: two MERGED records of 2 and 3 pixels, every word the sum of the model's records, no list record lost; 49.36 MB/s | `make rate-runs`, `runs/rate/record.md` |
| Slowest drain of the list stall budget (H5) | the record behind a 128 us stall drained in 288.1 us at 28.5 M words/s; the list waited 476.7 us against 480 us, peaked at 3,774 of 4,096 and lost nothing, at 7.98 Mcps | `make rate-runs`, `runs/rate/record.md` |
| Pixel counters in every pixel record, every word as the model | live time, input and output count per channel (8,222-word records), sums equal to `LIVE_TIME`, `INPUT_COUNT` and `OUTPUT_COUNT` after every full run, live time never above word 3 | `make test-top`, `make test-top-counters`, `make rate-runs` |
| Full-length rate runs, 8 x 65 MSPS, 1 Mcps per channel, 1 ms pixels with list mode, 280 MB/s host | plain, budget and loss runs of 20.3 ms: spectrum 32.89 MB/s, list blocks 29.22 MB/s with 245 records per block, every record as the model; 1.2 and 1.4 ms stalls lose records, each counted | `runs/rate/record.md` |
| List stall limit at the full list rate | 7.98 Mcps for 5 ms, 255 records waiting when a 128 us stall begins on a run spectrum block with a pixel record behind it: nothing lost; a 400 us stall loses 748 records, all counted; list blocks 64.03 MB/s against 65 MB/s | `runs/rate/record.md` |
| Late increment at the top level, as the model (H2) | the late bit in the next record header that leaves, in spectrum and SCA mode, with a forced end of the swap hold | `make test-top-sca` (late), `make test-model` |
| Words lost to a usb reset counted (H3) | every word written into the upstream and reply FIFOs reaches the host or is counted in `UPSTREAM_DISCARD`, across two resets too | `make usb-smoke`, `make test-top-extra` (j, k), `make usb-top-uncounted` |
| Histogram rules as assertions, proof over counter and window words (H4) | six bad inputs each caught; nine proof tasks, bounded | `make histogram-assert-selfcheck`, `make histogram-formal`, `doc/design.rst` |
| Top-level testbench against the model | 447 passed (a to e), 448 passed (f to o), 352 passed (r to v), 496 passed (w to z, late), each self-check catches its bad inputs | `make test-top`, `make test-top-extra`, `make test-top-counters`, `make test-top-sca` |
| Line coverage of the top-level testbench | 97.9% of 3,583 lines (93.9% counting every point), SCA scenarios included | `runs/release/coverage.md` |
| Four-state power-up run | 29 passed, 0 failed, no unknown control output after reset | `runs/release/release_1.2.md` |
| Netlist smoke test | setup and scenario a on the synthesized netlist, 83 passed, 0 failed | `runs/release/release_1.2.md` |
| Every external interface has a timing budget, assumed figures marked | ADC LVDS, ADC SPI (SDIO held to the SCLK fall after the 16th rise), timing and inhibit inputs, bridge | `doc/budgets.rst`, `doc/bridge_timing.rst` |
| Every unit timed alone a third above its clock, every usb unit at 133 MHz or better | histogram 108.85 MHz, readout 118.72 MHz, run control 139.04 MHz, channel 110.66 MHz, event list 97.13 MHz (1.1); bridge 145.88 MHz, bridge with its three FIFOs 143.97 MHz, upstream, command, reply and dual-clock FIFOs 162.26 to 171.94 MHz against 133 MHz; receiver 167.6 MHz (1.0) | `runs/ooc/`, working tree of commit 52cff0f before the SCA commits |
| Reference model, generator and rate sweep | 40 unit tests, perturbed pixel record models caught, cases 18 passed; FWHM 117.7 eV at 10 kcps to 135.1 eV at 2 Mcps (commit c2f5ddc) | `make test-model`, `runs/model_rates/record.md` |
| Channel bit-exact with the model | 26 cases, 140,861 decisions at 2 Mcps in the long run (release 1.1) | `make test-channel`, `make test-channel-full` |
| Histogram forwarding, swap, saturation, clear, pixel counters, SCA windows | 55 cases, the SCA bursts and MERGED record against the model | `make test-histogram` |
| Register handshake never replays an access | induction proof, Murphi model with 9.5 M states | `make proof-ctrl`, `make model` |
| Planted faults | 8 caught, 1 shown equivalent | `make test-faults`, `tests/faults/faults.tsv` |

### Open

| Item | State | Where |
|---|---|---|
| Committed seed and two others meet every clock (release 1.3) | seeds 2 and 3 meet; seed 1 core 62.72 MHz against 65; seed 4 not routed in 80 minutes | `runs/release/release_1.3.md` |
| Every seed of 1 to 4 routed within the time limit (H1) | seeds 1, 2 and 3 routed in 61, 77 and 62 minutes; seed 4 stopped at 80 minutes with 32,183 arcs left | `runs/pnr/release_1.2_seeds.md`, `runs/pnr/diagnosis_1.2.md` |
| LUT estimate | 67,674 LUT sites against 46,800 (1.45); 71,820 of 83,640 logic cells after packing (85.9%) | `runs/utilization/record.md` |
| Block RAM | 196 of 208 used against 144 planned | `runs/utilization/record.md` |
| Run control within its 1,500-LUT share | 1,605 TRELLIS_COMB out of context for run control alone | `runs/ooc/run_control.md` |
| CI near 20 minutes | 1,952 s on commit 85a6ff9 on an otherwise idle machine; the top-level testbench build and the SCA lanes set the length | `.ci/run` |

### Known issues

- Place and route does not complete on every seed within its 80 minutes. The release
  1.2 image fills 85.9% of the logic cells after packing, against 76.2% in release 1.1,
  and router1 needs 33 to 50 minutes after a 28-minute placement on the seeds that
  finish, more on others (seed 4 of the release, and seeds 1 and 3 under load in the
  diagnosis runs). Router2 diverged on every release 1.2 placement, and the heap placer
  gave 27% more wire. Three attempts were made (`runs/pnr/diagnosis_1.2.md`): router2 on
  the router1 placement, the heap placer, and router1 with the whole time of a seed.
  The cause is the size of the SCA window engine (below); the congestion lies in the
  die centre, on the readout's SCA word selection, each histogram's unstaged
  `mem_clear` and each channel's `run_start_stage` enables, none of which was changed.
- The receive spread is 0.847 ns on every routed seed because the 24 crossing arcs are
  bound to fixed paths before routing; 0.40 ns of it is assumed clock skew, since
  nextpnr gives the global clock networks no delay. With the fixed sites alone the
  spread reached 1.046 ns. The placement and route binding runs through nextpnr's Python
  interface, and CI runs neither `flow/receiver_routes.py` nor the legaliser probe.
- Hold is established by `scripts/hold_check.py` from nextpnr's SDF, because
  nextpnr-ecp5 0.11.1 reports no hold. The primary clock skew (0.20 ns), the minimum
  of single-valued arcs (0.35 times the figure) and the 5% derate are assumed.
  `doc/clocks.rst` gives per seed the largest skew at which hold is still met.
- The image uses 67,674 LUTs, 1.45 times the estimate, and 196 of 208 block
  RAMs (`runs/utilization/record.md`); neither was padded or cut to meet an estimate.
  The SCA window engine takes about 930 LUT sites a channel after packing, against the
  300 to 400 LUTs that the plan gave it, mostly in its LUT RAM (the window bounds copy
  and the window counts, 60 16x4 RAMs a channel) and its four 32-bit count adders and
  eight 12-bit comparators. Run control takes 1,605 logic cells alone against its
  1,500-LUT share.
- The DELAYF behaviour (step edge, direction, 25 ps tap) is taken from Lattice's
  simulation model, not the data sheet, and the eye scan is a host procedure
  (`doc/budgets.rst`); the LVDS margin of 0.31 ns per side rests on assumed ADC and
  board figures. `RX_FRAME_ERRORS` sees only FCO, and the delay line is not
  compensated over temperature.
- The ADC SPI turnaround margin (4.9 ns) rests on an assumed 10 ns from the SCLK fall
  to the ADC driving SDIO. The model's hold check sees a release only when the pull-up
  moves the line, so the tests read addresses whose last bit is 0.
- The histogram testbench compares SCA records with the ballast model in the burst
  and MERGED cases only. The model has no window engine waits while a drain reads window
  counts (up to 16 cycles a record), so the drain-wait, late-entry and random SCA cases
  use the testbench's own reference, which takes those waits from the RTL through VPI.
  The 67-cycle entry latency of the specification is not checked.
- The histogram proof is bounded (depths 26 to 40, `doc/design.rst`); an unbounded
  proof did not converge. A change of SCA mode between runs, more than two drains of a
  bank and saturation at 2^32-1 are left to the testbench.
- The model does not hold pixel drains during a host stall, so it merges no pixels
  where the design does; the rate run with host stalls checks only that each MERGED
  record equals the sum of the model's records of its pixels. The model latches
  `WINDOW_LOSS` two cycles before a drain begins, so it would miss a loss in the last
  three cycles of a pixel, which no setting reaches.
- No register setting gives a late increment, so the top-level case forces the end of
  a swap hold. Without the design's measured drain and header cycles the model puts
  the late bit one record later when the readout is busy. A saturated pixel counter is
  reached in the histogram testbench and the model unit tests only.
- The STOP flush sends every list record of a run ahead of its last pixel record only
  if each reaches the list FIFO within 1,025 cycles of STOP (about 650 cycles of
  decision latency plus the list path); scenario u checks it with events in every
  decision queue, but no test approaches the bound. No top-level scenario takes an
  advance in the exact STOP cycle (the run control smoke test does).
- The limit rate run holds 7.98 Mcps, not 8.00, because of the pause that sets up
  255 waiting records, and its 64.03 MB/s against the 65 MB/s limit depends on the
  input rate. The slowest-drain run takes the record behind the stall in 288.1 us, not
  289 us, and holds only that record back. Host patterns other than 70 of every 100
  bridge cycles were not run. The SCA rate run never reached a lost or late window
  count, and its record budget was read at the readout, not at the bridge.
- The exact list comparison needs the design's list FIFO read cycles, which the
  testbench feeds back to the model; the model's own read schedule forms no list blocks,
  so its drop counts are estimates. The model estimates when a full record leaves the
  record queue, so with the upstream FIFO full at the end of a swap hold the design can
  drop one more short record than the model. The model repeats the RTL latencies.
- A core or usb PLL that loses lock is quiesced for a fixed 8 control cycles
  (160 ns) before its reset, not until an acknowledge. A PLL output that keeps running
  but slower than about 36 MHz (usb) or 29 MHz (core) could still move a word as the
  reset asserts, and the count could then be one word off. The case of a lock lost
  while the control domain is itself in reset, where the lock holds the reset without
  a quiesce, is not tested. The bridge loses two cycles each time TXE_N returns, which
  the list stall budget counts. The
  usb bridge out-of-context figure fell from 166.47 to 145.88 MHz with the owed
  counts.
- `histogram-formal` (300 s per proof task) and `core-budget-selfcheck` (120 s per
  planted fault) have wall-clock limits that a saturated machine exceeds: CI run at
  nice 19 beside the release failed both on those limits (`runs/release/release_1.2.md`).
- The testbench monitors reach into the RTL by name (`list.accept`,
  `packets.list_level`, `list_block_start`, `list_priority`, `record_drained`,
  `run.hold_count`), so a rename breaks their build.
- The ADC model cannot start a frame more than one bit time before its reference edge,
  so with the top-level testbench's constant phase drift a run longer than about 17 ms
  corrupts ADC A; the rate runs drift 1 fs per frame for that reason.
- After a ctrl PLL loss with a reply in flight, the cut reply is padded only when the
  next reply starts (found by reading `usb_framer`, not tested). A control reset
  empties the command and reply FIFOs, so replies waiting there are lost without a
  count, as the functional specification allows for that reset. After a usb reset
  inside a pixel record, the rest of the record is dropped and counted after the
  16,384-word fill run, and a pixel advance in that time is flagged as an overrun.
- Error code 7 (`CUT`) is no longer produced, because the command FIFO is emptied only
  with a reset of its reader. `reg_master` keeps the case, and no test reaches it.
- The bridge scenarios stop the bridge clock at five fixed points (three in a register
  write, two in a pixel record), not at random ones.
- `upstream_fifo` stores a restart entry on every core cycle while the core reset is
  held with quiesce low; the reader skips them. After a restart entry the upstream
  FIFO can give one cycle without a word. A bus timeout shorter than the core's answer
  returns the core's reply.
- The quiesce timeout and the abandon path of `reg_handshake` cannot be reached at the
  top level; scenarios p and q (`make test-top-resets`) are not counted in the
  coverage.
- A run-spectrum clear during a run loses increments to bins it has not reached yet.
- The phase warning of a receiver can come and go when the pointer change sits on a
  quadrant boundary. The event counters can lag by up to 8 cycles when read in a run.
- The 2.5 V output drive, the pin states during configuration and the unused balls are
  not checked. The PLL limits come from notes that quote the data sheet, the bridge
  budget uses assumed bridge figures, and the primitive models follow the Lattice
  documents as summarized in the specification.
- Per-unit LUT figures are good to a few hundred LUTs. The Murphi models were written
  after the RTL, so they check the protocols as built.

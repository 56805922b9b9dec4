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
`test-top-extra`, `test-top-counters`, `test-top-sca`, `test-top-resets` and
`test-top-bridge`), the formal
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

Release 1.6 is commit b5c0278 (`CHANGELOG.md`). `make release` was run once on this
machine from a clean clone of it with an empty build folder and an empty `HOME`, and
`runs/release/release_1.6.md` records each result. It ended with 12 passed, 0 failed.
Figures of release 1.6 name that record; the other figures below are of earlier
releases (1.2, commit 85a6ff9; 1.3, fb0949d; 1.4, e9a9bac; 1.5, cd88ee8) where named.
The pins and I/O standards are those of release 1.0; `constraints/ballast.lpf` adds
only the frequency of the `clk_bridge` net (`git diff c0f518e b5c0278 --
constraints/ballast.lpf`). The commits after b5c0278 change documents and run records
only.

Release 1.6 on the committed seed 1: core 80.12, usb 122.67, rx_a 87.59, rx_b 116.21,
ctrl 115.53 MHz, least margin 22.7% (usb), hold met up to 0.340 ns of skew, crossings
19/0 with every listed pair reported, the bridge presence toggle 1.33 ns against its
4.00 ns bound, receive spread 0.847 ns. Seeds 2, 3 and 4 meet every clock too (core
73.78, 74.25 and 66.12 MHz), and every seed routed in 32 to 35 minutes beside the other
release lanes. Rate runs 9 passed, 0 failed; coverage 97.9% of 3,622 lines; four-state
29/0; netlist 84/0; 71,921 of 83,640 logic cells after packing (86.0%).

### Met

| Item | Figure | Where |
|---|---|---|
| CI on a clean clone | 64 passed, 0 failed in 712 s on b5c0278, empty `HOME` | `.ci/run`, `runs/release/ci.md` |
| Pin and bank plan, 115 balls, every port with ball and I/O standard, unchanged from 1.0 | pin check 23 passed, each bad case caught | `make test-pincheck`, `doc/pinout.rst` |
| Pinout proof (real ports, PLLs, gearboxes, input delays) routes and packs | every clock passes, core_90 included (release 1.0) | `runs/pinout_proof/record.md` |
| Every clock met on every seed, hold too, no allow-fail option | seeds 1 to 4 (release 1.6). Seed 1 (committed): usb 122.67, core 80.12, rx_a 87.59, rx_b 116.21, ctrl 115.53 MHz; seed 2: usb 119.59, core 73.78 MHz; seed 3: usb 126.34, core 74.25 MHz; seed 4: usb 120.31, core 66.12 MHz | `runs/release/release_1.6.md`, `runs/pnr/release_1.6_seeds.md` |
| 5% or more on every clock of the committed seed | 22.7% (usb) or more | `runs/release/release_1.6.md` |
| Hold on every routed seed, from the routed delays | 0 violations; met up to a primary clock skew of 0.340, 0.361, 0.340 and 0.265 ns (seeds 1 to 4) | `runs/release/release_1.6.md`, `doc/clocks.rst` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 19 passed, 0 failed on every seed with every listed pair reported, the bridge presence toggle among them (0.89 to 1.75 ns against 4.00 ns) | `runs/release/release_1.6.md`, `constraints/crossings.tsv` |
| Receive spread bound on every routed seed (M2) | 0.847 ns on both ADCs of every seed, against 1.0 ns, with the crossing routes bound | `runs/release/release_1.6.md` |
| Placement and routing of every seed within the time limit (H1) | all four seeds legalise with the fixed crossing sites and routed in 32 to 35 minutes against 80, beside the other release lanes (release 1.6) | `runs/release/release_1.6.md`, `runs/pnr/diagnosis_1.2.md` |
| Bitstream packs | seeds 1 to 4 (release 1.6) | `make pnr-seeds` |
| SCA mapping mode, every SCA record word as the model | 158-word records with 16 window counts per channel; scenarios w, x, y, z and late, 496 passed; window writes refused with `BUSY` in the first access after START, the start phase and the run | `make test-top-sca`, `doc/interface.rst` (SCA record) |
| Window sums against the run spectrum (M1) | equal over every window after a completed clear; without a clear, as the specification says | scenario z, `make rate-runs` (sca run) |
| Window engine at the closest accepted spacing (M4) | bursts longer than the queue: loss count, `WINDOW_LOSS` and window words as the model; 17 SCA cases of 55 | `make test-histogram`, `make test-histogram-selfcheck` |
| SCA record drain within the budget at the 2,048-cycle dwell | 936 cycles with a list block and a trace block ahead, against 1,024; the sca rate run: 159 records at 8 x 1 Mcps with list mode, 39 trace reads and the host at 70 of 100, 5 ms, no overrun, every record and the window sums as the model and the specification; 20.06 MB/s of SCA records, 66.08 MB/s in all | `make core-budget`, `make rate-runs`, `runs/rate/record.md` |
| SCA merges under a host stall flagged, no count lost | three 128 us stalls at the 2,048-cycle dwell: two MERGED records of 2 and 3 pixels, every word the sum of the model's records, no list record lost; 49.36 MB/s | `make rate-runs`, `runs/rate/record.md` |
| Pixel counters in every pixel record, every word as the model | live time, input and output count per channel (8,222-word records), sums equal to `LIVE_TIME`, `INPUT_COUNT` and `OUTPUT_COUNT` after every full run, live time never above word 3 | `make test-top`, `make test-top-counters`, `make rate-runs` |
| Full-length rate runs, 8 x 65 MSPS, 1 Mcps per channel, 1 ms pixels with list mode, 280 MB/s host | plain, budget and loss runs of 20.3 ms: spectrum 32.89 MB/s, list blocks 29.22 MB/s with 245 records per block, every record as the model; 1.2 and 1.4 ms stalls lose records, each counted | `runs/rate/record.md` |
| List stall limit at the full list rate | 7.98 Mcps for 5 ms, 255 records waiting when a 128 us stall begins on a run spectrum block with a pixel record behind it: nothing lost; a 400 us stall loses 748 records, all counted; list blocks 64.03 MB/s against 65 MB/s | `runs/rate/record.md` |
| Slowest admitted drain at the list stall budget (H5) | the drain host (59 of every 200 bridge edges) takes the record behind a 128 us stall in 288.10 us, inside 287.5 to 289.0 us; no list record dropped, peak 3,774 of 4,096, list held 476.7 us (release 1.6) | `make rate-runs` (drain), `runs/release/release_1.6.md` |
| Drain at a host that refuses 3 of every 10 bridge edges | 16,449 and 16,444 edges for the first two pixel records against 16,454 (5.0 words per 10 edges, 164 us a record); the RTL of release 1.5 takes 20,558 and 20,553 | `make test-top-bridge` (bridge_drain), `runs/release/release_1.6.md` |
| Overrun rate run as the model | every pixel record with its MERGED and OVERRUN flags and word 3 as the model, 124 passed, 0 failed (release 1.6) | `make rate-runs` (overrun), `runs/release/release_1.6.md` |
| Late increment at the top level, as the model (H2) | the late bit in the next record header that leaves, in spectrum and SCA mode, with a forced end of the swap hold | `make test-top-sca` (late), `make test-model` |
| Words lost to a usb reset counted (H3) | every word written into the upstream and reply FIFOs reaches the host or is counted in `UPSTREAM_DISCARD`, across two resets too, and at a bridge clock stop at a random word of a pixel record, held high or low, with the usb PLL model running on for 8 edges: 30 of 30 runs exact (`make test-top-bridge-full` on b5c0278, 1,214 passed, 0 failed) | `make usb-smoke`, `make test-top-extra` (j, k), `make test-top-bridge`, `make test-top-bridge-full`, `make usb-top-uncounted` |
| Bridge transfers only at an edge the bridge gave | a write stopped 1 to 4 words short has no reply and no effect, a whole write is executed or lost whole, in 24 of 24 cases; a write needs 3 bridge edges after its last word when the usb PLL stops at once (`make test-top-bridge-edges`, 411 passed, 0 failed); every stop of `make test-top-bridge-fall` counted exactly (164 passed, 0 failed), all on b5c0278 | `make test-top-bridge-full`, `doc/testbench.rst` |
| Histogram rules as assertions, proof over counter and window words (H4) | six bad inputs each caught; nine proof tasks, bounded | `make histogram-assert-selfcheck`, `make histogram-formal`, `doc/design.rst` |
| Top-level testbench against the model | 449 passed (a to e), 451 passed (f to o), 518 passed (r to v, bridge_write, bridge_record, cal_edge), 498 passed (w to z, late), 188 passed (p, q), 235 passed (bridge_stop, bridge_read_stop, bridge_drain), each self-check catches its bad inputs (CI of b5c0278) | `make test-top`, `make test-top-extra`, `make test-top-counters`, `make test-top-sca`, `make test-top-resets`, `make test-top-bridge` |
| Full top-level run: every ADC phase step, then p and q | 2,427 passed, 0 failed, 46 ms simulated in 1,759 s | `make test-top-full` on a clean clone of commit e9a9bac |
| Line coverage of the top-level testbench | 97.9% of 3,622 lines (94.0% counting every point), SCA and bridge scenarios included (release 1.6) | `runs/release/coverage.md` |
| Four-state power-up run | 29 passed, 0 failed, no unknown control output after reset (release 1.6) | `runs/release/release_1.6.md` |
| Netlist smoke test | setup and scenario a on the synthesized netlist, 84 passed, 0 failed (release 1.6) | `runs/release/release_1.6.md` |
| Every external interface has a timing budget, assumed figures marked | ADC LVDS, ADC SPI (SDIO held to the SCLK fall after the 16th rise), timing and inhibit inputs, bridge | `doc/budgets.rst`, `doc/bridge_timing.rst` |
| Every unit timed alone a third above its clock, every usb unit at 133 MHz or better | histogram 108.85 MHz, readout 118.72 MHz, run control 139.04 MHz, event list 97.13 MHz (1.1); channel 105.32 MHz (1.4); bridge 152.49 MHz, bridge with its three FIFOs 143.62 MHz (RTL of bb98b7e), upstream, command, reply and dual-clock FIFOs 162.26 to 171.94 MHz against 133 MHz; receiver 167.6 MHz (1.0) | `runs/ooc/`, working tree of commit 52cff0f before the SCA commits |
| Reference model, generator and rate sweep | 40 unit tests, perturbed pixel record models caught, cases 18 passed; FWHM 117.7 eV at 10 kcps to 135.1 eV at 2 Mcps (commit c2f5ddc) | `make test-model`, `runs/model_rates/record.md` |
| Channel bit-exact with the model | 26 cases, 140,861 decisions at 2 Mcps in the long run (release 1.1) | `make test-channel`, `make test-channel-full` |
| Histogram forwarding, swap, saturation, clear, pixel counters, SCA windows | 55 cases, the SCA bursts and MERGED record against the model | `make test-histogram` |
| Register handshake never replays an access | induction proof, Murphi model with 9.5 M states | `make proof-ctrl`, `make model` |
| Fast channel trigger terms equal the plain ones | k-induction proof; two broken variants caught | `make proof-channel`, `runs/ooc/channel.md` |
| Planted faults | 8 caught, 1 shown equivalent | `make test-faults`, `tests/faults/faults.tsv` |

### Open

| Item | State | Where |
|---|---|---|
| LUT estimate | 67,775 LUT sites against 46,800 (1.45); 71,921 of 83,640 logic cells after packing (86.0%) (release 1.6) | `runs/release/release_1.6.md`, `runs/utilization/record.md` |
| Block RAM | 196 of 208 used against 144 planned | `runs/utilization/record.md` |
| Run control within its 1,500-LUT share | 1,605 TRELLIS_COMB out of context for run control alone | `runs/ooc/run_control.md` |
| CI near 20 minutes on every host | 712 s on commit b5c0278 here; the CI host took 1,931 s for commit f7a10b7, 2.4 times this machine's idle time for that commit | `runs/release/ci.md` |

### Known issues

- The image fills 86.0% of the logic cells after packing, against 76.2% in release
  1.1, and the route time depends on the netlist and the load of the machine. In
  release 1.6 every seed routed in 32 to 35 minutes of its 80; in release 1.5 seed 3
  took 67 minutes and seed 2 was stopped at 80, and in release 1.3 seed 4 did not
  route in 80. Router2 diverged on every release 1.2 placement, and the heap placer
  gave 27% more wire (`runs/pnr/diagnosis_1.2.md`). The congestion lies in the die
  centre, on the readout's SCA word selection, each histogram's unstaged `mem_clear`
  and each channel's `run_start_stage` enables, none of which was changed. The core
  clock is limited by routing on every seed of release 1.6 (8.36 to 12.17 ns of
  routing), in the event list, run control's extension setting and the fast channel.
  Seed 4 meets it by 1.7%.
- The receive spread is 0.847 ns on every routed seed because the 24 crossing arcs are
  bound to fixed paths before routing; 0.40 ns of it is assumed clock skew, since
  nextpnr gives the global clock networks no delay. With the fixed sites alone the
  spread reached 1.046 ns. The placement and route binding runs through nextpnr's Python
  interface, and CI runs neither `flow/receiver_routes.py` nor the legaliser probe.
- Hold is established by `scripts/hold_check.py` from nextpnr's SDF, because
  nextpnr-ecp5 0.11.1 reports no hold. The primary clock skew (0.20 ns), the minimum
  of single-valued arcs (0.35 times the figure) and the 5% derate are assumed.
  `doc/clocks.rst` gives per seed the largest skew at which hold is still met.
- The image uses 67,775 LUTs, 1.45 times the estimate, and 196 of 208 block
  RAMs (release 1.6, `runs/release/release_1.6.md`); neither was padded or cut to meet
  an estimate.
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
  reset asserts, and the count could then be one word off. A lock lost while the
  control domain is itself in reset resets its domain at once, without a quiesce
  (tested in `make smoke-ctrl` only, not at the top level).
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
- The transmit queue keeps the upstream words in order only if `TXE_N`, once high,
  stays high for at least two bridge edges, which the design description assumes of
  the bridge. The host models hold it high for two edges or more; a single high edge
  is not run.
- The bridge takes a transfer only at an edge that the bridge gave, which a toggle on
  `clk_bridge` shows to the usb clock one cycle later. That crossing is a timed path,
  not a synchronizer: the insertion delay of `clk_bridge` from the ball plus its routed
  path (1.33 ns on seed 1 of release 1.6, bound 4.00 ns) must stay below one usb period
  less the setup time. nextpnr gives the global networks no delay, so the insertion
  delay is not analysed; the testbench assumes 2.4 ns. The hold check lists the pair
  as asynchronous, and its hold margin is that insertion delay.
- A command whose last word crossed fewer than three usb cycles before the bridge clock
  stopped is executed only if the usb PLL gives the missing edges before it loses lock.
  The PLL model runs on for 8 reference periods by default; how long the ECP5 PLL runs
  on after its reference stops was not found in the documents read. With no coast
  (`make test-top-bridge-edges`) such a command is lost whole.
- The bridge scenarios stop the clock inside one pixel record or within a few words of
  the end of one register write. A stop that cuts a reply or a list block is not run at
  the top level. At its dwell of 3,000 cycles bridge_stop runs in overrun, so it checks
  that every pixel arrives once and whole, and the counters, but does not compare the
  record contents with the model.
- A usb lock loss that the control clock sees end within 8 control cycles releases the
  quiesce without a usb reset. A host word that the bridge read just before the quiesce
  can reach the command FIFO while it refuses words, and its command is then lost
  without a reply, although no usb reset came (found by reading the RTL, not tested).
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

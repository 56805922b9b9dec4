# Change log

## Release 1.6

Commit b5c0278. The README gives what is met and what is open on this commit, with
the run behind each figure; `make release` was run once from a clean clone of it
(`runs/release/release_1.6.md`). The pins, I/O standards and constraints are those of
release 1.5.

- Each return of `TXE_N` costs the bridge two edges again, as in release 1.4, while
  every transfer is still decided once the bridge clock is seen to have given its
  edge. The cycle that decides a refusal drives the oldest word not taken, so the
  bridge drives again as soon as it sees `TXE_N` low. A host that keeps `TXE_N` low
  at 7 of every 10 edges takes 5 words per 10 edges (a pixel record in 164 us), and
  the functional specification's List stall budget counts two lost edges again.
- Scenario bridge_drain measures the drain at such a host (`make test-top-bridge`, in
  CI), with two more planted faults in its self-check.

## Release 1.5

Commit cd88ee8. The README gives what is met and what is open on this commit, with
the run behind each figure; `make release` was run once from a clean clone of it and
ended with 10 passed, 2 failed (`runs/release/release_1.5.md`). The pins and I/O
standards are those of release 1.0; `constraints/ballast.lpf` adds the frequency of
the new `clk_bridge` net.

- The bridge takes a transfer only at an edge the bridge gave, in both directions. The
  `usb_clk` ball also drives a primary clock of its own (`clk_bridge`), on which a
  register toggles at every bridge edge, and the usb side decides each transfer one
  cycle later, once it has seen whether that edge came. A bridge clock stop no longer
  loses an upstream word without a count, or takes the held bus as a host word, at the
  edges that `pll_usb` gives after the stop. Each return of `TXE_N` now costs the
  bridge three edges, not two, and the drain rate run misses its window for that
  reason (README, open items).
- `usb_bridge` acknowledges the quiesce four cycles after it rises, reads no host word
  during it, and the usb reset waits for the acknowledge. The framer keeps its count of
  late words through a usb reset.
- Seed 1 is the committed seed (16.4% least margin on the new netlist).
- The usb PLL model runs on for 8 reference periods after its reference stops
  (`+pll_coast`), the bridge clock buffer model has an assumed 2.4 ns insertion delay,
  and the bridge host model makes each transfer at the rising edge. Scenarios
  bridge_stop and bridge_read_stop stop the bridge clock at random points (`make
  test-top-bridge` in CI with its self-check, `make test-top-bridge-full` and `make
  test-top-bridge-edges` outside it). `make test-top-bridge-fall` passes.
- The functional specification gives the receive latency for an edge that calibration
  would not store, and which commands a bridge clock stop lets through.

## Release 1.4

Commit e9a9bac. The README gives what is met and what is open on this commit, with
the run behind each figure; `make release` was run once from a clean clone of it
(`runs/release/release_1.4.md`). The pins and I/O standards are those of release 1.0.

- The fast channel registers its trigger terms a stage early and holds the next
  constant-fraction search index as a register, with the same behaviour (a k-induction
  proof, `make proof-channel`). The core clock path through the trigger, the search
  end and the stage 9 select is no longer the limit of the seeds read. Every seed of 1
  to 4 now routes within its time and meets every clock (core 68.22 to 81.18 MHz).
- Seed 4 is the committed seed.
- The testbench clears the receiver loss flags only after the lost state ends, and the
  interface specification says when a clear of `RUN_STATUS` bits 7:0 holds.
- Scenarios p and q run in CI (`make test-top-resets`, with its self-check), and the
  wall-clock limits of the top-level runs are 2,700 s.
- Scenarios n and p stop their PLL reference on a falling edge. `make
  test-top-bridge-fall` (outside CI) stops the bridge clock on a falling edge and
  fails: a cut pixel record loses one word without a count (README, known issues).

## Release 1.3

Commit fb0949d. The README gives what is met and what is open on this commit, with
the run behind each figure; `make release` was run once from a clean clone of it
(`runs/release/release_1.3.md`). The pins and I/O standards are those of release 1.0.

- A usb reset of any source (loss of usb lock while the bridge is in reset, software,
  quiesce timeout) resets only the usb side of the command, reply and upstream FIFOs,
  so every word written into the upstream and reply FIFOs reaches the host or is
  counted in `UPSTREAM_DISCARD`, and a command received whole is executed and
  answered after `USB_RESYNC`. A core reset of any source leaves the upstream FIFO's
  read side alone. Both pointers are cleared only at configuration and, for the
  command and reply FIFOs, with a control reset.
- A core or usb PLL that loses lock gets its domain's quiesce 8 control cycles before
  its reset.
- A calibration no longer raises the phase warning when it changes the stored edge.
- The crossing table loses two rows that named no crossing, and the routed-seed check
  fails on a listed pair that a seed does not report.
- Specification: STOP and pixel counters, sync timestamp, binning beyond the last bin,
  re-arm cycle, gate alignment, latency reference edges, control reset, `CH_CTRL`,
  bridge pins in reset.

## Release 1.2

Commit 85a6ff9. The README gives what is met and what is open on this commit,
with the run behind each figure; `make release` was run once from a clean clone of it
(`runs/release/release_1.2.md`). The pins and I/O standards are those of release 1.0.

- SCA mapping mode (`PIX_CTRL.SCA`): 16 energy windows common to all channels
  (`SCA_WINDOW_0` to `SCA_WINDOW_15`, every window off after reset), counted per
  pixel bank in each channel and sent as 158-word SCA records at dwells down to 2,048
  cycles. Window writes are refused with `BUSY` while a run is active or starting.
- Window engine: a 16-entry queue per channel with four windows compared per cycle.
  An event that finds the queue full loses only its window counts, which are counted
  in `WINDOW_LOST` (channel offset 0x39) and flagged by `WINDOW_LOSS` (word 2 bit 9).
- Record drain at one word per cycle, so that a list block, a trace block and the SCA
  record fit in the 1,024 cycles after the swap hold.
- `UPSTREAM_DISCARD` counts the words that a usb reset leaves inside the bridge, and
  keeps an unreported count across a second reset.
- The model sets the late increment bit in the next record header, as the design does.
- Histogram assertions for a draining bank and the clear length, active in every
  simulation, and a histogram proof over the counter and window words.
- Place and route: fixed crossing sites chosen by their routes as the default
  placement, the 24 crossing arcs bound to their fastest paths before routing, router1
  with the whole time of a seed (router2 diverged on every 1.2 placement), and a
  diagnosis script for legaliser stalls and congestion.
- Rate runs: the slowest drain of the list stall budget, an SCA run at the
  2,048-cycle dwell with list mode and trace reads, and an SCA run with host stalls.

Seeds 1, 2 (committed) and 3 route and meet every clock with hold, the crossing bounds,
the clock rule and the receive spread bound; seed 4 does not route within the 80
minutes of a seed, so `make pnr-seeds` fails the project's release rule.

## Release 1.1

Commit 18fb141. The README gives what is met and what is open on this commit, with
the run behind each figure; `make release` was run once from a clean clone of it
(`runs/release/release_1.1.md`). The pins and I/O standards are those of release 1.0.

- Pixel counters: every full pixel record carries the live time, input count and
  output count of each channel (24 words, 8,222 words in all), counted per pixel bank,
  so a MERGED record carries the sums and the summed length of its pixels.
- List blocks of 256 records, or after the flush time `LIST_FLUSH` (100 us after
  reset); at STOP the list is flushed ahead of the run's last pixel record.
- List FIFO of 4,096 records, with the stall budget restated for it and a full-rate
  limit run at the bridge.
- usb closure: the framer's inputs wait in queues behind registered readies and its
  push is registered, so no FIFO port reaches a far clock enable.
- ADC SPI: SDIO is held to the SCLK fall after the 16th rise, and the ADC model checks
  the hold on every sampled rise.
- `RX_FRAME_ERRORS` saturates, and an advance discarded at STOP sets `RUN_STATUS`
  bit 9.
- Fixed crossing sites as an alternative placement for the receive spread
  (`PLACEMENT=receiver_sites`), a time limit on each seed, and seed 2 as the committed
  seed.
- Top-level scenarios r to v and three new rate runs (limit, limit loss, 20 ms
  overrun).

## Release 1.0

Commit c0f518e, tagged `v1.0`. The README gives what is met and what is open on
this commit, with the run behind each figure. Every clock is met with hold on seeds 1
and 4; the receive spread bound is not met on any seed, so `make release` fails.

- usb clock closure: the bridge FIFOs read their block RAM one word ahead from a
  registered slot count, in one shared module (`dual_clock_fifo`).
- Receive interface: a host-set DELAYF input delay on every ADC gearbox input
  (`RX_IN_DELAY`), for an eye scan at bring-up.
- Receive crossing: a 1.0 ns bound on the spread between the phase detector and pointer
  capture paths, checked on every routed seed, with a placement region per ADC.
- Hold: checked from the routed delays on every seed (`scripts/hold_check.py`), since
  nextpnr-ecp5 does not report it.
- Gray pointer buses: bit-to-bit skew bounded from the routed delays.
- List mode: one drop rule for a full list FIFO in the design and the model, compared
  record by record at the top level.
- Top-level scenarios for ADC setup over SPI, trace capture from every trigger source,
  ctrl reset from a PLL loss of lock, and register errors; a reset table in
  `doc/testbench.rst`.
- Full-length rate runs at 8 x 65 MSPS and 1 Mcps per channel (`make rate-runs`).
- Interface timing budgets (`doc/budgets.rst`), the floorplan (`doc/floorplan.rst`), and
  per-unit utilization from the placed netlist.
- `make release` runs every full-size release check.

## Before 1.0

The pin, bank and clock plan, the functional specification and interface, the
reference model, the RTL of every unit, the top-level testbench and the first routed
whole image were built up to commit 26f1eb7.

# Change log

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

Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each
row gives the failing case, its severity, the fix and the test or run that covers it.
Rows R1 to R9 come from the first review of the plan and rows S1 to S5 from a second
one. Row R10 was found by the top-level testbench and changed the list FIFO. Rows F1
to F8 come from a reading of the routed image, its checks and its documents, and rows
U1 and D1 from the place and route runs and the interface budgets. Rows G1 to G6 come
from a reading of release 1.0 and rows L1 to L5 from the review of the release 1.1
change (pixel counters, list blocks and the list stall limit). Rows H1 to H6 come from
a reading of release 1.1, and rows M1 to M4 and N1 to N6 from the review of the release
1.2 change (SCA mapping and closure on every seed). Rows P1 to P4 come from driving the
release 1.2 image at its ports and comparing the output with the specifications. A cell that says "not yet
covered" names a test that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A FIFO started at a fixed fill gives each ADC a latency of N or N+1. With 1 ns of
       skew between the ADCs, ADC A can sit at N and ADC B at N+2 after a realignment,
       and coincident pulses on channels 0 and 4 then differ by two or three samples.
     - high
     - Alignment slips only CLKDIVF, so the receive clock has one phase to FCO. The
       write pointer is captured on a stored edge (core or core_180) clear of the
       pointer change, and a per-ADC delay brings both ADCs to one latency.
     - top-level testbench scenario c (``make test-top``): coincident pulses on
       channels 0/4 and 1/5 at two ADC phases with skew and drift, after
       calibration, a realign and rx resets; sixteen phases in ``make test-top-full``
   * - R2
     - A 110-unit step crossing the fast threshold seven samples after a 2,000-unit
       step is captured six samples down the falling edge of a short filter (37% low)
       when capture follows the threshold crossing.
     - medium
     - Capture points and neighbor windows are referenced to the constant-fraction
       time, and the slow outputs are delayed by the constant-fraction latency.
     - model unit tests, and the channel testbench cases "amplitude sweep" and
       "neighbor windows" against the model (``make test-channel``)
   * - R3
     - Sending the energy word first over the 32-bit bridge swaps energy and time for a
       little-endian host.
     - medium
     - The timestamp word goes first, so the host reads one 64-bit word in the
       reference layout.
     - top-level testbench scenario d (``make test-top``)
   * - R4
     - A one-sided reset mid-packet leaves a reader taking data words as headers or
       waiting forever for the rest of a packet.
     - high
     - First-word marks in every FIFO word, discard to the next mark after a reset,
       padding and a truncation status packet for a packet cut by a core reset, no
       pointer reset by one side alone.
     - top-level testbench scenario b (usb reset after 3,000 words of a pixel record,
       core reset during a drain), scenario j (usb reset mid-command), and the bridge
       smoke test (ctrl reset in a command)
   * - R5
     - An access to an rx register whose DCO stops hangs the single bus master, and
       the held write is replayed when rx leaves reset.
     - high
     - A pending access ends with an error on target reset, clock loss or timeout. The
       control side is held in reset with its target and reopened after the
       synchronized release.
     - induction proof of no replay (``make proof-ctrl``), the register bus smoke test,
       and top-level scenario b (read of a stopped ADC, accesses queued behind a core
       reset)
   * - R6
     - A sync clearing the timestamp 2 us after an advance moves later events into the
       previous pixel when membership is decided by timestamp.
     - medium
     - Events carry the pixel tag of their trigger cycle and are routed by it. The swap
       hold is timed by a cycle counter.
     - model unit test, histogram testbench case "swap with increments in flight",
       and top-level scenarios a and e (sync on the cycle of an advance)
   * - R7
     - A 140 s host stall drops two rollover markers, and the next records are placed
       132 s early.
     - medium
     - The gap marker carries timestamp bits 47:32 at resume and counts as a rollover
       marker for the host.
     - model unit test (gap marker upper bits), the event list smoke test, and
       top-level scenario g (a 250 us stall across a rollover, full timestamps rebuilt)
   * - R8
     - An event decided during the post-reset clear reads a stale count that the clear
       then zeroes, and a core access right after release reads stale data.
     - medium
     - No events and ``BUSY`` for every core access until the 4,096-cycle clear is
       done.
     - top-level scenario b (accesses end with ``RESET``, then ``BUSY`` until the clear
       ends), histogram testbench case "reset in mid-traffic and mem_clear"
   * - R9
     - A stall starting just after a pixel drain begins finds the upstream FIFO full,
       so only the 8 KB list FIFO buffers the list: 128 us, not 190 us.
     - medium
     - The list stall budget is 128 us, and every drop is counted in a gap marker.
     - top-level scenario f (``make test-top-extra``): 120 us and 150 us stalls, loss
       counted exactly
   * - S1
     - Core and receive clocks are locked, so a read-start rule that decides the
       capture edge afresh at each restart flips between edges when the phase sits
       near the boundary, and the latency moves by one sample between realignments.
     - high
     - The capture edge is measured once by calibration, stored in
       ``RX_PHASE.EDGE`` and reused at every restart. A nonzero miss count on the
       stored edge raises a phase warning.
     - receiver smoke test with emulated metastability: 31 phases and every quadrant
       boundary, the stored edge keeps the latency over restarts (``make smoke-receiver``)
   * - S2
     - After a usb reset mid-record the host, which never sees the first-word mark,
       keeps counting the record and takes data words as headers. A usb reset between
       a write header and its data makes the data word a new command.
     - high
     - A 16,384-word fill run upstream and a 512-word fill run required from the host
       before commands are accepted again. Fill words are skipped at header positions.
     - top-level scenario b (usb reset mid-record, the host resynchronizes on the fill
       run) and scenario j (usb reset between a write header and its data, the stray
       words are never executed)
   * - S3
     - A preamp reset four samples before the longest filter's capture gives 61% of
       the true energy, and the event is accepted because a reset step is not a
       trigger.
     - medium
     - A filter whose window holds any inhibited sample is ineligible.
     - model unit test, and the channel testbench case "reset before capture"
   * - S4
     - With syncs every 1 ms, an event pending at a sync produces a record identical to
       one from a pulse 1 ms later, and a dropped sync marker leaves no trace.
     - medium
     - Each event carries the sync generation of its trigger cycle, and the sync and
       gap markers carry the sync count.
     - model unit test, channel testbench case "timestamp, pixel tag, sync generation",
       and top-level scenario e
   * - S5
     - An asynchronous software reset hits the write-request logic of a FIFO whose
       pointer is not reset, so pointer bits settle inconsistently and the reader sees
       entries that were never written.
     - high
     - The reset controller quiesces the FIFO enables synchronously before asserting a
       software reset. A failed clock resets both sides of its FIFOs together and is
       reported.
     - reset control smoke test, and the top-level assertion that every dual-clock
       FIFO enable is low when its domain reset asserts, exercised by core and usb
       software resets in scenario k; no ctrl software reset exists to exercise the
       reply FIFO side
   * - R10
     - A 120 us host stall that begins with a pixel drain loses 807 of 8 Mcps list
       records, because packets do not interleave and the drain holds the bridge for
       126 us, so a 1,024-record list FIFO is not read for up to 254 us. Found by the
       top-level testbench.
     - medium
     - The list FIFO holds 2,048 records (8 EBR), which last 256 us at 8 Mcps.
     - top-level scenario f (``make test-top-extra``)
   * - F1
     - A flop captured on a clock delayed about 5 ns through 12 LUTs routes with exit
       status 0 and no hold report, yet the seed summary counted a log without a hold
       line as zero hold violations and as "all clocks met".
     - high
     - ``scripts/hold_check.py`` checks hold from the routed SDF on every same-clock
       path and on core_90 and core_180 into core, each corner alone, with the assumed
       figures listed in ``doc/clocks.rst``. A seed counts as met only with a hold
       result newer than its routing.
     - ``make test-hold`` (the violating design is caught, unreadable inputs fail),
       and the hold result of every seed in ``make pnr-checks``
   * - F2
     - core_90 and core_180 launch and capture nothing in their own domains, so nextpnr
       prints no Fmax line for them and the pin check's clock rule failed the
       whole-image log.
     - medium
     - Such a clock passes only when nextpnr reports no interior paths, no own-domain
       path appears in the log or report, and every crossing from it is within its
       bound.
     - ``make test-pnr-clocks`` (an own-domain path, a report path, a crossing over its
       bound and a log without delays all fail), and the clock rule of every seed
   * - F3
     - The rx to core crossings were bounded by one 65 MHz period, which does not
       protect the measured phase. On a seed placed without constraints the parity
       register of ADC A sat about 30 columns from its detector flops, a spread of
       1.84 ns against the pointer capture flops (clock skew included).
     - high
     - The specification bounds the spread at 1.0 ns of the 3.5 ns guard band.
       ``scripts/rx_spread.py`` computes it per ADC from the routed delays, and
       ``flow/receiver_regions.py`` keeps each ADC's source, detector and capture flops
       in one region beside its FCO pad.
     - ``make test-spread`` (a detector route over the bound and a missing flop fail),
       and the spread of every seed in ``make pnr-checks`` (``runs/pnr/rx_spread.txt``)
   * - F4
     - The usb-clocked gray pointers had a delay bound of one usb period, so up to
       10 ns of bit-to-bit skew passed, and a sample that mixes three pointer values
       can decode beyond all of them.
     - medium
     - The bit-to-bit skew of each of the six pointer buses is bounded at one source
       period less 0.3 ns, from the routed delays, with the per-FIFO arithmetic in
       ``doc/clocks.rst``.
     - ``make test-spread`` (the pointer skew case), and every seed in
       ``make pnr-checks``
   * - F5
     - No full-length run showed the stated rates at the top level.
     - medium
     - Full-length Verilator runs of the top level at 8 x 65 MSPS and 1 Mcps per
       channel, with spectrum and list mode at 1 ms dwell and a 280 MB/s host.
     - ``make rate-runs`` (``runs/rate/record.md``) and ``make rate-runs-selfcheck``
   * - F6
     - With the list FIFO full, the design held records in its queues while the model
       dropped at the arbiter. In the 150 us stall of scenario f the model dropped 59
       records and the design 32, and the totals-only check passed.
     - medium
     - The arbiter never waits. A full FIFO drops until there is room for 16 records,
       and the gap marker goes first. The model follows the RTL cycle by cycle, given
       the design's list FIFO read cycles.
     - model unit tests, the event list smoke test, and top-level scenarios f and g
       record by record, with a planted off-by-one in ``make test-top-extra-selfcheck``
   * - F7
     - The reply FIFO side of a ctrl reset was never exercised, and the ADC setup and
       the trace trigger sources had no top-level test.
     - medium
     - Top-level scenarios for ADC setup over SPI checked by a model of each ADC's
       setup port, trace capture from every trigger source at both pre-trigger
       limits, and a ctrl reset from a PLL loss of lock with a reply in flight. An
       assertion over 13 ports checks that none takes a transfer in reset. Scenario m
       found the any-channel trigger one sample late and ``trig_in`` nine early at the
       trace, which the top level now stages and delays.
     - scenarios l, m, n and o and the port assertion (``make test-top-extra``), p and
       q (``make test-top-full``), and the reset table of ``doc/testbench.rst``
   * - F8
     - Only the bridge had a timing budget, and the per-unit table counted 176 block
       RAMs against 188 placed.
     - high
     - ``doc/budgets.rst`` gives budgets for the ADC LVDS, the ADC SPI and the timing
       and inhibit inputs with every assumed figure marked. The per-unit utilization
       comes from the placed netlist and reconciles 176 + 8 register copies + 4 list
       FIFO = 188.
     - ``make test-utilization``, ``runs/utilization/record.md``
   * - U1
     - The usb clock missed 100 MHz on two of three routed seeds (79.29 and 90.16 MHz)
       on paths from the consumer's ready through the FIFO pop decision into the block
       RAM clock enable and a 67-bit holding register enable.
     - high
     - ``dual_clock_fifo`` reads the block RAM one word ahead from a registered count
       of its queue slots, so a pop moves only an index and counts.
     - ``make usb-smoke-fifo``, ``runs/ooc/``, and the usb clock of every seed
   * - D1
     - The LVDS lanes entered the gearboxes without an input delay, so the sampling
       point sat late by the unmodelled edge clock insertion. A fixed DELAYG in
       ECLK_CENTERED mode is packed by nextpnr but not encoded by the open flow (the
       IOLOGIC configuration is the same as without it).
     - high
     - A DELAYF in front of each of the nine inputs of an ADC, stepped to the target in
       ``RX_IN_DELAY``, and an eye scan with the ADC test pattern at bring-up.
     - ``make smoke-receiver`` (input delay cases), ``make smoke-receiver-fault``
       (direction reversed), the pinout proof build
   * - G1
     - In the release 1.0 rate runs a list block carried 1.17 records on average, because
       the readout sent whatever the list FIFO held at each turn. Block headers added 86%
       to the list traffic (54.18 MB/s of blocks for 29.18 MB/s of records), about
       119 MB/s at the full list rate of 8 Mcps against the 64 MB/s of the requirements.
     - medium
     - A block is sent when the list FIFO holds 256 records or when its flush timer
       reaches ``LIST_FLUSH`` (100 us after reset, 1 us to 1 ms), and takes at most 256
       records.
     - ``make rate-runs``, which reports records per block and list MB/s for every run
       (plain 245.1 records per block; limit 255.1 per block and 64.03 MB/s at 7.98 Mcps,
       checked against 65 MB/s), ``make rate-runs-selfcheck`` (fails that check at
       ``LIST_FLUSH`` 1 us), scenario u (every block due when it begins)
   * - G2
     - The bridge loses two cycles each time ``TXE_N`` returns. With a host that takes 70
       of every 100 bridge cycles a pixel record takes 164 us, so a 128 us stall at 8 Mcps
       that begins with a drain needs 2,336 records against the 2,048 of the 1.0 list
       FIFO (arithmetic, not run in 1.0).
     - medium
     - As L1: 4,096 records, and a budget stated with the slowest drain admitted.
     - as L1
   * - G3
     - On the release 1.0 seeds the usb clock missed 100 MHz on seed 2 (92.10 MHz,
       10.86 ns, 84% route) and seed 3 (99.39 MHz, 83% route). The path ran from the
       upstream FIFO's read queue head index through the framer's cut and push decision
       and the FIFO pop into the enable of ``status_arg2``, placed 48 to 51 rows away.
     - medium
     - The framer takes each FIFO's words into a two-entry queue whose ready is a
       register, registers ``writer_stopped`` and its push, and loads the header and
       status arguments on every cycle of a state. Enables fed from the FIFO ports drop
       from 108 (up to 6 LUT levels) to 2 (1 level).
     - ``make usb-ooc`` (``usb_bridge`` 166.47 MHz, the bridge with its three FIFOs
       154.75 MHz against 133 MHz), ``make usb-smoke``, and the usb clock of every seed
       (``runs/pnr/release_seeds.md``)
   * - G4
     - The receive spread bound of 1.0 ns was missed on release seeds 1, 3 and 4 (1.071 to
       1.141 ns) after two region sizes.
     - high
     - Fixed sites for the source, detector and capture flops of each ADC in the FCO row
       (``flow/receiver_sites.py``) gave 0.862 to 1.140 ns on the release 1.0 netlist, one
       of eight ADC and seed pairs within the bound against four with the regions. The
       spread is set by which source slot feeds which capture slot (0.90 to 1.17 ns into
       the core captures). The regions stay, and the bound stays open after four
       attempts.
     - the spread of every seed in ``make pnr-checks``, ``runs/pnr/spread_attempt4.md``
   * - G5
     - In a read, ``spi_master`` released SDIO on the control clock edge of the 16th
       SCLK rise. The line can stop being driven at the ADC 2.37 ns after that edge while
       the rise arrives up to 7.30 ns after it, so the last address bit had -6.9 ns
       against the ADC's 2 ns hold and was kept only by the slow rise of the pull-up.
     - medium
     - SDIO is released on the SCLK fall after the 16th rise, 100 ns later (hold margin
       93.1 ns). The turnaround then rests on an assumed 10 ns from the SCLK fall to the
       ADC driving SDIO (margin 4.9 ns, ``doc/budgets.rst``).
     - ``make smoke-ctrl`` (the ADC SPI model's hold check on reads with the last
       address bit at 0 and at 1), ``make smoke-spi-selfcheck`` (the release 1.0 timing
       fails the hold check), scenario l (``make test-top-extra``)
   * - G6a
     - ``RX_FRAME_ERRORS`` wrapped. An ADC with a marginal eye can log three frame
       errors per 64 cycles without losing alignment, so the count wraps after about
       23 minutes and then reads as a small number.
     - low
     - The counter saturates at 0xFFFFFFFF like the other counters.
     - ``make smoke-receiver`` (count preset to 0xFFFFFFFC, six FCO drops, reads
       0xFFFFFFFF with alignment kept); the same test failed on the wrapping counter in
       a run by hand
   * - G6b
     - An advance in the STOP cycle, or advances still waiting at STOP, were discarded
       without a trace, so the run's last record silently held cycles that an advance
       would have given to a further pixel.
     - low
     - STOP discards them and sets ``RUN_STATUS`` bit 9 (W1C, like bit 8).
     - ``make core-smoke`` (an advance edge in the STOP cycle and a waiting advance each
       set bit 9, a clean STOP leaves it clear), ``make core-selfcheck``, scenario s
       (``make test-top-counters``: advances every 8 cycles over STOP)
   * - L1
     - At 8 Mcps, 255 records wait below the block size when a 128 us host stall begins
       as a run spectrum block begins, with a pixel record waiting behind it. The list is
       then held for 128 + 63 + 126 us and needs 2,795 records against the 2,048 of the
       1.0 FIFO. The 1.0 arithmetic (G2) already needed 2,336 for a stall that begins with
       a drain and a host that takes 70 of every 100 bridge cycles.
     - medium
     - The list FIFO grows to 4,096 records (16 EBR) and its level fields to 13 bits. The
       specification states the budget with the slowest drain it admits (289 us) and the
       host ``TXE_N`` pattern for which it holds.
     - ``make rate-runs``: the limit run at 7.98 Mcps with 255 records waiting, a run
       spectrum block crossing and a pixel record waiting at the stall start holds the
       list 309.5 us, peaks at 2,708 of 4,096 records and loses nothing; the limit loss
       run (400 us stall) loses 748 records, all in one gap marker and ``LIST_DROPPED``;
       ``make core-smoke`` (depth 4,096), scenario g (``make test-top-extra``: the FIFO
       filled to 4,096)
   * - L2
     - Events triggered before STOP are decided up to about 650 cycles later. With a 1 ms
       flush time their records would leave about 870 us after the run has ended, and a
       host that writes START at once reads them at the head of the next run.
     - medium
     - ``list_flush`` pulses when the swap hold of the STOP pixel ends. Every record then
       in the list FIFO is due, ``list_priority`` holds the last pixel record back until
       they have left, and the drain of the STOP bank starts three cycles later than an
       advance's.
     - ``make core-smoke`` and ``make core-selfcheck`` (flush timing, priority count), a
       simulation assertion in ``run_control``, scenario u (``make test-top-counters``:
       four runs at ``LIST_FLUSH`` 1, 100, 1,000 and 100 us with events in every decision
       queue at STOP and an immediate START; exactly each run's list records arrive
       between consecutive last pixel records)
   * - L3
     - A 514-word list block sent after channel 0's spectrum is read by the host as
       channel 1's bins, and the framer skips the record's last 514 words as unmarked,
       losing spectra, counters and 256 list records without a count.
     - high
     - Packets never interleave. A due list block waits for the packet being sent, and
       the 4,096-record list FIFO (L1) holds what arrives meanwhile.
     - scenarios u (``make test-top-counters``) and f (``make test-top-extra``): a
       monitor on the upstream FIFO write port fails on a first word inside an open
       packet, and every pixel record is compared word by word with the model
   * - L4
     - With the gate low for 6,500 cycles of each 65,000-cycle pixel, a live time that
       excludes only the inhibit pin reads 65,000 instead of 58,500, so input count over
       live time is 10% low and the run's sum differs from ``LIVE_TIME``.
     - medium
     - Live time counts the channel's ``LIVE_TIME`` pulse (run cycles with ``inh`` low:
       inhibit with its hold, gate, receiver loss, the start hold), each cycle in the
       bank of its pixel tag carried to the same pipeline stage.
     - ``make smoke-channel`` and ``make test-channel`` (the pulses equal the run counter
       pulses, the tag is that of the sample), scenarios r, v and b (``make test-top``,
       ``make test-top-counters``): every extension word against the model, and after
       every full run their sums against ``LIVE_TIME``, ``INPUT_COUNT`` and
       ``OUTPUT_COUNT`` (``check_record_counters``)
   * - L5
     - An overrun at 1 ms dwell gives a MERGED record with word 3 of 65,000 and live time
       up to 130,000, and a single latched counter set is overwritten by the next advance
       while the record that needs it waits.
     - medium
     - One counter set per bank in each histogram, cleared as each extension word is
       taken and by ``mem_clear``. An overrun pixel shares the bank and so the set, and a
       bank takes no new pixel before its drain ends. ``run_control`` keeps a cycle count
       per bank for word 3 of a MERGED record.
     - ``make test-histogram`` (per-bank scoreboard of the three words),
       ``make histogram-counters-mutant``, the model unit tests, scenarios s and t
       (``make test-top-counters``: advances 64 cycles apart, an overrun of twelve pixels
       from a host stall), and the 20 ms stall at 1 ms dwell of ``make rate-runs``
   * - H1
     - Release 1.1 gave a routed result on seeds 2 and 4 only. Seed 1 never left the
       static placer's strict legalisation with the 6 by 10 tile receiver regions, and
       seed 3 still had 11,387 overused wires at 80 minutes.
     - high
     - The stall comes from the regions: the placer applies them only in strict
       legalisation, when a flop of another clock or polarity holds nearly every tile,
       and the inverted core_90 detector has no legal site left. The crossing flops are
       now bound to fixed sites before placement, and every seed legalises. Router1 keeps
       the whole time of a seed. The release 1.2 netlist fills 85.7% of the logic cells,
       and router1 needs longer than the 80 minutes of a seed on some seeds, so routing
       on every seed stays open (README, known issues).
     - ``runs/pnr/diagnosis_1.2.md`` (the stall reproduced with a 4 by 5 region and
       read by ``flow/legaliser_probe.py``), ``make pnr-seeds`` of the release record,
       ``make test-pnr-diagnose``
   * - H2
     - The design finds a late increment during a drain, after that record's header has
       left, and sets the late increment bit in the next record header. The model set
       it on the full record of the pixel group, so the two disagree on every late
       increment and no top-level test reached one.
     - medium
     - The model sets the bit in the next record header that the readout sends, and
       reports a late increment after the run's last record on its own line.
     - the model unit tests (``make test-model``), the top-level cases late_spectrum and
       late_sca (``make test-top-sca``): a pulser step 120 cycles before an advance with
       the end of the swap hold forced early, the late bit and every record word against
       the model
   * - H3
     - A usb reset loses up to 18 words of a FIFO inside the bridge (2 in the framer's
       input queue, 16 in the transmit queue) without a count, and a second usb reset
       before ``UPSTREAM_DISCARD`` reaches the host drops the count of the first.
     - medium
     - The framer counts each FIFO's words inside the bridge and keeps an owed count of
       16 bits per FIFO. At a usb reset it adds the reader's unreported count and the
       bridge's words, and clears the count only when the host has taken the last word
       of the report.
     - ``make usb-smoke`` (full queues, two resets before a report, a report waiting in
       the transmit queue), ``make usb-smoke-uncounted``, the word accounts of scenarios
       j and k (``make test-top-extra``: every word written into the upstream and reply
       FIFOs reaches the host or is counted), ``make usb-top-uncounted`` (the bridge's
       count held at zero, scenario k fails)
   * - H4
     - The histogram relied on two rules of run control, no new pixel for a draining
       bank and a ``mem_clear`` long enough for every row, with only a comment, and its
       proof did not cover the counter words.
     - medium
     - Simulation assertions, outside ``SYNTHESIS`` and so active in Icarus, Verilator
       and the C++ testbench: a pixel tag or counter pulse into the draining bank, a
       clear shorter than 4,095 cycles after reset or 8 cycles otherwise, an increment
       between a reset and its clear, a drain that begins while late window entries
       wait. The proof covers the counter words and the window words with their late
       and lost entries, within the bounds of the histogram section of the design notes.
     - ``make histogram-assert-selfcheck`` (six bad inputs, each assertion fires),
       ``make histogram-formal`` (nine tasks), ``make histogram-formal-broken`` and
       ``make histogram-formal-window-broken`` (counterexamples on planted faults)
   * - H5
     - The list stall budget admits a pixel drain of up to 289 us, but every rate run
       drained its records in 121 to 128 us, so the budget's slowest case was never run.
     - low
     - The drain run of ``make rate-runs``: the limit case with a 128 us stall, after
       which the host takes the record behind the stall at 28.5 M words per second.
     - ``make rate-runs``, drain run: the record crossed in 288.1 us, the list waited
       476.7 us against 480 us and peaked at 3,774 of 4,096 records, nothing was lost;
       ``make rate-runs-selfcheck`` (a faster and a slower held drain)
   * - H6
     - Hold rests on an assumed primary clock skew of 0.20 ns, with 0.065 ns of worst
       slack.
     - medium
     - ``scripts/hold_check.py`` reports for every routed seed the largest primary clock
       skew at which hold is still met, and ``doc/clocks.rst`` gives the figure per
       seed.
     - ``make test-hold``, ``make pnr-checks`` on every routed seed of the release record
   * - M1
     - START does not clear the run spectrum, so a second run without a clear adds to
       the first, and a clear written just before START is still running when the first
       increment arrives. Window sums then differ from the run spectrum over the window
       by what earlier runs left.
     - high
     - The equality of window sums and run spectrum is specified only for a run whose
       run spectrum was cleared, with the clear ended, before START, with no clear or
       core reset during the run, no saturation and no late or lost window count.
     - scenario z (``make test-top-sca``: two SCA runs in a row, the second after a
       completed clear and again without one, each against what the specification
       says), the sca rate run (``make rate-runs``: equality over every window after a
       5 ms run), ``make rate-runs-selfcheck`` (a run without the clear is caught)
   * - M2
     - Fixed crossing sites gave 1.01 to 1.14 ns on ADC A, so a legaliser fix could lose
       the receive spread bound.
     - high
     - The slots of the fixed sites are chosen by their routes, and the 24 crossing arcs
       are bound to their fastest free paths before routing (0.425 to 0.865 ns). The
       spread stays in every seed's result and in the release rule for the committed
       seed and the two others.
     - ``make pnr-checks`` (``scripts/rx_spread.py`` per seed and ADC), the release
       record, ``runs/pnr/diagnosis_1.2.md`` (1.046 and 1.026 ns with the sites alone,
       0.847 ns with the bound routes)
   * - M3
     - Fixes tuned on the release 1.1 placements would target placements that the 1.2
       netlist does not reproduce.
     - high
     - The diagnosis was made on a 1.2 netlist with the SCA logic in, on all four seeds:
       placement of 2,649 to 2,899 s and router1 of 1,805 to 3,691 s under load, router2
       diverging on every placement, congestion in the die centre where the readout meets
       the channels.
     - ``runs/pnr/diagnosis_1.2.md``, the release place and route of seeds 1 to 4 on one
       commit
   * - M4
     - Comparing 16 windows at once costs about 700 to 800 LUTs a channel, and a queue
       with a few windows per cycle cannot keep up with events accepted one or two
       cycles apart.
     - high
     - Four windows compared per cycle from a 16-entry queue per channel. The
       specification derives the closest accepted spacing (a pair one cycle apart, two
       cycles sustained). An event that finds the queue full loses only its window
       counts, counted in ``WINDOW_LOST`` and flagged by ``WINDOW_LOSS``. The engine
       came to about 930 LUT sites a channel after packing, above the plan's figure
       (``runs/utilization/record.md``).
     - ``make test-histogram``: bursts at the closest accepted spacing and at two cycles
       sustained, the loss count, the flag and the window words against the ballast
       model; ``make test-histogram-selfcheck`` (queue depth and loss bank faults);
       ``make utilization``
   * - N1
     - Counter words read only at their row's turn of the shared adder would take 460 to
       660 cycles for a 158-word record, beyond the 1,024 cycles after the swap hold at
       the 2,048-cycle dwell.
     - medium
     - The histograms begin the drain when the swap hold ends, so the counter and window
       words wait in their drain streams and the record takes one word per cycle (156
       cycles).
     - ``make core-budget`` (936 cycles with a list block and a trace block ahead), the
       sca rate run (``make rate-runs``: 159 records at the 2,048-cycle dwell with list
       mode, trace reads and the host at 70 of 100, each out within 503 cycles of its
       swap hold end, no overrun)
   * - N2
     - "No run is active" could be read as allowing a window write in the 512-cycle start
       phase or in the cycle after a START write.
     - low
     - A window write is taken only while run control is idle, no START write is in
       flight and the reset clear has ended. Any other write ends with ``BUSY`` and
       changes nothing.
     - ``make core-smoke`` and ``make core-selfcheck`` (a write in the first cycle after
       START, in the start phase, in the run, while stopping and in the reset clear),
       scenario x (``make test-top-sca``)
   * - N3
     - Only the model can follow the design on the late increment flag, since the design
       finds a late increment during a drain after that record's header has left.
     - low
     - The model changed (row H2).
     - the model unit tests and the cases late_spectrum and late_sca of
       ``make test-top-sca``
   * - N4
     - The ``mem_clear`` length assertion must follow the row count once the window rows
       join.
     - low
     - The window rows are cleared in one cycle by their stale bits and do not join the
       counter rotation, so a clear needs 8 cycles (one turn of the counter slots), and
       4,095 cycles after a reset for the run spectrum sweep. The assertion checks those
       figures.
     - ``make histogram-assert-selfcheck`` (clears of 7 cycles and of 4,094 cycles after a
       reset are caught), ``make histogram-smoke`` (bin 4,095 in the first cycle after a
       4,095-cycle clear)
   * - N5
     - In SCA mode no pixel spectrum increment is made, so an output count defined by it
       would stay at zero.
     - low
     - In SCA mode the output count counts events whose run spectrum increment is made
       or whose run bin lies beyond the last bin.
     - ``make test-histogram`` (SCA events beyond the last run bin, output count and
       ``HIST_OVER``), every SCA record of ``make test-top-sca`` and ``make rate-runs``
       against the model
   * - N6
     - A window that reset to 0 to 0 would count every clamped zero-energy event.
     - low
     - Every window is off after reset (low bound 0xFFF above high bound 0): the reset
       clear of run control writes every window off.
     - ``make core-smoke`` (every window reads off after each of two core resets),
       ``make test-histogram`` (windows off, every run bin)
   * - P1
     - A bridge reset while a 256-register write is being made: the write makes part of
       its accesses, its reply is emptied with the reply FIFO and the rest of it is
       dropped after the reset, so the host never learns which accesses were made.
     - high
     - A usb reset of any source resets only the usb side of the command, reply and
       upstream FIFOs, as the software usb reset does. A command received whole is made
       whole and answered after ``USB_RESYNC``. Reset control quiesces a usb or core
       domain whose PLL lost lock for 8 control cycles before the reset asserts, so the
       bridge word counts stay exact when the PLL output still runs.
     - scenario bridge_write (three stop points), ``make usb-smoke`` (stopped clock
       with a command, a reply and a packet waiting), ``make usb-smoke-both-reset``,
       ``make smoke-ctrl`` (lock losses with the usb clock running and stopped)
   * - P2
     - A bridge reset inside an 8,222-word pixel record loses thousands of words of the
       record without a count, because the loss of usb lock empties the upstream FIFO.
     - high
     - As P1. The reader drops the rest of the cut record and counts it in
       ``UPSTREAM_DISCARD``.
     - scenario bridge_record (two cut points), scenario p
   * - P3
     - A calibration that changes the stored capture edge raises the phase warning,
       because the winner is compared with the edge before the calibration, and the
       warning then holds for the next 4,096-cycle window.
     - medium
     - A calibration result raises no warning. The next window compares its winner with
       the edge just stored.
     - scenario cal_edge, ``make smoke-receiver``
   * - P4
     - Two rows of the crossing table name a core to receive clock crossing that the
       design does not have, and the crossing check passed them as absent.
     - low
     - The rows are removed, the receiver restart is described as built, and the check
       of a routed seed fails on a listed pair that its log does not report.
     - ``make test-crossings``, ``make pnr-checks``

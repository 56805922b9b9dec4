Reference model
===============

The reference model is a bit-exact C++17 model of the eight channels, the run
control, the spectra and the record streams. Testbenches use it as their scoreboard,
and its trace generator gives the throughput and resolution figures of the image. It
is built with ``g++ -O2`` and uses no library beyond the C++ standard library.

Structure
---------

The library is in ``model/include/ballast`` and ``model/src``.

=================  ===================================================================
Part               Contents
=================  ===================================================================
``params``         Per-channel and run parameters with the register reset values,
                   range checks and the register map (``apply_register_write``)
``channel``        ``ChannelModel``: inhibit alignment, fast filter, trigger, constant-
                   fraction time, pile-up width, the four trapezoids, baseline
                   averages, captures, neighbor and inhibit windows, the capture and
                   decision queues, selection, calibration and the channel counters
``run``            ``run_model``: timing lines, timestamp, sync count, pixel advances,
                   pixel banks with swap hold and overrun merging, counter sets,
                   record queue, run spectra, pixel records, list records, markers,
                   arbiter and list FIFO
``generator``      ``TraceGenerator``: synthetic reset-type preamplifier output
``random``         xoshiro256** with its own exponential and normal draws
``files``          Stimulus, register, host and expected-output files
``rates``          Rate sweep and the Gaussian fit of the K-alpha peak
=================  ===================================================================

``ChannelModel`` takes one cycle at a time (``step``), so a trace of any length can be
streamed through it, and ``finish`` decides what the samples seen so far allow. It
emits one ``EventDecision`` per trigger in decision order. Internally the slow part
runs a fixed 128 cycles behind the fast part so that every constant-fraction time,
pile-up width and next neighbor is known before it is used. The lag is not visible in
the outputs, which carry the cycle numbers of the specification.

``run_model`` takes a whole stimulus. It runs the eight channels, attaches pixel
number, sync count and timestamp to each decision, and then builds the spectra, the
pixel records and the list stream. The list stream comes from ``merge_list``, which
steps the channel queues, marker slots, arbiter and list FIFO of the RTL cycle by
cycle, with the drop rule of the functional specification (Dropped records). Records
enter their channel queue 92 cycles after their decision cycle and markers enter their
slot one cycle after the cycle they arose in, one per cycle. A record written into the
list FIFO can be read three cycles later. These are the latencies of the RTL, so that
the model drops exactly the records that the design drops. The list FIFO holds 4,096
records.

Pixel records
-------------

``build_pixels`` assigns the pixels to banks, increments the spectra and fills one
counter set per bank. An advance that finds the other bank still held or draining
merges the new pixel into the current bank, and the pixels that share a bank between
two drains form a group. The full record of a group carries the spectra and the
extension words of the whole group, and its word 3 holds the summed length of the
group's pixels. Each later pixel of the group gets a short ``OVERRUN`` record of 6 words
with its own length and no counters.

The three extension words of a channel are counted as follows:

================  ===================================================================
Word              Counted
================  ===================================================================
Live time         Every run cycle in which the channel's ``inh`` is low, in the
                  pixel of that cycle, exactly the cycles of ``LIVE_TIME``
Input count       Every trigger, in the pixel of its trigger cycle, exactly the
                  triggers of ``INPUT_COUNT``
Output count      Every accepted event, in the group of its pixel tag, unless its
                  pixel increment is late. An event beyond the last bin is counted.
================  ===================================================================

An increment is late when its decision cycle is 1,024 or more cycles after the close of
its group. It is then left out of the spectrum and the output count, and word 2 bit 8 of
the group's full record is set. With legal settings no event is decided that late, so
the rule only shows in the unit tests. Each word is summed in 64 bits and saturates at
2^32-1 when it is written.

The model follows the record queue of run control, which holds 16 records. A short
record is queued only while fewer than 14 records wait, so in a long overrun some
pixels get no record at all. Their counts are still in the group's spectra and counters,
and their pixel numbers are missing from the records. The model takes the records out
of the queue at these times:

* A full record leaves in the cycle after the swap hold of its group ends, when its
  drain starts.
* Records queued behind a full record leave once its bank is free again, which is
  ``pixel_drain`` cycles after the swap hold (see Host file).
* No two records leave in one cycle.

This matches the design while the readout can start the drain as soon as the swap hold
ends. If the upstream FIFO is already full at that moment, the design takes the record
later and can drop a short record that the model keeps. A testbench scenario must therefore keep
the queue away from 14 waiting records, or start its stall after the drain has begun.

After the records are built, ``run_model`` sums the extension words of the full records
per channel and compares them with ``LIVE_TIME``, ``INPUT_COUNT`` and ``OUTPUT_COUNT``.
A difference stops the run with an error, unless a record is late or a word or counter
saturated. A live time above the record's word 3 is always an error. The check is
skipped when an event is still undecided at the end of the stimulus, because the tool
then fails anyway.

Building and running
--------------------

The tool, the unit tests and the perturbed tests are built into ``build/model``.

======================================  ==========================================================
Target                                  What it does
======================================  ==========================================================
``make model``                          Builds ``ballast-model`` and ``model-tests``
``make test-model``                     Runs the unit tests, the perturbed-model checks and the
                                        check of the committed cases (part of ``make test``)
``make test-model-perturbed``           Builds the tests with ``-DBALLAST_PERTURB``, which moves
                                        one comparison of the neighbor window, and passes only if
                                        the tests then fail
``make test-model-perturbed-pixels``    Builds six wrong variants of the pixel records
                                        (``-DBALLAST_PERTURB_PIXELS=1`` to ``6``) and passes only
                                        if each fails the unit test named for it in
                                        ``mk/model.mk``
``make model-cases``                    Regenerates ``tests/cases/model`` from the commands in the
                                        header lines of its files
``make model-rates``                    Runs the rate sweep into ``runs/model_rates/rates.txt``
                                        (part of ``make full``, about one minute on two cores)
======================================  ==========================================================

The tool has three subcommands::

    build/model/ballast-model gen --out DIR/stimulus --cycles 20000 --rate 200000 --seed 11 --dwell 8192
    build/model/ballast-model run --stim DIR/stimulus.stim --regs DIR/stimulus.regs --out DIR/expected
    build/model/ballast-model rates --out rates.txt

``gen`` writes a stimulus of ``--cycles`` run cycles, a STOP and 2,048 more cycles
(``--tail``), and a register file. Its options are the generator settings below, and
``--channels MASK`` (channels with pulses, the others get noise only), ``--thr``
(``FAST_THR``), ``--dwell`` (timer advances), ``--pixel-every N`` (external advance
pulses), ``--sync-at CYCLE``, ``--ts-preset VALUE``, ``--list 0|1`` and ``--list-flush US``
(``LIST_FLUSH``). Channel ``c`` uses seed ``16 * seed + c``. The register file holds
``LIST_FLUSH`` only when it differs from its reset value of 100.

The unit tests are in ``build/model/model-tests``. Give part of a test name as its
argument to run only the tests that match.

``run`` writes the expected outputs into a directory. It returns an error when an event
triggered before STOP is still undecided at the end of the stimulus. ``--probe CH``
adds ``probe.txt`` with the internal signals of one channel, one cycle a line.

Every file that the tool writes begins with a line ``# generated by ballast-model``
followed by the command and its arguments, so you can regenerate it.

Cycle conventions
-----------------

Cycle 0 is the first cycle of the run and the first line of the stimulus. The
timestamp of cycle 0 is ``TS_PRESET``. The samples of the stimulus are the channel
inputs ``x[n]``, after the receiver and the per-ADC delay, so a channel testbench can
drive them directly. A top-level testbench adds the receiver latency itself.

The inhibit and timing columns are pin levels as seen by the first synchronizer flop
in that cycle. The model delays the inhibit pins by the two synchronizer flops before
the inhibit alignment. The timing lines act three cycles after the pin changes, so a
sync pin that first reads high in cycle ``p`` clears the timestamp in cycle ``p + 3``.
Before cycle 0 every pin is taken to hold its cycle-0 level. The STOP bit of the
control column marks the first cycle that is no longer part of the run. The cycle of an
advance belongs to the new pixel, for the record lengths, the live times and the pixel
tags of triggers alike.

File formats
------------

All files are plain text with one cycle or one record a line. Lines that begin with
``#`` are comments, and fields are separated by single spaces. From SystemVerilog,
read a line with ``$fgets``, skip it when it starts with ``#``, and take the fields
with ``$sscanf`` (``%d`` for decimal and ``%h`` for hex fields).

Stimulus (``.stim``)
~~~~~~~~~~~~~~~~~~~~

=======  ======  ==============================================================
Field    Format  Contents
=======  ======  ==============================================================
1        dec     cycle, starting at 0 and incrementing by one a line
2 to 9   hex     ``x[n]`` of channels 0 to 7, 14 bits, four digits
10       hex     reset-inhibit pins, bit ``c`` for channel ``c``, two digits
11       hex     timing pins: bit 0 ``pixel_adv_in``, 1 ``gate_in``, 2 ``trig_in``,
                 3 ``sync_in``
12       hex     control: bit 0 STOP (``RUN_CTRL.STOP`` as seen by the core)
=======  ======  ==============================================================

Register file (``.regs``)
~~~~~~~~~~~~~~~~~~~~~~~~~

One bus write a line: the register address (four hex digits), the data word (eight
hex digits) and a comment with the register name. The writes are applied in order to
the reset values before the run starts. The broadcast range ``0x1300`` to ``0x133F``
is accepted. A write to a read-only or unknown address, or a setting outside the
ranges of the specification (for example filters not ordered by rise), is refused
with the line number. ``LIST_FLUSH`` (``0x1013``) keeps bits 9:0 as written and is
used as 1 below 1 and as 1,000 above 1,000, at 65 cycles per microsecond. The tool
prints the value it uses. The model's list FIFO does not depend on it (see Host file).

Host file
~~~~~~~~~

Optional input of ``run --host``. Readout timing is not set by the core alone, so the
model takes it from here.

=======================  ==============================================================
Line                     Meaning
=======================  ==============================================================
``stall FIRST LAST``     The host reads no list record in cycles ``FIRST`` to ``LAST``
``list_period N``        Outside stalls, one list record is read every ``N`` cycles
                         (default 1), when one has been in the FIFO for three cycles
``read FIRST LAST``      One list record is read in every cycle from ``FIRST`` to
                         ``LAST``. With these lines the list is read only there, and
                         ``stall`` and ``list_period`` are refused. A read that finds
                         no record ready is an error.
``pixel_drain N``        Cycles from the end of the swap hold until a bank is free
                         again (default 6,000). It decides which advances overrun and
                         when records leave the record queue.
=======================  ==============================================================

The model does not form list blocks. In the ``stall`` and ``list_period`` schedule a
record can be read three cycles after it is written, as if each record were in a block
of its own that is due at once, and pixel drains never hold the list back. The design
holds records until 256 are waiting or the flush time has passed, and sends no block
during a pixel drain, so its list FIFO runs fuller than the model's by up to 255
records plus the records of the flush time and of the drain. Drops in this schedule are
therefore an estimate. For an exact comparison, give the cycles in which the design read
the list FIFO as ``read`` lines. They already contain the block timing, the flush at
``STOP`` included.

Expected outputs
~~~~~~~~~~~~~~~~

``events.txt`` holds one line per trigger, channel 0 first, each channel in decision
order. Events dropped by a full decision queue appear at their constant-fraction time.

======  =========  =====================================================================
Field   Name       Contents
======  =========  =====================================================================
1       ch         channel
2       n0         trigger cycle
3       t          constant-fraction time
4       decision   decision cycle, ``t + D_dec``, or ``t`` when dropped
5       accepted   1 when accepted
6       filter     selected filter, -1 when rejected
7       energy     calibrated energy
8       reject     0 accepted, 1 pile-up, 2 inhibit, 3 over-range, 4 queue
9       flags      bit 0 ``NO_CF``, bit 1 piled up
10      pixel      pixel number at ``n0``
11      sync       sync count at ``n0``
12      timestamp  48-bit timestamp of cycle ``t``, hex
13      fast_t     ``F[t]``
14-17   a0-a3      ``A_k`` of each filter, 0 when no capture was taken
18-21   reasons    per filter, hex: bit 0 piled up, 1 previous neighbor, 2 next
                   neighbor, 3 inhibit in window, 4 over-range, 5 capture queue full,
                   6 decision queue full. A filter is eligible when its value is 0.
======  =========  =====================================================================

=======================  ==============================================================
File                     Contents, one line each
=======================  ==============================================================
``list_channels.txt``    event record of a channel: channel, decision cycle, 64-bit
                         record in hex (energy word in bits 63:32)
``list_markers.txt``     marker: cycle it arose, 64-bit record
``list_merged.txt``      list FIFO contents in write order: write cycle, channel (-1 for
                         markers and gap markers), 64-bit record
``pixels.txt``           pixel records word by word, 32-bit hex, each record introduced
                         by a comment line with its pixel number, word count, its own
                         open and close cycles and its flags. A full record is 8,222
                         words and a short one 6.
``counters.txt``         channel, register name, value (per channel counters and
                         ``HIST_OVER``), then ``-`` lines for ``LIST_DROPPED``,
                         ``PIXEL_NUMBER`` and ``SYNC_COUNT``
``pixel_sums.txt``       channel, the live times, input counts and output counts summed
                         over the full records, ``LIVE_TIME``, ``INPUT_COUNT``,
                         ``OUTPUT_COUNT``, and 1 when a word of the channel reads
                         2^32-1. Then ``-`` lines for ``LATE_RECORDS`` (full records
                         with bit 8 of word 2) and ``UNRECORDED_PIXELS`` (pixels left
                         without a record by the record queue).
``run_spectrum.txt``     channel, bin, count, for nonzero bins of the run spectra
``probe.txt``            cycle, ``x``, ``inh``, ``F``, armed, trigger, ``T_0`` to
                         ``T_3`` and the base condition of each filter (bit ``k``)
=======================  ==============================================================

The order of list records between channels is free in the specification, so a
testbench that does not know the read cycles compares each channel's records with
``list_channels.txt`` and the markers with ``list_markers.txt``. ``list_merged.txt``
matches the design record for record, gap markers included, when the host file gives
the cycles in which the design read the list FIFO. The top-level testbench records
them in the scenarios that drop records, writes them as ``read`` lines and runs the
model again before it compares.

Cases the specification leaves open
-----------------------------------

The model settles the following as shown. They are listed so that a testbench can
tell a model choice from a rule of the specification.

* The sync cycle has timestamp 0 and the new sync count. The sync marker carries the
  value that cycle would have had without the sync. A clear by sync writes no rollover
  marker.
* At STOP no trigger is accepted, the counters stop, and the last pixel closes with
  length STOP minus its advance cycle. Events already triggered are decided as usual
  from the samples that follow. STOP writes no pixel marker.
* Every advance restarts the dwell timer.
* The late increment bit is set in the full record of the group whose increment was
  lost. The design reports it in the next record header that it sends, which can be a
  different record. No legal setting makes an increment late, so the difference has
  not been seen.
* The live time of the last record ends at the STOP line of the stimulus. The design
  sees STOP a few cycles away from that line, so a testbench adds the same offset to the
  last record's word 3 and live times that it adds to ``LIVE_TIME``.
* ``HIST_OVER`` counts an event once when its bin lies beyond either spectrum.
* At run start the round robin of the arbiter begins after channel 0, as in the RTL
  after ``run_start``, so the order between channels is the design's.

Generator
---------

The generator models a reset-type preamplifier read by a 14-bit ADC at 65 MSPS. The
level ramps up with the leakage current and steps up with each photon. Photons arrive
as a Poisson process and each step rises linearly over a rise time drawn per pulse.
When the level reaches the reset threshold, the inhibit pin asserts and the reset
follows a fixed time later, falling to the low level in a few samples. White noise is
added to every sample, and the sum is rounded and clipped to the ADC codes.

All draws come from the model's own xoshiro256** generator and its own logarithm, and
the build uses ``-ffp-contract=off``, so a seed gives the same trace on any compiler
and library. A unit test checks a hash of the first 200,000 samples.

=========================  ====================  ==============================================
Setting                    Default               Option
=========================  ====================  ==============================================
Input count rate           100 kcps              ``--rate``
Detector gain at the ADC   8.0 eV/count          ``--ev-per-count`` (Mn K-alpha is 737 counts)
White noise                10 counts rms         ``--noise``
Leakage ramp               0.05 counts/sample    ``--leakage``
Level at start             2,000
Reset threshold            15,000
Level after reset          1,000
Reset fall                 4 samples
Inhibit lead               8 samples             ``--inhibit-lead``
Inhibit length             40 samples            ``--inhibit-length``
Rise time                  2 to 5 samples        ``--rise-min``, ``--rise-max`` (uniform)
Mn K-alpha                 5,898.75 eV
Mn K-beta                  6,490.45 eV
K-beta to K-alpha ratio    0.13
Continuum share            0.2                   ``--continuum`` (flat, 1 to 10 keV)
Fano factor                0.115
Energy per pair            3.65 eV
Seed                       1                     ``--seed``
=========================  ====================  ==============================================

With these values a reset cycle holds about 20 pulses, and resets come every 1.3 ms at
10 kcps and every 20 us at 1 Mcps. The noise gives a fast-filter noise of 40 counts
rms, so the register files that ``gen`` writes set ``FAST_THR`` to 300 instead of the
reset value of 80. They also set ``GAIN_k`` to ``65536 * 8 / (2 * R_k)`` rounded, so
that one energy LSB is 2 eV for every filter (16,384, 5,461, 2,048 and 1,024 with the
default rises).

Throughput and resolution
-------------------------

``ballast-model rates`` runs the generator and one channel for input rates from
10 kcps to 3 Mcps. Each point runs in steps of 10 ms until about 20,000 accepted
events lie within 200 eV of K-alpha, or 4 s have been simulated. The FWHM is taken
from a Poisson maximum-likelihood fit of a Gaussian on a flat background over +/-2.5
sigma of the calibrated spectrum (one bin per 2 eV LSB), and its error from the
inverse Fisher matrix. The results and their discussion are in
``runs/model_rates/record.md``.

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
                   range checks and the register map (``apply_register_write``),
                   the SCA windows included
``channel``        ``ChannelModel``: inhibit alignment, fast filter, trigger, constant-
                   fraction time, pile-up width, the four trapezoids, baseline
                   averages, captures, neighbor and inhibit windows, the capture and
                   decision queues, selection, calibration and the channel counters
``run``            ``run_model``: timing lines, timestamp, sync count, pixel advances,
                   pixel banks with swap hold and overrun merging, counter sets,
                   window queues and window counts, record queue, run spectra, pixel
                   records, list records, markers, arbiter and list FIFO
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
                  increment is late. An event beyond the last bin is counted.
================  ===================================================================

Each word is summed in 64 bits and saturates at 2^32-1 when it is written.

Record queue
~~~~~~~~~~~~

The model follows the record queue of run control, which holds 16 records. A short
record is queued only while fewer than 14 records wait, so in a long overrun some
pixels get no record at all. Their counts are still in the group's spectra and counters,
and their pixel numbers are missing from the records. The model takes the records out
of the queue at these times:

* A full record leaves in the cycle in which the drain of its bank begins in the
  histograms. That is 1,025 cycles after the advance that closed the group, or 1,028
  cycles after STOP for the group that STOP closed, and never before the drain ahead
  of it has ended.
* Records queued behind a full record leave once its bank is free again, which is
  ``pixel_drain`` cycles after the cycle before its drain began (see Host file).
* No two records leave in one cycle.

This matches the design while the readout can take each record as soon as it is
offered. If the readout is still sending another packet then, or the upstream FIFO is
full, the design takes the record later and can drop a short record that the model
keeps. A testbench scenario must therefore keep the queue away from 14 waiting records,
or start its stall after the drain has begun.

Late increments
~~~~~~~~~~~~~~~

An accepted event reaches the bank lookup of its histogram 92 cycles after its
decision cycle, one cycle after the channel reports it. The increment is late when
that lookup falls in or after the first drain cycle of its group's bank, the cycle in
which the group's full record leaves. A late event is left out of the pixel spectrum,
the output count and the window queue, and it still increments the run spectrum and
``HIST_OVER``. Run control's late bit rises two cycles after the lookup, and the next
record that leaves after that cycle carries it in word 2 bit 8. That record is never
the group's own full record, and it can be a short record or a record of a later group.
When no record of the run leaves after it, the design sets the bit in the first record
of the next run. The model cannot show that record and reports the case as
``LATE_AFTER_LAST_RECORD`` in ``pixel_sums.txt``.

With legal settings no increment is late, because the longest decision latency plus
these 92 cycles stays below the swap hold, so the rule shows only in the unit tests.
The model can put the bit on a different record than the design in two cases, both
due to its estimate of when a record leaves:

* The design takes a full record from the readout's idle state. While the readout
  sends a list block, a trace block, a run spectrum block or the list flush at STOP,
  the full record waits, and a late increment of the same group that comes in that
  time sets the bit of the group's own record. The model puts it on the next record.
* A short record leaves after the host file's ``pixel_drain``. When the real drain is
  longer or shorter, a late increment that comes near that cycle can go to the record
  before or after the one the model names.

To reach a late increment, a testbench must force the end of a swap hold. Give the
cycle in which the forced bank began to drain as a ``drain`` line of the host file, and
the cycle in which its header left as a ``leave`` line. The model then leaves out the
increments that come late and puts the bit on the record that the design flags. The
top-level testbench does this in its late scenario, with the cycles of run control's
``drain_start`` and of each record taken from the record queue, counted from the first
running cycle.

SCA records
~~~~~~~~~~~

With ``PIX_CTRL.SCA`` set, the model writes SCA records in place of full records. An
SCA record is 158 words: the six header words with word 2 bits 31:16 at 0 and word 5
bits 31:16 at 19, then per channel the live time, input count and output count and the
counts of windows 0 to 15. Short records are the same as in spectrum mode. No pixel
spectrum increment is made, and ``HIST_OVER`` counts only energies beyond the last run
spectrum bin. The output count is the same as in spectrum mode, so an event beyond the
last run spectrum bin is counted.

Every accepted event that is not late and whose run bin lies within the run spectrum
is pushed into its channel's window queue in the cycle after its bank lookup. The model
steps the queue as the window engine does it:

* The engine takes the oldest entry no sooner than the cycle after its push, compares
  it in the next four cycles, and can take the next entry in the last of them, so it
  takes one entry every four cycles.
* An entry keeps its place until the cycle after its last compare, so the engine's own
  entry is one of the 16.
* An event that finds 16 entries keeps its run spectrum increment, its output count
  and its list record. It is counted in ``WINDOW_LOST`` of its channel, and the full
  record of its group has word 2 bit 9 (``WINDOW_LOSS``) set.
* An entry that the engine takes in or after the first drain cycle of its bank is
  late. Its window counts are dropped, and the late bit rises three cycles after it
  is taken.
* Every other entry adds one to each window of its group whose low bound is at most,
  and whose high bound at least, its run bin. Counts saturate at 2^32-1.

In a burst of accepted events one cycle apart, the 21st event is the first to lose its
window counts, and after it three of every four lose them. At two cycles apart the
31st is the first, and after it every second one. At four cycles apart none is lost.

The window engine also waits in every cycle in which a drain reads a window word, at
most 16 cycles per record and channel. The model leaves these waits out. A wait delays
every entry behind it by one cycle, so when a burst that nearly fills the queue meets
the drain of the other bank, the design can lose an event that the model keeps, or
take an entry in the drain of its own bank that the model takes before it. In your
testbench, compare ``WINDOW_LOST``, ``WINDOW_LOSS`` and the window words only for
bursts that end before a drain begins or start after its last window word is read. Run control
latches the loss flag of a bank two cycles before the drain begins, and the flag rises
two cycles after the lookup of the event that lost its counts, so a loss whose lookup
falls in the last three cycles before the drain can be missing from the design's
record. With legal settings no entry comes that close to its drain.

The model takes an SCA record to drain in 170 cycles (the 158 words and the waits for
the counter rows) unless the host file gives ``pixel_drain``, so advances at the
2,048-cycle minimum dwell do not merge.

Checks of the sums
~~~~~~~~~~~~~~~~~~

After the records are built, ``run_model`` sums the extension words of the full records
per channel and compares them with ``LIVE_TIME``, ``INPUT_COUNT`` and ``OUTPUT_COUNT``.
In SCA mode it also sums each window over the full records and compares the sum with
the run spectrum over the window's bins, counting only the increments of this run. A
difference stops the run with an error, unless an increment was late, a window count
was lost or a word or counter saturated. A live time above the record's word 3 is always
an error. The check is skipped when an event is still undecided at the end of the
stimulus, because the tool then fails anyway.

Runs and the run spectrum
~~~~~~~~~~~~~~~~~~~~~~~~~

A stimulus holds one run, from START at cycle 0 to its STOP line. If your testbench
runs several runs back to back, as scenario u does, run the model once for each. The model
starts every run with its run spectra at zero, while the design keeps the run spectrum
across START and clears it only on ``RUN_SPEC_CLEAR`` and after a core reset. The
top-level testbench therefore writes ``RUN_SPEC_CLEAR`` and waits 4,200 cycles before a
run whose run spectrum it compares. For a run that starts without that clear, give the
earlier run's ``run_spectrum.txt`` with ``run --run-spectrum FILE``. The model then adds
the run's counts to those bins, saturating, and ``run_spectrum.txt`` holds what the
design should read after the run. ``window_sums.txt`` gives the part of each window sum
that was there at START, so a test of the window sums (functional specification, SCA
mapping) can check both a run after a clear and one without.

Building and running
--------------------

The tool, the unit tests and the perturbed tests are built into ``$(BUILD)/model``
(``build/model`` by default).

======================================  ==========================================================
Target                                  What it does
======================================  ==========================================================
``make model``                          Builds ``ballast-model`` and ``model-tests``
``make test-model``                     Runs the unit tests, the perturbed-model checks and the
                                        check of the committed cases (part of ``make test``)
``make test-model-perturbed``           Builds the tests with ``-DBALLAST_PERTURB``, which moves
                                        one comparison of the neighbor window, and passes only if
                                        the tests then fail
``make test-model-perturbed-pixels``    Builds nine wrong variants of the pixel records
                                        (``-DBALLAST_PERTURB_PIXELS=1`` to ``9``) and passes only
                                        if each fails the unit test named for it in
                                        ``mk/model.mk``
``make model-cases``                    Regenerates ``tests/cases/model`` from the commands in the
                                        header lines of its files
``make model-rates``                    Runs the rate sweep into ``runs/model_rates/rates.txt``
                                        (part of ``make full``, about one minute on two cores)
======================================  ==========================================================

The check of the committed cases regenerates each case in ``tests/cases/model`` from the
command lines in its files and compares every file. The cases are ``run_basic``,
``pixel_overrun`` and ``sca_basic``, an SCA run with an external advance every 700
cycles, so that every second pixel merges. The check also makes sure that a copy with
one energy changed, or with the late bit of the first record flipped, is caught, that
the window sums of ``sca_basic`` equal its run spectrum over each window and that a
raised sum is caught, and that every malformed input in ``tests/cases/model/bad`` is
refused.

The tool has three subcommands::

    build/model/ballast-model gen --out DIR/stimulus --cycles 20000 --rate 200000 --seed 11 --dwell 8192
    build/model/ballast-model run --stim DIR/stimulus.stim --regs DIR/stimulus.regs --out DIR/expected
    build/model/ballast-model rates --out rates.txt

``gen`` writes a stimulus of ``--cycles`` run cycles, a STOP and 2,048 more cycles
(``--tail``), and a register file. Its options are the generator settings below, and
``--channels MASK`` (channels with pulses, the others get noise only), ``--thr``
(``FAST_THR``), ``--dwell`` (timer advances), ``--pixel-every N`` (external advance
pulses), ``--sync-at CYCLE``, ``--ts-preset VALUE``, ``--list 0|1``, ``--list-flush US``
(``LIST_FLUSH``), ``--sca 1`` (``PIX_CTRL.SCA``) and ``--windows LOW-HIGH,...`` (windows
from 0 up, in run spectrum bins). Channel ``c`` uses seed ``16 * seed + c``. The register
file holds ``LIST_FLUSH`` only when it differs from its reset value of 100, and a window
only when it is not off at its reset value.

The unit tests are in ``build/model/model-tests``. Give part of a test name as its
argument to run only the tests that match.

``run`` writes the expected outputs into a directory. It returns an error when an event
triggered before STOP is still undecided at the end of the stimulus. ``--probe CH``
adds ``probe.txt`` with the internal signals of one channel, one cycle a line, and
``--run-spectrum FILE`` starts the run spectra from an earlier run's
``run_spectrum.txt`` (see Runs and the run spectrum).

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
is accepted, and so are ``SCA_WINDOW_0`` to ``SCA_WINDOW_15`` (``0x1020`` to ``0x102F``),
of which the model keeps bits 11:0 and 27:16. A write to a read-only or unknown address, or a setting outside the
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
                         again (default 6,000, and 170 in SCA mode). It decides which
                         advances overrun and when records leave the record queue.
``drain PIXEL CYCLE``    The bank that holds the full record of ``PIXEL`` begins to
                         drain in ``CYCLE`` instead of after its swap hold
``leave PIXEL CYCLE``    The record of ``PIXEL`` leaves the record queue in ``CYCLE``.
                         A full record cannot leave before its drain begins, and the
                         records must leave in order.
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
                         open and close cycles and its flags (``merged``, ``overrun``,
                         ``late``, ``window_loss``). A full record is 8,222 words, an
                         SCA record 158 and a short one 6.
``counters.txt``         channel, register name, value (per channel counters,
                         ``HIST_OVER`` and ``WINDOW_LOST``), then ``-`` lines for
                         ``LIST_DROPPED``, ``PIXEL_NUMBER`` and ``SYNC_COUNT``
``pixel_sums.txt``       channel, the live times, input counts and output counts summed
                         over the full records, ``LIVE_TIME``, ``INPUT_COUNT``,
                         ``OUTPUT_COUNT``, and 1 when a word of the channel reads
                         2^32-1. Then ``-`` lines for ``LATE_RECORDS`` (records with
                         bit 8 of word 2), ``LATE_AFTER_LAST_RECORD`` (1 when a late
                         increment came after the last record left) and
                         ``UNRECORDED_PIXELS`` (pixels left without a record by the
                         record queue).
``window_sums.txt``      SCA mode only: channel, window, its low and high bin, the
                         window words summed over the full records, the run spectrum
                         summed over the window's bins, and the part of that sum that
                         was there at START. Then ``- WINDOW_LOSS_RECORDS`` with the
                         number of records with bit 9 of word 2.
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

* A clear by sync writes no rollover marker.
* Every advance restarts the dwell timer.
* The live time of the last record ends at the STOP line of the stimulus. The design
  sees STOP a few cycles away from that line, so a testbench adds the same offset to the
  last record's word 3 and live times that it adds to ``LIVE_TIME``.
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

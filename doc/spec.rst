Functional specification
========================

The ballast-dpp image processes eight silicon-drift detector channels, one sample per
core clock cycle each, at 65 MSPS. This document defines what every unit computes, to
the bit, so that the reference model (``model/``) and the RTL can be compared sample by
sample. Formats seen by the host (records, packets, registers) are in the interface
specification (``doc/interface.rst``). Pins are in ``doc/pinout.rst`` and clocks and
resets in ``doc/clocks.rst``.

Notation
--------

``x[n]`` is the 14-bit unsigned sample of a channel in core cycle ``n`` after the
receiver crossing and the per-ADC delay. Sample indices count core cycles from the
last run start. ``>>>`` is an arithmetic (flooring) right shift. ``wrap22(v)`` is ``v``
modulo 2^22 read as a two's-complement 22-bit number. A register name in capitals
(``FAST_THR``) is the per-channel register of that name in the interface
specification, and its value is the one latched at run start.

Parameters are latched from the register file into the processing chain when a run
starts. A register written during a run takes effect at the next run start.

Receiver
--------

ADC format
~~~~~~~~~~

Each quad ADC sends every channel on two lanes in the two-lane, bitwise, 1x frame
mode (ADC data sheet, serial output modes). These properties are assumed from the ADC
data sheet and must be checked at bring-up with the ADC test patterns:

========================  ===============================================================
Property                  Value
========================  ===============================================================
Sample coding             14-bit offset binary
Lane 0 of a channel       D13, D11, D9, D7, D5, D3, D1, first bit first
Lane 1 of a channel       D12, D10, D8, D6, D4, D2, D0, first bit first
Bits per lane per frame   7, at 455 Mb/s, DDR on the 227.5 MHz DCO
FCO                       high for the first 3.5 bit times of a frame, so a word
                          aligned to the frame reads ``1111000`` (first bit first)
                          on one DCO phase and ``1110000`` on the other
========================  ===============================================================

Primitive assumptions
~~~~~~~~~~~~~~~~~~~~~

The simulation models in ``tb/models/`` are written from the Lattice ECP5 and ECP5-5G
High-Speed I/O Interface technical note (sections on the generic 7:1 receive
interface, CLKDIVF and ECLKSYNCB). Their assumptions are:

* ``IDDR71B`` delivers 7 bits per divided clock cycle. ``Q0`` is the earliest bit
  received in the word and ``Q6`` the latest. Its output changes one divided clock
  cycle after the last bit of the word was sampled.
* ``CLKDIVF`` with ``DIV="3.5"`` produces one divided cycle per 3.5 edge clock
  cycles. A one-cycle pulse on ``ALIGNWD`` delays the divided clock by one edge clock
  cycle, which moves the word boundary of every lane of that ADC by two bit times.
  Seven pulses return the boundary to where it started, and every boundary position is
  reached within six pulses. ``RST`` holds the divided clock low.
* ``ECLKSYNCB`` passes the edge clock when ``STOP`` is low and holds it low, without a
  runt pulse, when ``STOP`` is high.
* ``EHXPLLL`` outputs run at their set frequencies. ``LOCK`` asserts after a settling
  time of 100 input clock cycles in the model.
* ``DELAYF`` holds ``DEL_VALUE`` taps while ``LOADN`` is low. While ``LOADN`` is high,
  each falling edge of ``MOVE`` steps the delay one tap up when ``DIRECTION`` is 0 and
  down when it is 1. The delay stops at taps 0 and 127, and ``CFLAG`` is high at the
  end it last moved towards. A tap is 25 ps in the model. This behaviour and the tap
  size follow Lattice's simulation library model of ``DELAYF`` for ECP5. They were not
  found in the technical note or the ECP5 and ECP5-5G Family Data Sheet text read for
  this project, so they are assumed until bring-up shows them.

Word alignment
~~~~~~~~~~~~~~

The receiver aligns only through the ``ALIGNWD`` input, which drives the divider and
all nine gearboxes of the ADC together (Lattice ECP5 and ECP5-5G High-Speed I/O
Interface technical note, word alignment of the 7:1 receive interface). After
alignment the receive clock therefore always takes the same phase relative to FCO. The
alignment state machine runs in the receive clock:

1. After the rx reset is released, wait 16 cycles.
2. Compare the FCO word with ``111x000``, where the fourth bit is ignored because it
   falls on the FCO edge in the middle of the frame. If it matches for 8 consecutive
   cycles, the ADC is aligned.
3. Otherwise pulse ``ALIGNWD`` for one cycle, wait 8 cycles for the divider and
   gearbox to settle, and return to step 2.
4. After 14 pulses without a match, report alignment failure (``RX_STATUS.FAIL``) and
   start again from step 1.

Once aligned, every FCO word is checked. A word that does not match ``111x000`` is a
frame error. Four frame errors within 64 cycles are loss of alignment. The sample of channel
``c`` is assembled from lanes ``2c`` and ``2c+1`` by interleaving lane 0 into the odd
and lane 1 into the even bit positions.

Input delay
~~~~~~~~~~~

Each data lane and FCO passes a ``DELAYF`` before its ``IDDR71B``, and the nine delays of
an ADC always hold the same setting. ``RX_IN_DELAY`` of the ADC sets the target in taps
(0 to 127). The receive clock steps the delays one tap every three cycles, so a change
of ``n`` taps is done ``3n`` receive cycles after the write, and ``RX_IN_DELAY`` reads
busy until then. ``RX_IN_DELAY`` keeps its value through rx resets and realignments and
is 0 after configuration.

While the delays step, the sampling point moves through the bit, so frame errors and a
loss of alignment can follow. Because all nine inputs move together, the samples are
unchanged once the ADC is aligned again, but the word boundary and the receive clock can
move by one bit time. After every change, wait until ``RX_IN_DELAY`` is no longer busy,
realign the ADC (``RX_CTRL``) and calibrate its capture edge again. Set the delay at
bring-up, before ``RX_PHASE`` and ``RX_DELAY`` are calibrated.

Loss and realignment
~~~~~~~~~~~~~~~~~~~~

Alignment is lost when the receive side reports loss of alignment, when the core sees
no heartbeat toggle from the receive clock for 16 core cycles (a stopped DCO), or when
the sample FIFO overflows or underflows. Loss flags the ADC's four channels in the
run status and in the current pixel record, inhibits them, and starts the realignment
sequence, which runs from the control clock:

1. Assert ``ECLKSYNCB STOP`` and the rx reset, which also holds ``CLKDIVF RST``.
2. Wait 1 us, release ``CLKDIVF RST`` while the edge clock is still stopped, wait
   1 us, then release ``STOP`` and the rx reset, so that the divider starts in step
   with the edge clock.
3. Run word alignment.
4. Restart the sample FIFO and the read start rule below, with the stored capture edge.
5. Clear the inhibit of the four channels 256 core cycles after the first sample
   leaves the FIFO.

The other ADC and the run continue throughout. The sequence repeats until alignment
succeeds. A lost ADC is counted in ``RX_STATUS.LOSS_COUNT``.

Deterministic latency
~~~~~~~~~~~~~~~~~~~~~

The four samples of an ADC cross into the core clock through an 8-entry dual-clock
FIFO with Gray-coded pointers. The receive and core clocks are frequency locked, so
the phase between them is fixed for a given board, temperature and alignment, but not
known in advance. The latency through the crossing must be a single value, equal for
both ADCs, and the same after every reset and realignment.

The write pointer is synchronized into the core clock through two flops. The first
flop is clocked by either ``core`` or ``core_180``. This choice is the capture edge,
held in ``RX_PHASE.EDGE``. The read pointer starts at the synchronized write pointer
minus 4 on the first core cycle after the FIFO restart.

The capture edge is decided once, by calibration, and reused. A phase detector
samples the parity of the Gray write pointer (bit 0 of the binary pointer), which
changes once per receive cycle, on four edges a quarter period apart: ``core`` rising (0 degrees), ``core_90`` rising,
``core_180`` rising and ``core_90`` falling. The first of the four samples that differs
from the 0-degree sample gives the quadrant ``q`` (0 to 3) in which the pointer
changes, and the detector tallies ``q`` over 4,096 core cycles. Calibration
(``RX_CTRL.CALIBRATE``) takes the quadrant with the most votes and stores ``core``
when it is 1 or 2 and ``core_180`` when it is 0 or 3. The stored edge is therefore at
least a quarter period (3.85 ns) from the pointer change. With a capture aperture of
0.3 ns (assumed from the Trellis timing figures of a speed 7 slice flop), the guard
band is 3.5 ns.

The guard band holds only where the detector flops see the pointer change at the same
moment as the capture flops. For each flop, take the routed arrival of its data (parity
or write pointer bit) after the launching receive clock edge, less the arrival of its
own clock. The receive spread of an ADC is the largest minus the smallest of these
figures over its four detector flops and its eight write pointer capture flops
(``core`` and ``core_180``). It must not exceed 1.0 ns at either timing corner, with the
skew of the clock network counted in. The spread is taken out of the guard band, so the
latency stays fixed while the phase drifts by less than 3.5 - 1.0 = 2.5 ns from its
calibrated value.

Every later restart uses the stored edge and never decides afresh, because a decision
made at each restart flips between the two edges when the phase sits near a boundary
and moves the latency by one sample. The detector keeps running, and when the winning
quadrant becomes one adjacent to the stored edge (0 or 3 for ``core``, 1 or 2 for
``core_180``) it sets ``RX_CORE_STATUS`` phase warning so that you can recalibrate
between runs.

For a given board phase and stored edge, the latency from the FCO frame boundary at
the balls to the channel is fixed. It is counted from the first core edge after the
boundary of the frame that carries ``x[p]`` to the core edge of cycle ``p``, at which
the channel takes ``x[p]``. In the receiver phase sweep it is 11 core cycles plus
``RX_DELAY`` (0 to 7) with ``core`` stored. With ``core_180`` stored it is 10 plus
``RX_DELAY`` when the boundary falls up to about 5.0 ns after a core edge and 11 plus
``RX_DELAY`` otherwise, so the count steps where the time latency is continuous.
These figures hold for the edge that calibration stores. With ``core`` stored and the
winner in quadrant 3, the count is 10 plus ``RX_DELAY`` when the boundary falls up to
about 1.0 ns after a core edge and 11 plus ``RX_DELAY`` otherwise. With ``core_180``
stored and the winner in quadrant 1 or 2, it is 10 plus ``RX_DELAY`` when the boundary
falls up to about 8.7 ns after a core edge and 11 plus ``RX_DELAY`` otherwise.
Calibration with a pulser split to a channel of each ADC sets ``RX_DELAY`` of each ADC
so that both meet one target latency.

Inhibit alignment
-----------------

Each reset-inhibit input is synchronized through two flops, inverted when
``INH_CFG.POLARITY`` is set, delayed by ``INH_DELAY`` (0 to 63) cycles, and stretched.
A level present at the inhibit ball at the core edge of cycle ``p`` (see Deterministic
latency) reaches ``inh`` in cycle ``p + 2 + INH_DELAY``. The aligned inhibit ``inh[n]``
is asserted while the delayed input is asserted and for ``INH_HOLD`` (0 to 1023) cycles
after it deasserts. Loss of alignment on the channel's ADC, and every cycle before the
first ``2 * 256 + 31`` cycles after run start, count as inhibit.

The gate (see Run control and timing lines) acts as a level, without ``INH_DELAY`` and
``INH_HOLD``. A gate level present at the ball at the core edge of cycle ``p`` reaches
``inh`` in cycle ``p + 3``.

While ``inh[n]`` is asserted no trigger is accepted, and the cycle counts as dead time.

Fast channel
------------

Filter
~~~~~~

The fast filter is a trapezoid with rise ``Rf = 2^FAST_RISE`` (``FAST_RISE`` 1 to 4)
and gap ``Gf = FAST_GAP`` (0 to 15)::

    Sf[n] = x[n] + x[n-1] + ... + x[n-Rf+1]
    F[n]  = Sf[n] - Sf[n-Rf-Gf]

Samples before run start are zero. ``F`` is a signed 19-bit value.

Trigger and re-arm
~~~~~~~~~~~~~~~~~~

The channel is armed at run start. In cycle ``n`` a trigger occurs when the channel is
armed, ``inh[n]`` is low and ``F[n] >= FAST_THR``. The channel is then disarmed. It
re-arms in the first cycle with ``F[n] < FAST_THR - FAST_HYST``. The width of a trigger
is the number of cycles from the trigger up to and excluding the re-arm cycle.

Constant-fraction time
~~~~~~~~~~~~~~~~~~~~~~

With ``D = CF_DELAY`` (0 to 15) and ``f = CF_FRAC`` (1 to 255, in units of 1/256), the
constant-fraction condition is::

    cf_ok[n] = 256 * F[n-D] >= f * F[n]

The constant-fraction time ``t`` of a trigger at cycle ``n0`` is the first ``n >= n0``
with ``cf_ok[n]``, searched up to and excluding its re-arm cycle and no later than
``n0 + 2*Rf + Gf``. If none is found, ``t = min(n0 + Rf, e)``, where ``e`` is the last
cycle searched, and the event carries the ``NO_CF`` flag. So ``t`` always lies before
the next trigger. For a linear rise, ``D = Rf/2`` and
``f = 128`` put ``t`` at the top of the fast trapezoid independently of amplitude. The
timestamp of the event is the 48-bit core timestamp of cycle ``t``, its pixel tag the
pixel number at the trigger cycle ``n0``, and its sync generation the sync count at
``n0``.

Pile-up inspection
~~~~~~~~~~~~~~~~~~

A trigger whose width exceeds ``FAST_MAXW`` (1 to 255) is piled up. All four filters
of a piled-up event are ineligible. Every trigger, piled up or not, is a neighbor of the
events before and after it in the same channel.

Slow channel
------------

Trapezoids
~~~~~~~~~~

Filter ``k`` (0 to 3) has rise ``R_k = SLOW_RISE_k`` (1 to 256) and gap
``G_k = SLOW_GAP_k`` (0 to 31)::

    S_k[n] = wrap22(S_k[n-1] + x[n] - x[n-R_k])
    T_k[n] = wrap22(S_k[n] - S_k[n-R_k-G_k])

Samples and sums before run start are zero. The filters must be ordered by rise,
``R_0 <= R_1 <= R_2 <= R_3``, and ``R_0 >= Rf``. Filter 3 is the longest. The delay line
of each filter is one 512 x 36 EBR whose word written in cycle ``n`` holds ``x[n]`` and
``S_k[n-G_k]``, so a read at ``n-R_k`` returns both taps.

Over-range
~~~~~~~~~~

``T_k`` is exact only while the true trapezoid lies within +/-2^21. Filter ``k`` of an
event is over-range, and ineligible, when ``F[t] > OVR_LIMIT_k``, where ``t`` is the
constant-fraction time. The register must satisfy::

    OVR_LIMIT_k <= (2^21 - 2^18) * Rf / R_k

where 2^18 is left for the baseline offset of the leakage ramp. With ``R_k = 256`` and
``Rf = 8`` this bounds a step to 7,168 ADC counts.

Capture
~~~~~~~

The flat-top value of filter ``k`` for an event with constant-fraction time ``t`` is
``T_k[t + CAP_k]``, with ``CAP_k = SLOW_CAP_k`` (0 to 287). Because ``t`` is at the top
of the fast trapezoid, about ``Rf`` after the step, ``CAP_k = R_k + G_k/2 - Rf``
captures the middle of the flat top. The capture never refers to the trigger cycle
because the trigger walks with amplitude.

Neighbor windows
~~~~~~~~~~~~~~~~

Each event has a previous neighbor at ``t_prev`` and a next neighbor at ``t_next``,
the constant-fraction times of the adjacent events in the channel. A missing neighbor
is infinitely far. Filter ``k`` clears its neighbors when::

    t - t_prev >= SLOW_PRE_k    and    t_next - t > SLOW_POST_k

with ``SLOW_PRE_k`` 0 to 1,023 and ``SLOW_POST_k`` 0 to 511. For a clean window, set
``SLOW_PRE_k = 2*R_k + G_k - CAP_k - Rf + m`` and ``SLOW_POST_k = CAP_k + Rf + m``,
where ``m`` allows for the detector rise time.

Each filter keeps a 16-entry capture queue. An event with ``t - t_prev >= SLOW_PRE_k``
takes an entry of filter ``k`` in cycle ``t`` and holds it up to and including its
decision cycle ``t + D_dec``, and its capture is stored there. An event that finds the
16 entries held, or whose pre-window is not clear, gets no capture, and filter ``k`` is
ineligible for it. The queue never fills while ``SLOW_PRE_k`` is at least
``D_dec / 15`` (see Decision order and timing).

Inhibit in the window
~~~~~~~~~~~~~~~~~~~~~

Filter ``k`` of an event is ineligible when ``inh`` is asserted in any cycle from
``t - SLOW_PRE_k + 1`` to ``t + SLOW_POST_k``. With the recommended window settings
this span covers every sample that ``T_k[t + CAP_k]`` depends on, so a preamp reset
just before the capture never leaves a low energy in the spectrum, even though the
reset step is not a trigger.

Baseline
~~~~~~~~

A cycle is busy when ``inh`` is asserted, when the channel is disarmed (from a trigger
cycle up to and excluding its re-arm cycle), or when the run is not running. Each
filter keeps three exponential averages ``B_k,j`` (``j`` = 0 short, 1 middle, 2 long)
of its own output.
They are signed 32-bit values with 10 fraction bits, zero at run start. The twelve
averages of a channel take turns, so that one adder serves them all. Average ``(k, j)``
owns slot ``s = 3k + j`` and can change only in the cycles with ``n mod 12 = s``::

    B_k,j <- B_k,j + ((T_k[n] * 2^10 - B_k,j) >>> L_j)     when n mod 12 = 3k + j and base_k[n]

``L_j = BL_CFG.Lj`` (0 to 10), so an average spans about ``12 * 2^L_j`` samples. The
baseline moves with the leakage current, far slower than once per 12 samples, so the
turns cost no resolution that matters, and they save eleven of the twelve
read-modify-write datapaths.

``base_k[n]`` is true when no busy cycle lies from ``n - 2*R_k - G_k + 1`` to
``n + BL_GUARD`` (``BL_GUARD`` 0 to 63), so the averages see only windows that hold no
pulse and no inhibit. The intermediate difference needs 33 bits. The averages never
leave the 32-bit range, because ``T_k`` is a 22-bit value.

At the capture of filter ``k`` in cycle ``t + CAP_k``, with ``raw = T_k[t + CAP_k]`` and
the averages as they stand after the update of that cycle::

    j   = 2 if raw < BL_THR1_k, 1 if raw < BL_THR2_k, otherwise 0
    b   = (B_k,j + 512) >>> 10
    A_k = raw - b

So low energies, where electronic noise dominates, use the long average, and high
energies follow the leakage ramp with the short one. ``A_k`` is a signed 23-bit value.

Selection
~~~~~~~~~

Filter ``k`` of an event is eligible when it clears its neighbors, has no inhibit in its
window, has its capture, is not over-range and the event is not piled up. The event is
accepted with the eligible filter of the highest index and rejected when none is
eligible.

Calibration
~~~~~~~~~~~

For the selected filter ``k``, with ``GAIN_k`` unsigned 18-bit (16 fraction bits) and
``OFFSET_k`` signed 16-bit, in calibrated units::

    E = ((A_k * GAIN_k + 2^15) >>> 16) + OFFSET_k

clamped to 0 to 65,535. ``E`` is the calibrated energy in the list record and the
spectra. An event clamped to 0 is still accepted.

Decision order and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle numbers in this section are those of the sample stream. The slow path of
the RTL runs a fixed number of cycles behind the fast path, at least ``2*Rf + Gf + 1``,
so every constant-fraction time is known before the slow path reaches it, including
one found only at the end of its search.

An event enters its channel's decision queue in cycle ``t`` and is decided in cycle
``t + D_dec``, where::

    D_dec = max(CAP_0..CAP_3, SLOW_POST_0..SLOW_POST_3, FAST_MAXW) + 1

By then every capture has been taken, the pile-up width is known, and a next neighbor
close enough to matter has entered the queue. Constant-fraction times within a channel
are strictly increasing, so events are decided in order, one per cycle at most. The
queue holds 64 events. An event whose cycle ``t`` finds 64 earlier events with
``t_j + D_dec >= t`` is dropped, counted as an input count and a rejected event
(``QUEUE`` reason), and remains a neighbor of the events on both sides. ``D_dec`` is at
most 513 cycles. With the fixed pipeline of the RTL added, the latency from a step to
its histogram increment stays below the 1,024-cycle swap hold of the pixel spectra.

Counters
~~~~~~~~

Per channel, the core keeps the input count (triggers), the output count (accepted
events), the rejected counts by reason (pile-up or neighbor, inhibit, over-range,
queue), the live time (run cycles without ``inh``) and the real time (run cycles). The
run-level counters are read through registers. The live time, input count and output
count are also kept per pixel and appended to each pixel record (see Pixel counters).

Histogram engine
----------------

Binning
~~~~~~~

An accepted event with energy ``E`` increments bin ``E >> PIX_SHIFT`` of the pixel
spectrum (2,048 bins of 16 bits) and bin ``E >> RUN_SHIFT`` of the run spectrum (4,096
bins of 32 bits). ``PIX_SHIFT`` and ``RUN_SHIFT`` are 0 to 5. An energy whose bin lies
beyond the last bin of a spectrum increments no bin of that spectrum. ``HIST_OVER``
counts the event once when its bin lies beyond either spectrum, and in SCA mode only
beyond the run spectrum. Counts saturate at 65,535 and 2^32-1 and never wrap.

Forwarding
~~~~~~~~~~

Each spectrum is a read-modify-write pipeline that accepts one increment per cycle
per channel. An increment of a bin that is still in flight takes its count from the
pipeline, never from the memory, so back-to-back increments of one bin are all
counted. Forwarding compares bank and bin.

Pixel banks and swap
~~~~~~~~~~~~~~~~~~~~

The pixel spectrum has two banks. Run control assigns the current pixel to a bank at
each advance and records the assignment in a 16-entry table indexed by the 4-bit pixel
tag. An increment goes to the bank of its event's tag, so an event belongs to the pixel
in which it triggered. After an advance, the old bank stays writable for 1,024 cycles
(the swap hold), longer than any decision latency. It is then drained into a pixel
record, and each word is cleared as it is read.

An advance that arrives while the other bank is still held or draining is an overrun.
The new pixel is then given the same bank as the current one, so its counts add to the
current pixel and no count is lost. When that bank is later drained, its record carries
the ``MERGED`` flag, and each pixel merged into it produces a short record with the
``OVERRUN`` flag and no spectrum words. Every advance therefore produces exactly one
pixel record.

Pixel counters
~~~~~~~~~~~~~~

Each channel has one counter set per pixel bank. A set holds three 32-bit counters,
which saturate at 2^32-1:

================  ==================================================================
Counter           What it counts into the bank
================  ==================================================================
Live time         Run cycles with the channel's ``inh`` low, the cycles that
                  ``LIVE_TIME`` counts, each in the bank of the pixel of that cycle
Input count       Triggers, each in the bank of the pixel of its trigger cycle, the
                  triggers that ``INPUT_COUNT`` counts (rejected and queue-dropped
                  ones included)
Output count      Accepted events, each in the bank of its pixel tag, in the cycle
                  of its pixel spectrum increment and only where that increment is
                  made or falls beyond the last bin
================  ==================================================================

The live time is counted by cycle and the input count by trigger cycle, so a trigger
just before an advance counts in the old pixel. The output count follows the event's
pixel tag exactly as its increment does. An event that finds its bank already
draining is lost from the spectrum and the output count, whatever its bin, and sets the
late increment bit of the next record header, so the output count of a record equals
the number of events in its spectra plus those beyond the last bin.

A set is read after the bank's spectra, as the extension words of its pixel record,
and each word is cleared as it is read. The readout reads it only after the swap hold,
so the set is final, and the bank takes no new pixel until its drain has ended, so a
set never collects counts of a later pixel before it has been read. Run start and a
core reset clear both sets. An overrun pixel shares the bank of the current pixel and
therefore its counter set, so the ``MERGED`` record carries the sums over every pixel
whose counts it holds, and its word 3 holds the summed length of those pixels. A short
``OVERRUN`` record carries no counters.

Summed over the full records of a run, the live times, input counts and output counts
of a channel equal its ``LIVE_TIME``, ``INPUT_COUNT`` and ``OUTPUT_COUNT``, unless a
record carries the late increment flag or a counter saturated. The live time of a
record never exceeds its word 3.

SCA mapping
~~~~~~~~~~~

In SCA mapping mode (``PIX_CTRL.SCA``, latched at START) a pixel record carries, for
each channel, the three pixel counters and the counts of 16 energy windows, and no
spectrum. A record is 158 words, so the dwell can go down to the dwell timer's minimum
of 2,048 cycles (31.5 us). The run spectrum, list mode and trace capture work as in
spectrum mode.

Window ``w`` (0 to 15) is an inclusive range of run spectrum bins, ``SCA_LOW_w`` to
``SCA_HIGH_w``, common to all channels, so the calibration of each channel maps its
events onto the common scale. A window whose low bound exceeds its high bound is off,
and every window is off after a core reset. Windows may overlap, and an event counts in
every window that holds its run spectrum bin ``E >> RUN_SHIFT``. An event whose run bin
lies beyond the last bin counts in no window. The window registers are written only
while ``RUN_CTRL`` bits 8 (busy) and 9 (starting) are both clear and no START write is
in flight. Any other write ends with the ``BUSY`` error and changes nothing. The start
phase copies the 16 windows into every channel, so a run counts with the windows that
were set at its START.

In SCA mode no pixel spectrum increment is made and no pixel spectrum is drained. Every
accepted event that is not late and whose run bin lies within the run spectrum enters
its channel's window queue with its bin and its bank. The queue holds 16 entries. The
window engine takes the oldest entry and compares its bin with four windows per cycle,
so an entry takes four cycles and the engine keeps up with one accepted event every four
cycles. Each window that holds the bin adds one to that window's count in the bank.
Counts are 32 bits and saturate at 2^32-1. The engine waits only in a cycle in which the
drain reads window counts, at most 16 cycles per pixel record.

Within a channel two triggers are at least two cycles apart, because the trigger
disarms the channel and the channel re-arms only in a cycle whose ``F`` is below the
threshold, which cannot trigger. Constant-fraction times increase strictly and each
lies before the next trigger, so with ``SLOW_PRE_k`` and ``SLOW_POST_k`` at 0 two events
can be accepted in consecutive cycles, and at most one every two cycles on average. The
closest spacing that the settings allow is therefore one cycle for a pair and two cycles
sustained. At two cycles the 31st event of a burst from an empty queue is the first to
find the queue full, and every second event after it is lost. A burst at the
recommended window settings, whose ``SLOW_PRE_0`` of 26 cycles spaces accepted events
further apart than four cycles, never fills it.

An event that finds the queue full keeps its run spectrum increment, its output count
and its list record. Only its window counts are lost. The loss is counted in the
channel's ``WINDOW_LOST`` and sets the ``WINDOW_LOSS`` bit of the record header of the
event's pixel. A window count whose entry is taken after its bank began to drain is
lost as a late increment and sets the late increment bit of the next record header,
as a late pixel spectrum increment does.

Each channel has one set of 16 window counts per pixel bank, beside the pixel counters.
A set is final at the end of the swap hold. An entry's last window count is written at
most 67 cycles after its event reaches the histogram (two cycles into the queue, 15
entries ahead at four cycles each, then its own four groups and the write-back), and the
engine waits at most 16 cycles during a swap hold, when the hold of a STOP overlaps the
drain of the other bank. The longest decision latency plus these 83 cycles stays below
the 1,024-cycle swap hold. A set is read after the three pixel counters, as extension
words 3 to 18 of the channel, and each word is cleared as it is read, so the set is free
for the bank's next pixel once its last word is read. Run start and a core reset clear
both sets. An overrun pixel shares the bank of the current pixel, so a ``MERGED`` record
carries the sums of the window counts too.

In SCA mode the output count counts accepted events whose run spectrum increment is
made or whose run bin lies beyond the last bin.

The record drains at close to one word per cycle. After the end of the swap hold, the
readout sends the record within 1,024 cycles, so before the next advance at the
2,048-cycle dwell, even with one list block (258 cycles) and one trace block (520
cycles) ahead of it. Each packet is counted from the cycle in which the readout picks
it to the cycle in which it picks the next one. The histograms begin the drain when the
hold ends, so the counter and window words wait in their drain streams and the record
takes one word per cycle:

=================================================  ======
Term                                               Cycles
=================================================  ======
List block of 256 records                          258
Trace block, 3 of them waiting for its first word  520
SCA record, 158 words                              156
Hold end to list block, last word to free bank     2
Total                                              936
From the end of the swap hold to the next advance  1,024
=================================================  ======

The budget assumes that the upstream FIFO (1,024 words) has room for what the bridge
has not yet taken, which holds for a host that takes at least 70 of every 100 bridge
cycles. A run spectrum block (4,105 cycles) does not fit. The readout sends it after a
list block and a trace block and before the record, so a run spectrum read during an
SCA run merges no pixels at a dwell of 1,024 + 4,105 + 936 = 6,065 cycles (93.3 us) or
more. A host stall of ``S`` cycles merges no pixels at a dwell of 1,024 + ``S`` + 936
cycles or more, so 10,280 cycles (158 us) for a 128 us stall. At a shorter dwell a
stall or a run spectrum read can merge pixels. Whether it does depends on how many
words the upstream FIFO already holds when it begins, because the FIFO takes up to six
SCA records. Every merge is flagged by ``MERGED`` and ``OVERRUN`` and loses no count.

Summed over the full records of a run, the count of window ``w`` of a channel equals
that channel's run spectrum summed over the bins of window ``w`` only when all of the
following hold:

* the run spectrum of the channel was cleared with ``RUN_SPEC_CLEAR``, and the clear
  had ended (4,096 cycles), before START;
* no run spectrum clear and no core reset came during the run;
* no count saturated, and no record carries the late increment or ``WINDOW_LOSS`` bit.

START does not clear the run spectrum, so a second run without a clear adds its
events onto those of the first, and its window sums are then smaller than the run
spectrum over the windows by what the earlier runs left there.

Clear after reset
~~~~~~~~~~~~~~~~~

EBR contents survive a reset. After the core reset is released, both pixel banks, the
run spectrum and the slow-channel delay lines are cleared in 4,096 cycles. Until the
clear is done the channels emit no events and every core register access ends with the
``BUSY`` error.

Trace capture
-------------

Each channel has a 1,024-sample ring buffer of 18-bit words (14-bit sample, ``inh``,
trigger, and two zero bits). The host arms it with ``TRACE_CTRL.ARM``. Once armed, the
buffer records continuously, and after ``TRACE_PRE`` (0 to 1,023) samples have been
recorded it accepts a trigger from the source chosen in ``TRACE_CTRL.SOURCE`` (own
channel, any channel, trigger input, software). It then records ``1024 - TRACE_PRE``
more samples and stops with ``TRACE_STATUS.DONE`` set. The host reads it with the
trace read command.

Event list
----------

Accepted events become 64-bit list records when list mode is enabled
(``RUN_CTRL.LIST``). Each channel has a 4-entry output queue, and markers wait in two
marker slots. The arbiter takes one record per cycle for the 4,096-record list FIFO: a
gap marker when one is due, otherwise the older waiting marker, otherwise the next
channel in round-robin order. The order between channels is free, and within a channel
it is decision order.

List blocks
~~~~~~~~~~~

Records leave the list FIFO in list blocks of up to 256 records. A block is due when
the FIFO holds 256 records, or when the flush timer has run for the flush time
(``LIST_FLUSH``, 1 us to 1 ms in steps of 1 us, 100 us after reset). The flush timer
starts when a record is written while it is stopped, and stops when a block begins that
takes every record in the FIFO. No record therefore waits longer than the flush time
before its block is due. At rates that fill a block within the flush time (above
2.6 Mcps in total at 100 us) every block carries 256 records, except the one that
follows a pixel drain, a host stall or STOP, so the two header words add little more
than 0.4% to the list traffic. A due block takes its turn among the packets, and a block
that begins takes the smaller of 256 and the FIFO level.

At ``STOP`` the list is flushed when the swap hold of the pixel closed by ``STOP`` ends.
Every record then in the FIFO is due at once, and the blocks that carry them are sent
ahead of the run's last pixel record. Every event of a run is decided within the swap
hold, so every record of a run reaches the host before the run's last pixel record,
and before ``RUN_CTRL`` reports the run ended. A gap marker written after the flush, by
a FIFO that resumes after it, follows the last pixel record.

Packets never interleave, so a pixel record keeps its layout and holds the bridge for
the 8,222 cycles (126 us) of its drain, during which no list block is sent.

List stall budget
~~~~~~~~~~~~~~~~~

The list stall budget is 128 us at the full list rate of 8 Mcps (64 MB/s). The worst
case is a stall that begins when 255 records wait below the block size and a run
spectrum block (4,100 words, 63 us) has just begun, with a pixel record waiting behind
it. The list then reaches the bridge only after the stall, the rest of the run spectrum
block and the whole pixel drain:

====================================================  =============
Term                                                  Records
====================================================  =============
Records waiting below the block size                  255
8 Mcps during the 128 us stall                        1,024
8 Mcps during the run spectrum block, 63 us           504
8 Mcps during the pixel drain, 126 us                 1,012
Total                                                 2,795
List FIFO                                             4,096
====================================================  =============

The 1,301 spare records allow the pixel drain to last up to 289 us (4,096 records in
all). The drain is limited by the host, so the budget holds for a host that takes a
pixel record (8,222 words) within 289 us, at least 28.5 M words per second averaged
over the record, with the two bridge cycles lost each time ``TXE_N`` returns counted.
For example, a host that keeps ``TXE_N`` low for 7 of every 10 bridge cycles takes
5 words per 10 cycles (50 M words per second) and a record in 164 us. The upstream
FIFO adds nothing to the budget, because a pixel drain can fill it.

Dropped records
~~~~~~~~~~~~~~~

The arbiter never waits for the list FIFO. Once the FIFO is full, every record and
marker that the arbiter takes is dropped, until the FIFO has room for 16 records again.
The gap marker is written in that cycle, ahead of everything taken later. A record that
finds its channel queue full, and a marker that finds both slots full, are dropped as
well. Their gap marker is written in the first cycle in which nothing waits for the
arbiter, or when a full FIFO resumes, whichever comes first.

Every drop is counted once, in the next gap marker and in ``LIST_DROPPED``. The gap
marker carries the number of records dropped since the previous gap marker (saturating
at 2^32 - 1) and the sync count bits 7:0 and timestamp bits 47:32 of the cycle in which
it is written. For the host this means:

* The surviving records of each channel keep their order.
* The loss of a full FIFO lies at its gap marker. In every channel, the records written
  before the marker were taken before the first drop, and those written after it were
  taken after the last drop.
* Rollover, sync and pixel markers are dropped like events. Because the gap marker
  carries the sync count and the upper timestamp bits, you can rebuild every timestamp
  after a stall of any length.
* A gap marker for a full queue can follow records that were taken after the loss,
  because it waits for an idle arbiter cycle. A queue fills only when several channels
  decide events within a few cycles of each other.

The FIFO resumes only with room for 16 records so that a host reading slightly slower
than records arrive still receives at least 15 records per gap marker, instead of a gap
marker for every slot it frees. The cost is the records that arrive while the host
reads the first 16 after a stall. The bridge reads at most 50 M records/s (0.77 per
core cycle), so that is about 21 cycles, or three records at 8 Mcps.

Markers
~~~~~~~

========  ==============================================================================
Marker    When it is written
========  ==============================================================================
Rollover  Timestamp bit 32 changes (every 2^32 cycles, 66 s)
Sync      A sync input clears the timestamp during a run
Gap       Records were dropped (see Dropped records)
Pixel     A pixel advance
========  ==============================================================================

Run control and timing lines
----------------------------

The timestamp is a 48-bit count of core cycles common to all channels. It counts from
run start, and a sync input during a run clears it and increments the 16-bit sync
count. A sync in cycle ``n`` gives cycle ``n`` the timestamp 0 and the new sync count.
Its sync marker carries the timestamp that cycle ``n`` would have had without the sync.
The pixel number is 32 bits and counts advances from zero at run start. An advance
comes from ``pixel_adv_in`` (rising edge, when ``PIX_CTRL.EXT`` is set) or from
the dwell timer (``PIX_DWELL`` cycles, when ``PIX_CTRL.TIMER`` is set). Advances are
taken at least 64 cycles apart. One that comes sooner waits in a count of up to 255
and is taken 64 cycles after the previous one, or dropped with ``RUN_STATUS`` bit 8 set
when the count is full. The 16 pixel tags therefore span at least 1,024 cycles, more
than any decision latency, so a tag is never reused while an event of its earlier
pixel is still undecided. The gate input, when ``RUN_CTRL.GATE`` is set, inhibits all
channels while it is low. ``trig_in`` can trigger trace capture. ``trig_out`` pulses
for 4 cycles on each accepted trigger of any channel in ``TRIG_OUT_MASK``.
``pixel_adv_out`` copies each advance as a 4-cycle pulse. Every timing input passes
two flops and an edge detector, so its latency is 3 cycles.

A run starts with ``RUN_CTRL.START``. The delay lines are cleared (512 cycles),
parameters are latched, the timestamp, pixel number, sync count and counters are
cleared, and processing begins. ``RUN_CTRL.STOP`` ends the run.

From the STOP cycle on no trigger is accepted, and the live time, real time and input
count stop. An event that triggered before STOP is decided as usual from the samples
that follow. It is counted in ``OUTPUT_COUNT`` or its reject counter and in the pixel
counters of its pixel tag, and its increments go to the bank of that tag. The current
pixel is closed as if an advance had arrived, without a pixel marker, so its record is
produced. The STOP cycle belongs to no pixel, so the pixel lengths of a run add up to
``REAL_TIME``. An advance taken in the STOP cycle and every advance still waiting at
STOP are discarded, and ``RUN_STATUS`` bit 9 is set, so you can tell that the last
record holds cycles that an advance would have given to a further pixel.

Resets of one domain
--------------------

Every domain can be reset alone. No port accepts a transfer while the logic behind it
is in reset. The detailed sequencing and the clock crossings are in ``doc/clocks.rst``.

=======  ===========================================================================
Domain   What a reset of this domain alone does
=======  ===========================================================================
ctrl     Register bus, run control sequencing and SPI restart. Commands waiting or
         in execution are lost without a reply, and the bridge is reset.
         ``COMMAND_DISCARD`` precedes the next reply.
core     Channels, histograms, list and timestamp restart, then the 4,096-cycle clear.
         Register accesses to core end with an error. The upstream FIFO accepts
         nothing new. A packet cut by the reset is padded by the usb side and followed
         by a truncation status packet.
rx_a/b   That ADC's four channels are inhibited and flagged, and realignment starts.
         The other ADC runs on.
usb      Bridge state machines restart. Upstream data waits in the FIFOs and list
         overflow is counted. Commands whose last word crossed the bridge at least
         three usb cycles before its clock stopped are executed and answered. A
         later one is executed and answered too if the usb PLL gives the missing
         edges before it loses lock, and is otherwise lost without a reply or an
         effect, like a command cut by the reset.
         The usb side sends a resynchronization run before any packet and ignores
         host words until the host sends one (interface specification, framing).
=======  ===========================================================================

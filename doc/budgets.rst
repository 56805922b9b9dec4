Interface timing budgets
========================

nextpnr checks every path between two registers of the device against its clock, but
it has no constraint for a path that starts or ends at a pin. Each interface that
crosses the pins therefore has its timing checked here, by hand, from the figures listed
with it. The bridge budget is kept in its own document, the bridge timing budget
(``doc/bridge_timing.rst``), and is summarized below with the others.

=================================  =========  ============  ==========================================
Interface                          Clock      Worst margin  State
=================================  =========  ============  ==========================================
ADC data, FCO and DCO (LVDS)       227.5 MHz  0.31 ns       met on assumed ADC and tap figures
                                   DCO                      once the eye scan sets the input delay
                                                            at bring-up
ADC setup port (SPI)               5 MHz      4.9 ns        met on assumed ADC figures
Timing lines and reset inhibits    65 MHz     10.1 ns       met for pulses of at least 30.8 ns
USB bridge                         100 MHz    0.47 ns       met on assumed bridge figures
=================================  =========  ============  ==========================================

Each figure names its source:

* *timing database*: the Project Trellis timing database for LFE5U-85F, speed grade 7,
  that nextpnr-ecp5 0.11.1 uses (``cells.json`` of ``speed_7``),
* *nextpnr report*: a figure from the routed whole image (``runs/pnr/record.md``),
* *RTL*: a property of the design, with the module that sets it,
* *document*: a figure read in the document named with it,
* *assumed*: a figure that nobody has read in a data sheet or measured for this board.
  Replace it with the data sheet of the part fitted, or with a bring-up measurement,
  before the release.

All times are in ns.

ADC receive interface
---------------------

Each ADC sends its eight data lanes and FCO at 455 Mb/s, so one bit (one unit
interval, UI) lasts 2.198 ns. DCO runs at 227.5 MHz, and each of its edges marks one
bit. The image takes DCO from its PCLK ball straight into ECLKSYNCB, and the edge clock
clocks the nine IDDR71B of the bank on both edges. CLKDIVF divides the edge clock by
3.5 into the receive clock. No PLL sits in the DCO path, so the sampling point is
wherever the DCO edge arrives at the input registers. The gearbox outputs to the
receiver logic are ordinary register paths in the receive clock, which nextpnr times
(95.90 MHz for rx_a on seed 1, against 65 MHz).

The ADC places each DCO edge in the middle of its bit at its pins (assumed, the usual
arrangement of quad serial LVDS converters). Inside the FPGA the clock then travels
through the PCLK input, ECLKSYNCB and the edge clock tree, while a lane travels only
from its ball to its IOLOGIC. The extra clock delay ``D`` moves the sampling point late
in the bit. Neither path is in the timing database, and nextpnr does not time them, so
``D`` is not known.

Input delay setting
~~~~~~~~~~~~~~~~~~~

Each lane and FCO passes a ``DELAYF`` in its IOLOGIC before the IDDR71B, and the nine
delays of an ADC always hold one setting, which you set in ``RX_IN_DELAY`` (interface
specification, receive domains). Delaying the data by ``D`` plus half a UI brings the
sampling point back to the middle of the bit. Because ``D`` is not known, you find the
setting at bring-up with the eye scan below, and the budget then no longer depends on
``D`` or on the static part of the ADC skew.

A fixed delay (``DELAYG`` with ``DEL_MODE = "ECLK_CENTERED"``) was tried first. It is
the setting that the ECP5 and ECP5-5G High-Speed I/O Interface technical note gives for
a centred receive interface on the edge clock. nextpnr-ecp5 0.11.1 packs it, but the
Project Trellis database has no configuration bits for ``DEL_MODE`` (only
``DELAY.DEL_VALUE``, ``DELAY.OUTDEL`` and ``DELAY.WAIT_FOR_EDGE`` of each IOLOGIC), and
the configuration written was the same as without the delay (``DEL_VALUE`` 0). The
fixed setting therefore does nothing in this flow.

The stepper that drives ``LOADN``, ``MOVE`` and ``DIRECTION`` is described in the
design description (``adc_phy``). In the pinout proof (``make pinout-proof``, run on
this change over commit 1dd4b64) every one of the 18 lane and FCO IOLOGIC carries
``LOADNMUX LOADN``, which the same build without the delay does not have, and
``DELAY.DEL_VALUE`` stays 0. One of them reads:

.. code-block:: text

    .tile MIB_R50C0:PICL0
    arc: JDIA INDDA_IOLOGIC
    word: IOLOGICA.DELAY.DEL_VALUE 0000000
    enum: IOLOGICA.IDDRXN.MODE IDDR71
    enum: IOLOGICA.LOADNMUX LOADN

Eye scan
~~~~~~~~

Run the scan for each ADC with the board at its working temperature:

1. Turn on an ADC test pattern that toggles every bit of every lane (ADC data sheet,
   test modes, for example alternating ``0x2AAA`` and ``0x1555``).
2. For each tap ``t`` from 0 to 127, write ``t`` to ``RX_IN_DELAY`` and wait until its
   busy bit reads 0. Realign the ADC (``RX_CTRL``) and wait until ``RX_ALIGN`` reads
   aligned. Note ``RX_FRAME_ERRORS`` and ``RX_LOSS_COUNT``, wait 2\ :sup:`20` frames
   (16.1 ms), and read both again. Capture a trace with the software trigger and
   compare its samples with the pattern.
3. Call the tap good when the ADC stayed aligned, neither count changed and every
   sample matched.
4. Find the widest run of good taps that touches neither tap 0 nor tap 127, or the
   widest run if every run touches an end. Write the tap in its middle and realign.
5. Turn the test pattern off, calibrate the capture edge (``RX_PHASE``) and then the
   whole-sample delay (``RX_DELAY``).

``RX_FRAME_ERRORS`` sees only FCO, so the trace comparison is what checks the data
lanes. The scan takes about 2.1 s per ADC. Record the good range and the chosen tap of
each ADC. A good range narrower than 35 taps (0.875 ns) falls short of the margin below,
and one narrower than 10 taps (0.25 ns) leaves nothing for the drift after the scan.

Figures
~~~~~~~

======================================================  ======  ======  ==================
Quantity                                                Min     Max     Source
======================================================  ======  ======  ==================
Unit interval                                           2.198   2.198   455 Mb/s
DCO edge against the middle of the bit at the ADC       -0.30   0.30    assumed
pins (DCO-to-data skew)
Board skew, each lane against its DCO                   -0.05   0.05    assumed
Package skew, each lane against DCO                     -0.05   0.05    assumed
Jitter between DCO and a lane, not common to both       -0.05   0.05    assumed
Input register setup, IDDRX2F on ECLK, no delay                 0.365   timing database
Input register hold, IDDRX2F on ECLK, no delay                  0.055   timing database
Pad to input, LVDS (PAD to PADDI)                       0.465   0.467   timing database
Extra delay of the clock path, ``D``                    ?       ?       not known
``DELAYF`` tap                                          0.025   0.025   assumed
``DELAYF`` taps                                         0       127     RTL, ``adc_phy``
Drift of ``D``, the delay line and the ADC skew after   -0.10   0.10    assumed
the scan (temperature and supply)
======================================================  ======  ======  ==================

The tap size is the value of Lattice's simulation library model of ``DELAYF``. It was
not found in the ECP5 and ECP5-5G Family Data Sheet or the High-Speed I/O Interface
technical note text read for this budget, so replace it with the data sheet figure or
with the tap size measured in the scan (the distance between two bit edges is one UI).
The IDDR71B is not in the timing database, so the setup and hold are those of IDDRX2F,
the other gearbox on the edge clock. The delay adds its own fixed delay at tap 0, which
the timing database does not give either. The scan covers it together with ``D``.

Range and resolution
~~~~~~~~~~~~~~~~~~~~

The delay covers 127 x 0.025 = 3.175 ns in steps of 0.025 ns. The sampling point
repeats every UI, so the scan always finds one whole eye away from both ends of the
range when the range is at least one UI plus the eye width, 2.198 + 0.878 = 3.076 ns
(eye width from the margins below). This holds with 0.099 ns to spare for a tap of
25 ps. With a smaller tap the scan still finds a whole eye, touching an end, down to a
tap of 2.198 / 127 = 17.3 ps.

Margins
~~~~~~~

The scan places the sampling point in the middle of the eye that all nine inputs share,
so the static offsets (``D``, the fixed delay of the line and the ADC skew as a whole)
drop out. What is left is the spread between the nine inputs, which share one setting,
the input register window, the jitter, the tap size and the drift after the scan. The
ADC skew is counted in full as spread between lanes, because the ADC figures do not
separate the lane-to-lane part.

=================================================  =============================  ======
Quantity                                           Arithmetic                     Value
=================================================  =============================  ======
Common eye at the input registers                  2.198 - 0.365 - 0.055 - 0.60   0.878
                                                   - 0.20 - 0.10
Centring error, one tap                            0.025                          0.025
Setup or hold margin after the scan                0.878 / 2 - 0.025 - 0.10       0.31
=================================================  =============================  ======

The 0.60 ns is the ADC skew range, 0.20 ns the board and package skew between two lanes,
and 0.10 ns the jitter range. The margin is 0.31 ns on each side on these assumed
figures, and at bring-up it becomes half the measured good range less one tap and the
drift. Without a scan, with the delay left at 0, the margins are those of the design
without a delay, 0.284 + ``D`` for setup and 0.594 - ``D`` for hold, which hold only if
``D`` lies between -0.28 and 0.59 ns. Word alignment cannot hide a sampling error. A bit
taken from the wrong eye gives a frame error on FCO, four of them within 64 cycles are a
loss of alignment, and the ADC then realigns again and again.

The drift allowance is not derived from any document. The delay line is not
compensated for temperature or supply, so repeat the scan at the ends of the working
temperature range during bring-up and check that the chosen tap stays inside the good
range at both.

Board rules
~~~~~~~~~~~

* Route every lane and FCO pair within 7 mm of its DCO pair, which keeps the board skew
  inside 0.05 ns on FR-4.
* Keep DCO on its PCLK ball (H3 for ADC A, H24 for ADC B), since ECLKSYNCB takes its
  input only from there.
* Terminate nothing on the board. The image sets the on-chip 100 ohm termination.

After the scan, check that the samples of the test pattern still match over
temperature, and then check the lane and bit order as the functional specification
asks.

ADC setup port
--------------

``spi_master`` drives SCLK, CSN and SDIO of the selected ADC from flops in the 50 MHz
control clock, so every edge it makes falls on a control clock edge. The parameter
``HALF_PERIOD`` (5) makes SCLK high and low for 100 ns each (5 MHz). The output flops
are in the fabric, not in the I/O cells, so the route to the pad is part of the output
delay. Each pin is launched on the same clock and only the difference between two pin
delays matters, so the insertion delay of the control clock drops out.

The master changes SDIO on the control clock edge that lowers SCLK, and the ADC takes
it 100 ns later on the rising edge. CSN falls 100 ns before the first rising edge and
rises 100 ns after the last falling edge. For a read, the master releases SDIO on the
control clock edge that lowers SCLK after the 16th rising edge, so the last address bit
(A0) is held for a half period like every other bit. The ADC turns SDIO around after
that same falling edge and drives each read bit after a falling edge. The master
stores the SDIO pin in a flop on every control clock edge, and the bit it keeps is the
one stored on the edge before the next rising edge of SCLK, 80 ns after the falling
edge.

A transfer takes 251 control cycles (5.02 us) from the ``SPI_CTRL`` write, and
``SPI_CTRL`` bit 8 (busy) clears in the cycle in which CSN rises. A read result is in
``SPI_DATA`` from that cycle, so read ``SPI_DATA`` once bit 8 reads 0.

Figures
~~~~~~~

====================================================  ======  ======  ================
Quantity                                              Min     Max     Source
====================================================  ======  ======  ================
SCLK half period                                      100.0   100.0   RTL, spi_master
Fabric flop clock to output                           0.378   0.460   timing database
Route from output flop to pad                         0       4.0     assumed
Output buffer, LVCMOS25 (PADDO to PAD)                1.841   1.844   timing database
Tristate buffer, LVCMOS25 (PADDT to PAD)              1.792   2.050   timing database
Input buffer, LVCMOS25 (PAD to PADDI)                 0.857   0.940   timing database
Route from pad to the SDIO flop                       0       4.0     assumed
SDIO flop setup                                       0       0       timing database
Board trace, each way                                 0.2     1.0     assumed
ADC SDIO setup and hold to SCLK rising                        2.0     assumed
ADC CSN setup to the first SCLK rising edge                   2.0     assumed
ADC CSN hold after the last SCLK edge                         2.0     assumed
ADC SCLK falling to SDIO valid (read)                 0       15.0    assumed
ADC SCLK falling to SDIO driven (read turn-around)    10.0            assumed
ADC SCLK rate                                                 25 MHz  assumed
====================================================  ======  ======  ================

An output reaches its pin between 0.378 + 0 + 1.841 = 2.22 ns and 0.460 + 4.0 + 1.844 =
6.30 ns after its control clock edge, and the board adds 0.2 to 1.0 ns. Two outputs
launched on one edge therefore differ by at most 6.30 + 1.0 - 2.22 - 0.2 = 4.88 ns at
the ADC. A released SDIO is no longer driven at the ADC from 0.378 + 0 + 1.792 + 0.2
= 2.37 ns after its control clock edge at the earliest, and from 0.460 + 4.0 + 2.050 +
1.0 = 7.51 ns at the latest.

Checks
~~~~~~

===========================  ====================================================  ======
Check at the ADC             Arithmetic                                            Margin
===========================  ====================================================  ======
SDIO setup (write)           100 - 4.88 - 2.0                                      93.1
SDIO hold (write)            100 - 4.88 - 2.0                                      93.1
SDIO hold (A0 of a read)     100 + 2.37 - (6.30 + 1.0) - 2.0                       93.1
CSN setup                    100 - 4.88 - 2.0                                      93.1
CSN hold                     100 - 4.88 - 2.0                                      93.1
SCLK rate                    5 MHz against 25 MHz                                  5 x
===========================  ====================================================  ======

The hold of A0 counts from the 16th rising edge at its latest arrival to the release
100 ns later at its earliest. A release on the 16th rising edge itself, as in release
1.0, gives 2.37 - 7.30 - 2.0 = -6.9 ns, and A0 is then held only by the slow rise of
the pull-up when it is 0.

The read checks are made at the SDIO flop in the FPGA, from the control clock edge that
lowered SCLK.

===========================  ====================================================  ======
Check at the FPGA            Arithmetic                                            Margin
===========================  ====================================================  ======
Read setup                   80 - (6.30 + 1.0 + 15.0 + 1.0 + 0.940 + 4.0) - 0      51.8
Read hold                    (200 + 2.22 + 0.2 + 0 + 0.2 + 0.857) - 80 - 0.268     123.2
FPGA off before ADC drives   (2.22 + 0.2 + 10.0) - 7.51                            4.9
===========================  ====================================================  ======

The read hold counts from the next falling edge, 200 ns after the one that launched the
bit, and 0.268 ns is the largest flop hold of the timing database. The SDIO flop also
samples the pin while the ADC switches it, so that flop can go metastable in the cycles
after a falling edge. Its value is used only 80 ns after the edge, when the pin has been
stable for more than 50 ns, so no synchronizer is needed. After a read, the ADC must
release SDIO within 95 ns of CSN rising, because the master can drive it again one half
period after the next start. Converters of this kind release it within a few ns
(assumed).

The turn-around after A0 is the smallest margin of the port, and it rests on the
assumed 10 ns in which the ADC turns SDIO into an output after the falling edge. Check
that figure in the ADC data sheet, because an ADC that drives SDIO within 5.1 ns of the
falling edge drives against the FPGA for a few ns.

Timing lines and reset inhibits
-------------------------------

The four timing inputs (``pixel_adv_in``, ``gate_in``, ``trig_in``, ``sync_in``) and the
eight reset inhibits are asynchronous LVCMOS33 inputs with pull-downs. Each enters the
core clock through flops with no logic in front of them.

==================  ===========================  ============  ===========================
Input               Flops in the core clock      Latency       Action
==================  ===========================  ============  ===========================
``pixel_adv_in``    2 (``run_control``), then    3 cycles      rising edge, one advance
                    the edge register
``gate_in``         2, then the gate register    3 cycles      level, low inhibits every
                                                               channel while gating is on
``trig_in``         2, then the edge register    3 cycles      rising edge, one trace
                                                               trigger
``sync_in``         2, then the edge register    3 cycles      rising edge, one sync
                                                               while running
``inhibit[c]``      3 (a stage in                in step with  level, stretched by
                    ``ballast_top``, then 2 in   the samples   ``INH_HOLD``
                    ``channel_inhibit``)
==================  ===========================  ============  ===========================

The latency counts core edges. The first edge that samples the new level is edge 1,
and the result is registered on edge 3. The level can change anywhere in the period
before edge 1, so the result follows the pin by 2 to 3 core periods (30.8 to 46.2 ns)
plus the pad and route delay. For an inhibit, the
sample that the same edge takes at the ADC receiver is staged by the same number of
cycles, so the functional specification's alignment (a level sampled with ``x[p]``
reaches ``inh`` in cycle ``p + 2 + INH_DELAY``) holds to within the one cycle of
sampling uncertainty.

Pulse width
~~~~~~~~~~~

Hold every timing input and inhibit high for at least 30.8 ns (two core periods), and
low for at least 30.8 ns between two pulses. A level that lasts one core period plus the
capture aperture is always sampled by at least one core edge. Edges that are slow at the
pin move the two threshold crossings by different amounts, so the budget allows for that
as well:

================================================  ======  ================
Quantity                                          Value   Source
================================================  ======  ================
Core period                                       15.38   RTL, 65 MHz
Capture aperture of a slice flop                  0.30    assumed, as in the
                                                          functional specification
Rise and fall difference of the input buffer      0       timing database
Pulse shortening by slow edges on the board       5.0     assumed
Shortest pulse that is always seen                20.7    sum of the above
Required pulse                                    30.8    two core periods
Margin                                            10.1
================================================  ======  ================

A shorter pulse is either missed or seen, never seen in part. A pulse under 15.7 ns can
fall between two edges and be missed. Any pulse that one edge samples acts like a long
one. An edge line gives exactly one event, a gate pulse inhibits for the cycles it was
seen, and an inhibit pulse is stretched by ``INH_HOLD``. If the capture flop goes
metastable, the second flop settles it to one value, so a line never gives two events
for one pulse.

Spacing
~~~~~~~

Two rising edges on one line count as two events only if the low time between them is
sampled, so keep at least 30.8 ns low as well. Beyond that, run control takes pixel
advances at least 64 cycles (985 ns) apart and holds sooner ones in a count of up to
255, as the functional specification states. Keep syncs at least 256 cycles (3.94 us)
apart so that the sync generation of every event stays unique.

Outputs
~~~~~~~

``trig_out`` and ``pixel_adv_out`` are driven from core clock flops in the fabric as
pulses of four core cycles (61.5 ns). Both edges of a pulse take the same path, so its
width at the pin stays 61.5 ns to within the rise and fall difference of the board
load. ``trig_out`` rises two core cycles after the cycle in which a channel in
``TRIG_OUT_MASK`` signals its trigger. ``pixel_adv_out`` rises on the edge that takes
the advance, so an advance from ``pixel_adv_in`` that is taken at once appears on
``pixel_adv_out`` 2 to 3 core periods after the input edge. Each output reaches its pin
0.378 + 0 + 1.903 = 2.28 ns to 0.460 + 4.0 + 2.433 = 6.89 ns after its clock edge
(flop and LVCMOS33 output buffer from the timing database, route assumed).

USB bridge
----------

The bridge timing budget covers the inputs, the outputs, the bus turnaround and the
flow control. Its worst margin is 0.47 ns, the setup of ``TXE_N``, ``RXF_N``, ``DATA``
and ``BE`` at the FPGA input registers. Its bridge figures are assumed for an
FT601-class bridge.

Not covered
-----------

No budget covers signal integrity, the drive strength and slew rate of the outputs
(left at their defaults, as the pin and bank plan states) or the clock inputs, whose
jitter the PLL data sheet limits bound. The ADC figures are assumed until the ADC is
chosen, and the ADC budget holds only after the eye scan has set the input delay of each
ADC on the board.

Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles in nextpnr's coordinates, with X counting
from the left edge and Y from the top edge. The pins fix the edges of the floorplan.
ADC A enters on the left side (bank 6), ADC B on the right side (bank 3), the USB bridge,
the oscillator and the timing lines on the top side (banks 1 and 0), and the eight reset
inhibits on the bottom side (bank 4). The pin and bank plan (``doc/pinout.rst``) gives
every ball. Inside the edges the logic is placed by nextpnr's static placer. Only the
flops of each receiver's phase detector and pointer capture are bound to fixed sites
beside their ADC, and the clocks reach the logic over the global and edge clock
networks.

Units
-----

Only the units that own pins or clock primitives have a fixed part. The table gives
that part and the mean tile of each unit's logic in the seed 2 placement of release 1.1
(commit 18fb141, router1, ``runs/pnr/release_1.1_seeds.md``), as
``scripts/placement_png.py`` prints it.

=================================  ===================================  ======================
Unit                               Fixed part                           Logic, mean tile
=================================  ===================================  ======================
ADC A receiver                     ECLKSYNCB and CLKDIVF at X0/Y46-47,  X28 Y38
                                   9 IDDR71B with DELAYF at X0, Y47 to
                                   Y71, detector region beside FCO
ADC B receiver                     ECLKSYNCB and CLKDIVF at X126/Y46-   X94 Y31
                                   47, 9 IDDR71B with DELAYF at X126,
                                   Y47 to Y71, detector region
Channels 0 to 3 (ADC A)            none                                 X67 Y83, X21 Y77,
                                                                        X53 Y40, X64 Y67
Channels 4 to 7 (ADC B)            none                                 X61 Y48, X88 Y17,
                                                                        X33 Y17, X105 Y60
Event list                         none                                 X32 Y30
Readout                            none                                 X55 Y38
USB bridge and its FIFOs           41 pin registers in the top          X80 to X119, Y10 to Y20
                                   SIOLOGIC, X63 to X119
Register bus (master, handshakes)  none                                 X110 to X117, Y27 to Y35
Run control                        none                                 X42 Y19
Reset control and ADC setup        none                                 X117 Y24, X123 Y31
PLLs                               PLL_LL X2/Y94 (core), PLL_UR         -
                                   X125/Y4 (usb), PLL_UL X1/Y4 (ctrl)
=================================  ===================================  ======================

The eight channels, each with its histogram and trace buffer, fill most of the die
around a centre that holds the histograms, the readout and the shared core units (the
picture below). The placer does not keep a channel near its ADC. Channel 6 of ADC B,
for example, sits at X33 on the left half. This is acceptable because every path from a
pin into the logic starts at an I/O register or a synchronizer, and the long routes lie
in clocks with margin. The receive clocks, which
carry the gearbox outputs from the die edge to the receiver logic in the middle,
reached 96.19 MHz (rx_a) and 137.01 MHz (rx_b) on seed 2 against 65 MHz. The samples
then cross into the core clock through the receiver's FIFO and a register stage per
channel.

The bridge logic gathers under its pins on the top edge, next to PLL_UR, since it runs
at 100 MHz from registers in the top I/O cells. In release 1.0 its usb clock margin was
the thinnest of the image (1.2% on seed 1, misses on seeds 2 and 3), on paths from the
FIFO pop decisions through the framer's push decision into register enables placed tens
of rows away. With the framer's inputs queued behind registered readies, release 1.1
has 10.0% on seed 2 and 22.0% on seed 4.

Placement constraints
---------------------

The pins are placed by the LOCATE lines of ``constraints/ballast.lpf``. Everything tied
to a pin follows from them: the IOLOGIC and DELAYF of each pin, the ECLKSYNCB and
CLKDIVF of the bank, the PLL at the GPLL ball that feeds it, and the DCCAs next to
those clocks.

The logic has one placement constraint and one routing constraint, both on the receive
crossing. The spread between the phase detector and pointer capture paths must stay
within 1.0 ns (functional specification, Deterministic latency), and with free placement
it reached 1.4 to 4.0 ns. ``scripts/pnr.sh`` passes ``flow/receiver_sites.py`` to nextpnr
with ``--pre-place``, which binds each ADC's parity and write pointer flops, the LUTs in
front of them, and the twelve phase detector and pointer capture flops to fixed sites.
An ECP5 logic tile takes flops of one clock, one clock polarity and one reset only, so
the script uses five tiles per ADC in the row of the FCO pad (Y47), with every detector
and capture tile one or two columns from the source tile, where the routes between
flops are shortest after those inside one tile.

==========================  =====================================================  ==================
Columns, ADC A and ADC B    Cells                                                  Clock
==========================  =====================================================  ==================
X2, X120                    quarter_90 detector                                    core_90
X3, X121                    quarter_0 detector, four rise captures                 core
X4, X122                    parity and pointer registers with their LUTs           rx_a, rx_b
X5, X123                    quarter_180 detector, four fall captures               core_180
X6, X124                    quarter_270 detector                                   core_90, inverted
==========================  =====================================================  ==================

The slots are chosen by their routes. The M inputs of slice A and B flops one column
west of the source tile are reached only over extra hops, so the west tile uses slices
C and D. Each source flop is bound together with the LUT that feeds it, because a flop
bound alone made nextpnr's annealing refinement abort. The script stops the run when a
site is taken or breaks a tile rule, and ``scripts/pnr.sh`` fails a seed whose output
(``pnr.out`` beside the log) lacks the script's line for either ADC or whose placement
moved a bound flop.

Before routing, ``flow/receiver_routes.py`` (``--pre-route``) binds the 24 crossing arcs
of both ADCs to their fastest free paths, 0.425 to 0.865 ns, so the spread no longer
depends on the router. With the sites alone, release 1.2 gave 1.046 ns on ADC B of seed 2
and 1.026 ns on ADC A of seed 3 (``runs/pnr/diagnosis_1.2.md``).

You can hold the crossing flops in a region of 6 by 10 tiles instead by running
``PLACEMENT=receiver_regions scripts/pnr.sh``. A tile takes one clock and one clock
polarity, and the static placer applies the region only in strict legalisation, after
other logic holds a flop of its own clock in nearly every tile of the region. The
inverted core_90 detector can then find no legal site, which stalled seed 1 of release
1.1. On the release 1.2 netlist the 6 by 10 region legalised, and a 4 by 5 region
reproduced the stall.

Clock networks
--------------

========================  ==============================  ===================================
Net                       Buffer, site                    Network
========================  ==============================  ===================================
``clk_core``              DCCA, X3/Y46 (LDCC3)            global, from PLL_LL CLKOP (X2/Y94)
``clk_core_90``           DCCA ``core_90_buffer``,        global, from PLL_LL CLKOS2
                          X3/Y46 (LDCC0)
``clk_core_180``          DCCA ``core_180_buffer``,       global, from PLL_LL CLKOS
                          X3/Y46 (LDCC6)
``core_rst``              DCCA ``core_reset_buffer``,     global, from the core reset
                          X67/Y0 (TDCC0)                  synchronizer
``clk_rx_a``              DCCA, X3/Y46 (LDCC4)            global, from CLKDIVF at X0/Y46
``clk_rx_b``              DCCA, X123/Y46 (RDCC4)          global, from CLKDIVF at X126/Y46
``clk_usb``               DCCA, X67/Y0 (TDCC1)            global, from PLL_UR CLKOP (X125/Y4)
``clk_ctrl``              DCCA, X67/Y0 (TDCC2)            global, from PLL_UL CLKOP (X1/Y4)
ADC A edge clock          ECLKSYNCB X0/Y47, ECLKBUF0      bank 6 ECLK0, the nine IDDR71B and
                                                          CLKDIVF of ADC A
ADC B edge clock          ECLKSYNCB X126/Y47, ECLKBUF0    bank 3 ECLK0, the nine IDDR71B and
                                                          CLKDIVF of ADC B
========================  ==============================  ===================================

The image uses 8 of the 56 DCCAs. nextpnr inserts the DCCAs of the five wide clocks
itself. ``pll_core`` instantiates the two for core_90 and core_180, because each drives
only a few flops per receiver and would otherwise stay on fabric routing.

The core reset has its own DCCA. It reaches about 10,700 flop resets across the die,
and as a fabric net its fan-out pulled the placement apart and left the core clock at
38.90 MHz after placement (run 1 in the place and route record). It is asserted
asynchronously and released by the reset synchronizer in the core clock. nextpnr times
the release from the synchronizer flop through the DCCA like a core clock path, and
counts the global network itself as 0 ns, as it does for the clocks. On release 1.0
seed 1 the release reaches the first flop of the usb side after 1.76 ns. The difference between the
insertion delays of the reset network and of the core clock network is not in these
figures.

The edge clocks stay inside their bank. ECLKSYNCB takes DCO from its PCLK ball over
dedicated routing, and ``STOP`` gates it during realignment. The pin and bank plan lists
the placement rules for these primitives.

Placement picture
-----------------

.. image:: ../runs/pnr/placement_seed2.png
   :alt: Placement of seed 2, coloured by unit

Each square is one tile, painted in the colour of the unit that owns most of its placed
cells. The pads on the edges take the colour of their interface. Black rows are the
block RAM and multiplier rows, and black squares are tiles with no placed cell.

==============  =================================================================
Colour          Unit
==============  =================================================================
green           7:1 LVDS receivers (``adc_phy``, ``adc_receiver``, ``rx_regs``)
light red       fast channel and inhibit alignment
red             slow channel, selection and calibration
dark red        channel registers and counters
blue            histogram engines
purple          trace buffers
orange          event list and readout
cyan            USB bridge, its FIFOs and the register bus
yellow          run control, reset control and ADC setup, with the timing pins
light grey      top-level register stages, pins and clocks
dark grey       cells that nextpnr adds while packing (carry chain cells)
==============  =================================================================

The picture was made with:

.. code-block:: shell

    python3 scripts/placement_png.py build/flow/seed2/routed.json \
        runs/pnr/placement_seed2.png --run "release 1.1, seed 2, commit 18fb141"

The script sorts cells into units in the same way as the unit report
(``scripts/unit_report.py``), writes the legend and the run into the picture and into
its PNG comment, and prints the cell count and mean tile of each unit and of each
top-level instance.

Not covered
-----------

Only the committed seed of each release is drawn (``runs/pnr/placement_seed1.png`` for
release 1.0, ``runs/pnr/placement_seed2.png`` for release 1.1,
``runs/pnr/placement_release_1.2_seed2.png``, ``placement_release_1.3_seed2.png`` and
``placement_release_1.4_seed4.png`` for releases 1.2 to 1.4). The pictures of the
other seeds were not made, and the floorplan has not been compared across seeds. The
picture shows where cells are placed, not how the routing is congested.

Bridge timing budget
====================

The bridge drives a 100 MHz clock (``usb_clk``) and launches and samples every other
signal on its rising edge. The image runs the bridge logic on the same edge. ``pll_usb``
takes ``usb_clk`` from its pin and feeds ``CLKOP`` back through the primary clock network
(``FEEDBK_PATH = "CLKOP"``, ``CLKFB`` on the global clock), so the PLL cancels the
insertion delay of the clock tree. The clock at the I/O registers is then in phase with
``usb_clk`` at the pin, within the residual error listed below.

Every synchronous bridge pin has its register in the I/O cell, so no fabric routing
lies between pin and register. The only exception is the bus enable, which drives the
tristate input of the 36 data and byte-enable pins from one fabric register. The
turnaround gives it at least one idle cycle in each direction. ``make usb-pins`` checks
that 41 I/O cells hold registers.

nextpnr does not time the pins against the bridge, so this budget is the timing check
of the interface. The interface timing budgets (``doc/budgets.rst``) list it with those
of the other interfaces. Time 0 is the rising clock edge at the clock pin of the bridge,
and the clock period is 10 ns.

Figures
-------

The bridge figures are assumed for an FT601-class bridge and must be checked against
the FT600Q-FT601Q IC Datasheet, section on the 245 synchronous FIFO interface timing, of
the issue used for the board. The FPGA figures are those of the Project Trellis timing
database for LFE5U-85F, grade 7, that nextpnr uses. They include no adder for drive
strength or slew rate and should be compared with the external switching
characteristics of the ECP5 and ECP5-5G Family Data Sheet. Board and PLL figures are
assumed until the layout and the bring-up measure them.

=====================================================  ======  ======  ===============
Quantity                                               Min     Max     Source
=====================================================  ======  ======  ===============
Bridge clock to TXE_N, RXF_N, DATA, BE valid           1.0     7.0     assumed
Bridge setup of DATA, BE, WR_N, RD_N, OE_N                     3.0     assumed
Bridge hold of the same                                        0.5     assumed
Bridge OE_N low to bus driven                          1.0     7.0     assumed
Bridge OE_N high to bus released                               7.0     assumed
Clock trace, bridge to ``usb_clk`` pin                 0.5     0.8     assumed
Data and strobe traces                                 0.3     1.0     assumed
PLL residual phase at the I/O registers                -0.5    0.5     assumed
PLL output jitter                                      -0.1    0.1     assumed
Pad to input register (LVCMOS33, PAD to PADDI)         0.956   1.055   timing database
Input register setup (IREG, DI)                                0.378   timing database
Input register hold (IREG, DI)                                 0.285   timing database
Output register clock to output (OREG, CLK to IOLDO)   1.109   1.109   timing database
Output buffer (LVCMOS33, PADDO to PAD)                 1.903   2.433   timing database
Tristate buffer (LVCMOS33, PADDT to PAD)               2.158   2.783   timing database
Fabric register clock to output                        0.46    0.46    nextpnr report
Fabric route, bus enable to PADDT                      0       3.0     assumed
=====================================================  ======  ======  ===============

All values are in ns. The clock edge at the FPGA I/O registers falls between
0.5 - 0.5 - 0.1 = -0.1 ns and 0.8 + 0.5 + 0.1 = 1.4 ns.

Inputs
------

``TXE_N``, ``RXF_N``, ``DATA`` and ``BE`` are captured in the input registers on the
edge after the one that launched them.

===================================  ===========================================  ========
Check                                Arithmetic                                   Margin
===================================  ===========================================  ========
Setup                                (10 - 0.1 - 0.378) - (7.0 + 1.0 + 1.055)     0.47
Hold                                 (1.0 + 0.3 + 0.956) - (1.4 + 0.285)          0.57
===================================  ===========================================  ========

Outputs
-------

``DATA``, ``WR_N``, ``RD_N`` and ``OE_N`` leave the output registers and are sampled by
the bridge on the next edge. ``BE`` is driven high with the bus enable.

=====  ========================================  ======
Check  Arithmetic                                Margin
=====  ========================================  ======
Setup  (10 - 3.0) - (1.4 + 1.109 + 2.433 + 1.0)  1.06
Hold   (-0.1 + 1.109 + 1.903 + 0.3) - 0.5        2.71
=====  ========================================  ======

Turnaround
----------

The bridge and the FPGA never drive the bus together, and each direction change
leaves the bus undriven for part of a cycle:

1. Write to read. In the cycle after the last word, the bus enable falls (edge 1).
   ``OE_N`` falls at edge 2 and ``RD_N`` at edge 3. The first host word is taken at
   edge 4.
2. Read to write. ``RD_N`` and ``OE_N`` rise together (edge 1). The bus enable rises
   at edge 3, two cycles later, and ``WR_N`` can fall at edge 4.

Times in the table are counted from edge 1 at the bridge.

================================  ======================================  ======
Check                             Arithmetic                              Margin
================================  ======================================  ======
Write to read, FPGA off first     (10 + 1.109 + 1.903 - 0.1 + 0.3 + 1.0)  5.57
                                  - (1.4 + 0.46 + 3.0 + 2.783 + 1.0)
First host word, setup at edge 4  (30 - 0.1 - 0.378)                      4.52
                                  - (10 + 5.942 + 7.0 + 1.0 + 1.055)
Read to write, bridge off first   (20 - 0.1 + 0.46 + 2.158 + 0.3)         9.88
                                  - (5.942 + 7.0)
================================  ======================================  ======

Here 5.942 ns (1.4 + 1.109 + 2.433 + 1.0) is the latest arrival of an FPGA output at
the bridge. With a single idle cycle in the read to write direction the last margin
would be -0.12 ns, which is why the bus enable waits two cycles. The write to read
direction keeps its single cycle, since the enable switches off long before the bridge
can respond to ``OE_N``.

Flow control
------------

``TXE_N`` and ``RXF_N`` pass through the input registers, so the bridge logic sees
them one cycle late. With the bridge clock presence check it decides whether a word
was taken three cycles after driving it.
It keeps every word in its transmit queue until it sees the word taken, and drives the
oldest word again after a refusal. This relies on ``TXE_N`` staying high for at least
two edges once it rises, which the design description lists with the other bridge
properties assumed. The bridge stops reading while the command FIFO has 16 free words
or fewer, which leaves room for the host words already on their way.

Not covered
-----------

The budget does not cover signal integrity, the drive strength and slew rate of the
FPGA outputs (the pin constraints set ``DRIVE=8`` and leave the slew rate at its
default), or the routing inside the I/O cell between ``IOLDO`` and ``PADDO``, which the
timing database does not list. The fabric route of the bus enable is assumed, because
nextpnr does not time paths that end at a pin.

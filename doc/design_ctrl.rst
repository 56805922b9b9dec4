Control domain design
=====================

Four units run in the 50 MHz control clock. ``reg_master`` reads commands from
``cmd_fifo``, makes their register accesses one at a time and writes one reply
packet per command into ``reply_fifo``. It owns the control registers at 0x0000 to
0x0021 and reaches the core and both receive domains through three instances of
``reg_handshake``. ``reset_control`` makes the reset of every domain, sequences the
software resets and runs the realignment of each ADC receiver. ``spi_master`` drives
the three-wire setup port of both ADCs.

Command execution
-----------------

``reg_master`` takes a command when it sees a marked word where a header is
expected. Fill words are skipped there. For a read it makes ``COUNT + 1`` accesses at
rising addresses and sends the data of each one. For a write it takes one data word
from the FIFO per access. Every command gets exactly one reply packet, built as
follows:

=========  ===================================================================
Word       Contents
=========  ===================================================================
0          header, ``TYPE`` 1, ``FLAGS`` 0, ``LENGTH``, first-word mark set
1          the command header
2 ..       reads only: ``COUNT + 1`` data words, one per address
next       status word, accesses made in bits 8:0, error code in bits 15:12
last       fill word ``0xF0000000`` when needed for an even length
=========  ===================================================================

A read reply therefore has ``LENGTH = COUNT + 4``, rounded up to even, and a write
reply has ``LENGTH = 4``. The length is known before the first access, so the reply
goes out word by word without a buffer. The data word of an access that failed, and
of every access after it, is zero. The status word tells you how many words are
valid.

The first access that fails ends the command. The remaining accesses are not made,
but the remaining data words of a write are still taken from the FIFO. Every access
that ends with an error adds one to ``BUS_ERRORS``.

Addresses are routed as follows:

======================================  ===========================================
Address                                 Target
======================================  ===========================================
0x0000 to 0x0002, 0x0010 to 0x0012      ``reg_master`` (``ID``, ``VERSION``,
                                        ``SCRATCH``, ``CMD_DISCARDS``,
                                        ``BUS_ERRORS``, ``BUS_TIMEOUT``)
0x0004, 0x0005, 0x0020, 0x0021          ``reset_control`` at the low 8 bits
0x0008, 0x0009, 0x000A, 0x000C          ``spi_master`` at the low 8 bits
0x0100 to 0x01FF                        handshake 1, rx_a
0x0200 to 0x02FF                        handshake 2, rx_b
0x1000 to 0x1FFF                        handshake 0, core
any other                               ends at once with ``DECODE``
======================================  ===========================================

The local units answer with the register port of the design description, one cycle
after the request. A write to ``ID``, ``VERSION``, ``CMD_DISCARDS`` or
``BUS_ERRORS`` ends with ``READ_ONLY``. Both counters saturate at 2^32 - 1.

Framing errors
~~~~~~~~~~~~~~

After its own reset the reader drops words up to the next marked word and then sends
a ``COMMAND_DISCARD`` status packet (header ``0x50000004``, code 4, the count
saturating at 65,535, zero), also when the count is zero. It does the same when it finds an unmarked word that is
not a fill word where a header is expected, and then sends the packet only if it
dropped words. Each dropped word adds one to ``CMD_DISCARDS``.

A header with an operation other than read, write or fill gets a reply with no
access made and ``DECODE``, and the reader then drops words up to the next mark.

A marked word that arrives where a write expects data ends that command with error
code 7, with the accesses made so far counted, and is then read as the next header.
``cmd_fifo`` publishes only whole commands and is emptied only together with a reset
of the reader, so this image never produces code 7.

Register access crossing
------------------------

Each ``reg_handshake`` carries one access at a time between the control clock and a
target clock. The control side counts a two-bit Gray position, and the target side
echoes the last position it has dealt with. Odd positions are requests, and the
following even position closes the request.

1. The control side holds the address and data and steps the position to odd.
2. The target side sees the new position through two flops, copies the held request
   into its own registers and pulses ``tgt_req``.
3. On ``tgt_ack`` it stores the answer and one cycle later steps its echo.
4. The control side sees the echo through two flops, pulses ``done`` with the answer
   and steps the position to close the request.

A new request starts only after the echo has reached the closing position. Neither
count is ever reset and each moves by one step at a time, so both cross through
plain two-flop synchronizers, and the held request and answer are read only while
they are stable.

Errors
~~~~~~

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
Target in reset, or handshake not reopened     ``done`` in the next cycle with
                                               ``RESET``. Nothing is sent.
``target_clock_lost`` before sending           ``done`` with ``CLOCK_LOST``. Nothing is
                                               sent.
``BUS_TIMEOUT`` reached before sending         ``done`` with ``TIMEOUT``. Nothing is sent.
Target reset while pending                     ``done`` with ``RESET``, or with
                                               ``CLOCK_LOST`` or ``TIMEOUT`` when that
                                               came first. The request is withdrawn.
Clock lost or timeout while pending            The request is withdrawn, see below.
=============================================  ==========================================

``elapsed`` counts control cycles from the request, so ``BUS_TIMEOUT`` 0 makes every
access time out before it is sent.

When a pending request is withdrawn, the target either has taken it already, and
then finishes it and reports its real answer, or it sees the withdrawn position and
skips the request. The control side waits for the echo that tells it which. If no
echo arrives within ``GRACE_CYCLES`` (16) control cycles, the target clock is taken
as stopped. The access then ends with ``TIMEOUT`` or ``CLOCK_LOST`` and the target
side is frozen, which is safe because its clock does not run. The freeze lasts until
three target cycles after the control side has released it, so the target's
synchronizer shows the withdrawn position before the target may act again.

A target reset closes the handshake at once through a reset synchronizer in the
control clock. The same freeze holds the target side until every open request is
withdrawn. The control side reopens when the echo has caught up with its position.
A control reset alone withdraws a request that was open, and the target may still
make that request, but no reply was given for it.

An access is therefore never made after it returned an error, and never twice. The
only case in which a write may have taken effect although it returned an error is a
target clock that stops, or a target reset that arrives, between ``tgt_req`` and the
moment the control side sees the echo of the answer, which is at least two target
edges and two control edges after ``tgt_ack``. The protocol model relies on every
target answering within 1 to 3 of its own cycles, as ``rx_regs`` (1) and ``core_regs``
(2 to 3) do.

Resets
------

``reset_control`` makes each domain reset with a synchronizer in that domain's
clock, asserted asynchronously and released after three of its clock edges.

=======================  ============================================================
Reset                    Asserted by
=======================  ============================================================
``ctrl_rst``             control PLL unlocked
``core_rst``             configuration until the control domain is up, core PLL
                         unlocked, software reset of core
``usb_rst``              configuration until the control domain is up, usb PLL
                         unlocked, software reset of usb
``rx_rst[i]``            configuration, realignment of ADC i until ECLKSYNCB STOP is
                         released
``upstream_both_reset``  configuration
``bridge_both_reset``    configuration, control PLL unlocked
=======================  ============================================================

The two ``both_reset`` outputs are asynchronous and each FIFO releases its two sides
in their own clocks. A flag with configuration value 1 holds the other domains until
the control domain first leaves reset. It is not set again by a later control
reset, so a control reset alone leaves the core, usb and receive domains running.
A control reset does flush the command and reply FIFOs, because it comes only from a
control PLL that lost lock.

A core or usb PLL that loses lock resets its domain alone, after a quiesce. The
quiesce request rises as soon as the two-flop synchronizer shows the loss in the
control clock, and the reset asserts 8 control cycles later and is held until the
lock is seen again. The PLL output can still run while its lock is low, and the
quiesce keeps the reset off the FIFO pointer steps and the bridge word counts. While
the control domain is in reset and for three cycles after it, the lock holds the reset
directly.

Software resets
~~~~~~~~~~~~~~~

A write of 1 to ``RESET_CTRL`` bit 0 (core) or bit 3 (usb) starts this sequence. A
request for a domain that is already being reset is ignored.

1. ``core_quiesce`` or ``usb_quiesce`` rises in the target clock.
2. The target stops its FIFO enables and raises ``core_quiesced`` or
   ``usb_quiesced``.
3. The reset is held for 16 control cycles and the quiesce request drops with it.
4. The sequence ends when the released reset is seen in the control clock.

If no acknowledge comes within 65,536 control cycles (1.31 ms), the reset is
asserted anyway. The target clock has then stopped, so nothing moves as it asserts. A
domain that is already in reset is reset again without the quiesce step. Bits 1 and
2 of ``RESET_CTRL`` start the realignment of ADC A or B, as ``RX_CTRL`` bits 0 and 8
do.

Realignment
~~~~~~~~~~~

Each ADC has its own sequence. It starts on a loss, on a request, after
configuration, and after a control reset that cut a sequence short.

1. Assert ECLKSYNCB ``STOP``, CLKDIVF ``RST`` and the rx reset, and flag the ADC
   lost.
2. After 1 us release CLKDIVF ``RST`` with the edge clock still stopped.
3. After another 1 us release ``STOP`` and the rx reset.
4. Wait up to 4,096 control cycles (81.9 us) for ``rx_aligned``, and start again
   from step 1 if it does not come.
5. Wait 64 control cycles. Start again if alignment drops, the receiver reports
   loss, or the heartbeat is still missing at the end.
6. Clear the lost flag. Its fall in the core clock makes the ``fifo_restart`` pulse.
7. Lower ``adc_lost`` 256 core cycles after the first ``samples_valid`` that follows
   the restart.

Losses are ``rx_loss`` from the receive clock (held until the rx reset), and
``heartbeat_lost`` or ``sample_fifo_error`` from the core clock, watched from four
core cycles after the FIFO restart. A loss seen while the ADC runs adds one to its
``RX_LOSS_COUNT`` field, which saturates. A repeat of the sequence or a requested
realignment is not counted. ``adc_lost`` is high in the core clock from the loss
until step 7, so it can drive the channel inhibit directly. A core reset also makes a
``fifo_restart`` for each ADC that is not lost, and ``adc_lost`` stays high until 256
cycles after the first sample that follows it.

``target_clock_lost`` is the core PLL unlock for handshake 0 and the missing
heartbeat of the ADC for handshakes 1 and 2. ``RX_CTRL`` bits 1 and 9 send one
``calibrate`` pulse to the core for ADC A or B.

ADC setup port
--------------

``spi_master`` shifts a 24-bit frame to the ADC selected in ``SPI_CTRL`` bit 1 at
5 MHz. The frame is assumed from the ADC data sheet (serial port interface) and must
be checked at bring-up:

==========  ==========================================================
Bits        Field
==========  ==========================================================
23          R/W, 1 reads
22:21       W1:W0, 00 for one byte
20:8        A12:A0, ``SPI_ADDR``
7:0         data, ``SPI_DATA`` on a write, driven by the ADC on a read
==========  ==========================================================

Bits go out most significant first. SCLK idles low. The master changes SDIO after
falling edges and samples it before rising edges. Chip select falls half an SCLK
period before the first rising edge and rises half a period after the last falling
edge. For a read the master holds SDIO until the falling edge that follows the
sixteenth rising edge, so the ADC's hold on the last address bit does not rest on
route delays and the pull-up, and puts the byte into ``SPI_DATA`` at the end.

A write of ``SPI_CTRL`` with bit 0 set starts a transfer unless one is running, and
bit 8 reads as busy until it ends. ``ADC_PDWN`` drives the two power-down pins.

Clock crossings
---------------

=====================================  ===================  ==========================
Crossing                               Direction            Synchronizer
=====================================  ===================  ==========================
``reg_handshake`` position             ctrl to core, rx     Gray count, two flops
``reg_handshake`` held request         ctrl to core, rx     held data, read after the
                                                            position moves
``reg_handshake`` echo                 core, rx to ctrl     Gray count, two flops
``reg_handshake`` answer               core, rx to ctrl     held data, read after the
                                                            echo moves
Target reset to the handshake          core, rx to ctrl     reset synchronizer, then
                                                            two flops
Freeze of the target side              ctrl to core, rx     reset synchronizer, three
                                                            flops
Domain resets                          ctrl to every clock  reset synchronizer, three
                                                            flops
Quiesce request                        ctrl to core, usb    two flops
Quiesce acknowledge                    core, usb to ctrl    two flops
Loss, alignment, heartbeat             rx, core to ctrl     two flops
``adc_lost``                           ctrl to core         two flops
``calibrate``                          ctrl to core         toggle, two flops
Locks and reset status                 to ctrl              two flops
=====================================  ===================  ==========================

The out-of-context run of ``reg_handshake`` reports 1.98 ns from ctrl to the target
clock and 3.12 ns back, against one target period of 15.38 ns.

Ports
-----

Widths are 1 where not given.

reg_master
~~~~~~~~~~

================  =====  =====  ======================================================
Port              Dir    Width  Function
================  =====  =====  ======================================================
``clk``, ``rst``  in            control clock and reset
``cmd_data``      in     32     ``cmd_fifo`` read side (``ctrl_word``)
``cmd_first``     in            first-word mark (``ctrl_first``)
``cmd_valid``     in            (``ctrl_valid``)
``cmd_ready``     out           (``ctrl_ready``), low in reset
``reply_data``    out    32     ``reply_fifo`` write side (``ctrl_word``)
``reply_first``   out           first-word mark (``ctrl_first``)
``reply_valid``   out           (``ctrl_valid``)
``reply_ready``   in            (``ctrl_ready``)
``bus_req``       out    3      one cycle, to handshake 0 core, 1 rx_a, 2 rx_b
``bus_write``     out           shared by the handshakes and the local units
``bus_addr``      out    16     shared, the local units take bits 7:0
``bus_wdata``     out    32     shared
``bus_done``      in     3      from the handshakes
``bus_rdata``     in     3x32
``bus_error``     in     3x4
``bus_timeout``   out    16     ``BUS_TIMEOUT`` to the handshakes
``unit_req``      out    2      one cycle, to 0 ``reset_control``, 1 ``spi_master``
``unit_ack``      in     2
``unit_rdata``    in     2x32
``unit_error``    in     2x4
================  =====  =====  ======================================================

reg_handshake
~~~~~~~~~~~~~

The ports are those of the design description. The parameter ``GRACE_CYCLES``
(default 16) sets how long a withdrawal waits for the target. Connect ``ctrl_rst`` to
the control reset and ``tgt_rst`` to the target domain reset.

reset_control
~~~~~~~~~~~~~

=========================  =====  =====  =================================================
Port                       Dir    Width  Function
=========================  =====  =====  =================================================
``ctrl_clk``               in            control clock
``core_clk``, ``usb_clk``  in            core and usb clocks
``rx_clk``                 in     2      receive clocks, A in bit 0
``ctrl_locked``            in            control PLL lock, asynchronous
``core_locked``            in            core PLL lock, asynchronous
``usb_locked``             in            usb PLL lock, asynchronous
``ctrl_rst``               out           control reset
``core_rst``               out           core reset, core clock
``usb_rst``                out           usb reset, usb clock
``rx_rst``                 out    2      receive resets, each in its clock
``upstream_both_reset``    out           ``upstream_fifo.both_reset``, asynchronous
``bridge_both_reset``      out           ``both_reset`` of ``cmd_fifo`` and
                                         ``reply_fifo``, asynchronous
``core_quiesce``           out           core clock, to ``readout`` and
                                         ``upstream_fifo.core_quiesce``
``core_quiesced``          in            core clock, from ``readout``
``usb_quiesce``            out           usb clock, to the usb quiesce inputs
``usb_quiesced``           in            usb clock
``eclk_stop``              out    2      ECLKSYNCB ``STOP`` of each ADC
``divider_reset``          out    2      CLKDIVF and IDDR71B ``RST`` of each ADC
``rx_aligned``             in     2      receive clock, ``adc_receiver.aligned``
``rx_loss``                in     2      receive clock, ``adc_receiver.loss``
``heartbeat_lost``         in     2      core clock, from ``adc_receiver``
``sample_fifo_error``      in     2      core clock, ``adc_receiver.fifo_error``
``samples_valid``          in     2      core clock, ``adc_receiver.samples_valid``
``adc_lost``               out    2      core clock, high from a loss until 256 cycles
                                         after the first sample of the restart
``fifo_restart``           out    2      core clock, one cycle
``calibrate``              out    2      core clock, one cycle
``target_clock_lost``      out    3      control clock, to handshakes 0, 1 and 2
``reg_*``                  mixed         register port at offsets 0x04, 0x05, 0x20, 0x21
=========================  =====  =====  =================================================

Parameters set the times in control cycles: ``MICROSECOND_CYCLES`` (50),
``QUIESCE_CYCLES`` (65,536), ``HOLD_CYCLES`` (16), ``ALIGN_CYCLES`` (4,096) and
``SETTLE_CYCLES`` (64).

spi_master
~~~~~~~~~~

================  =====  =====  ======================================================
Port              Dir    Width  Function
================  =====  =====  ======================================================
``clk``, ``rst``  in            control clock and reset
``reg_*``         mixed         register port at offsets 0x08, 0x09, 0x0A, 0x0C
``adc_sclk``      out    2      SCLK of ADC A (bit 0) and B (bit 1), registered
``adc_csn``       out    2      chip selects, registered
``adc_sdio_out``  out    2      SDIO output value, registered
``adc_sdio_oe``   out    2      SDIO driver enable, registered
``adc_sdio_in``   in     2      SDIO pin value
``adc_pdwn``      out    2      power-down pins, registered
================  =====  =====  ======================================================

Put the SDIO tristate buffers in ``ballast_top`` and feed the pin back to
``adc_sdio_in``. The parameter ``HALF_PERIOD`` (5) sets half an SCLK period in
control cycles.

Integration
-----------

Connect ``upstream_both_reset`` and ``bridge_both_reset`` straight to the
``both_reset`` inputs. Tie ``ctrl_quiesce`` of ``cmd_fifo`` and ``reply_fifo`` low,
because the control reset comes only from its PLL. If the usb side has no
acknowledge of its own, loop ``usb_quiesce`` back to ``usb_quiesced``. The FIFO sides
stop in the cycle they see the request, and the acknowledge takes two more control
cycles to arrive, so the reset still comes at least one usb cycle after the stop.

Verification
------------

``make lint-ctrl`` lints each unit as a top in Verilator. ``make smoke-ctrl`` runs
three Icarus testbenches:

==========================  ===============================================================
Testbench                   Covers
==========================  ===============================================================
``smoke_reg_bus.sv``        ``reg_master`` with three handshakes to register files in
                            their own clocks and ``spi_master``: discard after reset,
                            local and unit registers, ``READ_ONLY``, ``DECODE`` inside a
                            command, unknown operation, cut write, core and rx accesses,
                            access to a target in reset, target reset with the clock
                            stopped, timeout with a stopped clock, a late acknowledge,
                            clock lost, control reset in the middle of a command
``smoke_reset_control.sv``  power-up order, both software resets with and without an
                            acknowledge, core PLL unlock, heartbeat loss with a held FIFO
                            error and the 256-cycle release, frame loss, requested
                            realignment, calibration, control reset alone
``smoke_spi.sv``            write and read frames against an ADC model, bus turnaround,
                            SCLK rate, power-down
==========================  ===============================================================

``make proof-ctrl`` runs ``tb/ctrl/proof_handshake.sby``. The harness drives both
clocks, both resets, the timeout, ``target_clock_lost`` and ``tgt_ack`` freely and
numbers three accesses through their address. It proves by k-induction that no
access reaches the target after it returned an error (``no_replay``), that none
reaches it twice (``issued_once``) and that every ``done`` answers an outstanding
access. The induction uses the protocol invariants written in the harness, which are
proved with it. The covers reach a success, a ``RESET`` after the target took the
request, a ``CLOCK_LOST`` and a ``TIMEOUT``. The task ``broken`` builds the handshake
with ``REG_HANDSHAKE_EARLY_TIMEOUT``, which answers a timeout before the target
confirms the withdrawal, and the target passes only if that variant fails on
``no_replay``. ``make proof-ctrl-pdr`` proves the three properties without the
invariants by PDR, for two accesses.

The model samples each synchronizer input as it stands at the clock edge. Two bits of
a Gray count never change in one source cycle, so a flop that goes metastable only
delays its bit, which the free clocks already cover. The elapsed counter and the
target's error code are left free.

Results
-------

Each unit was placed and routed alone at 87 MHz with ``scripts/ooc_timing.sh``
(``make ooc-ctrl``). The run records are ``runs/ooc/reg_master.md`` and
``runs/ooc/reset_control.md``.

=================  ==================================  ============  ===  =========  ===
Unit               Fmax, routed                        TRELLIS_COMB  FF   LUT4 used  EBR
=================  ==================================  ============  ===  =========  ===
``reg_master``     176.46 MHz                          695           328  665        0
``reg_handshake``  167.87 MHz ctrl, 258.87 MHz target  127           216  117        0
``reset_control``  196.66 MHz ctrl, 301.48 MHz core    475           266  441        0
``spi_master``     273.00 MHz                          127           89   121        0
=================  ==================================  ============  ===  =========  ===

``LUT4 used`` is the nextpnr count, carry cells included. With three handshakes the
register bus uses 1,016 LUT4. Together with the 1,318 logic cells of the usb units
this is about a fifth over the requirements' 2,000 LUTs for the bridge and the
register bus. ``reset_control`` and ``spi_master`` use 562 of the 1,500 LUTs given to
run control, pixel timing and ADC setup.

USB bridge and FIFOs
====================

The host reaches the image through a 32-bit synchronous FIFO bridge of the FT601
class, run in 245 FIFO mode at 100 MHz. ``usb_bridge`` runs in the usb clock. It owns
the bridge pins and their I/O registers, frames the upstream packets, receives the
host commands and keeps both directions in step after resets. Three dual-clock FIFOs
join it to the rest of the image:

===================  ============  ===========================================================
Module               Clocks        Function
===================  ============  ===========================================================
``usb_bridge``       usb           pins, transmit queue, bus direction, framing, commands
``upstream_fifo``    core, usb     512 entries of two words, 64-bit write, 32-bit read, 2 EBR
``cmd_fifo``         usb, ctrl     512 words, whole commands only, 1 EBR
``reply_fifo``       ctrl, usb     512 words, whole reply packets only, 1 EBR
``bridge_control``   ctrl          bridge reset pulse, mode pins, wake-up line
``dual_clock_fifo``  two           block RAM, pointer crossing and read queue of every FIFO
===================  ============  ===========================================================

``usb_bridge`` contains ``usb_framer`` (upstream packets) and ``usb_receiver`` (host
commands). ``cmd_fifo`` and ``reply_fifo`` are ``packet_fifo`` with the ports named by
domain. ``packet_fifo`` finds the end of a packet from its last flag or, with
``LENGTH_END`` set, from the ``LENGTH`` field of the first word. With ``READ_DISCARD``
cleared its reader leaves the words of a cut packet to the consumer. ``packet_fifo`` and
``upstream_fifo`` keep only their write rules and word select, and share
``dual_clock_fifo``, which contains ``pointer_sync`` and ``fifo_reset_sync``.

Normal operation
----------------

Upstream data
~~~~~~~~~~~~~

``readout`` writes whole packets into ``upstream_fifo``, 64 bits and two first-word
marks per cycle, bits 31:0 first on the bridge. The usb side reads one 32-bit word per
cycle, so the core side (130 Mwords/s) always outruns the bridge (100 Mwords/s). The
framer reads the header of each packet, takes its length from ``LENGTH`` and forwards
exactly that many words. A FIFO that runs dry inside a packet only pauses the bridge,
because a fill word inside a packet would be data to the host.

Between packets the framer sends, in this order, a pending status packet, a waiting
register reply and then a waiting data packet. A reply therefore waits at most for the
end of the data packet in flight. A marked word starts a packet. Any other word found
where a header is expected, including a fill word, is skipped.

The framer takes the words of each FIFO into an input queue of two entries. The ready
it gives the FIFO is a register (the queue is not full), and every decision of the
framer (pop, push, cut, next state) reads only its own registers and those of the
transmit queue. Because no FIFO register reaches a decision, a FIFO read side placed
far from the bridge adds one route to a short path and never a loop through the
framer. ``writer_stopped`` is registered in the framer for the same reason, so the cut
on a stopped writer comes one cycle later.

The framer's push and its word are registered before the transmit queue. A word
offered by a FIFO reaches the bridge pins four cycles later at the earliest, and the
rate stays at one word per cycle.

Commands and replies
~~~~~~~~~~~~~~~~~~~~

``usb_receiver`` skips fill words where a header is expected. A header with ``OP`` 2
(write) is followed by ``COUNT + 1`` data words. Every other header is a command of one
word, which ``reg_master`` answers. Each command goes into ``cmd_fifo`` with its first
word marked and its last word flagged. ``cmd_fifo`` publishes a command to the ctrl side
only when its last word is written, so ``reg_master`` never sees part of a command.

``reg_master`` writes each reply packet into ``reply_fifo`` with the first word marked.
``reply_fifo`` takes the end of the packet from its ``LENGTH`` field and publishes whole
packets in the same way, so ``reg_master`` needs no last flag. The status packet
``COMMAND_DISCARD`` goes through ``reply_fifo`` like a reply.

FIFO read side
~~~~~~~~~~~~~~

``dual_clock_fifo`` reads its block RAM one word ahead of the consumer. It counts the
entries held in its queue slots plus the one in flight out of the block RAM, and reads
the next address only while that count, a register, is below the queue depth. A pop
moves only the head index, the counts, the discard state and, one cycle later, the read
pointer. The consumer's ready therefore reaches no block RAM clock enable and no wide
register enable, and the block RAM output feeds only the slot registers.

The consumer's ready is a register in ``usb_bridge``, so a pop depends only on that
register and on the FIFO's own registers.

A pop frees a slot that the next read can refill two cycles later, so the packet FIFOs
keep three slots of one word and give one word per cycle. The upstream FIFO keeps two
slots of one entry each, which is enough because an entry carries two words. A restart
entry, or an entry resumed at its upper word after a usb reset, can leave one cycle
without a word. A word appears three read cycles after the synchronized write pointer
covers it. The write side sees freed space one read cycle after the pop.

Bus sequencing
~~~~~~~~~~~~~~

Every synchronous pin has its register in the I/O cell (32 data pins with input and
output register, 4 byte enables, ``TXE_N``, ``RXF_N``, ``WR_N``, ``RD_N`` and
``OE_N``). The bus enable is one register in the fabric. The bridge takes a word at a
rising edge with ``WR_N`` and ``TXE_N`` low, and gives one at a rising edge with
``RD_N`` and ``RXF_N`` low.

Words to the host pass through a 16-word transmit queue. The queue is written from the
registered push, so its write enable, its data and the push pointer all come from
registers. The room test counts the registered word as held. It reads two flags (16 and
15 words held) that are computed from the registered push and the accepted word of the
previous cycle, so no pointer compare lies before the framer. ``TXE_N`` is registered,
and the presence check below needs one more cycle, so the port decides whether a word
was taken three cycles after driving it. A word is removed from the queue only when it
was taken. When ``TXE_N`` was high at the edge, or the bridge gave no edge, the port
drives again from the oldest word not taken. A refusal at the last high edge of
``TXE_N`` is decided in the cycle that sees ``TXE_N`` low again, so that cycle drives
the oldest word not taken directly, and each return of ``TXE_N`` costs two bridge
cycles. With ``TXE_N`` low the bridge writes one word per cycle (400 MB/s).
A host word is decided in the same way, one cycle after the edge at which it was
taken, and only then reaches ``usb_receiver``.

The bridge reads when ``RXF_N`` is low and ``cmd_fifo`` has more than 16 free words.
It turns the bus around as follows:

* Write to read: the bus enable falls, ``OE_N`` falls one cycle later and ``RD_N`` one
  cycle after that.
* Read to write: ``RD_N`` and ``OE_N`` rise together, and the bus enable rises two
  cycles later.

When both directions have work, each keeps the bus for at most 255 cycles. The margins
of these steps are derived in the bridge timing budget (``doc/bridge_timing.rst``).

Bridge clock presence
~~~~~~~~~~~~~~~~~~~~~

A word crosses only at a rising edge of the bridge's own clock. The usb clock comes
from ``pll_usb``, which keeps giving edges for a while after the bridge stops
``usb_clk``, and ``TXE_N``, ``RXF_N`` and the bus keep their last levels. Without a
check, a strobe at such an edge would count a word as taken that never crossed, or take
the held bus as a host word.

``usb_clk`` therefore also reaches the fabric on a primary clock of its own
(``clk_bridge``), which toggles ``edge_toggle`` at every edge the bridge gives. The usb
clock is deskewed to the ball and ``clk_bridge`` is not, so ``clk_bridge`` reaches its
register one clock tree insertion delay later. The toggle of bridge edge ``n`` is
captured at usb edge ``n + 1``, and ``edge_given`` shows in cycle ``n + 1`` whether the
bridge gave edge ``n``. Every upstream and downstream transfer is decided in that cycle:

* An upstream word counts as taken only if its edge was given and ``TXE_N`` was low at
  it. Otherwise it stays in the transmit queue, is driven again, and is counted in
  ``UPSTREAM_DISCARD`` if a usb reset comes first.
* A host word goes to ``usb_receiver`` only if its edge was given and ``RXF_N`` was low.
* ``WR_N`` and ``RD_N`` stay high from the second usb edge after the last bridge edge.

The words taken at the last bridge edges are decided at the next two usb edges, which
the PLL gives before its lock detector drops. The crossing from ``clk_bridge`` to the
usb clock is a timed path, not a synchronizer. The insertion delay of ``clk_bridge``
plus the routed path (bounded at 4.00 ns in the crossing table of the clock and reset
plan) must stay below one usb period less the setup time.

Resets
------

No pointer of a dual-clock FIFO is reset by the reset of one side. Each side returns to
the position held in its own pointer, and ``both_reset`` clears both pointers together.
Each side has a quiesce input. Assert it at least one cycle of that side's clock before
the side's reset, and release it with the reset or later. While it is high the side
takes or gives no word, so the reset never meets a pointer update.

==========  ==================================================================================
Reset       Effect on the bridge and the FIFOs
==========  ==================================================================================
usb         The framer sends 16,384 fill words, then ``USB_RESYNC``. The receiver ignores
            host words until it has seen 512 consecutive fill words. A command cut by the
            reset is never published. The readers of ``upstream_fifo`` and ``reply_fifo``
            drop words up to the next first word. The words that the bridge had taken from
            a FIFO and the host had not (up to two in the framer's input queue and up to 16
            in the transmit queue, 18 at most) are added to the count of that FIFO's reader.
            A nonzero total is reported in ``UPSTREAM_DISCARD`` before the next packet of
            that FIFO, with word 3 set to 0 for ``upstream_fifo`` and 1 for ``reply_fifo``.
            Every word written into either FIFO therefore reaches the host or is counted.
core        ``up_ready`` is low during the reset. After it, the write side stores one
            restart entry before it takes a word. A data packet cut by the reset is padded
            with fill words to its ``LENGTH`` and followed by ``TRUNCATED`` (header of the
            cut packet, number of fill words). The framer cuts the packet when it reads the
            restart entry, a marked word inside the packet, or finds the FIFO empty while
            ``writer_stopped`` is high. ``writer_stopped`` rises once the core reset has
            been seen for 8 usb cycles and everything written before it has been read, so a
            long core reset does not hold up the replies.
ctrl        The read side of ``cmd_fifo`` offers again every word that ``reg_master`` had
            not taken. ``reg_master`` drops the rest of a cut command up to the next first
            word, which is normally the next command from the host, and reports the count in
            ``COMMAND_DISCARD`` and ``CMD_DISCARDS``. A reply that ``reg_master`` had not
            finished writing into ``reply_fifo`` is never published.
both        ``both_reset`` empties a FIFO. Reset control asserts it at configuration, and for
            ``cmd_fifo`` and ``reply_fifo`` with a control reset, which restarts the command
            reader and the reply writer with them. A usb or core reset never asserts it,
            whatever its source. Each side leaves the reset two cycles after ``both_reset``
            falls, or when its clock returns. The write side of a packet FIFO drops words
            until the next first word.
==========  ==================================================================================

Discard counts saturate at 65,535.

Words inside the bridge
~~~~~~~~~~~~~~~~~~~~~~~

The framer keeps a count for each FIFO of the words that are inside the bridge. A
word is counted when it enters an input queue, restart entries excepted, and leaves
the count when the host takes it or when the framer skips it between packets. Every
entry of the transmit queue carries a four-bit tag. Two bits name the FIFO of a data
or reply word, and the other two mark the last word of an ``UPSTREAM_DISCARD`` for
one FIFO. The tag of a driven word travels with it to the cycle in which the port
decides whether the host took it.

Each FIFO also has an owed count of 16 bits, the words lost to usb resets that no
report has delivered. The framer changes it as follows:

=============================================  ==============================================
Event                                          Owed count
=============================================  ==============================================
first cycle after a usb reset                  adds the reader's discard count from before
                                               the reset, unless the host has taken the
                                               report that carried it
second cycle after a usb reset                 adds the words that were inside the bridge
host takes the last word of the report         cleared
=============================================  ==============================================

``UPSTREAM_DISCARD`` carries the owed count plus the reader's count since the latest
reset, saturated at 65,535, and goes out once the reader has found its next first word
and the total is not zero. A report that waits in the transmit queue, or a reader
still discarding, is therefore not lost to a second usb reset. Both counts of the
first reset go into the report that follows the second. The counts, the owed counts
and the framer's copies of the reader counts have no reset, so they keep their values
through the reset that they count, and they start from zero at configuration. A word
enters the count one cycle after it leaves the FIFO. That late step is also held
through the reset and taken into the count in the first cycle after it, because the
usb clock can stop between the two.

The count is exact only if no word moves as the reset asserts. ``usb_bridge`` takes
its quiesce input into a register, and one cycle later it drives no further word, reads
no host word and takes no word from its input queues, so the last transfer is decided four cycles after
the quiesce rises. ``usb_bridge.quiesced`` rises in that cycle, and the reset sequencer
asserts the usb reset only after it has seen ``quiesced`` through its two-flop
synchronizer. When ``pll_usb`` loses lock, reset control raises the same quiesce as
soon as the control clock sees the loss and asserts the usb reset 8 ctrl cycles
(160 ns) later, whether or not the usb clock still runs. The edges that the PLL gives
after the bridge clock stopped move no word, so nothing moves as the reset asserts.

Integration
-----------

Place the tristate buffers in ``ballast_top`` and feed the pin values back, so that
the registers of ``usb_bridge`` land in the I/O cells:

.. code-block:: systemverilog

    for (genvar i = 0; i < 32; i++)
      assign usb_data[i] = usb_drive ? usb_data_out[i] : 1'bz;
    for (genvar i = 0; i < 4; i++)
      assign usb_be[i] = usb_drive ? 1'b1 : 1'bz;

Connect ``usb_data_in`` to ``usb_data`` and ``usb_be_in`` to ``usb_be``, with no logic
between pin and port. Clock ``usb_bridge`` and the usb sides of the FIFOs from
``pll_usb``. Its feedback through the primary clock aligns the clock at the I/O
registers with ``usb_clk`` at the pin. Drive ``usb_bridge.bridge_clk`` from the
``usb_clk`` ball through a ``DCCA`` of its own, and drive ``quiesced`` into reset
control as the usb quiesce acknowledgement.

``usb_reset_n`` must come from the ctrl clock, because the bridge stops ``usb_clk``
while it is in reset. ``bridge_control`` holds it low during the ctrl reset and for
65,536 ctrl cycles (1.3 ms) after it, drives ``usb_gpio`` to 00 and leaves
``usb_wakeup_n`` released. Give it the power-up reset of the ctrl domain.

Assert ``both_reset`` with every domain reset at power-up, because nothing else clears
the FIFO pointers. Drive the four usb quiesce inputs (``usb_bridge.quiesce``,
``upstream_fifo.usb_quiesce``, ``cmd_fifo.usb_quiesce``, ``reply_fifo.usb_quiesce``)
from one usb-domain signal. The bridge counts the words that a usb reset takes with
it exactly only when the reset asserts after ``usb_bridge.quiesced`` has risen or
after the usb clock has stopped.

Ports
-----

Widths are 1 where not given. Every port belongs to the clock of its group.

usb_bridge
~~~~~~~~~~

=======================  =====  =====  ========================================================
Port                     Dir    Width  Function
=======================  =====  =====  ========================================================
``clk``, ``rst``         in            usb clock, usb reset
``bridge_clk``           in            ``usb_clk`` ahead of the PLL, on a primary clock
``quiesce``              in            drive no word, read no host word and take none from
                                       the input queues, from the next cycle on
``quiesced``             out           the last transfer before the quiesce is decided
``usb_data_in``          in     32     ``usb_data`` pins
``usb_data_out``         out    32     data to the pins, from the output registers
``usb_be_in``            in     4      ``usb_be`` pins
``usb_drive``            out           enable of the ``usb_data`` and ``usb_be`` drivers
``usb_txe_n``            in            pin
``usb_rxf_n``            in            pin
``usb_wr_n``             out           pin
``usb_rd_n``             out           pin
``usb_oe_n``             out           pin
``data_*``               mixed         read side of ``upstream_fifo`` (``usb_*`` there), with
                                       ``data_discard_done``, ``data_discard_count`` and
                                       ``writer_stopped``
``reply_*``              mixed         read side of ``reply_fifo`` (``usb_*`` there)
``command_valid``        out           word for ``cmd_fifo``, one cycle
``command_word``         out    32
``command_first``        out           first word of a command
``command_last``         out           last word of a command
``command_ready``        in            ``cmd_fifo.usb_ready``
``command_almost_full``  in            ``cmd_fifo.usb_almost_full``
``active``               out           a word moved in the last 2^20 cycles (10 ms), for
                                       the bridge light
=======================  =====  =====  ========================================================

``command_valid`` does not wait for ``command_ready``. A word that meets a low
``command_ready`` breaks its command, which is then never published.

upstream_fifo
~~~~~~~~~~~~~

=======================  =====  =====  ========================================================
Port                     Dir    Width  Function
=======================  =====  =====  ========================================================
``core_clk``             in            core clock
``core_rst``             in            core reset
``core_quiesce``         in            stop taking words
``up_data``              in     64     write side, as in the design description
``up_first``             in     2
``up_valid``             in
``up_ready``             out
``usb_clk``              in            usb clock
``usb_rst``              in            usb reset
``usb_quiesce``          in            stop giving words
``usb_valid``            out           a word is offered
``usb_word``             out    32
``usb_first``            out           first word of a packet
``usb_break``            out           restart entry, no data
``usb_ready``            in            take the word
``usb_discard_done``     out           one cycle, the reader reached a first word or restart
                                       entry after its reset
``usb_discard_count``    out    16     words dropped since the reset, held until the next
``writer_stopped``       out           core held in reset and nothing left to read
``both_reset``           in            asynchronous, clears both pointers
=======================  =====  =====  ========================================================

cmd_fifo and reply_fifo
~~~~~~~~~~~~~~~~~~~~~~~

``cmd_fifo`` is written from the usb side and read from the ctrl side. ``reply_fifo`` is
written from the ctrl side and read from the usb side. Each port is prefixed by its
domain (``usb_`` or ``ctrl_``).

======================  ===  =====  ========================================================
Port                    Dir  Width  Function
======================  ===  =====  ========================================================
write ``clk``, ``rst``  in          clock and reset of the write side
write ``quiesce``       in          stop taking words
write ``valid``         in          valid and ready handshake
write ``word``          in   32
write ``first``         in          first word of a packet, written at the commit point
``usb_last``            in          last word of a command, publishes it (``cmd_fifo`` only)
write ``ready``         out
``usb_almost_full``     out         16 free words or fewer (``cmd_fifo`` only)
``ctrl_almost_full``    out         16 free words or fewer (``reply_fifo`` only)
read ``clk``, ``rst``   in          clock and reset of the read side
read ``quiesce``        in          stop giving words
read ``valid``          out         valid and ready handshake
read ``word``           out  32
read ``first``          out         first word of a packet
read ``ready``          in
``usb_discard_done``    out         as in ``upstream_fifo`` (``reply_fifo`` only)
``usb_discard_count``   out  16
``both_reset``          in          asynchronous, clears both pointers
======================  ===  =====  ========================================================

The write side accepts only packets of at most 512 words. Commands (257 words) and
replies (260 words) fit. ``reply_fifo`` reads ``LENGTH`` from bits 9:0 of the first
word, so a reply must give its true length.

bridge_control
~~~~~~~~~~~~~~

================  =====  =====  =======================================================
Port              Dir    Width  Function
================  =====  =====  =======================================================
``clk``, ``rst``  in            ctrl clock, ctrl power-up reset
``usb_reset_n``   out           bridge reset pin
``usb_gpio``      out    2      bridge mode pins, 00
``usb_wakeup_n``  inout         released
================  =====  =====  =======================================================

Clock crossings
---------------

Every crossing of these units is a Gray pointer or a reset, each into two flops, except
the timed toggle of the bridge clock presence check. The block RAM data is read only at addresses behind the synchronized write pointer. A
pointer changes by one step per cycle of its clock. The write side of a packet FIFO
advances its published pointer (``publish_gray``) one step per cycle up to the commit
point, so a whole packet never crosses as a jump.

==============================================  ======================================================  ============
Source flop                                     First destination flop                                  Routed
==============================================  ======================================================  ============
``upstream_fifo.ring.publish_gray`` (core)      ``upstream_fifo.ring.write_pointer_sync.meta`` (usb)    1.09 ns
``upstream_fifo.ring.read_gray`` (usb)          ``upstream_fifo.ring.read_pointer_sync.meta`` (core)    1.17 ns
core reset (core)                               ``upstream_fifo.writer_reset_meta`` (usb)               not timed
``cmd_fifo.fifo.ring.publish_gray`` (usb)       ``cmd_fifo.fifo.ring.write_pointer_sync.meta`` (ctrl)   1.11 ns
``cmd_fifo.fifo.ring.read_gray`` (ctrl)         ``cmd_fifo.fifo.ring.read_pointer_sync.meta`` (usb)     1.33 ns
``reply_fifo.fifo.ring.publish_gray`` (ctrl)    ``reply_fifo.fifo.ring.write_pointer_sync.meta`` (usb)  1.29 ns
``reply_fifo.fifo.ring.read_gray`` (usb)        ``reply_fifo.fifo.ring.read_pointer_sync.meta`` (ctrl)  1.12 ns
``bridge.edge_toggle`` (bridge)                 ``bridge.toggle_seen`` (usb)                            1.06 ns
``both_reset`` (reset control)                  ``ring.write_both_sync.stages`` and                     release only
                                                ``ring.read_both_sync.stages`` of each FIFO
==============================================  ======================================================  ============

The routed delays are the worst cross-domain paths of the out-of-context runs
(``make usb-ooc``). They must stay below one period of the faster clock (10 ns) in the
placed image, and the presence toggle below 10 ns less the insertion delay of
``clk_bridge``. The core reset reaches ``writer_reset_meta`` from the reset controller,
so its source flop and routed delay come from the top-level run.

Bridge behavior assumed
-----------------------

The design relies on these properties of the bridge. They are assumed from the
FT600Q-FT601Q IC Datasheet (245 synchronous FIFO mode) and must be checked against the
data sheet used for the board:

* The bridge takes a word at a rising edge when ``WR_N`` and ``TXE_N`` are low at that
  edge, and never when ``TXE_N`` is high.
* Once ``TXE_N`` rises, it stays high for at least two edges. The bridge
  refills its buffer by whole USB packets, so ``TXE_N`` stays high for microseconds.
  A single high edge followed by a taken word would reorder two words.
* Words from the host are taken at a rising edge when ``RD_N`` and ``RXF_N`` are low,
  and ``OE_N`` must be low one cycle before ``RD_N``.
* While the bridge holds ``CLK`` still, ``TXE_N``, ``RXF_N`` and the bus keep their last
  levels, and no word crosses.
* The bridge samples its mode pins when it leaves reset, and 1.3 ms of reset is enough.

Results
-------

Each unit was placed and routed alone with ``scripts/ooc_timing.sh`` (``make
usb-ooc``). The FIFOs are timed with 133 MHz on both clocks, because the script sets
one target for all clocks. The run records are in ``runs/ooc``.

==================  =======  ===================================  ============  =====  ===
Unit                Target   Fmax, routed                         TRELLIS_COMB  FF     EBR
==================  =======  ===================================  ============  =====  ===
``usb_bridge``      133 MHz  152.49 MHz                           864           625    0
``upstream_fifo``   133 MHz  162.26 MHz (usb), 214.82 MHz (core)  353           282    2
``cmd_fifo``        133 MHz  171.94 MHz (usb), 166.36 MHz (ctrl)  272           246    1
``reply_fifo``      133 MHz  165.04 MHz (usb), 172.00 MHz (ctrl)  353           274    1
``bridge_control``  87 MHz   336.13 MHz                           29            17     0
Total                                                             1,871         1,444  4
==================  =======  ===================================  ============  =====  ===

``make usb-ooc`` also places the bridge and the three FIFOs together
(``tb/usb/usb_domain.sv``), because a unit run alone does not time the paths between the
bridge and the FIFO read sides. That run reaches 143.62 MHz on the usb clock. Its
critical path runs through the select of the due FIFO and the saturating report adder
into ``status_arg1`` (6.96 ns, 4.44 ns of it routing). The bridge alone is limited by
the framer's push select into ``pushed_source`` (6.56 ns, 4.85 ns of it routing).

The ``dual_clock_fifo`` read side is timed alone at 165.26 MHz. The requirements give
2,000 LUTs and 4 EBR to the bridge and the register bus together. These units use 1,871
logic cells (``TRELLIS_COMB``, which counts each carry cell as two) and all 4 EBR. The
framer's input queues and the registered push cost 92 logic cells and 183 flops, and
the count of the words inside the bridge with the owed counts 236 logic cells and 74
flops. The transmit
queue and its FIFO tags add 9 ``TRELLIS_RAMW`` cells.

``make usb-smoke`` runs ``tb/usb/smoke_usb.sv`` in Icarus with a bridge host model,
a packet source on the core side and a command executor on the ctrl side. It covers the
fill run and ``USB_RESYNC`` after power-up, a command sent before the resynchronization
(ignored), replies between data packets with host stalls, one word per cycle without
stalls, a short and a long core reset inside a packet, a usb reset inside a packet with
the host resynchronizing, a ctrl reset inside a write command, and a long core reset
while the host holds ``TXE_N`` high, so that the bridge still holds words when
``writer_stopped`` rises. A packet cut by a core reset must keep every word written
before the reset. It asserts ``both_reset`` only at power-up and never while a clock
is stopped.

The usb resets of the smoke test raise the quiesce four usb cycles ahead, as the reset
sequencer does at the least. Besides the usb reset inside a packet, the test resets
the usb side once with ``TXE_N`` held high, the transmit queue full of data words
and both input queues full (18 data and 2 reply words inside the bridge), and three
more times at different points of a packet with host stalls. After the reset with
full queues, ``UPSTREAM_DISCARD`` must count the lost packet whole (514 words) ahead of
the next packet, and the lost reply whole (8 words) ahead of the next reply. After
each reset, the words written into each FIFO must equal the words the host received
plus the words counted in ``UPSTREAM_DISCARD``.

Two more cases reset the usb side twice. In the first, ``TXE_N`` stays high across
both resets, so no report can leave. The first reset takes a packet of 514 words and
a reply of 8, and the second takes the next packet of 100 words after the data reader
has found it, while the reply reader is still discarding. The report that follows
must count 614 and 8 words. In the second, the host holds ``TXE_N`` high from
``USB_RESYNC`` on, so the report of a reset inside a packet waits in the transmit
queue when the next reset comes, and one report must then cover both resets.

``make usb-smoke-uncounted`` runs the same test with ``BRIDGE_UNCOUNTED_LOSS``
defined, which drops the bridge's own count and forgets every unreported count at a
reset, as the bridge of release 1.1 did. It passes only when the seven count checks
named in ``mk/usb.mk`` fail.

At the top level, scenarios j and k of ``make test-top-extra`` keep the same account
for both FIFOs from the host's side of the pins, between two points at which the FIFOs
and the bridge are empty. A packet cut by a usb reset counts only up to the reset, and
the fill words of a ``TRUNCATED`` packet are taken off. ``make usb-top-uncounted``
runs both scenarios with the bridge's lost count held at zero and passes only when the
check of scenario k fails.

``make usb-smoke-fifo`` runs ``tb/usb/smoke_fifo.sv``, which drives the three FIFOs
directly. Their readers take words with ready held high, toggled every cycle, held low
for 200 to 800 cycles at a time and random, and every word is checked for order, loss
and repetition. With ready held high after a fill, the upstream FIFO must give at least
1,000 words and the reply FIFO at least 400 on consecutive cycles.
``make usb-smoke-fifo-selfcheck`` passes only when a lost word and a repeated word,
given by ``tests/cases/usb/fifo_lost_word.args`` and ``fifo_repeated_word.args``, fail
that check.

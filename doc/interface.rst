Interface specification
=======================

This document defines everything the host and the board see at the ports of the
ballast-dpp image: the pins, the bridge framing, the commands, the upstream packets,
the pixel and list records and the registers. It also gives the outcome wherever two
requests can meet on one address or resource. The processing behind the registers is
defined in the functional specification (``doc/spec.rst``).

Ports
-----

The balls, banks and I/O standards are in ``doc/pinout.rst``. Differential ports are
named by their positive side.

===============  =====  =====  ==========================================================
Port             Dir    Width  Function
===============  =====  =====  ==========================================================
ref_clk_p        in     1      65 MHz sample reference, LVDS, feeds the core PLL
adc_a_dco_p      in     1      ADC A bit clock, 227.5 MHz, LVDS
adc_a_fco_p      in     1      ADC A frame clock, 65 MHz, LVDS
adc_a_data_p     in     8      ADC A lanes, index ``2c+l`` for channel ``c`` lane ``l``
adc_b_dco_p      in     1      ADC B bit clock
adc_b_fco_p      in     1      ADC B frame clock
adc_b_data_p     in     8      ADC B lanes, index ``2(c-4)+l`` for channel ``c``
adc_a_sclk       out    1      ADC A SPI clock, 5 MHz
adc_a_csn        out    1      ADC A SPI chip select, active low
adc_a_sdio       inout  1      ADC A SPI data, three-wire
adc_a_pdwn       out    1      ADC A power-down, active high
adc_b_sclk       out    1      ADC B SPI clock
adc_b_csn        out    1      ADC B SPI chip select
adc_b_sdio       inout  1      ADC B SPI data
adc_b_pdwn       out    1      ADC B power-down
usb_clk          in     1      Bridge clock, 100 MHz
usb_data         inout  32     Bridge data
usb_be           inout  4      Bridge byte enables
usb_txe_n        in     1      Bridge can accept data, active low
usb_rxf_n        in     1      Bridge holds host data, active low
usb_wr_n         out    1      Write strobe, active low
usb_rd_n         out    1      Read strobe, active low
usb_oe_n         out    1      Bridge output enable, active low
usb_reset_n      out    1      Bridge reset, active low
usb_wakeup_n     inout  1      Bridge wake-up, open drain
usb_gpio         out    2      Bridge mode select, driven 00 (245 FIFO mode)
osc_25m          in     1      25 MHz oscillator, feeds the control PLL
pixel_adv_in     in     1      Pixel advance, rising edge
gate_in          in     1      Gate, high enables counting when gating is on
trig_in          in     1      External trigger for trace capture, rising edge
sync_in          in     1      Timestamp sync, rising edge
trig_out         out    1      4-cycle pulse on each trigger of a masked channel
pixel_adv_out    out    1      4-cycle pulse on each pixel advance
led              out    4      Run, ADC A aligned, ADC B aligned, bridge active
inhibit          in     8      Preamp reset inhibit, one per channel
===============  =====  =====  ==========================================================

Bridge framing
--------------

The bridge carries 32-bit words in both directions. A word crosses the USB link as four
bytes, data bits 7:0 first, so a little-endian host reads it as one 32-bit word (assumed
from the FT600Q-FT601Q IC Datasheet, 245 synchronous FIFO mode). Every packet and every
command starts with a header word whose bits 31:28 hold its type. The value
``0xF0000000`` is the fill word. Wherever a header is expected, a fill word is skipped,
in both directions. While the usb side is in reset, from configuration on, ``usb_wr_n``,
``usb_rd_n`` and ``usb_oe_n`` are high and ``usb_data`` and ``usb_be`` are not driven.

Inside the FPGA each FIFO word carries a first-word mark in a spare bit. After its own
reset, each FIFO reader discards words up to the next marked word and reports the
count in a status packet. The mark does not cross the bridge, so the bridge side
resynchronizes with fill runs:

* After a usb reset, power-up included, the usb side sends 16,384 fill words before
  anything else. Every packet is shorter than that, so a host that was inside a packet
  reaches a header position within the run and skips the rest of it. A ``USB_RESYNC``
  status packet follows.
* After a usb reset, the usb side ignores host words until it has received 512
  consecutive fill words. Every command is shorter than that, so a data word left from
  a command cut by the reset is never taken as a header. The host must send 512 fill
  words when it sees ``USB_RESYNC``, and may send them at any other time.

Commands
--------

===========  ======  ==========================================================
Bits         Field   Meaning
===========  ======  ==========================================================
31:28        OP      1 read, 2 write, 15 fill
27:20        COUNT   number of registers minus one (1 to 256 registers)
19:16        --      zero
15:0         ADDR    first register address, incremented for each register
===========  ======  ==========================================================

A write command is followed by ``COUNT + 1`` data words. A read command has no data.
Every command produces exactly one register reply packet, except a command lost to a
control reset or cut by a usb reset (functional specification, Resets of one domain).
The accesses of one command are made in address order. The first access that fails
ends the command, and the remaining accesses are not made.

Upstream packets
----------------

Every packet starts with a header word and has an even number of words, counted in
its length field together with the header.

=======  ======  =========================================================
Bits     Field   Meaning
=======  ======  =========================================================
31:28    TYPE    see below
27:24    FLAGS   type specific
23:0     LENGTH  words in the packet, header included, even, below 16,384
=======  ======  =========================================================

======  ==================  ============================================================
TYPE    Packet              Contents after the header word
======  ==================  ============================================================
1       Register reply      echo of the command header, read data words, status word,
                            one fill word if needed for an even length
2       Pixel record        see Pixel record
3       List block          word 1: bits 15:0 record count N (1 to 256), bits 31:16
                            block sequence number, then N records of two words
4       Trace block         word 1: channel in bits 2:0, trigger position in bits
                            25:16, word 2: timestamp bits 31:0 of the trigger, word 3:
                            zero, then 512 words of two samples each
5       Status              word 1: code in bits 15:0, words 2 and 3: arguments
6       Run spectrum block  word 1: channel in bits 2:0, word 2: timestamp bits 31:0
                            at the start of the read, word 3: zero, then 4,096 bins
15      Fill                a single word, ``0xF0000000``
======  ==================  ============================================================

``FLAGS`` is zero in every packet except the pixel record.

The status word of a register reply holds the number of accesses made without error in
bits 8:0 and the error code of the first failing access in bits 15:12.

=====  ============  =================================================================
Code   Error         Cause
=====  ============  =================================================================
0      OK
1      RESET         the target domain is in reset, or its handshake is not yet reopened
2      CLOCK_LOST    the target clock was declared lost while the access was pending
3      TIMEOUT       no acknowledge within ``BUS_TIMEOUT`` control cycles
4      BUSY          the core is clearing its memories after a reset, or an
                     ``SCA_WINDOW`` write came while a run was active or starting
5      DECODE        no register at the address
6      READ_ONLY     write to a read-only register
7      CUT           a write command ended by a new first word before its last data
                     word. This image does not produce it, because the command FIFO
                     is emptied only together with a reset of the command reader.
=====  ============  =================================================================

A read reply always carries ``COUNT + 1`` data words, so its length is known before
the first access. The data word of a failed access, and of every access after it, is
zero, and the status word tells you how many words are valid.

An access that fails is never made later. A write that returns an error did not take
effect, so it can be retried safely.

=====  ================  ==============================================================
Code   Status            Arguments
=====  ================  ==============================================================
1      USB_RESYNC        none; the usb side was reset and sent a fill run
2      UPSTREAM_DISCARD  word 2: words of one FIFO lost to a usb reset, both those that
                         its reader discarded and those already inside the bridge,
                         word 3: 0 for the upstream FIFO, 1 for the reply FIFO. It
                         comes ahead of the next packet from that FIFO. Every word
                         written into the FIFO reaches you or is counted here.
3      TRUNCATED         word 2: header of the packet cut by a core reset, word 3: fill
                         words that padded it
4      COMMAND_DISCARD   word 2: words discarded by the command reader after its reset,
                         sent after every control reset ahead of the reply to the
                         next command, also when the count is 0
5      CORE_READY        the core left reset and finished clearing its memories, sent
                         after every core reset, power-up included
=====  ================  ==============================================================

The trace block packs sample ``2i`` in bits 15:0 and sample ``2i+1`` in bits 31:16 of
word ``4+i``. Each sample holds the 14-bit value in bits 13:0, the aligned inhibit in
bit 14 and the trigger in bit 15. The trigger position is the index of the sample taken
in the trigger cycle, which equals ``TRACE_PRE`` for a completed capture. A block read
before ``TRACE_STATUS.DONE`` carries trigger position 0 (see Meeting requests).

Pixel record
------------

The image sends one pixel record for every pixel advance and for the end of a run.

====  ================================================================================
Word  Contents
====  ================================================================================
0     header: TYPE 2, FLAGS bit 0 ``MERGED``, bit 1 ``OVERRUN``, LENGTH
1     pixel number
2     bits 7:0 channels flagged by receiver loss during the pixel, bit 8 late increment,
      bit 9 ``WINDOW_LOSS`` (SCA record only), bits 31:16 spectrum words per channel
      (1,024, or 0 in a short or SCA record)
3     pixel length in core cycles, in a ``MERGED`` record the summed length of the
      pixels whose counts it holds
4     timestamp bits 31:0 at the advance that opened the pixel
5     bits 15:0 timestamp bits 47:32 at that advance, bits 31:16 extension words per
      channel
6     spectra, channel 0 first, 1,024 words each, bin ``2i`` in bits 15:0 and bin
      ``2i+1`` in bits 31:16 of word ``i``
8198  extension words, channel 0 first, three words each: live time, input count,
      output count
====  ================================================================================

Word 5 bits 31:16 read 3 in a full record, which is 8,222 words long, and 0 in a short
record, which is 6 words long and carries no spectra and no counters. An SCA record
(below) has word 2 bits 31:16 at 0 and word 5 bits 31:16 at 19. The extension
words follow the spectra, so a host that reads word 2 and word 5 finds every part of a
record without knowing its version. ``MERGED`` means that the spectra, the counters and
the length in word 3 also hold the counts of the pixels whose short records follow.
``OVERRUN`` marks a short record of a pixel whose counts went into the previous record.

The three counters are those of the functional specification (Pixel counters): run
cycles without ``inh``, triggers, and accepted events counted with their spectrum
increment. Each saturates at 2^32-1. Summed over the full records of a run they equal
the channel's ``LIVE_TIME``, ``INPUT_COUNT`` and ``OUTPUT_COUNT``, unless a record has
the late increment bit set, and a record's live time never exceeds its word 3.

SCA record
~~~~~~~~~~

A run started with ``PIX_CTRL.SCA`` set sends SCA records in place of full records.
An SCA record is 158 words: the six header words above, then 19 words per channel,
channel 0 first: live time, input count, output count, then the counts of windows 0 to
15. Short ``OVERRUN`` records are the same as in spectrum mode. Word 2 bit 9
(``WINDOW_LOSS``) is set when an event of the record's pixels lost its window counts
because its channel's window queue was full. The channels' ``WINDOW_LOST`` registers
count those events.

To set up an SCA run:

1. With no run active (``RUN_CTRL`` bits 8 and 9 clear), write the windows
   ``SCA_WINDOW_0`` to ``SCA_WINDOW_15``, each with a low and a high run spectrum bin.
   Leave an unused window off (low bound above high bound, its reset value).
2. Write ``RUN_SPEC_CLEAR`` with every channel and wait 4,096 core cycles (63 us), or
   read ``RUN_CTRL`` until a later register access completes, if you want the window
   sums to match the run spectrum (functional specification, SCA mapping).
3. Write ``PIX_CTRL`` with ``SCA`` and ``TIMER`` or ``EXT`` set, ``PIX_DWELL`` (2,048
   cycles or more), ``HIST_SHIFT`` for the run bin scale, then ``RUN_CTRL.START``.

Each record's window words are the counts of events of that pixel whose run bin lies in
the window. A record with ``MERGED`` holds the sums over the pixels whose short records
follow. Check ``WINDOW_LOSS``, the late increment bit and ``MERGED`` before using a
record's counts as those of one pixel.

List records
------------

A list record is one 64-bit word in the layout of the processed mode of the
Digitizer Module SR-TR-ATCA User Manual V1.1 (section 3.11.3, Processed Mode, and
Table 4-1), with the 32-bit energy word in bits 63:32 and the 32-bit timestamp word in
bits 31:0. It crosses the bridge as two words, timestamp word first, so a
little-endian host reads each record as one 64-bit word in the reference layout.

The energy word of an event:

=======  ===========  ============================================================
Bits     Field        Meaning
=======  ===========  ============================================================
31:29    TYPE         0 event
28:26    CHANNEL      0 to 7
25:24    FILTER       selected filter, 3 the longest
23       EPOCH        timestamp bit 32 of the event
22:21    SYNC_GEN     sync count bits 1:0 at the trigger
20       NO_CF        no constant-fraction crossing was found
19:16    PIXEL_TAG    pixel number bits 3:0 at the trigger
15:0     ENERGY       calibrated energy
=======  ===========  ============================================================

The timestamp word of an event holds timestamp bits 31:0.

=====  ========  ===============================================  ======================
TYPE   Marker    Energy word                                      Timestamp word
=====  ========  ===============================================  ======================
1      Rollover  bits 15:0 timestamp bits 47:32 after the change  timestamp bits 31:0
                                                                  of the cycle in which
                                                                  bit 32 changed, so 0
2      Gap       bits 28:21 sync count bits 7:0, bits 15:0        records dropped,
                 timestamp bits 47:32, both of the cycle in       saturating
                 which it is written
3      Sync      bits 28:21 new sync count bits 7:0, bits 15:0    old timestamp bits
                 old timestamp bits 47:32                         31:0
4      Pixel     bit 23 epoch, bits 19:16 new pixel tag, bits     timestamp bits 31:0
                 15:0 new pixel number bits 15:0                  at the advance
=====  ========  ===============================================  ======================

Reserved bits are zero. To rebuild a full timestamp, the host keeps the upper bits
``U`` from the last rollover, gap or sync marker. An event with ``EPOCH`` equal to bit 0
of ``U`` has upper bits ``U``, otherwise ``U - 1``, because it triggered before the
marker. An event whose ``SYNC_GEN`` differs from the generation of the last sync or gap
marker triggered before that sync. The sync generation of an event is bits 1:0 of the
sync count, so an event is placed without ambiguity while syncs are at least 256
cycles apart, because fewer than four syncs then fall within any decision latency.

Registers
---------

Registers are 32 bits wide at word addresses. A field not listed reads as zero and
ignores writes. W1P bits are pulses and read as zero. Reset values apply after the
reset of the register's domain, and a register without one shows live state.

Control domain
~~~~~~~~~~~~~~

=======  ================  ======  ==========  ============================================
Address  Register          Access  Reset       Fields
=======  ================  ======  ==========  ============================================
0x0000   ID                RO      0x0BA11A57
0x0001   VERSION           RO      0x00010000
0x0002   SCRATCH           RW      0
0x0004   RESET_CTRL        W1P     0           0 core, 1 rx_a, 2 rx_b, 3 usb
0x0005   RESET_STATUS      RO                  0 core, 1 rx_a, 2 rx_b, 3 usb in reset, 4 core
                                               PLL lock, 5 usb PLL lock, 6 control PLL lock
0x0008   SPI_CTRL          RW      0           0 start (W1P), 1 ADC B, 2 read, 8 busy (RO)
0x0009   SPI_ADDR          RW      0           12:0 ADC register address
0x000A   SPI_DATA          RW      0           7:0 write data, read data after a read
0x000C   ADC_PDWN          RW      0           0 ADC A, 1 ADC B
0x0010   CMD_DISCARDS      RO      0           command words discarded after resets
0x0011   BUS_ERRORS        RO      0           accesses that ended with an error
0x0012   BUS_TIMEOUT       RW      4096        15:0 control cycles
0x0020   RX_CTRL           RW      0           0 realign A (W1P), 1 calibrate A (W1P), 8
                                               realign B (W1P), 9 calibrate B (W1P)
0x0021   RX_LOSS_COUNT     RO      0           15:0 ADC A losses, 31:16 ADC B losses
=======  ================  ======  ==========  ============================================

Writes of ``RESET_CTRL`` bits 0 and 3 start the software reset sequence of the core or
usb domain (clock and reset plan), and bits 1 and 2 start the realignment of ADC A or B,
as ``RX_CTRL`` bits 0 and 8 do. A write of ``SPI_CTRL`` with bit 0 set starts a 24-bit
transfer to the ADC in bit 1, a read when bit 2 is set, and bit 8 reads 1 until CSN
rises again (5.02 us). In a read the FPGA drives SDIO up to the SCLK falling edge that
follows the 16th rising edge and leaves it to the ADC from that edge until CSN rises. A
read transfer puts the ADC byte into ``SPI_DATA`` at its end, over any value written
there. ``BUS_TIMEOUT`` 0 makes every core and receive access end
with ``TIMEOUT``. ``CMD_DISCARDS``, ``BUS_ERRORS`` and both fields of ``RX_LOSS_COUNT``
saturate.

Receive domains
~~~~~~~~~~~~~~~

ADC A at 0x0100, ADC B at 0x0200.

=======  ================  ======  =====  =================================================
Offset   Register          Access  Reset  Fields
=======  ================  ======  =====  =================================================
0x00     RX_ALIGN          RO      0      0 aligned, 1 failed, 11:8 slips used
0x01     RX_FRAME_ERRORS   RO      0      frame errors since alignment, saturating at
                                          0xFFFFFFFF
0x02     RX_IN_DELAY       RW      0      6:0 input delay target in taps, 14:8 taps set
                                          now (RO), 16 busy (RO), 17 delay at the end
                                          it last moved towards (RO)
=======  ================  ======  =====  =================================================

``RX_IN_DELAY`` is reset only by configuration, so it keeps its target through rx
resets and realignments. Bits 14:8 and 16 show live state. A write sets the target of
all nine input delays of the ADC, which then step towards it (functional specification,
input delay). A write while they step changes the target at once, and the step under way
finishes first. The samples of that ADC can be wrong while the delays step, so realign
the ADC after busy clears.

Core domain, global
~~~~~~~~~~~~~~~~~~~

=======  ================  ======  ========  ===============================================
Address  Register          Access  Reset     Fields
=======  ================  ======  ========  ===============================================
0x1000   RUN_CTRL          RW      0         0 START (W1P), 1 STOP (W1P), 2 LIST, 3 GATE,
                                             8 running (RO), 9 starting (RO)
0x1001   RUN_STATUS        W1C     0         7:0 channels flagged by receiver loss, 8 an
                                             advance was dropped, 9 an advance was
                                             discarded at ``STOP``
0x1002   PIX_CTRL          RW      0x2       0 EXT, 1 TIMER, 2 advance now (W1P), 3 SCA
0x1003   PIX_DWELL         RW      65000     dwell timer, core cycles, at least 2,048
0x1004   RX_PHASE_A        RW      0         0 EDGE (1 = core_180), 5:4 winning
                                             quadrant (RO), 31:20 its votes out of
                                             4,096, saturating at 4,095 (RO)
0x1005   RX_PHASE_B        RW      0         as RX_PHASE_A
0x1006   RX_DELAY          RW      0         2:0 ADC A, 10:8 ADC B
0x1007   RX_CORE_STATUS    W1C     0         0 A heartbeat, 1 B heartbeat (RO), 2 A FIFO
                                             error, 3 B FIFO error, 4 A phase warning,
                                             5 B phase warning
0x1008   TIMESTAMP_LO      RO                timestamp bits 31:0, latches bits 47:32
0x1009   TIMESTAMP_HI      RO                15:0 latched timestamp bits 47:32
0x100A   PIXEL_NUMBER      RO
0x100B   SYNC_COUNT        RO                15:0
0x100C   TS_PRESET_LO      RW      0         timestamp bits 31:0 loaded at run start
0x100D   TS_PRESET_HI      RW      0         15:0 timestamp bits 47:32 loaded at run start
0x100E   TRIG_OUT_MASK     RW      0xFF      7:0
0x1010   LIST_STATUS       RO                12:0 records in the list FIFO
0x1011   LIST_DROPPED      RO      0         records dropped in this run, saturating
0x1012   HIST_SHIFT        RW      0x0202    2:0 PIX_SHIFT, 10:8 RUN_SHIFT
0x1013   LIST_FLUSH        RW      100       9:0 flush time of a list block in us,
                                             1 to 1,000
0x1018   READ_REQ          W1P     0         3:0 kind (1 trace, 2 run spectrum), 6:4
                                             channel
0x1019   RUN_SPEC_CLEAR    W1P     0         7:0 channels whose run spectrum is cleared
0x1020   SCA_WINDOW_w      RW      0xFFF     11:0 low bin, 27:16 high bin of window ``w``,
+w                                           0 to 15, written only with no run active
=======  ================  ======  ========  ===============================================

A START write latches ``RUN_CTRL.LIST`` and ``GATE``, ``PIX_CTRL.EXT``, ``TIMER`` and ``SCA``,
``PIX_DWELL``, ``HIST_SHIFT``, ``LIST_FLUSH`` and ``TS_PRESET``, and every per-channel
register except ``TRACE_CTRL``, so a write of these during a run acts at the next
START. ``PIX_DWELL`` below 2,048 is used as 2,048 and reads back as written.
``LIST_FLUSH`` is used as 1 below 1 and as 1,000 above 1,000, counts 65 core cycles per
microsecond, and reads back as written. ``TRIG_OUT_MASK``, ``RX_DELAY``
and ``RX_PHASE`` act at once, and ``TRACE_CTRL`` takes ``SOURCE`` and ``TRACE_PRE`` at
each ARM. A read of ``TIMESTAMP_LO`` latches the upper bits for the next read of
``TIMESTAMP_HI``, so read the two in that order. ``RUN_STATUS`` bits 7:0 of an ADC are
set in every core cycle while its channels are lost, up to 256 core cycles after the
first sample of the realigned ADC (functional specification, Loss and realignment). A
clear written before then does not hold, so clear them after ``RX_ALIGN`` reads aligned
and read them back.

Core domain, per channel
~~~~~~~~~~~~~~~~~~~~~~~~

Channel ``c`` is at ``0x1100 + 0x40 * c``. A write to ``0x1300`` to ``0x133F`` goes to
the same offset of every channel. Reads there end with ``DECODE``.

=======  ================  ======  ==========  ==========================================
Offset   Register          Access  Reset       Fields
=======  ================  ======  ==========  ==========================================
0x00     FAST_CFG          RW      0x28800423  2:0 FAST_RISE, 7:4 FAST_GAP, 11:8 CF_DELAY,
                                               23:16 CF_FRAC, 31:24 FAST_MAXW
0x01     FAST_THR          RW      0x00140050  15:0 FAST_THR, 31:16 FAST_HYST
0x02     INH_CFG           RW      0x00C80400  0 POLARITY, 13:8 INH_DELAY, 25:16 INH_HOLD
0x03     BL_CFG            RW      0x00080852  3:0 L0, 7:4 L1, 11:8 L2, 21:16 BL_GUARD
0x04     TRACE_CTRL        RW      0           0 ARM (W1P), 5:4 SOURCE (0 own, 1 any, 2
                                               trig_in, 3 software), 6 software trigger
                                               (W1P), 25:16 TRACE_PRE
0x05     TRACE_STATUS      RO      0           0 armed, 1 done, 2 readout active
0x06     CH_CTRL           RW      1           0 enable, latched at START. With 0 the
                                               channel takes no trigger in the run. Its
                                               live time and real time still count.
0x08+8k  SLOW_SHAPE_k      RW      table       8:0 SLOW_RISE_k, 20:16 SLOW_GAP_k
0x09+8k  SLOW_CAP_k        RW      table       8:0 SLOW_CAP_k
0x0A+8k  SLOW_WIN_k        RW      table       9:0 SLOW_PRE_k, 24:16 SLOW_POST_k
0x0B+8k  OVR_LIMIT_k       RW      table       18:0
0x0C+8k  GAIN_k            RW      0x10000     17:0
0x0D+8k  OFFSET_k          RW      0           15:0, signed
0x0E+8k  BL_THR1_k         RW      table       21:0, signed
0x0F+8k  BL_THR2_k         RW      table       21:0, signed
0x30     INPUT_COUNT       RO      0           triggers in this run
0x31     OUTPUT_COUNT      RO      0           accepted events
0x32     REJ_PILEUP        RO      0           rejected, no filter clears its neighbors
                                               or the event is piled up
0x33     REJ_INHIBIT       RO      0           rejected, inhibit in every clear window
0x34     REJ_OVERRANGE     RO      0           rejected, over-range
0x35     REJ_QUEUE         RO      0           dropped, decision queue full
0x36     LIVE_TIME         RO      0           run cycles without inhibit
0x37     REAL_TIME         RO      0           run cycles
0x38     HIST_OVER         RO      0           energies beyond the last bin
0x39     WINDOW_LOST       RO      0           events whose window counts were lost to a
                                               full window queue
=======  ================  ======  ==========  ==========================================

Counters are 32 bits, cleared at run start, and saturate. ``LIVE_TIME`` and
``REAL_TIME`` read their value of the read cycle. The event counters are updated in
turns, so during a run a read can lag the events by up to 8 cycles. After the run
every counter is exact. A rejected event is counted
once. It counts as over-range when filter 0 is over-range, otherwise as inhibit when
filter 0 has inhibit in its window, otherwise as pile-up. Filter 0 has the shortest
window and the highest over-range limit, so in the first two cases every filter failed
for the same reason.

Default filter settings (``Rf = 8``, ``m = 8``):

===  =========  ========  ======  ========  ========  ==========  ========  ========
k    RISE       GAP       CAP     PRE       POST      OVR_LIMIT   BL_THR1   BL_THR2
===  =========  ========  ======  ========  ========  ==========  ========  ========
0    16         4         10      26        26        262143      3200      32000
1    48         6         43      59        59        262143      9600      96000
2    128        8         124     140       140       114688      25600     256000
3    256        10        253     269       269       57344       51200     512000
===  =========  ========  ======  ========  ========  ==========  ========  ========

Meeting requests
----------------

Where two requests can meet on one address or resource, the table gives the outcome, or
says that the order is free.

=========================================  ============================================
Requests that meet                         Outcome
=========================================  ============================================
Increments of one bin within the           Every increment is counted. The later one
read-modify-write latency                  takes the count from the pipeline.
A bank swap with increments in flight      Every increment finishes in the bank of its
                                           event's pixel tag. The old bank is drained
                                           only after the 1,024-cycle swap hold.
An advance while the other bank is held    Overrun. Both pixels count into one bank,
or draining                                and each still gets its record (spectrum,
                                           pixel record).
An overrun while 14 pixel records wait     The pixel that joins the bank gets no short
for the bridge                             record. Its counts are in the merged
                                           spectrum, and its number is missing from the
                                           pixel numbers of the records.
Advances from ``pixel_adv_in``, the dwell  One advance is taken.
timer and ``PIX_CTRL`` bit 2 in one cycle
An advance less than 64 cycles after the   It waits and is taken 64 cycles after the
previous one                               previous one. Up to 255 advances wait, and
                                           one more is dropped, which sets bit 8 of
                                           ``RUN_STATUS``. An advance that arrives in
                                           the cycle in which a waiting one is taken
                                           is counted after that take.
An advance and ``STOP`` in one cycle, or   ``STOP`` closes the pixel. The advance and
advances waiting at ``STOP``               every waiting advance are discarded, with no
                                           pixel marker and no ``pixel_adv_out`` pulse,
                                           and ``RUN_STATUS`` bit 9 is set.
A run spectrum read during a pixel drain   The run spectrum is a memory of its own, so
or a bank swap                             the swap does not change what is read. Its
                                           block waits for the packet being sent and
                                           then takes its turn.
An ``SCA_WINDOW`` write after a START      The write ends with ``BUSY`` and changes
write, also in the same command            nothing, from the access after the START
                                           write until the run has ended.
An accepted event in SCA mode against a    The event keeps its run spectrum increment,
full window queue                          output count and list record. Its window
                                           counts are lost, counted in ``WINDOW_LOST``
                                           and flagged by ``WINDOW_LOSS`` in the record
                                           of its pixel.
Run spectrum read against increments       Each bin is read once, with a value it held
                                           in some cycle of the read. Increments during
                                           the read are never lost.
A run spectrum read and                    They never overlap. A request that meets the
``RUN_SPEC_CLEAR`` of the same channel     other one waits until it ends. Requested in
                                           one cycle, the read goes first.
Increments during a run spectrum clear     The clear sweeps the bins in order. An
                                           increment of a bin that the sweep has passed
                                           is kept, one of a bin not yet reached is
                                           cleared with it.
Eight channels deciding in one cycle       Each channel queue takes its record. The
                                           arbiter writes one record per cycle, markers
                                           first, then channels in round-robin order.
                                           The order between channels is free.
A record and a marker in one cycle         The marker is written first.
A sync or rollover marker and a pixel      The sync or rollover marker is written
marker in one cycle                        first.
A sync in the cycle in which timestamp     No rollover marker is written, or the
bit 32 would change, or while a rollover   waiting one is replaced. The sync marker
marker waits                               carries the old upper bits.
A sync while no run is active              It is ignored.
Trace readout against rearm                An ``ARM`` written while the trace is being
                                           read out takes effect when the readout ends.
                                           The readout always sends the data captured
                                           before the ``ARM``.
An ``ARM`` during a capture, before or     The capture starts again. ``SOURCE`` and
after its trigger                          ``TRACE_PRE`` are taken anew, ``DONE`` is
                                           cleared and the samples recorded so far are
                                           dropped.
A trace read request before ``DONE``       The read stops the capture and sends the
                                           ring as it stands, with trigger position 0,
                                           and trigger time 0 if no trigger came.
A software trigger before ``TRACE_PRE``    While armed, it is held and acts once
samples are recorded, or while the trace   ``TRACE_PRE`` samples are recorded
is not armed                               (``SOURCE`` 3). While not armed, it is
                                           ignored.
A second ``READ_REQ`` of one kind and      One block is sent. A request made after the
channel before its block starts            block has started gives a second block.
Pixel drain against list packets           Packets never interleave. Between packets
                                           the arbiter alternates between a waiting
                                           pixel record and a due list block, and a
                                           list block holds at most 256 records.
The run's last pixel record against the    From the end of its swap hold, every record
list records of the run                    in the list FIFO is due and sent first, so
                                           the list blocks of the run precede it.
An advance that meets a record still       The record's counters are final at the end
waiting for the bridge                     of the swap hold and its bank takes no new
                                           pixel before the drain ends, so the record
                                           keeps its counters (an overrun merges the
                                           new pixel instead).
Register reply against data packets        A reply is sent at the next packet boundary
                                           ahead of every waiting data packet.
Two register commands                      Commands are executed one at a time, in
                                           arrival order.
Two register accesses                      Never in flight together. The next access
                                           starts only after the previous one has
                                           answered, inside a command and across
                                           commands.
Host write and hardware update of one      For W1C status bits, a hardware set wins and
register in one cycle                      the bit stays set. Counters are read-only. A
                                           calibration result wins over a write of
                                           ``RX_PHASE`` bit 0. A write of ``SPI_DATA``
                                           wins over the result of a read transfer that
                                           ends in that cycle.
A ``START`` or ``STOP`` that meets a run   It is ignored. Write ``STOP`` again once
already starting or stopping               ``RUN_CTRL`` bit 8 is set, and ``START``
                                           once it is clear.
An ``SPI_CTRL`` start while a transfer     The start is ignored and the running
runs (bit 8 set)                           transfer ends unchanged. Bits 1 and 2 still
                                           take the written value for the next
                                           transfer. Writes of ``SPI_ADDR`` and
                                           ``SPI_DATA`` act on the next transfer,
                                           because the frame is built at the start, and
                                           a read transfer overwrites ``SPI_DATA`` when
                                           it ends.
Register access to a domain in reset       Ends at once with ``RESET`` and is never
                                           accepted, and never replayed.
A reset of the target while an access to   The access ends with ``RESET``, or with
it is pending                              ``CLOCK_LOST`` or ``TIMEOUT`` if that came
                                           first, and is never made later.
Core accesses after a write of             They are answered normally until the reset
``RESET_CTRL`` bit 0                       asserts, after the quiesce step (at most
                                           1.31 ms), then end with ``RESET``, then with
                                           ``BUSY`` during the 4,096-cycle clear, then
                                           normally again. The ``CORE_READY`` status
                                           packet marks the end. The access at which
                                           each phase begins is free.
The reply to a write of ``RESET_CTRL``     It arrives before the fill run, or after
bit 3 (usb)                                ``USB_RESYNC``, or is cut by the fill run,
                                           or is lost whole. Every word of it that you
                                           did not receive is counted in
                                           ``UPSTREAM_DISCARD`` (word 3 is 1), which
                                           comes ahead of the next reply. Which
                                           outcome occurs is free, so take
                                           ``USB_RESYNC`` as the confirmation.
A reset or realignment request for a       It is ignored, and the running sequence goes
domain or ADC already in its sequence      on.
=========================================  ============================================

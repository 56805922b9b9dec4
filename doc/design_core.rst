Core units
==========

Four units in the core clock surround the channels and histograms. ``run_control``
holds the global core registers and the run, pixel and timestamp state.
``event_list`` merges the channels' list records into the list FIFO. ``readout``
writes whole packets into the upstream FIFO. ``core_regs`` decodes register
accesses behind the core end of ``reg_handshake``. All four follow the conventions
of this document (one ``clk`` and ``rst``, reset only on control state, unit
register ports answering one cycle after the request).

run_control
-----------

After a core reset, ``run_control`` holds ``clearing`` and ``mem_clear`` high for
4,096 cycles and then raises ``status_valid`` with ``CORE_READY`` until the readout
takes it. A ``RUN_CTRL.START`` write in the idle state asserts ``run_start`` and
``mem_clear`` in the same cycle, keeps ``mem_clear`` high for 512 cycles and then
raises ``running``. The timestamp holds ``TS_PRESET`` in the first running cycle
(sample ``n = 0``). ``RUN_CTRL.LIST`` and ``GATE``, ``PIX_CTRL.EXT``, ``TIMER`` and
``SCA``, ``PIX_DWELL``, ``HIST_SHIFT`` and ``LIST_FLUSH`` are latched by the START write.
The latched ``SCA`` bit is driven out as ``sca_mode`` to every histogram and to the
readout.
``TRIG_OUT_MASK``, ``RX_DELAY`` and ``RX_PHASE`` act at once. A ``PIX_DWELL`` below
2,048 is used as 2,048 and reads back as written. ``LIST_FLUSH`` is clamped to 1 to
1,000 and multiplied by 65 with a shift and an add into ``list_flush_cycles``.

Every timing input passes two flops and then an edge or level register, so it takes
effect 3 cycles after the pin. The dwell timer restarts at every advance, whatever
its source. Advances are taken at least 64 cycles apart, and sooner ones wait in an
8-bit count, as the functional specification states. Syncs are only
taken while running. A sync in the cycle where timestamp bit 32 would change leaves
no rollover, because the timestamp never reaches the new value. A sync that finds a
rollover marker still waiting replaces it, because the sync marker carries the same
upper bits.

Pixels and banks
~~~~~~~~~~~~~~~~

An advance taken in cycle ``a`` closes the current pixel. The new pixel starts in
cycle ``a + 1``, and its pixel marker, record word 4 and record word 5 hold the
timestamp of that cycle. Pixel 0 starts at ``n = 0`` and has no marker. If the
other bank is free, the new pixel gets it and becomes the leader of that bank.
The closed bank is then held for 1,024 cycles. Otherwise the new pixel joins the
current bank (overrun). ``tag_bank`` is written for the new pixel's tag in the
same cycle.

Each closed pixel queues one record descriptor. The leader of a bank queues a full
record, with ``MERGED`` when the advance that closed it was an overrun, and each
pixel that joined the bank queues a short record. A held bank drains when its
hold has ended and its full record is at the head of the queue.
``drain_start`` and ``drain_bank`` go to all eight histograms, and only then is the
full record offered to the readout. The bank is free again when the readout has
pulsed ``record_drained`` and every ``drain_busy`` is low.

``RUN_CTRL.STOP`` closes the current pixel like an advance, without a marker or an
``pixel_adv_out`` pulse, and holds its bank. An advance requested in the STOP cycle or
waiting at STOP sets ``RUN_STATUS`` bit 9. ``RUN_CTRL`` bit 8 stays set until both
banks are free again, and a START written before that is ignored.

A STOP in cycle ``s`` pulses ``list_flush`` in cycle ``s + 1,025``, when the swap hold
of its bank has ended, and ``event_list`` raises ``list_priority`` in the next cycle.
``drain_start`` of a bank closed by an advance in cycle ``a`` comes in cycle
``a + 1,025``. The STOP bank waits three cycles longer, so its ``drain_start`` and its
full record come in cycle ``s + 1,028``, three cycles after ``list_flush``, and the
readout sees ``list_priority`` two cycles before that record is valid. A simulation
assertion checks that order, and ``make core-smoke`` checks both delays.

Each bank keeps a cycle count from the opening of its first pixel, saturating, which
is latched when the bank closes and read as ``record_length`` of its full record, so a
``MERGED`` record carries the summed length of its pixels. A short record carries its
own pixel's length.

The descriptor queue has 16 entries. A short record is queued only while at least
two entries stay free, so the full records of both banks always fit. If your host
stalls long enough for 14 records to wait and advances keep arriving during an
overrun, a merged pixel gets no short record of its own. Its counts are still in
the merged spectrum, and the gap shows in the pixel numbers of the records.

A late increment reported by a histogram sets word 2 bit 8 in the next pixel record
header that the readout writes, because the header of the affected record has
already been sent when its bank drains.

SCA windows
~~~~~~~~~~~

The 16 ``SCA_WINDOW`` registers (offsets 0x20 to 0x2F) hold a 12-bit low and high
run spectrum bin each in LUT RAM. LUT RAM has no reset, so the 4,096-cycle clear after
a core reset writes 0x000FFF into every window, which reads as 0x00000FFF and is off.
A write is taken only while ``run_state`` is idle, the clear has ended and no START
write is in flight. A START write is registered before ``run_state`` moves, so a
window write in the next cycle is refused too. Any other window write ends with
``BUSY`` and changes nothing, and a read is always answered.

In the start phase ``run_control`` copies the windows to the histograms on
``window_load``, ``window_index``, ``window_low`` and ``window_high``, one window per
cycle from the first cycle of the phase. The copy reads the windows through the
register read multiplexer, so it waits for one cycle whenever a register access
arrives. It ends long before the 512-cycle phase does, and a simulation assertion
fails if a run starts before all 16 windows are copied.

``window_loss`` carries, per bank, the OR over the channels of the histograms' loss
flags. The flag of a bank is latched when its drain starts and collects further
losses until the full record leaves, because the histograms clear their flags when
their drain ends. ``record_window_loss`` is that flag for a full record and 0 for a
short one.

Markers
~~~~~~~

Pixel markers wait in one slot, and rollover and sync markers in another. One marker
leaves per cycle on ``marker_valid``, the older first, and a sync or rollover
written in the same cycle as a pixel marker goes first.

Ports
~~~~~

========================  ======  ====  ===================================================
Port                      Dir     Bits  Function
========================  ======  ====  ===================================================
``reg_*``                 in/out        registers 0x1000-0x10FF, offset in ``reg_addr``
``pixel_adv_in``          in      1     pin, asynchronous
``gate_in``               in      1     pin, asynchronous
``trig_in``               in      1     pin, asynchronous
``sync_in``               in      1     pin, asynchronous
``pixel_adv_out``         out     1     4-cycle pulse per advance
``trig_out``              out     1     4-cycle pulse per trigger of a masked channel
``mem_clear``             out     1     run timing, see Run timing
``clearing``              out     1     high during the 4,096-cycle clear after reset
``run_start``             out     1     run timing
``running``               out     1     run timing
``timestamp``             out     48    run timing
``pixel_tag``             out     4     run timing
``sync_gen``              out     2     run timing
``sync_low``              out     8     sync count bits 7:0, for the gap marker
``gate_inhibit``          out     1     run timing
``ext_trigger``           out     1     ``trig_in`` rising edge, one cycle, to the trace
                                        buffers
``list_enable``           out     1     ``RUN_CTRL.LIST`` latched at START
``pix_shift``             out     3     ``HIST_SHIFT`` latched at START
``run_shift``             out     3     ``HIST_SHIFT`` latched at START
``channel_trigger``       in      8     ``trigger`` of each channel
``adc_lost``              in      2     per ADC, high while its channels are lost
``heartbeat_lost``        in      2     from ``adc_receiver``
``fifo_error``            in      2     from ``adc_receiver``
``phase_warning``         in      2     from ``adc_receiver``
``calibrate_done``        in      2     from ``adc_receiver``, sets ``RX_PHASE.EDGE``
``calibrate_edge``        in      2     from ``adc_receiver``, the edge calibration chose
``phase_quadrant``        in      2x2   from ``adc_receiver``, read in ``RX_PHASE``
``phase_votes``           in      2x12  from ``adc_receiver``, read in ``RX_PHASE``
``rx_edge``               out     2     ``RX_PHASE.EDGE`` of each ADC
``rx_delay``              out     2x3   ``RX_DELAY`` of each ADC
``tag_bank``              out     16    to the histograms
``drain_start``           out     1     to the histograms
``drain_bank``            out     1     to the histograms
``drain_busy``            in      8     from the histograms
``late_increment``        in      8     from the histograms
``run_clear``             out     8     ``RUN_SPEC_CLEAR`` pulse per channel
``sca_mode``              out     1     ``PIX_CTRL.SCA`` latched at START
``window_load``           out     1     one cycle per window copied in the start phase
``window_index``          out     4     window copied, with ``window_load``
``window_low``            out     12    its low bin
``window_high``           out     12    its high bin
``window_loss``           in      2     per bank, OR over the histograms' ``window_loss``
``marker_valid``          out     1     to ``event_list``
``marker_record``         out     64    to ``event_list``
``list_level``            in      13    from ``event_list``, read as ``LIST_STATUS``
``list_flush_cycles``     out     17    ``LIST_FLUSH`` x 65, latched at START
``list_flush``            out     1     one cycle at the end of the STOP pixel's hold
``list_dropped``          in      32    from ``event_list``, read as ``LIST_DROPPED``
``record_valid``          out     1     pixel record descriptor to ``readout``
``record_ready``          in      1     from ``readout``
``record_pixel``          out     32    pixel number
``record_full``           out     1     1 full record, 0 short record (``OVERRUN``)
``record_merged``         out     1     ``MERGED``
``record_loss``           out     8     channels flagged by receiver loss
``record_late``           out     1     late increment
``record_window_loss``    out     1     window counts lost in the pixels of a full record
``record_length``         out     32    pixel length in cycles, the bank's summed length
                                        for a full record, saturating
``record_start``          out     48    timestamp at the start of the pixel
``record_drained``        in      1     from ``readout``, last drain word taken
``read_req``              out     1     ``READ_REQ`` write, one cycle
``read_kind``             out     4     ``READ_REQ`` bits 3:0
``read_channel``          out     3     ``READ_REQ`` bits 6:4
``status_valid``          out     1     ``CORE_READY`` request
``status_ready``          in      1     from ``readout``
``status_code``           out     16    status code
========================  ======  ====  ===================================================

Parameters ``RESET_CLEAR_CYCLES`` (4,096), ``START_CLEAR_CYCLES`` (512),
``SWAP_HOLD_CYCLES`` (1,024) and ``MINIMUM_DWELL`` (2,048) hold the figures of
the functional specification.

event_list
----------

The ports are those of the event_list section above. Each channel queue keeps
four records in LUT RAM, one of them in a head register, and two slots hold the
markers of ``run_control``. The arbiter takes one entry per cycle: a due gap
marker, otherwise the older marker, otherwise the lowest waiting channel above
the last one served, else the lowest. ``run_start`` clears the last channel
served, so that the reference model follows the order between channels as well.

The arbiter never waits on the list FIFO (4,096 records in 16 EBR). ``dropping``
is set in the cycle the level reaches 4,096 and cleared once the level is at most
4,080 (``RESUME_ROOM`` of 16). While it is set, whatever the arbiter takes is
discarded, and in the cycle it clears the gap marker takes the slot if records
were dropped. A gap marker for drops at a full queue or full marker slots waits
for a cycle with no head register and no marker slot valid. Drops are added to
the gap count and to ``LIST_DROPPED`` one cycle later, and both saturate.
``LIST_DROPPED`` is cleared by ``run_start`` and the gap count is not.
``list_level`` counts every record accepted and not yet taken by the readout.

The flush timer starts when the arbiter writes a record while the timer is stopped,
so a block is due ``flush_cycles`` cycles after that write. A ``list_block_start``
that sees a level of 256 or less stops the timer, and a record written in that cycle
restarts it. ``list_send`` is high while the level is not zero and the level is at
least 256, the timer has expired or ``list_priority`` is high. ``flush_request``
loads the current level into a count of records that must leave first, and
``list_priority`` stays high until the readout has taken that many.

The reference model follows the arbiter cycle by cycle with these latencies,
counted in cycles of the timestamp (cycle ``n`` holds timestamp ``TS_PRESET + n``
when no sync occurs).

================================  ================================================  ======
From                              To                                                Cycles
================================  ================================================  ======
decision cycle ``t + D_dec``      queue push (``DECISION_LATENCY`` of 90, channel   92
                                  input stage, list stage)
queue push                        head register valid, record eligible              2
timestamp or pixel change         ``marker_valid``, one marker per cycle            1
``marker_valid``                  marker eligible                                   1
arbiter write                     ``list_valid`` at the readout                     3
================================  ================================================  ======

readout
-------

The readout writes one packet at a time and never interleaves packets. A status
request goes first. The data packets take turns in the order pixel record, list
block, trace block and run spectrum block, so a waiting pixel record and a due list
block alternate. The list counts as waiting only while ``list_send`` is high, and a
pixel record does not while ``list_priority`` is high. A list block takes
``min(list_level, 256)`` records, fixed at the edge that ends the idle cycle in which
``list_block_start`` is high. A trace
or run spectrum read requested through ``READ_REQ`` waits in a pending bit per
channel, and the lowest pending channel is served first.

The histogram drain port is 32 bits wide, so a full pixel record takes at least
8,222 core cycles (126 us). Each channel's drain stream carries its 1,024 spectrum
words and then the three counter words of the drained bank. The readout takes the
spectra of channels 0 to 7 and then returns to channel 0 for the counter words, so
each stream waits at its first counter word until then.

When ``sca_mode`` is high a full record is an SCA record of 158 words. The readout
writes its header with word 2 bits 31:16 at 0, bit 9 from ``record_window_loss``,
and word 5 bits 31:16 at 19, then takes 19 words from each drain stream, channel 0
first, and no spectrum words. It takes one stream word per cycle, so with the drain
words waiting the record takes 156 cycles from the idle cycle that picks it to
``record_drained``. A list block of 256 records takes 258 cycles and a trace block
517, each with its idle cycle, plus whatever the sources make the readout wait.
Short records and spectrum records are the same in both modes, with word 2 bit 9 at
0.

``make core-budget`` runs ``run_control``, the readout, eight histograms and a trace
buffer with the register stages of the top level. It puts a due list block of 256
records and a trace read ahead of every SCA record at 2,048-cycle dwell and checks
each record word against its own count of the events. Its figures are those of the
budget in the functional specification (SCA mapping): each record takes 156 cycles
from its pick to ``record_drained``, the bank is free 936 cycles after the hold ends,
also for the STOP bank, whose drain starts three cycles after its hold ends, and a run
spectrum block takes 4,105 cycles. The trace buffer must put the trigger position in
bits 25:16 of its first word and zero in bits 2:0, where the readout inserts the
channel number. A trace or spectrum read that never delivers its words stops the
readout, because no time-out is kept.

When ``quiesce`` is high, ``up_valid`` is low from the next cycle on and
``quiesced`` is high in the same cycles. The two-entry output buffer keeps its
words, so writing resumes where it stopped if ``quiesce`` falls without a reset.

====================  ======  ======  ==================================================
Port                  Dir     Bits    Function
====================  ======  ======  ==================================================
``timestamp``         in      32      timestamp bits 31:0, for run spectrum blocks
``sca_mode``          in      1       from ``run_control``, held with each record
``record_*``          in/out          descriptors from ``run_control``
``drain_data``        in      8x32    histogram ``drain_data``
``drain_valid``       in      8       histogram ``drain_valid``
``drain_ready``       out     8       histogram ``drain_ready``
``list_record``       in      64      from ``event_list``
``list_valid``        in      1       from ``event_list``
``list_ready``        out     1       to ``event_list``
``list_level``        in      13      from ``event_list``
``list_send``         in      1       from ``event_list``, a block is due
``list_priority``     in      1       from ``event_list``, STOP flush records remain
``list_block_start``  out     1       to ``event_list``, a block takes its size
``read_req``          in      1       from ``run_control``
``read_kind``         in      4       1 trace, 2 run spectrum, others ignored
``read_channel``      in      3       from ``run_control``
``trace_start``       out     8       trace_buffer ``read_start``
``trace_data``        in      8x32    trace_buffer ``read_data``
``trace_valid``       in      8       trace_buffer ``read_valid``
``trace_ready``       out     8       trace_buffer ``read_ready``
``spectrum_start``    out     8       histogram ``run_read_start``
``spectrum_data``     in      8x32    histogram ``run_data``
``spectrum_valid``    in      8       histogram ``run_valid``
``spectrum_ready``    out     8       histogram ``run_ready``
``status_valid``      in      1       from ``run_control``
``status_ready``      out     1       to ``run_control``
``status_code``       in      16      status packet word 1, words 2 and 3 are zero
``up_data``           out     64      upstream FIFO, bits 31:0 first on the bridge
``up_first``          out     2       first-word mark of each half
``up_valid``          out     1       upstream FIFO write
``up_ready``          in      1       upstream FIFO not full
``quiesce``           in      1       from the reset controller, core clock
``quiesced``          out     1       no write from this cycle on
====================  ======  ======  ==================================================

The parameter ``EXTENSION_WORDS`` (3) gives the per-channel extension words in
pixel record word 5 and in the record length. The extension words are appended
after the eighth spectrum. An SCA record has ``EXTENSION_WORDS`` + 16 words per
channel.

core_regs
---------

``core_regs`` registers each request from ``reg_handshake`` and forwards it in the
next cycle. Addresses 0x1000-0x10FF go to ``run_control`` with the low 8 bits as
offset. Channel ``c`` at ``0x1100 + 0x40 * c`` gets offsets 0x00-0x3F except 0x04 and
0x05, which go to trace buffer ``c``. A write to 0x1300-0x133F goes to the same
offset of all eight channels or trace buffers. A read there ends with ``DECODE``,
and so does every other address. While ``clearing`` is high every access ends with
``BUSY`` and is not forwarded. The answer of the addressed units is registered
and returned on ``tgt_ack`` one cycle after the units answer. For a broadcast
write, the error of the lowest channel that reported one is returned.

=====================  ======  ======  ===========================================
Port                   Dir     Bits    Function
=====================  ======  ======  ===========================================
``clearing``           in      1       from ``run_control``
``tgt_*``              in/out          core end of ``reg_handshake``
``unit_write``         out     1       shared by every unit register port
``unit_addr``          out     8       offset within the unit
``unit_wdata``         out     32      shared by every unit register port
``run_reg_req``        out     1       ``run_control`` register port
``run_reg_ack``        in      1
``run_reg_rdata``      in      32
``run_reg_error``      in      4
``channel_reg_req``    out     8       ``channel`` register ports
``channel_reg_ack``    in      8
``channel_reg_rdata``  in      8x32
``channel_reg_error``  in      8x4
``trace_reg_req``      out     8       ``trace_buffer`` register ports
``trace_reg_ack``      in      8
``trace_reg_rdata``    in      8x32
``trace_reg_error``    in      8x4
=====================  ======  ======  ===========================================

Design description
==================

The image is a set of units joined in ``ballast_top``. This document gives the unit
hierarchy and the ports between units. What each unit computes is in the functional
specification, and what the host sees is in the interface specification.

Hierarchy
---------

=====================  ==========  ===================  ===============================
Module                 Clock       Count                Function
=====================  ==========  ===================  ===============================
``ballast_top``        all         1                    pins, PLLs, unit wiring
``pll_core``           ref         1                    core and core_180 (PLL_LL)
``pll_usb``            usb_clk     1                    usb (PLL_UR)
``pll_ctrl``           osc_25m     1                    ctrl (PLL_UL)
``adc_phy``            eclk, rx    2                    ECLKSYNCB, CLKDIVF, 9 DELAYF,
                                                        9 IDDR71B, input delay stepper
``adc_receiver``       rx, core    2                    word alignment, lane merge,
                                                        sample FIFO, phase detector
``channel``            core        8                    inhibit alignment, fast and
                                                        slow channel, selection,
                                                        calibration, counters
``histogram``          core        8                    pixel banks, run spectrum
``trace_buffer``       core        8                    trace capture
``run_control``        core        1                    run, pixel timing, timestamp,
                                                        markers, clear after reset
``event_list``         core        1                    channel queues, list FIFO,
                                                        markers, gap
``readout``            core        1                    packet assembly into the
                                                        upstream FIFO
``core_regs``          core        1                    core register decode
``upstream_fifo``      core, usb   1                    2 EBR, 64-bit in, 32-bit out
``usb_bridge``         usb         1                    bridge pins, framing, resync
``cmd_fifo``           usb, ctrl   1                    1 EBR, commands
``reply_fifo``         ctrl, usb   1                    1 EBR, register replies
``reg_master``         ctrl        1                    command execution, control
                                                        registers
``reg_handshake``      ctrl, tgt   3                    access crossing to core,
                                                        rx_a, rx_b
``reset_control``      ctrl        1                    domain resets and sequencing
``spi_master``         ctrl        1                    ADC SPI
``bridge_control``     ctrl        1                    bridge reset pulse, mode pins,
                                                        wake-up line
``rx_regs``            rx          2                    receive domain registers
=====================  ==========  ===================  ===============================

The ports of the core units other than ``event_list`` are in ``doc/design_core.rst``,
those of the bridge and its FIFOs in ``doc/design_usb.rst``, and those of the control
units in ``doc/design_ctrl.rst``. ``reg_handshake`` has the parameter
``GRACE_CYCLES`` (16), the control cycles that a withdrawn request waits for the
target before the target side is frozen.

Conventions
-----------

Every unit has a clock ``clk`` and a reset ``rst`` per domain, asserted asynchronously
and released synchronously by ``reset_control``. Only control state is reset. Data
paths and memories are not. Signals crossing between domains do so only inside the
modules marked with two clocks above.

A unit with registers has a register port in its own clock. A request is a one-cycle
``reg_req``. The unit answers with a one-cycle ``reg_ack`` exactly one cycle later,
with ``reg_rdata`` and ``reg_error`` valid in that cycle.

.. code-block:: systemverilog

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,      // offset within the unit
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic [3:0]  reg_error,     // interface error codes, 0 OK

Streams use ``valid`` and ``ready``. A word moves in a cycle in which both are high,
and ``valid`` never waits for ``ready``.

Run timing
----------

``run_control`` drives the run signals that every channel, histogram and trace buffer
share.

==================  =====  =============================================================
Signal              Width  Meaning
==================  =====  =============================================================
``mem_clear``       1      high for the clear after a core reset (4,096 cycles) and at
                           run start (512 cycles). Units clear their memories, using
                           their own address counter from the first high cycle
``run_start``       1      one-cycle pulse in the first ``mem_clear`` cycle of a run
                           start. Units latch their parameters and clear counters
``running``         1      high from sample ``n = 0`` until the run stops
``timestamp``       48     core timestamp of the current cycle
``pixel_tag``       4      pixel number bits 3:0 in the current cycle
``sync_gen``        2      sync count bits 1:0 in the current cycle
``gate_inhibit``    1      gate input low while gating is on
``adc_lost``        1      per channel, its ADC is realigning or lost (from the receiver
                           link monitor of the top level)
==================  =====  =============================================================

Unit ports
----------

channel
~~~~~~~

.. code-block:: systemverilog

    module channel #(parameter int CHANNEL = 0) (
        input  logic        clk,
        input  logic        rst,
        input  logic        mem_clear,
        input  logic        run_start,
        input  logic        running,
        input  logic [47:0] timestamp,
        input  logic [3:0]  pixel_tag,
        input  logic [1:0]  sync_gen,
        input  logic        gate_inhibit,
        input  logic [13:0] sample,         // x[n], after the receiver and RX_DELAY
        input  logic        adc_lost,
        input  logic        inhibit_pin,    // raw pin, asynchronous
        input  logic        hist_over,      // from the histogram, counted in HIST_OVER
        input  logic        window_lost,    // from the histogram, counted in WINDOW_LOST
        // registers at channel offsets 0x00-0x3F except 0x04-0x05
        input  logic        reg_req, reg_write,
        input  logic [7:0]  reg_addr,
        input  logic [31:0] reg_wdata,
        output logic        reg_ack,
        output logic [31:0] reg_rdata,
        output logic [3:0]  reg_error,
        // to trace and trigger output
        output logic        trigger,        // trigger cycle n0, one cycle, same cycle as x[n0]
        output logic        inh_aligned,    // inh[n] in the cycle of x[n]
        // decisions, one cycle each, in decision order
        output logic        event_valid,
        output logic        event_accept,
        output logic [1:0]  event_filter,
        output logic [15:0] event_energy,
        output logic [47:0] event_time,     // timestamp of cycle t
        output logic [3:0]  event_pixel_tag,
        output logic [1:0]  event_sync_gen,
        output logic        event_no_cf,
        // pixel counter pulses, aligned with each other
        output logic [3:0]  count_tag,      // pixel tag of the sample of the pulses
        output logic        count_live,     // the cycle counts in LIVE_TIME
        output logic        count_input     // the trigger counts in INPUT_COUNT
    );

``trigger`` and ``inh_aligned`` have a fixed latency from ``sample`` that the channel
states in its header parameter ``TRIGGER_LATENCY``. ``event_valid`` comes a fixed
pipeline delay after the decision cycle ``t + D_dec`` of the functional specification.

histogram
~~~~~~~~~

.. code-block:: systemverilog

    module histogram (
        input  logic        clk,
        input  logic        rst,
        input  logic        mem_clear,
        input  logic        inc_valid,      // accepted event
        input  logic [15:0] inc_energy,
        input  logic [3:0]  inc_pixel_tag,
        input  logic [2:0]  pix_shift,
        input  logic [2:0]  run_shift,
        input  logic [15:0] tag_bank,       // bank of each pixel tag
        input  logic [3:0]  count_tag,      // from the channel
        input  logic        count_live,
        input  logic        count_input,
        input  logic        sca_mode,       // PIX_CTRL.SCA latched at START
        input  logic        window_load,    // one cycle, copy the bounds of window_index
        input  logic [3:0]  window_index,
        input  logic [11:0] window_low,
        input  logic [11:0] window_high,
        output logic        window_lost,    // one cycle per event whose window counts were lost
        output logic [1:0]  window_loss,    // per bank, a loss since the bank's last drain ended
        input  logic        drain_start,    // one cycle, drain this bank
        input  logic        drain_bank,
        output logic        drain_busy,
        output logic [31:0] drain_data,     // spectrum mode: 1,024 words, bin 2i in bits 15:0,
                                            // then live time, input and output count;
                                            // SCA mode: the three counters, then windows 0 to 15
        output logic        drain_valid,
        input  logic        drain_ready,
        input  logic        run_read_start,
        output logic        run_read_busy,
        output logic [31:0] run_data,       // 4,096 words, bin order
        output logic        run_valid,
        input  logic        run_ready,
        input  logic        run_clear,      // one cycle, clear the run spectrum
        output logic        hist_over,      // one cycle per energy beyond the last bin
        output logic        late_increment  // one cycle per increment or window entry
                                            // to a draining bank, dropped
    );

Window engine
^^^^^^^^^^^^^

In SCA mode the histogram counts window hits in ``hist_window``. An accepted event
that is not late and whose run bin lies within the run spectrum becomes a window entry
of its run bin, its bank and its bank's epoch bit. If ``inc_valid`` is high in cycle
``c``, the entry is staged in cycle ``c + 2`` and written into the queue at the end of
that cycle, so the engine can take it in cycle ``c + 3``.

The queue holds 16 entries. The engine takes the oldest entry when it is idle or in
the last group of the entry before, so it takes a new entry every four cycles while
the queue is not empty. An entry keeps its place in the queue until its last group has
been compared, so the entry in the engine is one of the 16. An entry that is staged
while 16 are held is dropped. ``window_lost`` is then high for one cycle (counted in
``WINDOW_LOST``), and the loss bit of the entry's bank in ``window_loss`` stays set
until that bank's drain ends.

The 16 windows are split over four lanes. Lane ``l`` holds windows ``l``, ``l + 4``,
``l + 8`` and ``l + 12``, and a 2-bit group counter picks one of them in every lane, so
the four lanes compare the entry with four windows per cycle. The bounds of each lane
are copied from ``window_load`` into a small LUT RAM. In each cycle a lane compares the
bin with the bounds of the current group and reads the count of row ``{bank, group}``.
In the next cycle it writes back that count plus the hit. The write is skipped when the
sum would wrap, so a count saturates at 2^32-1. The rows of a lane are a 16 x 32 LUT RAM
of which rows 0 to 7 hold the counts. Rows 8 to 15 are never written and read as zero
from configuration. A row is never read in the cycle in which it is written back,
because the group moves on every cycle.

Each row ``{bank, group}`` has a stale bit. ``mem_clear`` sets all eight, and the drain
sets a group's bit when it has read the last window of that group. A lane that reads a
stale row reads row ``8 + row`` instead, so the next compare of that group writes 0 or
1 into all four lanes and clears the bit. Window counts are therefore freed as they are
read and cleared by ``mem_clear`` in a single cycle, with no clear sweep.

The drain of an SCA bank reads the three counter words and then one window per cycle.
In a read cycle the window's lane reads row ``{drain bank, window / 4}``, the other
lanes read a zero row, and the four lane outputs are ORed into the drain word. The
engine waits in every read cycle, so it waits at most 16 cycles per record.

A late entry is one whose bank began to drain after the entry was judged not late.
Every bank has an epoch bit that flips when its drain begins, and each entry carries
the bit of its bank from the cycle in which it was staged. When the engine takes an
entry whose bit differs from its bank's bit, or whose bank begins to drain in that
cycle, it compares nothing for it and reports it on ``late_increment``. A late pixel
increment and a late entry can come in one cycle, so the histogram keeps a count of the
pulses it owes and gives one per cycle.

Run control contract
^^^^^^^^^^^^^^^^^^^^

The histogram relies on run control for the rules below. Each rule is checked by a
simulation assertion in the RTL, outside ``SYNTHESIS``, so it is active in the Icarus
smoke test, in the Verilator unit testbench and in the top-level testbench. A failed
check prints an ``ERROR`` line in Icarus, which fails ``make histogram-smoke``, and
stops a Verilator run with an error. ``make histogram-assert-selfcheck`` runs the smoke
test once on each bad input in the table and fails unless that check fires.

================================================  =========  ================================
Rule                                              Bad input  Why
================================================  =========  ================================
No counter pulse for a draining bank              ``PULSE``  its counter words are being read
No pixel tag moved to a draining bank             ``TAG``    its spectrum is being read
A clear after reset lasts 4,095 cycles or more    ``RESET``  an increment ahead of a sweep
                                                             is zeroed by it
Any other clear lasts 8 cycles or more            ``CLEAR``  each counter row is cleared in
                                                             its own one of the 8 slots
No increment between a reset and its clear        ``EARLY``  the memories still hold old
                                                             counts
No new drain of a bank while its late entries     ``EPOCH``  the epoch bit would flip back
                                                             and count such an entry
================================================  =========  ================================

The clear lengths follow from the RTL. The run sweep issues bin 0 in the second
``mem_clear`` cycle and one bin per cycle after it, and an increment given in the first
cycle after ``mem_clear`` reaches the run pipeline two cycles later. A clear of
2^12 - 1 = 4,095 cycles therefore lets the sweep issue bin 4,095 just before that
increment. A clear of 4,094 cycles loses an increment of bin 4,095 in the first cycle
after it. The pixel sweep waits four cycles and then issues 2,048 words, which needs
2,051 cycles. The counter rows take turns at one adder over 8 slots, and a row is
cleared in its own slot, so a clear needs 8 cycles. The six counter rows and the 32
window rows of the release 1.2 plan would need 38 or more slots if the windows joined
the rotation. They do not, because the stale bits clear the window rows in one cycle,
so 8 is the figure for every clear after the first. ``run_control`` gives 4,096 cycles
after a reset and 512 at run start.

A bank's drain waits for its swap hold of 1,024 cycles, and advances come at least 64
cycles apart, while a late entry leaves the queue within 16 x 4 + 16 = 80 cycles. The
``EPOCH`` rule therefore holds for run control as specified and is checked only to
catch a change to it.

Histogram proof
^^^^^^^^^^^^^^^

``make histogram-formal`` checks count conservation on a reduced histogram
(``tb/histogram/formal_conservation.sv``) by bounded model checking with SymbiYosys.
It has 4 pixel bins in 2 words per bank, 4 run bins, 2-bit pixel counts, 3-bit run
counts, a 2-entry drain FIFO, and 3-bit counter and window counts in the counter and
window tasks. The queue, the 16 windows, the four lanes and the 8 counter slots are
full size. A bound of N means that no trace of N cycles from reset, under the
environment's assumptions, breaks an assertion. It says nothing about longer traces.
Each cover task must reach every cover point within the bound of its check, which
shows that the bound takes in the case named below. Each task runs in one mode, as a
run does, and a change of ``sca_mode`` between runs is not in the proof.

============  =====  ===================================================================
Task          Bound  What is checked, and the deepest case reached within the bound
============  =====  ===================================================================
``pixel``     35     every drained pixel word equals the accepted increments of its bin,
                     saturated, with ``late_increment`` and ``hist_over`` exact. A
                     saturated count by step 13, and a second drain of a bank by step 34.
``run``       26     every run spectrum word read lies between the counts at the start
                     and at the end of the read.
``sweep``     26     the clear after reset, without increments.
``counters``  40     in spectrum mode, the three counter words of each drain equal the
                     pulses of that bank since its previous drain, saturated. A
                     saturated counter by step 30.
``windows``   36     in SCA mode, each window word equals the entries of that bank
                     that hit the window and were taken before its drain began, each
                     entry that is not queued is reported on ``window_lost`` only when
                     15 or more entries wait, and each late entry or increment gives
                     exactly one ``late_increment`` pulse. A late entry by step 26, a
                     loss by step 32 and a window count of two by step 34.
============  =====  ===================================================================

The counter and window tasks clear with a ``mem_clear`` of 8 cycles and load the
windows in it, as a run start does. Conservation across more than two drains of a
bank, a count that saturates at 2^32-1 and traces longer than the bounds are left to
the unit testbench. On this machine the nine tasks took 2 minutes 48 seconds on three
cores, with ``windows`` the longest at 168 s and ``pixel`` at 130 s.
``make histogram-formal-broken`` must find a counterexample with the forwarding of the
read-modify-write pipeline broken, and ``make histogram-formal-window-broken`` one with
an entry taken in the first cycle of its bank's drain still counted.

trace_buffer
~~~~~~~~~~~~

.. code-block:: systemverilog

    module trace_buffer (
        input  logic        clk,
        input  logic        rst,
        input  logic [13:0] sample,
        input  logic        inh,
        input  logic        own_trigger,
        input  logic        any_trigger,
        input  logic        ext_trigger,
        input  logic [47:0] timestamp,
        // registers TRACE_CTRL (0x04) and TRACE_STATUS (0x05), offsets as in the channel map
        input  logic        reg_req, reg_write,
        input  logic [7:0]  reg_addr,
        input  logic [31:0] reg_wdata,
        output logic        reg_ack,
        output logic [31:0] reg_rdata,
        output logic [3:0]  reg_error,
        input  logic        read_start,     // one cycle
        output logic        read_busy,
        output logic [31:0] read_data,      // 3 words (trigger position, timestamp, zero), then 512
        output logic        read_valid,
        input  logic        read_ready
    );

event_list
~~~~~~~~~~

.. code-block:: systemverilog

    module event_list (
        input  logic        clk,
        input  logic        rst,
        input  logic        run_start,
        input  logic        list_enable,
        input  logic [47:0] timestamp,
        input  logic [7:0]  sync_low,       // sync count bits 7:0
        input  logic [7:0]  event_valid,    // accepted events only
        input  logic [7:0][1:0]  event_filter,
        input  logic [7:0][15:0] event_energy,
        input  logic [7:0][47:0] event_time,
        input  logic [7:0][3:0]  event_pixel_tag,
        input  logic [7:0][1:0]  event_sync_gen,
        input  logic [7:0]  event_no_cf,
        input  logic        marker_valid,   // one cycle, marker record from run_control
        input  logic [63:0] marker_record,
        output logic [63:0] list_record,    // to readout
        output logic        list_valid,
        input  logic        list_ready,
        output logic [12:0] list_level,
        output logic [31:0] list_dropped,
        input  logic [16:0] flush_cycles,   // LIST_FLUSH in core cycles, from run_control
        input  logic        flush_request,  // one cycle, the STOP flush
        input  logic        list_block_start, // from readout, a block takes its size
        output logic        list_send,      // a block is due
        output logic        list_priority   // STOP flush records remain
    );

run_control, readout and core_regs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``run_control`` owns the global core registers, the timestamp, the pixel number and
the bank table, the timing lines, the markers and the drain requests. ``readout``
takes pixel drains, list records, trace reads, run spectrum reads and core status
packets and writes whole packets into the upstream FIFO, 64 bits and two first-word
marks per cycle. ``core_regs`` decodes the core address space (global registers,
channel registers, broadcast) behind the core end of ``reg_handshake`` and ends every
access with ``BUSY`` while ``mem_clear`` follows a core reset.

Upstream FIFO write side:

.. code-block:: systemverilog

    output logic [63:0] up_data,     // bits 31:0 go on the bridge first
    output logic [1:0]  up_first,    // first-word mark of each half
    output logic        up_valid,
    input  logic        up_ready,

reg_handshake
~~~~~~~~~~~~~

.. code-block:: systemverilog

    module reg_handshake (
        input  logic        ctrl_clk,
        input  logic        ctrl_rst,
        input  logic        req,            // one cycle
        input  logic        write,
        input  logic [15:0] addr,
        input  logic [31:0] wdata,
        output logic        done,           // one cycle
        output logic [31:0] rdata,
        output logic [3:0]  error,
        input  logic [15:0] timeout,
        input  logic        target_clock_lost,  // ctrl domain
        input  logic        tgt_clk,
        input  logic        tgt_rst,
        output logic        tgt_req,        // one cycle in tgt_clk
        output logic        tgt_write,
        output logic [15:0] tgt_addr,
        output logic [31:0] tgt_wdata,
        input  logic        tgt_ack,        // one cycle, any later cycle
        input  logic [31:0] tgt_rdata,
        input  logic [3:0]  tgt_error
    );

adc_phy
~~~~~~~

.. code-block:: systemverilog

    module adc_phy (
        input  logic       dco,
        input  logic       fco,
        input  logic [7:0] lane,
        input  logic       eclk_stop,       // ECLKSYNCB STOP
        input  logic       divider_reset,   // CLKDIVF and IDDR71B RST
        input  logic       align_word,      // from adc_receiver, rx domain
        input  logic [6:0] delay_target,    // RX_IN_DELAY, rx domain
        output logic       clk_rx,
        output logic [6:0] fco_word,
        output logic [7:0][6:0] lane_word,
        output logic [6:0] delay_tap,       // taps now set on all nine lines
        output logic       delay_busy,
        output logic       delay_limit      // CFLAG of any line
    );

The nine ``DELAYF`` of an ADC share ``LOADN``, ``MOVE`` and ``DIRECTION``, so they
always hold the same setting. The stepper that drives them runs in the receive clock
and has no reset, because a receive reset does not change the delay lines. It loads
``DEL_VALUE`` 0 in the first receive cycle after configuration and then moves one tap
every three cycles until ``delay_tap`` equals ``delay_target``. It stops while the
receive clock is stopped and goes on when the clock returns.

adc_receiver
~~~~~~~~~~~~

.. code-block:: systemverilog

    module adc_receiver (
        input  logic        rx_clk,
        input  logic        rx_rst,
        input  logic [8:0][6:0] rx_words,   // 8 data lanes, FCO in index 8, Q0 in bit 0
        output logic        alignwd,        // to CLKDIVF
        output logic        aligned,        // rx domain
        output logic        align_failed,
        output logic        loss,           // rx domain, loss of alignment
        output logic [3:0]  slips,
        output logic [31:0] frame_errors,
        input  logic        core_clk,
        input  logic        core_180_clk,
        input  logic        core_rst,
        input  logic        fifo_restart,   // core, one cycle
        input  logic        edge_select,    // RX_PHASE.EDGE
        input  logic [2:0]  delay,          // RX_DELAY of this ADC
        input  logic        core_90_clk,
        input  logic        calibrate,      // core, one cycle, run the phase detector
        output logic        calibrate_done,
        output logic        calibrate_edge, // edge chosen by calibration, with calibrate_done
        output logic [1:0]  phase_quadrant, // winning quadrant of the last 4,096 cycles
        output logic [11:0] phase_votes,
        output logic        phase_warning,
        output logic [3:0][13:0] samples,   // core, one per channel each cycle
        output logic        samples_valid,
        output logic        heartbeat_lost, // core
        output logic        fifo_error      // core, overflow or underflow
    );

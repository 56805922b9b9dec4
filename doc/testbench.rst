Top-level testbench
===================

The top-level testbench (``tb/top/tb_top.sv``) runs ``ballast_top`` in Verilator
with the board around it: two serial ADC models on the LVDS pins, an SPI slave model on
the setup port of each ADC, the three board clocks with their PLL models, a bridge host
model on the FIFO pins and the timing lines. Every run is compared with the reference
model. The cases, scenarios a to v and their checks are listed in
``tests/cases/top/README.md``, and the scenarios that need more than a line are
described here, as are bridge_write, bridge_record, bridge_stop, bridge_read_stop,
bridge_drain and cal_edge.

You run it with these targets:

====================================  =======================================================
Target                                Scenarios
====================================  =======================================================
``make test-top``                     a, d, e, b, c (CI)
``make test-top-extra``               f to o (CI)
``make test-top-counters``            r to v, bridge_write, bridge_record, cal_edge (CI, a
                                      lane of its own)
``make test-top-resets``              p and q (CI, a lane of its own)
``make test-top-resets-selfcheck``    p and q with their faults planted, every listed check
                                      must fail (CI, after ``test-top-resets``)
``make test-top-full``                a, d, e, b, c with every ADC phase step, then p and q,
                                      with a simulated time limit of 150 ms
``make test-top-extra-selfcheck``     f to o on bad inputs, every listed check must fail
``make test-top-counters-selfcheck``  the same scenarios with the faults of r to v planted,
                                      every listed check must fail
``make test-top-bridge``              bridge_stop (3 runs), bridge_read_stop (5 cases) and
                                      bridge_drain (CI, a lane of its own)
``make test-top-bridge-selfcheck``    the same with one bridge_stop run and the faults of
                                      ``bridge_stop_bad.txt`` planted, every listed check
                                      must fail (CI, after ``test-top-bridge``)
``make test-top-bridge-full``         bridge_stop (30 runs) and bridge_read_stop (24 cases)
``make test-top-bridge-edges``        the 24 bridge_read_stop cases with ``+pll_coast=0``,
                                      which measures the bridge edges that a command needs
                                      after its last word
``make test-top-bridge-fall``         bridge_write and bridge_record with the bridge clock
                                      stopped on a falling edge
====================================  =======================================================

``TB_TOP_EXTRA_SCENARIOS=l,n`` and ``TB_TOP_COUNTERS_SCENARIOS=u`` pick scenarios, and a
run of the testbench binary with ``+scenarios=q`` runs one alone after the power-up and
latency setup.

Models
------

=======================  ========================================================================
Model                    Function
=======================  ========================================================================
``adc_serial_model``     Frames of four channels on two lanes each, DCO and FCO, with phase,
                         drift and a DCO stop
``adc_spi_model``        Three-wire serial port of one ADC: decodes and checks every frame
                         and keeps an 8-bit register file at 13-bit addresses
``EHXPLLL``              Locks 100 input cycles after its reference is seen steady. When the
                         reference stops, the outputs run on at their last period for
                         ``+pll_coast=N`` reference periods (8 if not given), then ``LOCK``
                         drops and the outputs stop low. A change of period drops the lock
                         at once.
``DCCA``                 Passes its input while enabled. The instance
                         ``bridge_clock_buffer`` of ``tb_top`` delays ``clk_bridge`` by
                         2.4 ns, an assumed clock tree insertion delay.
=======================  ========================================================================

The testbench drops the lock of a PLL by holding its input clock with ``force`` for
2 us, or for 4 to 8 us in the bridge scenarios. With the default coast of 8 the PLL
model gives 8 more rising edges after the last reference edge and then clears
``LOCK``. With ``+pll_coast=0`` it gives none, and it gives every output edge 1 ps
after the reference edge of the same instant, so that a missing reference edge is seen
before the output edge is due. It restarts its outputs on the second
reference edge after the release and locks 100 edges later. The control reset follows
the lock at once. The usb and core resets assert about 0.3 us after the input stops,
once the quiesce request has been raised for 8 control cycles, and end after the lock
returns.

The usb PLL deskews ``clk_usb`` to the ``usb_clk`` pin, and ``clk_bridge`` comes from
the pin through ``bridge_clock_buffer`` without deskew, so ``clk_bridge`` rises one
clock tree insertion delay after ``clk_usb``. nextpnr gives the global networks no
delay, so the buffer model takes an assumed 2.4 ns, which gives the simulation the same
order of edges. Without it both clocks would rise in one time step and
the capture of the bridge edge toggle would race.

The bridge host model works as the bridge in 245 synchronous FIFO mode. It decides
each transfer at the falling edge of ``usb_clk`` from the pins that the bridge sees at
the next rising edge (``WR_N`` and ``TXE_N`` low upstream, ``RD_N``, ``OE_N`` and
``RXF_N`` low downstream) and makes it at that rising edge, if it comes within a
period. Only then does it count the word, pass it to the packet parser and fire
``host_took`` (upstream) or ``host_gave`` (downstream). The monitors that count host
words (the raw word list of the bridge scenarios and the word account of j and k) wait
on ``host_took``. ``TXE_N``, ``RXF_N`` and the bus change 1 ns after a rising edge and
keep their levels while the clock is stopped. Besides its random stalls, the host can
refuse edges in a fixed pattern. With ``refused_per_ten`` set to ``N`` it holds
``TXE_N`` high at edges ``10 - N`` to 9 of every ten, numbered by ``usb_edges``, and
notes for each pixel record the bridge edges from its header word to its last word.
Only bridge_drain sets it.

ADC setup port
--------------

``adc_spi_model`` starts a frame when chip select falls and applies it when chip
select rises after exactly 24 rising SCLK edges. A frame cut short is counted and
dropped. The frame layout is the one of the control domain design (ADC setup port).
Each model checks the following and counts every breach as an error:

=============================================  ===========================================
Check                                          Limit
=============================================  ===========================================
SCLK level when chip select moves              low
SCLK edges while chip select is high           none
Rising edges per applied frame                 exactly 24
W1:W0                                          00, one byte
Chip select to the first rising edge           at least 2 ns
SCLK high and low times                        at least 10 ns each
SDIO setup and hold around a rising edge       at least 2 ns each, every master bit
Last falling edge to chip select rising        at least 2 ns
=============================================  ===========================================

The time limits are assumed serial port figures of the ADC data sheet and must be
checked against it at bring-up. The model drives read data 10 ns after each falling
edge from the sixteenth on, and samples SDIO as it stood just before each rising edge.
The hold check looks 2 ns after every rising edge at which the model takes a master
bit, the sixteenth of a read included, and fails on any change of the line in that
time. The master releases SDIO on the falling edge after the sixteenth rising edge, so
a release on that rising edge is a hold error. The check sees a release only where the
pull-up then moves the line, that is when A0 is 0. The testbench also counts control
cycles in which ``spi_master`` and the model drive SDIO together.

The unit smoke test of the setup port (``tb/ctrl/smoke_spi.sv``, run by ``make
smoke-ctrl``) uses the same model on both ADCs with the pull-ups of the pinout and
reads addresses with A0 at 0 and at 1. ``make smoke-spi-selfcheck`` runs it with
``spi_master`` built to release SDIO on the sixteenth rising edge, as release 1.0 did,
and passes only if the hold check of ADC A fails.

Trace capture
-------------

Scenario m checks every trigger source at both limits of ``TRACE_PRE``. It runs the
``trace`` case twice, with four captures armed in each run on channels of their own.
Channel 2 has pulses at cycles 1,501 and 1,650 and the model probe, and the other
channels carry noise only.

========  ========  ========  ==============  ========  ==============================================
Run       Channel   Source    ``TRACE_PRE``   Armed at  Trigger expected
========  ========  ========  ==============  ========  ==============================================
1         2         own       1,023           80        first own trigger from the arm plus 1,023
1         6         any       0               160       first trigger of any channel after the arm
1         3         trig_in   1,023           240       edge line + 3, an earlier edge at 1,100 ignored
1         4         software  0               1,000     cycle of the ARM and software trigger write
2         2         own       0               80        first own trigger after the arm
2         6         any       1,023           160       first trigger of any channel from the arm
                                                        plus 1,023
2         3         trig_in   0               240       edge line + 3, edge at line 900
2         4         software  1,023           320       arm plus 1,023, software trigger sent at 700
========  ========  ========  ==============  ========  ==============================================

A trig_in edge that first reads high on stimulus line ``p`` acts in cycle ``p + 3``,
as every timing input does, so its trigger cycle is ``p + 3``. The testbench puts the
edges on the pins itself, and the reference model does not use them. For each capture
the testbench checks the header, takes the trigger cycle from the timestamp word and
checks it against the rule of its source, and compares all 1,024 samples with the
stimulus and their trigger and inhibit bits with the model. For a software trigger
only a window is known, from the cycle the write was sent to the cycle its reply came
back. The scenario also checks that an ARM during a readout takes effect after it,
that a readout of a capture still waiting for its trigger gives trigger position 0 and
stops the capture, and that a write to ``TRACE_STATUS`` ends with ``READ_ONLY``.

The first run of scenario m found two faults in ``ballast_top``. The any-channel
trigger reached the trace buffers one cycle after the own trigger, through its register
stage, so its timestamp word and trigger position were one sample late. The trigger
input reached them without the channel latency, so its trigger position lay nine
samples before the sample of the cycle in which the input acts. The own trigger and
the inhibit now take the same register stage, the samples and the trace timestamp one
more, and the trigger input is delayed by the channel latency.

Pixel counters, list blocks and STOP
------------------------------------

Every pixel record is compared with the model word by word, the 24 extension words
included, and a record whose length differs from the model's fails before its extension
words are looked at. STOP lands a few cycles away from its stimulus line, so a record
whose pixels reach STOP has its word 3 moved by that many cycles, and so has the live time
of every channel that is live on the STOP line.

After every run compared in full, ``check_record_counters`` (in
``tb/top/tb_top_runs.svh``) sums the extension words of the full records and compares the
sums with ``LIVE_TIME``, ``INPUT_COUNT`` and ``OUTPUT_COUNT`` of each channel, read after
the run. It also checks that no record's live time exceeds its word 3. It takes the
records that the host model stored since the run started (``pixel_words``, from
``pixel_window_first`` on), so every record of the run must have arrived uncut, with 8,222
words or 6 in a short record. When a record carries the late bit, the output counts are
printed and not compared. The rate runs call the same task.

The cases of the pixel counters and of STOP, with the scenario that covers each:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Case
     - Scenario
     - Checked beyond the model comparison
   * - Gate low in part of every pixel and across two advances
     - r
     - model's live time at least 500 cycles short of word 3 in every pixel and channel
   * - Inhibit pulses with their hold, across an advance and in the run start
     - r
     - extension sums against the counters
   * - First pixel of a run
     - r, s
     - s takes an advance at cycle 300, inside the start inhibit, so pixel 0 has no
       live time
   * - Receiver loss and realignment in mid-pixel
     - v, b
     - live time of the lost channels at least 1,000 cycles short in that pixel, never
       above the model
   * - Overrun from a host stall, advances at the 2,048-cycle minimum dwell
     - t
     - one ``MERGED`` record of 12 pixels, live time at most word 3
   * - Two advances 64 cycles apart, one sooner that waits
     - s
     - the model merges them into one record of 11,000 cycles
   * - Sync in mid-run
     - s, e
     - s puts the sync inside the merged pixel
   * - Core reset in mid-run, next run compared
     - b
     - ``cal`` run after the reset, in full
   * - Advances waiting at STOP
     - s
     - ``RUN_STATUS`` bit 9 set, then cleared by a write of 1. r checks that it stays
       clear
   * - STOP with events in the decision queues, immediate START
     - u
     - see below
   * - Blocks of 256 records at the full list rate
     - f
     - headers under 1% of the list words
   * - Level past 2,048 records with nothing lost
     - f
     - 150 us stall from the start of a drain
   * - 13-bit ``LIST_STATUS`` with a full FIFO
     - g
     - reads 4,096 during the 769 us stall

Scenario u runs the ``stop_flush`` case four times back to back, with ``LIST_FLUSH`` at 1,
100, 1,000 and 100 us. Every channel has a step between 240 and 100 cycles before STOP, so
every channel has an event in its decision queue at STOP and the model decides eight
events after it. ``LIST_FLUSH`` is latched at START, so the testbench writes the flush time
of the next run during each run and writes START as soon as ``RUN_CTRL`` shows the run
ended. The list records that arrive between the last pixel record of one run and the last
pixel record of the next must be exactly that run's records, each channel in order and
the markers in order. A record left behind at STOP therefore fails two runs, the one it
belongs to and the one whose stream it enters.

Three monitors in ``tb/top/tb_top_counters.svh`` watch the core clock during u and f:

* The upstream FIFO write port is split into bus words with their first-word marks. A
  marked word inside an open packet, or an unmarked word outside one, is a packet cut by
  another.
* Each list FIFO write (the arbiter's accept, one cycle before the write) is paired in
  order with its read at the readout, which gives every record's wait. The wait must not
  exceed the flush time of its run plus the longest packet other than a list block that
  was at the upstream port during the wait, plus 300 cycles for its own block (258 words)
  and the arbiter.
* At each ``list_block_start`` of ``readout``, the block must take min(level, 256)
  records, where level is ``list_level`` in that cycle and the size is the count in the
  received block header, paired in order. The block must also be due, by a level of 256,
  by the flush timer or by the STOP flush (``list_priority`` high). The flush timer is
  rebuilt from the rule of the functional specification (List blocks) from the writes and
  block starts, and is allowed to run out up to 4 cycles early against the rebuilt one.

SCA mapping
-----------

The SCA scenarios run with ``make test-top-sca``. Each SCA record is compared with the
model word by word, all 158 words, and each run's window sums are checked against the run
spectrum where the functional specification (SCA mapping) says they are equal. The
windows are those of ``TB_TOP_SCA`` in ``mk/tb_top.mk``: overlapping bands, single bins at
both ends and in the Mn K-alpha peak, every bin, two windows off and window 15 at its
reset value.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Case
     - Scenario
     - Checked beyond the model comparison
   * - SCA run with the gate, inhibit pulses, two advances 64 cycles apart and STOP
     - w
     - one ``MERGED`` SCA record for the close advances, five records in all
   * - Receiver loss of ADC B in mid-pixel
     - w
     - channels 4 to 7 of every record closed before the loss, word by word; live time
       of the lost channels at least 1,000 cycles short, never above the model
   * - Window writes in the first access after START, in the start phase, in the run
       and after STOP
     - x
     - ``BUSY`` for every refused write, the windows read back unchanged, a write after
       the run is accepted
   * - Spectrum run, SCA run, spectrum run, each started as the last one ends
     - y
     - record lengths of 8,222 and 158 words in turn
   * - Two SCA runs after a completed run spectrum clear, a third without one
     - z
     - window sums equal to the run spectrum over each window after the clear; without
       it, the run spectrum read holds the earlier read plus the model's spectrum of the
       run
   * - Late increment in spectrum and SCA mode
     - late
     - see below

No register setting gives a late increment, so the late scenario forces the end of a
swap hold early (``dut.run.hold_count`` set to zero), and its log says so. A pulser step
on every channel 120 cycles before the advance then gives increments that arrive after
the bank began to drain. The testbench notes the cycles in which the bank's drain began
and its header left, writes them as ``drain`` and ``leave`` lines of a host file, runs the
model with it, and compares every word. In SCA mode a run spectrum read holds the readout,
so the late bit lands on the late event's own pixel, whose header has not yet left.

Scenarios j and k keep a word account of the upstream and reply FIFOs across each usb
reset: every word written into a FIFO must reach the host or be counted in
``UPSTREAM_DISCARD``. ``make usb-top-uncounted`` builds the design with the bridge's
count held at zero and must fail scenario k.

Resets of one domain
--------------------

A port assertion in ``tb/top/tb_top_resets.svh`` samples every port at every edge of
its clock from power-up on. While the reset of the logic behind a port is asserted,
the port must take no transfer. After the release the assertion records the cycle of
the first transfer, counted from 1 for the first cycle after the reset ends. The
reset and the transfer are taken as they stood just before the edge, so a reset that
asserts in the same instant as an edge counts from the next edge on.

==================================  =====================================  ============================
Port                                Transfer                               Reset
==================================  =====================================  ============================
Command FIFO read                   ``cmd_valid`` and ``cmd_ready``        ctrl
Reply FIFO write                    ``reply_valid`` and ``reply_ready``    ctrl
Register requests                   ``bus_req``                            ctrl
Control unit requests               ``spi_reg_req``, ``reset_reg_req``     ctrl
ADC SPI pins                        chip select low, SCLK high or SDIO     ctrl
                                    driven
Command FIFO write                  ``command_valid``, ``command_ready``   usb or ``bridge_both_reset``
Reply FIFO read                     ``reply_usb_valid``, ready             usb or ``bridge_both_reset``
Upstream FIFO read                  ``up_usb_valid``, ``up_usb_ready``     usb or ``upstream_both_reset``
Bridge strobes                      WR_N or RD_N low                       usb
Upstream FIFO write                 ``up_valid`` and ``up_ready``          core or ``upstream_both_reset``
Core register target                ``tgt_req[0]``                         core
rx_a and rx_b register targets      ``tgt_req[1]``, ``tgt_req[2]``         rx_a, rx_b
==================================  =====================================  ============================

Every run ends with the check that no port took a transfer in reset, and prints the
first transfer after each release. Each scenario below also checks its own ports.

The resets of one domain, each with the scenario that covers it and the access that
follows its release, are listed below. The cycles are counted by the port assertion
in the clock of the port, in the runs named under Run times.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Reset source
     - Covered by
     - Access after the release
   * - ctrl, control PLL (PLL_UL) loses lock
     - n, in the ``coincident`` run, with a 260-word reply on its way up, a second
       reply being written and an SPI frame cut after 10 SCLK edges
     - Eight reads wait at the bridge during the reset. The first command word is
       taken in control cycle 14, the first control unit request is made in cycle 32
       and the first core or rx request in cycle 56, and every read ends OK with the
       reset values.
   * - ctrl, configuration
     - every run, before the scenarios
     - The ID read after ``CORE_READY``, not in the first cycle.
   * - core, ``RESET_CTRL`` bit 0
     - b (during a pixel drain, with 160 write and read pairs queued) and k (list at
       the full rate)
     - The first core request comes in core cycle 23 in b and 14 in k and ends
       ``BUSY``. The first OK follows the 4,096-cycle clear.
   * - core, core PLL (PLL_LL) loses lock
     - p, sample reference stopped for 2 us during a pixel drain
     - 300 reads queued end with ``RESET``, then with ``BUSY`` from the first core
       request in core cycle 22, then OK with the reset value of ``TS_PRESET_LO``.
   * - usb, ``RESET_CTRL`` bit 3
     - b (after 3,000 words of a pixel record), j (between a write header and its
       data) and k
     - The fill run starts in usb cycle 3. Host words are taken only after the 16,384
       fill words and the 512 host fill words, so the first command is written in
       usb cycle 22,901 in b and 17,446 in j.
   * - usb, usb PLL (PLL_UR) loses lock
     - p and bridge_record, inside a pixel record, and bridge_write,
       during a register write
     - As for the software reset. The first command after the fill runs is written
       in usb cycle 17,427 in p and 16,918 in bridge_write. It is a ``SCRATCH`` read
       that ends OK with its earlier value in p and an ``ID`` read in bridge_write.
   * - rx_a, ``RESET_CTRL`` bit 1 or ``RX_CTRL`` bit 0
     - q, in the ``cal`` run with 60 ``RX_ALIGN_A`` reads queued. The
       setup and scenario c realign without reads queued.
     - The first rx_a request in rx cycle 18, ``RESET`` before it and OK from it on.
   * - rx_b, ``RESET_CTRL`` bit 2 or ``RX_CTRL`` bit 8
     - q, as for rx_a
     - The first rx_b request in rx cycle 18, as for rx_a.
   * - rx_a, loss of alignment
     - b, DCO of ADC A stopped for 1,500 cycles mid-run
     - A read during the stop ends with an error. The release is followed by the
       alignment reads of the testbench, not by a read in its first cycle.
   * - rx_b, loss of alignment
     - l (ADC B powered down past an alignment timeout) and o (DCO stopped right
       after a read is sent, and again while the realignment settles)
     - The read cut by the stop ends with ``RESET``. No read is queued for the
       release.
   * - Quiesce timeout
     - not covered here, because ``readout`` and the usb side of the image always
       answer the quiesce request. The reset control smoke test covers it.
     -

The S5 assertion of scenario k watches the FIFO enables at the instant a software
reset asserts, which the quiesce step makes safe. A usb or core PLL loss raises the
quiesce request too, but the PLL model has stopped the clock of that domain by then,
so its enables keep the values of the last edge. A control PLL loss resets both sides
of the command and reply FIFOs. Scenarios n, p, bridge_write and bridge_record
therefore disarm the S5 assertion for the loss and keep the port assertion.

Bridge resets and the capture edge
----------------------------------

The bridge stops ``usb_clk`` while it is in reset, so the usb PLL loses lock and the
usb domain is reset while the control and core domains run on. Only the usb side of
the command, reply and upstream FIFOs is reset. Scenarios bridge_write, bridge_record,
bridge_stop and bridge_read_stop stop the bridge clock with ``force`` and keep the word
account of scenario b, in which every word written into the reply and upstream FIFOs
must reach the host or be counted in ``UPSTREAM_DISCARD``. The clock holds the level it
had after its last rising edge, high or low as the scenario chooses, and
``+bridge_stop_on_fall`` holds every stop low from the next falling edge. The host
model empties its queue of host words at the stop, as the bridge empties its FIFOs in
reset. Scenario cal_edge checks the phase warning around a calibration of ADC A.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Scenario
     - Input
     - Checked beyond the word account and the port assertion
   * - bridge_write
     - A write of 256 registers to channel 2 from offset 0x08 (header
       ``0x2FF01188``). Offset 0x28 is a hole, so at most 32 accesses are made. The
       bridge clock stops 0.5, 1.5 and 2.8 us after the bridge takes the last data
       word, for 5, 8 and 4 us. The host sends its 512 fill words after
       ``USB_RESYNC``, then reads ``ID``.
     - The write's accesses are under way when the clock stops. Exactly one reply to
       the write arrives ahead of the ``ID`` reply, or its words are counted with
       word 3 = 1. The registers that hold the written values are the first ones from
       offset 0x08, as many as the accesses in the reply's status word, and the
       others keep their values.
   * - bridge_record
     - The ``gate`` case. The bridge clock stops after 2,000 and 5,000 words of the
       first pixel record, for 5 and 7 us, and the run goes on to STOP.
     - The words of the cut record received before the fill run plus the
       ``UPSTREAM_DISCARD`` count with word 3 = 0 equal the record length. Every
       later record arrives whole, and the records, list and counters are compared
       with the model.
   * - bridge_stop
     - The ``bridge_stop`` case. On each run the test seed picks a word of the first
       full pixel record (1 to 8,221), a level (high or low) and a stop of 4 to 8 us.
       The bridge gives its last rising edge with that word and stops its clock with
       ``TXE_N`` low. The host sends its 512 fill words after ``USB_RESYNC`` and the run
       goes on to STOP.
     - The words of the cut record received before the fill run plus the
       ``UPSTREAM_DISCARD`` count with word 3 = 0 equal 8,222. Every other pixel that
       the model closes arrives exactly once, uncut, as a record of 8,222 or 6 words,
       and the channel counters and run registers equal the model's.
   * - bridge_read_stop
     - A write of 32 registers to channel 2 from offset 0x08 (header ``0x21F01188``),
       each word the register's value with bit 0 inverted. The bridge gives its last
       rising edge with the word ``k`` before the end (``cutK``) or ``E`` edges after
       the last word (``edgesE``), and holds its clock high or low for 4 to 8 us. The
       host flushes the rest of the write, sends its 512 fill words after
       ``USB_RESYNC`` and reads ``ID``.
     - Either one reply to the write arrives, OK after 32 accesses, and all 32
       registers hold the new values, or no reply arrives and none changed. A cut
       write has no reply and no effect, and a write whose 33 words crossed is
       executed (not checked with ``+pll_coast=0``). ``ID`` reads 0x0BA11A57, no reply
       comes for a command the host did not send, and channel 2 offsets 0x00 to 0x06,
       channel 3 offsets 0x08 to 0x27 and ``SCRATCH`` keep their values.
   * - bridge_drain
     - The ``bridge_drain`` case, a spectrum run on the dwell timer at 16,000 cycles
       with list mode off and pulses on every channel. The host refuses edges 7, 8
       and 9 of every ten and sends no command from START until STOP, which comes
       after the second pixel record has left.
     - Each of the first two pixel records (8,222 words) takes at most 16,454 bridge
       edges from its header word to its last word, and the host held ``TXE_N`` high
       at 3 of every 10 edges meanwhile. Every record, the channel counters and the
       extension sums equal the model's, and no ``UPSTREAM_DISCARD``, ``TRUNCATED``
       or framing error occurs.
   * - cal_edge
     - ADC A held at phases whose detector winners are quadrants 3 and 1, with
       ``EDGE`` at core before the first. After each realignment ``RX_CTRL`` bit 1
       is written, ``RX_CORE_STATUS`` is written with 0x3C 4,696 core cycles later
       and read 4,200 cycles after that.
     - ``EDGE`` reads core_180 after the first calibration and core after the
       second, and ``RX_CORE_STATUS`` bit 4 is clear both times. With ``EDGE`` then
       set by hand to core_180, a window of winner 1 sets bit 4.
       ADC A is put back and the ``cal`` case compared in full.

Each case of bridge_read_stop prints the usb edge of the last word and the number of
bridge edges given after it, and whether the write was executed. ``make
test-top-bridge-edges`` runs the 24 cases of the full list with ``+pll_coast=0``, so the
usb clock gives no edge after the last bridge edge. A write whose 33 words crossed is
then executed only if at least three bridge edges follow its last word. The result
was the same at both levels of the stopped clock:

=====================================  ===============  ========
Bridge edges after the last word       Cases            Executed
=====================================  ===============  ========
0, 1, 2                                2 each           none
3 to 7                                 2 each           all
a cut write (1 to 4 words missing)     8                none
=====================================  ===============  ========

With the default coast of 8 every whole write was executed, from 0 further edges on.

On commit 36a72c1, before the bridge port took a transfer only at an edge the bridge
gave, bridge_stop and bridge_read_stop fail with this testbench. ``make
test-top-bridge`` with these two scenarios gives 187 passed, 11 failed and ``make
test-top-bridge-full`` 1,095 passed, 82 failed:

* Every bridge_stop run loses 4 to 6 words of the cut record without a count (8,216
  to 8,218 of 8,222 received or counted in the 30 runs), because the bridge counts
  words as taken at the PLL edges after the stop while ``TXE_N`` stays low.
* Every cut write is executed. The bridge takes the word held on the bus as the
  missing words, so cut 1 writes the right values from a word that never crossed,
  cuts 2 to 4 write a repeated word into the last registers, and the extra copies
  are taken as commands, whose replies the host did not ask for.
* The writes whose 33 words crossed pass, as the bridge raises ``RXF_N`` after the
  last word.

The bound of bridge_drain comes from the list stall budget of the functional
specification, which counts two bridge edges lost each time ``TXE_N`` returns. Of every
ten edges the host gives seven and the bridge writes at five, so a record of 8,222
words needs 16,444 edges. The 10 further edges allow for where the record begins and
ends in the pattern. The scenario prints the edges, the refused edges and the words per
10 edges of each of the two records.

The phases of cal_edge are 13,638 ps and 5,946 ps less the drift that ADC A has
gathered so far, and the drift is held at zero during the scenario. The winners are
checked, each with 4,095 votes, so a change of the receiver or the ADC model that
moves them fails the scenario rather than testing another quadrant.

Line coverage
-------------

The release coverage run (``make release-coverage``, on commit 2e52c18 with the
changes of this work uncommitted) reaches 97.6% of 3,174 RTL lines, or 93.4% counting
every coverage point of a line, in scenarios a to e and f to o. The table gives the six
files that were below 90% before. Their earlier figures come from the run on commit
cffcc6d, which covered scenarios a to e only, so part of the rise in ``trace_buffer``
comes from scenario i. ``rx_regs`` gained ``RX_IN_DELAY`` in between and has 21 lines
now.

=====================  ======================  ================  ===================
File                   Before (cffcc6d)        Now               Every point now
=====================  ======================  ================  ===================
``spi_master``         45.1% of 91             97.8% of 91       97.8%
``trace_buffer``       53.1% of 113            98.2% of 113      38.9%
``adc_restart``        79.4% of 68             97.1% of 68       97.1%
``rx_regs``            81.2% of 16             100.0% of 21      100.0%
``reg_handshake``      82.8% of 128            93.0% of 128      89.1%
``core_regs``          88.3% of 60             100.0% of 60      100.0%
=====================  ======================  ================  ===================

The low every-point figure of ``trace_buffer`` comes from its eight instances, of
which only channels 2, 3, 4 and 6 capture in the CI scenarios. These lines of the six
files stay unreached:

=====================  ============  =======================================================
File                   Lines         Reason
=====================  ============  =======================================================
``spi_master``         94            ``DECODE`` for an unknown offset. ``reg_master`` sends
                                     only 0x08 to 0x0A and 0x0C to this unit.
``spi_master``         177           ``default`` of a four-state machine held in two bits.
``trace_buffer``       73, 85        ``DECODE`` and its read data. ``core_regs`` sends only
                                     offsets 0x04 and 0x05 to a trace buffer.
``adc_restart``        109, 151      ``default`` of the five-state machine.
``reg_handshake``      135, 136,     A withdrawal that the target never confirms. It needs
                       198 to 201    a target clock that stops with no reset behind it, but
                                     a stopped receive clock brings the rx reset within a
                                     few control cycles through the sample FIFO underflow,
                                     and the core clock stops only with the core PLL and its
                                     reset. The register bus smoke test covers it.
``reg_handshake``      178, 179,     A target reset that closes an access after a timeout
                       181           or clock loss withdrew it. The reset comes first at the
                                     top level for the same reason.
=====================  ============  =======================================================

Self-checks
-----------

``make test-top-extra-selfcheck`` runs scenarios f to o on bad inputs and passes only
when every check of its list fails. Scenarios f and l to v read their faults from a file in
``tests/cases/top`` when they run with ``+selfcheck``, one fault a line, and a line
that does not parse fails the run. ``make test-top-counters-selfcheck`` does the same for
scenarios r to v with the faults of ``counters_bad.txt``, and
``make test-top-resets-selfcheck`` for p and q with the faults of ``pll_losses_bad.txt``
and ``receiver_resets_bad.txt``, and ``make test-top-bridge-selfcheck`` for bridge_stop
and bridge_read_stop with the faults of ``bridge_stop_bad.txt``. On commit c6106fb, with the
testbench changes of release 1.1 uncommitted, the first caught all 58 checks of its list
and the second all 18 of its list, and ``make test-top-selfcheck`` caught both its
corrupted list record and its corrupted extension word.

=============================  ===============================================================
File                           Faults
=============================  ===============================================================
``setup_bad.txt``              SDIO inverted between the pin and each ADC model, SCLK of ADC B
                               pulsed while its chip select is high
``trace_sources_bad.txt``      trigger cycle, reference sample and inhibit bit changed for
                               each capture of scenario m, besides the probe that
                               ``corrupt_extra.py`` already changes
``ctrl_reset_bad.txt``         reply FIFO write forced on in the ctrl reset, the SPI frame
                               allowed to end before the loss, the flushed write sent again,
                               an expected list record changed
``register_errors_bad.txt``    an expected list record of the closing pulser run changed
``pll_losses_bad.txt``         an expected list record changed and the receiver loss flags
                               left set after the core PLL loss (scenario p)
``receiver_resets_bad.txt``    expected list records of channels 0 and 4 changed (scenario q)
``list_blocks_bad.txt``        the first block of scenario f one record longer than its start
                               level allows, 64 more block headers counted, the first pixel
                               header taken as two words short
``bridge_stop_bad.txt``        the received words of the first cut record taken as one fewer,
                               the last record of that run taken as missing, a cut write
                               sent again after the ``ID`` read, a channel 3 register
                               changed, one of the 32 registers set back or written, the
                               old values written back after a whole write, a ``SCRATCH``
                               read that the case does not list, the host of bridge_drain
                               refusing 4 of every 10 edges, at which even a bridge that
                               loses two edges per return takes 4 words per 10 edges, and
                               an ``UPSTREAM_DISCARD`` status taken as received after the
                               bridge_drain run
``counters_bad.txt``           an input count of scenario r raised by one, ``RUN_STATUS``
                               read wrong in r, s and v, the figures of each case that the
                               scenario checks in the model's output changed, ``LIST_FLUSH``
                               read back wrong, a live time of t set above its word 3, the
                               boundary between the first two runs of u moved by one list
                               record, the first pixel header of u taken as two words short,
                               the first block of u one record too long, the first wait of u
                               66,000 cycles longer, a lost live time of v set to the model's
=============================  ===============================================================

Run times
---------

The wall times below were measured on this machine with other work running beside
them, each on the commit given with the changes of this work uncommitted. A scenario
time is that of one binary run of the scenario (``+scenarios=l`` and so on) less the
59 s of the run with no scenario, which does the power-up and the latency setup.

==========================================  ============  ===========  =================
Run                                         Wall time     Commit       Result
==========================================  ============  ===========  =================
``make test-top`` (a, d, e, b, c)           633 s         c6106fb      444 passed, 0 failed
``make test-top-extra`` (f to o)            576 s         c6106fb      444 passed, 0 failed
``make test-top-counters`` (r to v)         469 s         c6106fb      352 passed, 0 failed
scenario l                                  30 s          f7e3651      84 passed, 0 failed
scenario m                                  52 s          f7e3651      139 passed, 0 failed
scenario n                                  20 s          f7e3651      78 passed, 0 failed
scenario o                                  28 s          f7e3651      77 passed, 0 failed
scenario p                                  97 s          f7e3651      99 passed, 0 failed
scenario q                                  76 s          f7e3651      114 passed, 0 failed
scenario bridge_write                       25 s          5cd196b      84 passed, 0 failed
scenario cal_edge                           35 s          5cd196b      84 passed, 0 failed
scenario bridge_record                      69 s          5cd196b      120 passed, 2 failed
``make test-top-bridge``                    250 s         bb98b7e      235 passed, 0 failed
``make test-top-bridge-selfcheck``          173 s         bb98b7e      11 of 11 caught
``make test-top-bridge-full``               1,525 s       7ca107a      1,177 passed, 0 failed
``make test-top-bridge-edges``              373 s         7ca107a      411 passed, 0 failed
``make test-top-bridge-fall``               172 s         7ca107a      164 passed, 0 failed
scenario bridge_drain                       55 s          bb98b7e      79 passed, 0 failed
==========================================  ============  ===========  =================

The three runs on c6106fb ran side by side, with the testbench changes of release 1.1
uncommitted. In ``.ci/run`` on an idle machine, with the testbench changes of the
receiver loss flag clear uncommitted on f7a10b7 and the testbench already built,
``make test-top-resets`` (p and q) took 164 s and ``make test-top-resets-selfcheck``
186 s, against 413 s for ``make test-top-counters`` in the longest lane
(``runs/release/ci.md``). The three runs on 5cd196b ran side by side on a machine with
four place and route seeds running, against 44 s for the run with no scenario. Run
alone, bridge_record fails both count checks of its cut at 2,000 words: the bridge
clock stops in the time step of a rising edge that the host model takes and the usb
PLL model does not pass on, so 2,001 words arrive and 6,222 are counted for an
8,222-word record. In the ``test-top-counters`` order it passes. The runs on
7ca107a ran six at a time on this machine, with the bridge clock stop tests of this
page uncommitted. The host model now makes each transfer at the rising edge, and
bridge_record run alone passes (122 passed, 0 failed), as does
``make test-top-bridge-fall``. ``make test-top``, ``make test-top-resets``, ``make
test-top-bridge``, ``make test-top-bridge-edges`` and ``make test-top-bridge-fall``
gave the same counts again, five at a time, with the PLL model as committed, which
sleeps to its next lock look instead of looking at every eighth of a period (431, 180,
200, 316 and 149 s). The runs on bb98b7e had the bridge_drain scenario uncommitted
and ran beside four place and route seeds.

Not covered
-----------

A quiesce timeout is not reached, because the image always answers. Scenarios p and
q run only in ``make test-top-full``, so line coverage does not count them. A bridge
clock stop that cuts a reply or a list block is not run at the top level, and
bridge_read_stop stops the clock only within a few words of the end of one write. The
inhibit
bit of a trace sample is compared with the model probe only on channel 2. On the other
channels it is compared with the run-start inhibit, and the check fails if the stimulus
puts an inhibit pin on such a channel. A software trigger can be placed only within the
window of its register write, which is about 100 cycles wide.

When the control PLL loses lock with a reply on its way up, the usb side pads the cut
reply only when the next reply packet starts, and that comes after the next host
command. Until then every data packet waits behind the cut reply. Scenario n sends its
commands during the reset, so it does not show the wait, and no scenario checks how
long data waits when the host sends nothing.

No scenario takes an advance in the STOP cycle itself, only advances that wait at STOP,
because STOP lands within a few cycles of its line. No counter saturates and no record
carries the late bit, so the saturation at 2^32-1 and the late case of the output count
are not reached. The wait bound and the block rule are checked at 1.2 Mcps in u and at
the full rate in f, and the flush timer is rebuilt with a tolerance of 4 cycles. The
loss of records in a FIFO of 4,096 is reached only by the 769 us stall of g, which starts
with the FIFO empty, not by the worst case of the list stall budget (255 records waiting,
a run spectrum block and a pixel record), which no scenario here sets up.

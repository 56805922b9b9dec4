Protocol models
===============

Two protocols in the design have ordering and replay rules as a main job of their
block: the register access crossing (``reg_handshake``) and the pixel spectrum
read-modify-write with its bank swap (``hist_rmw``, ``histogram`` and the bank logic
of ``run_control``). Each has an explicit-state model in Murphi in ``model/murphi/``,
checked with rumur. The models were written after the RTL, from the RTL and the
specifications, so they check the protocol as it is built and specified. They did
not come before the design.

Running the models
------------------

``make model`` runs them outside CI, together with the build of the reference model,
and ``make murphi`` runs them alone. Both are part of ``make full``. The make
fragment installs the Debian package ``rumur`` when the tool is missing and stops
with an error when that fails. ``model/murphi/check.sh`` then runs each
configuration below: it sets the configuration's constants in a copy of the model,
generates the verifier with rumur (two threads), compiles it with ``cc -O2 -mcx16``
and runs it for at most 300 seconds. A run that times out, does not build, leaves a
``cover`` unreached or ends differently from its expectation fails. The script ends
with a line ``N passed, N failed``, and the logs and traces are kept in
``build/murphi/``.

Every model is one rule per clock edge or per event of the surroundings, and every
register of a step is computed from the values before the edge, as in the RTL.
Fields that are not in use (an idle pipeline stage, a held request after its access,
answer data once given) are undefined, which keeps idle states equal and makes rumur
report any read of them as an error. Progress is checked in two ways. A rule starts
the model again once all its work is done, so that rumur's default deadlock check
(a state with no move other than to itself) catches a protocol that stops. Where
the run time allows, a rumur ``liveness`` property also checks that the idle,
reopened state can be reached from every state.

The results of the last run (``make murphi``, 6 minutes in all) are below. A
configuration marked "must fail" holds a deliberate fault, and it passes only when
the model finds it.

============================  =========  ==========  ========  ===============================
Configuration                 States     Rules       Time (s)  Result
============================  =========  ==========  ========  ===============================
handshake                     9,545,526  38,310,959  75        no error
handshake_progress            1,358,508  5,472,382   52        no error, liveness holds
handshake_early_timeout       14,038     41,794      0         must fail, fails: request taken
                                                               after its error reply
handshake_error_after_ack     12,045     38,886      0         must fail, fails: performed and
                                                               acknowledged access answered
                                                               with an error
histogram_tag_reuse           35,597     66,330      1         must fail, fails: count moved
                                                               to another pixel
histogram_rmw                 3,395,378  11,978,766  92        no error
histogram_late                2,708,618  9,651,878   71        no error
histogram_short_wait          13,117     28,218      0         must fail, fails: drained word
                                                               differs from its counts
histogram_broken_forwarding   2,898      5,649       0         must fail, fails: memory differs
                                                               from the accepted counts
============================  =========  ==========  ========  ===============================

Register access handshake
-------------------------

``handshake.m`` is the message model of one ``reg_handshake`` between the control
clock and one target clock, with the bus master above it and a register unit below
it. It contains the two-bit position and echo, the held request and the held answer,
the two-flop synchronizers of position, echo and close, the reset synchronizers of
the close and the freeze, the grace period, and the target reset, a stopped target
clock, ``target_clock_lost``, the timeout and a control reset.

The two clocks are unrelated, so a control edge, a target edge and each event of
the surroundings may fire in any order. Positions are step numbers 0 to 3. Because
the RTL carries them in Gray code, a synchronizer flop that samples a changing count
takes the old or the new step, and the order of the rules already gives both. Every
synchronizer is therefore the latest value delivered after at least two edges of the
receiving clock, and possibly much later.

A message that the receiving state does not expect is an error:

- the target side sees a position more than one request ahead of its echo,
- the control side sees an echo ahead of its position or more than two steps
  behind,
- the target takes a request whose held access is not the one that opened that
  position, or whose access has already had an error reply,
- the unit gets a request while it is still working on one,
- ``done`` comes with no access outstanding, or a second time for one access,
- an acknowledge belongs to another access than the one taken.

The model checks these properties:

==============================================  ==========================================
Property                                        Check
==============================================  ==========================================
Every access gets exactly one reply             assertions on each reply, deadlock check
                                                and liveness
An access is never performed after an error     assertion at the unit and at the take
reply
No access is performed twice                    assertion at the unit
Reply data belongs to its own access            the unit returns the access number, and a
                                                good reply must carry its own number and
                                                come from a performed access
An error reply for a performed access needs a   assertion on each error reply
target reset, or the grace period ending,
after the take
The target side does nothing in reset           invariant on the freeze
==============================================  ==========================================

Size and limits
~~~~~~~~~~~~~~~

The configuration ``handshake`` has 3 accesses, 1 target reset, 1 stop of the target
clock (which may restart), 1 rise of ``target_clock_lost`` and 1 control reset. Three
accesses are needed because each access takes two steps of the four-step count, so
only the third reuses a position. ``handshake_progress`` has 2 accesses and adds the
liveness pass. With 3 accesses that pass took 368 seconds (8,757,774 states, run by
hand before the unit latency was added), which is over the limit, so it was cut to 2.

The model leaves out the address and data widths (an access is its number), the
target's own error codes (the unit always answers without error), the value of
``BUS_TIMEOUT`` and of ``elapsed`` (the timeout and the end of the grace period are
free events), the reset synchronizer of the control reset (the control side is reset
at once and released two edges later), and the other handshakes of the bus master.

Decisions
~~~~~~~~~

- The grace period may end at any time after a withdrawal, even while the target
  clock runs. This is stronger than the RTL, where 16 control cycles are enough for
  a running target to answer, and it shows that no safety property depends on
  ``GRACE_CYCLES``. ``EARLY_GRACE`` set to ``false`` allows the end of the grace
  period only while the target clock is stopped.
- ``target_clock_lost`` may rise with the clock running and fall again at any time.
- The unit answers 1 to 3 target cycles after ``tgt_req``. The receive registers
  answer after 1 and ``core_regs`` after 2 or 3, because it forwards the request to
  the addressed unit. A first version let the unit take any time, and it found a
  second request reaching a unit that was still working on a request the control
  side had abandoned. With the latencies of the design no such case is reached,
  because the freeze alone lasts three target cycles.
- The master sends the next access only after it has taken ``done``, as
  ``reg_master`` does. After a control reset the master has forgotten its access, so
  that access gets no reply and may still be performed once. This matches the
  control design's description.

Findings
~~~~~~~~

No counterexample was found against the properties above. One claim of the control
design's section on the register access crossing is too narrow. It says that an
access can have taken effect although it returned an error only when the target
clock stops, or a target reset arrives, between ``tgt_req`` and ``tgt_ack``.
``handshake_error_after_ack`` also asserts this claim, and it fails. Its first
counterexample ends the grace period while the target clock runs. Two runs by hand,
one with the grace period ending only while the clock is stopped and one without
clock stops, gave the two cases that the design can meet:

- The unit acknowledges, the target reset asserts in the next target cycle, and the
  freeze cancels the step of the echo. The control side sees the close and answers
  ``RESET`` for an access that was performed and acknowledged.
- The unit acknowledges and the target clock stops before the echo steps. The
  access is withdrawn on its timeout, the grace period ends, and the answer is
  ``TIMEOUT`` for a performed access.

The window therefore runs from ``tgt_req`` until the control side has seen the echo
of the answer, which is two target edges and two control edges after ``tgt_ack``
at the least. The RTL needs no change, because the protocol promises only that an
access is never made after its error reply and never twice, and the host must in any
case treat an error on a write as "may have happened". The specification text should
be corrected to this window. ``tests/cases/murphi/access_error_after_ack.txt``
describes the two testbench cases.

``handshake_early_timeout`` answers a timeout before the target confirms the
withdrawal, as the ``REG_HANDSHAKE_EARLY_TIMEOUT`` variant of the RTL does, and it
must fail. It fails with a request taken after its access returned an error.

Histogram read-modify-write
---------------------------

``histogram_rmw.m`` is the pixel spectrum pipeline of one channel, cycle by cycle,
with the run control around it. It contains:

- the tag table ``tag_bank``, written at each advance, and the input register that
  looks up the bank of an increment's pixel tag,
- the bin stage, which drops and flags an increment to the bank that is draining
  (``late_increment``),
- ``hist_rmw`` with its stages E, Q, C and W, the forwarding from Q and C by counting
  their increments, the forwarding from W through ``h_value``, the clear by a zero
  operation, two lanes per word, saturation and the memory,
- the drain in the histogram: the wait of four cycles, one word per cycle when no
  increment is waiting, the credit and the output FIFO, and ``drain_busy``,
- the bank logic of ``run_control``: current bank, overrun merge, ``bank_busy``, the
  swap hold, the record descriptor queue, ``drain_start``, ``drain_taken``,
  ``record_drained`` and the release of the bank, and ``RUN_CTRL.STOP``,
- a readout that may stall on any cycle.

An increment is issued by an event of the current pixel or of one of the two pixels
before it, no later than ``LATENCY`` cycles after that pixel closed, and events come
in trigger order, as they do from one channel.

The model checks these properties:

==============================================  ==========================================
Property                                        Check
==============================================  ==========================================
No increment lost or counted twice              with the pipeline empty, the memory holds
                                                exactly the accepted counts not yet
                                                drained (saturated)
Drained data equals the counts of its bank      each drained word against the accepted
                                                counts of its bank and word
Every count stays with its pixel                an accepted increment must go to a bank
                                                whose record holds its pixel
A bank is freed empty                           no accepted count left when the bank is
                                                released
Every closed pixel gets exactly one record      assertion at the readout, and an
                                                invariant once the queue is empty
The drain never takes the open bank             invariant
No increment is late while the hold outlasts    invariant
the latency
No deadlock                                     deadlock check, restart after the stop
==============================================  ==========================================

Each run must also reach these cases: a saturated count, a read that collides with a
write, three increments of one word in flight, an increment during a drain, an
overrun and, with a hold shorter than the latency, a late increment.

Size and limits
~~~~~~~~~~~~~~~

Two banks of two words, each word two bins, so eight bins of counts from 0 to 3. Two
pixel tags, three pixels and then a stop, three events, a swap hold of 4 cycles, a
latency of at most 3 cycles, a drain FIFO of 2 words and a queue of 6 descriptors.
One bin of pixel 0 starts at 2, so that two increments saturate it. With four events
and no preload the run reached 12.5 million states and did not finish in ten
minutes, so the model was cut to these figures. The liveness pass, kept behind ``PROGRESS``, took 572 seconds on the
``histogram_rmw`` size (1,806,159 states, before the stop was added) and is
not part of ``make model``.

The model leaves out the run spectrum with its reads and clears, the clear after
reset (memory starts cleared), bins beyond the spectrum (``HIST_OVER``), the other
seven channels (one ``drain_busy``), the contents of the pixel record (the late flag
in the next header, loss flags and length), the energy shift, and the queue rule that
drops short records when 14 descriptors wait (the queue is large enough here).

Decisions
~~~~~~~~~

- Tags are reused faster than events arrive, in proportion to the design. There,
  16 tags are reused after 16 advances, and an advance can come every second cycle,
  so a tag comes back after 32 cycles, while a decision can take about 550 cycles.
  The model keeps this relation with 2 tags, two cycles per pixel and a latency of 3.
- ``HOLD`` of 4 is at least the latency, as the functional specification requires
  of the 1,024-cycle swap hold. ``histogram_late`` uses a hold of 2 to reach the
  late path.
- The drain is checked at the FIFO input, because the FIFO only stores what it is
  given.

Findings
~~~~~~~~

``histogram_rmw``, the model as the RTL is built, fails. An event of pixel 0 is
still in decision when pixel 2 starts, and pixel 2 has the same tag as pixel 0. The
advance to pixel 2 is an overrun, so it writes ``tag_bank[0]`` with bank 1, and the
increment of pixel 0 is counted in bank 1, whose record belongs to pixel 1 and the
pixels merged into it. The record of pixel 0 lacks the count and carries no flag. The
trace, in core cycles:

=====  ==================================================================
Cycle  Event
=====  ==================================================================
0      increment of pixel 0 (tag 0) enters, and is counted in bank 0
1      advance, pixel 1 gets bank 1, bank 0 held
3      advance, overrun, pixel 2 joins bank 1, ``tag_bank[0]`` = 1
4      a later event of pixel 0 (tag 0) enters and looks up bank 1
5      it passes the bin stage for bank 1: a count moved silently
=====  ==================================================================

In the design this needed 16 advances within one decision latency, which an
external advance input could give (an advance every 2 to 34 cycles). It broke the
functional specification's rule that an event belongs to the pixel in which it
triggered, and the requirement that no count is moved silently. The fix lets an
advance take effect only 64 cycles after the previous one, and makes sooner ones
wait, so the pixel that last had a tag closed at least 1,024 cycles before the tag
comes back, longer than any decision latency. The model expresses this as its
``TAG_GUARD`` rule, which is now its default, and ``histogram_rmw`` passes with it.
``histogram_tag_reuse`` keeps the old behaviour and must fail with the trace above.
``tests/cases/murphi/pixel_tag_reuse.txt`` describes the top-level testbench case,
which is not yet written.

``histogram_broken_forwarding`` drops the forwarding from W, as the
``HIST_BREAK_FORWARDING`` variant of the RTL does, and it must fail. It fails with
the memory no longer holding the accepted counts.

``histogram_short_wait`` starts the drain after three cycles in place of four, and
it must fail. It fails with a drained word that misses the last increment accepted
before the drain, so the wait of four cycles in ``histogram`` is the least that
works and has no spare cycle.

No other counterexample was found.

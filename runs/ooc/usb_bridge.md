# usb_bridge out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh usb_bridge 133 build/usb/ooc/usb_bridge -D BRIDGE_FABRIC_PINS \
        rtl/usb/usb_bridge.sv rtl/usb/usb_framer.sv rtl/usb/usb_receiver.sv

Result, nextpnr-ecp5 0.11, LFE5U-85F grade 7, static placer:

    Info: Max frequency for clock 'clk': 143.86 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'clk': 146.99 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       0/    208     0%
    Info:           TRELLIS_FF:     319/  83640     0%
    Info:         TRELLIS_COMB:     543/  83640     0%
    Info:         TRELLIS_RAMW:       8/  10455     0%

The second line is the routed figure. Yosys reports 323 LUT4, 61 CCU2C, 319
TRELLIS_FF and 8 TRELLIS_DPR16X4 (the 16-word transmit queue).

`BRIDGE_FABRIC_PINS` drops the `syn_useioff` attribute, and the pin
registers are timed as fabric flops.

## Cause and fix

The first complete run failed at 112.04 MHz. The path ran from the framer
state through the source select, a 32-bit compare with the fill word and the
stray-word test into a 16-bit adder that summed the discard counts. The framer
now treats every unmarked word between packets as skipped, with no compare,
and holds each reader's discard count in a register instead of adding it.

Two earlier attempts stopped before timing. An out-of-context run has no I/O
cells, so with `syn_useioff` nextpnr stopped with "Failed to pack flipflop
'usb_wr_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC", which the
define now avoids. With `inout` ports it stopped with "cell type '$_TBUF_' is
unsupported", so the tristate buffers moved to the top level and the unit
has separate in, out and enable ports.

| Run | Change | Fmax (routed) |
|---|---|---|
| 1 | fill compare and discard adder in the framer | 112.04 MHz (FAIL) |
| 2 | unmarked words skipped, discard counts registered | 147.32 MHz |
| 3 | strobe copies for the I/O cells, fabric bus enable, second turnaround cycle | 146.99 MHz |

The critical path now runs from the transmit queue pointer through the room
test and the framer into the write enable of the queue (6.80 ns, 4.43 ns of
it routing).

## Rerun with the shared FIFO read side

The bridge was run again, unchanged, on the RTL of commit
39aaaf8 (`make BUILD=build/h_usb build/h_usb/usb/ooc/usb_bridge.ok`), when the
FIFO read sides moved into `dual_clock_fifo`. The figures are the same,
143.86 MHz placed and 146.99 MHz routed, with 543 TRELLIS_COMB, 319 TRELLIS_FF
and 8 TRELLIS_RAMW. The run does not contain the FIFOs, so the paths from the
framer's ready into the FIFOs, which failed on seeds 2 and 4 of the whole
image, are timed only in the whole image.

## Pins

The pin registers were placed on the bridge pins of `constraints/ballast.lpf`
with `tests/cases/usb/bridge_pins_top.sv` (target `usb-pins`, 100 MHz):

    usb-pins: 41 I/O cells with registers, 41 expected
    Info:             SIOLOGIC:      41/    141    29%
    Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 171.53 MHz (PASS at 100.00 MHz)

The first placement packed 37 cells and failed on `usb_wr_n`, whose register
also fed the transmit logic. WR_N and RD_N now have internal copies. The 36
bus enable registers were merged into one by synthesis (`keep` does not stop
it), so the enable stays in the fabric and the budget gives it a full idle
cycle. With `USB_PIN_DEFINES="-D BRIDGE_FABRIC_PINS"` the check reports
0 cells and fails, as it should.

## Not checked

The run has no PLL, so the clock is the pin clock on a global net. The paths
from the pins to the I/O registers are not timed by nextpnr and are covered
by the bridge timing budget.

## Release 1.1: registered push and framer input queues

The release 1.0 seeds missed the usb clock on seed 2 (92.10 MHz) and seed 3
(99.39 MHz) on the same path, from the head index of the upstream FIFO's read
queue through the slot select, the framer's cut and push decision and back
through the FIFO's pop logic into the clock enable of `status_arg2`:

    Info:   clk-to-q  0.46  0.46 Source upstream.ring.entry_pop_TRELLIS_FF_CE.Q
    Info:    routing  3.16  10.06 Net bridge.framer.push_LUT4_Z_B_LUT4_D_1_Z_LUT4_B_D_LUT4_D_Z (90,11) -> (90,59)
    Info:      setup  0.00  10.06 Source bridge.framer.status_arg2_TRELLIS_FF_Q_10.CE
    Info: 1.71 ns logic, 8.35 ns routing

| Seed | Start | End | LUT levels | Path | Routing |
|---|---|---|---|---|---|
| 1 (met) | `usb_quiesce` | `framer.state` D | 5 and a 7-cell carry chain | 9.88 ns | 7.07 ns (72%) |
| 2 | upstream read queue head index | `framer.status_arg2` CE | 6 | 10.86 ns | 9.15 ns (84%) |
| 3 | upstream read queue head index | `framer.status_arg2` CE | 6 | 10.06 ns | 8.35 ns (83%) |
| 4 (met) | transmit queue pointer | transmit queue write enable | 5 and 2 carry cells | 9.03 ns | 6.42 ns (71%) |

On seed 2 the last route ran 51 rows (3.01 ns) and on seed 3 48 rows
(3.16 ns). Seed 1 went through the reply FIFO's valid, the source select and
the carry chain of the header length test. Seed 4 went through the room
compare of the transmit queue pointers and the push into the queue's write
enable. All four start at a register outside the framer or at a pointer
compare, and end at an enable or a state register, with more than 70% of the
path in routing.

The framer now takes each FIFO's words into an input queue of two entries
whose ready is a register, so no FIFO register reaches a framer decision and
the pop no longer loops through the framer. `writer_stopped` is registered in
the framer. The push and its word are registered before the transmit queue,
and the room test reads two registered level flags. `header` and the status
arguments load on every IDLE or PACKET cycle, so their enables are decoded
from the state alone. The header length test is an equality on bits 13:1.

The unit runs do not contain the FIFOs, so `make usb-ooc` now also places
`tb/usb/usb_domain.sv`, the bridge with the three FIFOs. The figures come from
the working tree of this change on top of commit 01a44aa
(`make usb-ooc USB_BUILD=build/h_usb`), and the earlier column from the same
command on that commit's RTL:

| Run | usb_bridge Fmax (routed) | COMB | FF | usb_domain usb_clk (routed) | COMB | FF |
|---|---|---|---|---|---|---|
| commit 01a44aa | 146.99 MHz | 543 | 319 | 113.15 MHz (FAIL at 133) | 1,462 | 1,112 |
| input queues in LUT RAM | 164.07 MHz | 668 | 367 | 160.28 MHz | 1,628 | 1,160 |
| input queues in flops, `writer_stopped` registered | 166.47 MHz | 635 | 502 | 154.75 MHz | 1,568 | 1,295 |

    Info: Max frequency for clock 'clk': 166.47 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 154.75 MHz (PASS at 133.00 MHz)

Yosys first mapped the input queues into 18 `TRELLIS_DPR16X4`, which cost
more logic cells than flops, so they are kept in flops (`ram_style`
"logic"). Yosys reports 431 LUT4, 55 CCU2C, 502 TRELLIS_FF and 8
TRELLIS_DPR16X4 for the bridge.

On commit 01a44aa the domain run failed on a path from the transmit queue
pointer through the room compare, the framer's ready and the upstream FIFO's
pop into its slot count (8.84 ns, 6.17 ns of it routing). After the change its
usb critical path is the block RAM output of `upstream_fifo` into a queue slot
(5.05 ns clock to output, 1.42 ns of routing), and that of the bridge alone is
the data input queue's head index through the source select into the carry
chain that loads `count` (6.01 ns, 4.11 ns of routing).

The clock enables of the synthesized bridge were traced back through the
combinational cells to its input ports with a throwaway script:

| Enables reached from the FIFO read ports | commit 01a44aa | this change |
|---|---|---|
| from valid, first, break or `writer_stopped` | 100 flop enables and the 8 queue write enables, up to 6 LUT levels | the 2 fill index enables of the input queues, 1 LUT level |
| from a discard count and its done pulse | 2 flop enables, 4 LUT levels | the same |
| from `command_almost_full` (bus direction) | 6 flop enables, 5 LUT levels | 6 flop enables, 6 LUT levels |

The FIFO's pop into its own head index and counts still comes from the
bridge, but from the input queue's ready register.

`make usb-smoke` passes (37 passed, 0 failed) with every word in order, at one
word per cycle without stalls, with the transmit queue full for 6,011 cycles
under host stalls. The only change seen by the host is the usb reset case,
which reported 398 discarded words instead of 400, because the two words in the
data input queue are lost with the transmit queue. A word offered by a FIFO
reached the pins 4 cycles later at the earliest, against 2 before.

The test now also checks that a packet cut by a core reset keeps every word
written before the reset, and adds a long core reset while the host holds
TXE_N high, so that words are still in the input queue when `writer_stopped`
rises. A framer that cut without looking at its data input queue failed that
case (16 of 18 words), and the RTL of commit 01a44aa passed it. Neither the
mutated framer nor a selfcheck target for `usb-smoke` is in the repository.

`make usb-pins` still finds 41 I/O cells with registers. `make test-top` was
run once on an export of commit 01a44aa with only the `rtl/usb` files of this
change, in a private build folder, and ended with 425 passed, 0 failed (503 s
of simulation).

## Not checked

The whole image was not placed and routed again with this change, so the
seed figures above are those of release 1.0. The domain run places the four
units side by side on an empty die and cannot reproduce the distances of the
whole image.

## Release 1.2: counting the words a usb reset loses

A usb reset lost up to 18 words of each FIFO inside the bridge without a count
(two in the framer's input queue and 16 in the transmit queue). The framer now
counts, per FIFO, the words that enter its input queues and leave by the host
taking them or by a skip between packets. Each transmit queue entry carries a
tag naming its FIFO (one more `TRELLIS_DPR16X4`). The counts have no reset and
are taken in the first cycles after the usb reset. A new `quiesce` input stops
the bus and the input queue pops one cycle after the usb quiesce, so that no
count changes when the reset asserts.

The first version fed the framer's pop decision straight into the five-bit
counters and failed:

    ERROR: Max frequency for clock 'clk': 129.12 MHz (FAIL at 133.00 MHz)
    ERROR: Max frequency for clock  'usb_clk': 123.59 MHz (FAIL at 133.00 MHz)

The bridge path ran from the data input queue's level through `take_data`, the
skip test and the counter's carry chain (7.74 ns, 5.19 ns of it routing), and
the domain path began at the upstream FIFO's discard state. Registering the
entered and skipped words before the counters gave 147.73 MHz. Run 3 then
replaced the lost count at each reset instead of summing it, for margin, and
reached 171.56 MHz. That broke the interface specification (Status packets,
`UPSTREAM_DISCARD`), which says that every word written into the FIFO reaches
the host or is counted there. A second usb reset before the report reached the
host dropped the bridge's count of the first reset, and the reader's own count
was dropped with its pending flag as in release 1.1.

Run 4 keeps an owed count of 16 bits per FIFO. In the first cycle after a usb
reset it adds the reader's count from before the reset (a copy the framer takes
in every running cycle), unless the host has taken the report that carried it,
and in the second cycle the words that were inside the bridge. The transmit
queue tag grows to four bits, and two of them mark the last word of a report,
so the owed count is cleared only when the host takes that word. One adder per
FIFO serves both cycles.

The before column is `make usb-ooc BUILD=build/h_usb` on an export of commit
be550ec. The run 4 column is `make -j2 usb-ooc BUILD=build/h_usb`, run on the
uncommitted working tree on top of commit 52cff0f (nextpnr-ecp5 0.11, static
placer, routed Fmax):

| Unit | Before | COMB | FF | RAMW | Run 4 | COMB | FF | RAMW |
|---|---|---|---|---|---|---|---|---|
| `usb_bridge` (clk) | 166.47 MHz | 635 | 502 | 8 | 145.88 MHz | 871 | 576 | 9 |
| `usb_domain` (usb_clk) | 154.75 MHz | 1,568 | 1,295 | 8 | 143.97 MHz | 1,832 | 1,369 | 9 |
| `usb_domain` (core_clk, ctrl_clk) | 197.04, 162.42 MHz | | | | 191.46, 161.45 MHz | | | |

| Run | Change | `usb_bridge` | `usb_domain` usb_clk |
|---|---|---|---|
| 1 | counts fed from the pop decision | 129.12 MHz (FAIL) | 123.59 MHz (FAIL) |
| 2 | entered and skipped words registered | 147.73 MHz | 152.04 MHz |
| 3 | five-bit lost count replaced at each reset | 171.56 MHz | 154.61 MHz |
| 4 | owed count carried over resets until the host takes the report | 145.88 MHz | 143.97 MHz |

    Info: Max frequency for clock 'clk': 145.88 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 143.97 MHz (PASS at 133.00 MHz)

The critical path of both runs is now the report: from the framer state or a
discard pending flag through the select of the due FIFO and the 17-bit
saturating adder into `status_arg1` (6.86 ns in the bridge, 6.95 ns in the
domain, about 4.4 ns of each routing). It leaves 0.66 ns at 133 MHz in the
domain run. The placed figure of the domain run was 134.81 MHz.

Every usb unit was run in the same command on the same tree:

| Unit | Target | Fmax, routed | COMB | FF | EBR |
|---|---|---|---|---|---|
| `usb_bridge` | 133 MHz | 145.88 MHz | 871 | 576 | 0 |
| `upstream_fifo` | 133 MHz | 162.26 MHz (usb), 214.82 MHz (core) | 353 | 282 | 2 |
| `cmd_fifo` | 133 MHz | 171.94 MHz (usb), 166.36 MHz (ctrl) | 272 | 246 | 1 |
| `reply_fifo` | 133 MHz | 165.04 MHz (usb), 172.00 MHz (ctrl) | 353 | 274 | 1 |
| `dual_clock_fifo` | 133 MHz | 165.26 MHz (read), 257.86 MHz (write) | 222 | 241 | 1 |
| `bridge_control` | 87 MHz (ctrl) | 336.13 MHz | 29 | 17 | 0 |
| `usb_domain` | 133 MHz | 143.97 MHz (usb), 191.46 MHz (core), 161.45 MHz (ctrl) | 1,832 | 1,369 | 4 |

The FIFO and `bridge_control` RTL did not change, and their runs reproduce the
figures in their own files.

`make usb-smoke` ends with 89 passed, 0 failed, and covers two resets before a
report, once with `TXE_N` held high across both and once with the report waiting
in the transmit queue. `make usb-smoke-uncounted` catches all seven count checks.
Two mutations of the framer were also run by hand and are not in the repository.
Clearing the owed count at each reset failed 8 checks (the report after two resets
read 100 words instead of 614), and clearing it when the report is queued instead
of when the host takes it failed 2.

`make test-top-extra`, run in a copy of the same working tree with its own build
folder, ended with 448 passed, 0 failed (558 s). Scenario k reset the usb side
with list blocks going up and balanced its words:

    k usb and core resets: upstream FIFO, 137690 written = 137176 received + 514 discarded + 0
    k usb and core resets:    reply FIFO, 7190 written = 7190 received + 0 discarded + 0

`make usb-top-uncounted` on the same build ended with 87 passed, 1 failed, the
failure being scenario k with 18 upstream words unexplained. The usb reset of
scenario j took no word with it on seed 1, so its check passed with the lost
count held at zero too.

## Not checked

The whole image was not placed and routed with this change, so the usb clock of
the seeds is that of release 1.1. A usb reset from a loss of lock of `pll_usb`
is not quiesced, so the count of the words inside the bridge is exact only for
the resets of the reset sequencer.

## Rerun with the bridge clock presence check

The bridge was run again after it gained the presence check of the bridge
clock (`bridge_clk`, a second clock in this run) and the later transfer
decision, with `make usb-ooc` on the RTL of commit 34803fd:

    Info: Max frequency for clock 'bridge_clk': 1009.08 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock        'clk': 143.29 MHz (PASS at 133.00 MHz)
    Info: Max delay posedge bridge_clk -> posedge clk: 0.90 ns
    Info:           TRELLIS_FF:     625/  83640     0%
    Info:         TRELLIS_COMB:     866/  83640     1%

The 49 added flops are the decision stage (the held host word, byte enables,
`TXE_N` and the strobe flags), the toggle and its two capture flops, and the
quiesce acknowledgement. The critical path is unchanged in kind, from the
framer into `status_arg1` (6.98 ns, 4.52 ns of it routing). The bridge and
FIFOs placed together (`usb_domain`) reach 141.10 MHz on the usb clock, with
1.09 ns from the toggle to its capture flop.

## Rerun after the quiesce read gate

`make usb-ooc` was run again on a clean clone of commit fae22f4, whose RTL is
that of 7ca107a (the read strobe also held off during the quiesce, and the
framer's late count kept through a usb reset):

    Info: Max frequency for clock        'clk': 143.04 MHz (PASS at 133.00 MHz)
    Info: Max delay posedge bridge_clk -> posedge clk: 0.90 ns
    Info:           TRELLIS_FF:     625/  83640     0%
    Info:         TRELLIS_COMB:     874/  83640     1%

The bridge lost 0.25 MHz and gained 8 logic cells. Placed together with the
FIFOs (`usb_domain`) the usb clock reaches 153.59 MHz, against 141.10 MHz
before, with 1.06 ns from the toggle to its capture flop; placement of so small
a design varies that much between netlists. The critical path of both runs
still ends in `status_arg1` (6.99 ns alone, 6.51 ns in `usb_domain`).

## Rerun after the two-edge return of TXE_N

The bridge now drives the oldest word not taken in the cycle that decides a
refusal, so `present` no longer waits for the decided `TXE_N`. The queue read
address and the tag read take the acknowledge pointer in that cycle, one LUT
in front of the LUT RAM read. `make usb-ooc` on the working tree of that
change:

    Info: Max frequency for clock        'clk': 152.49 MHz (PASS at 133.00 MHz)
    Info: Max delay posedge bridge_clk -> posedge clk: 1.09 ns
    Info:           TRELLIS_FF:     625/  83640     0%
    Info:         TRELLIS_COMB:     864/  83640     1%

The critical path of the bridge alone runs from the framer's `take_data`
through its push select into `pushed_source` (6.56 ns, 4.85 ns of it routing),
not through the queue read. Placed together with the FIFOs (`usb_domain`) the
usb clock reaches 143.62 MHz, against 153.59 MHz before, on the unchanged path
into `status_arg1` (6.96 ns, 4.44 ns of it routing), with 0.90 ns from the
toggle to its capture flop.

# Top-level testbench cases

The top-level testbench (`tb/top/`) runs the whole `ballast_top` image in Verilator with two
serial ADC models on the LVDS pins, the three board clocks and a bridge host model on the
FIFO pins. Every run is compared with the reference model. The stimuli are generated at build
time by `ballast-model gen`, shaped by `tb/top/stimulus.py` and run through `ballast-model run`
into `build/tb_top/cases/`, so no generated file is kept here. The commands are in
`mk/tb_top.mk`, and every generated file starts with the command that wrote it.

You run the testbench with `make test-top` (CI scenarios a to e), `make test-top-extra` (CI
scenarios f to o, on the same build), `make test-top-counters` (CI scenarios r to v, the pixel
counters, list blocks and STOP), `make test-top-resets` (CI scenarios p and q), `make
test-top-bridge` (CI scenarios bridge_stop, bridge_read_stop and bridge_drain, with `make
test-top-bridge-selfcheck` and the faults of `bridge_stop_bad.txt`), `make test-top-full`
(every ADC phase step, then p and q) and
`make test-top-selfcheck`, which must fail on a corrupted expected list record and a corrupted
extension word of pixel 0.
`TB_TOP_SCENARIOS=a,e` and `TB_TOP_EXTRA_SCENARIOS=f,i` pick scenarios, and `TB_TOP_CORRUPT=1`
runs on the corrupted copy of the cases. `make test-top-extra-selfcheck` (part of `make full`)
runs scenarios f to o on bad inputs and passes only when every check in its list fails: expected
files changed by `tb/top/corrupt_extra.py`, the host schedules `list_stall_bad.host` and
`rollover_bad.host`, a write and stray words sent complete before the usb reset, the upstream
FIFO write enable forced on from the quiesce of a core reset until the reset, and the faults of
scenarios l to o listed one a line in `setup_bad.txt`, `trace_sources_bad.txt`,
`ctrl_reset_bad.txt` and `register_errors_bad.txt`, and the faults of scenario f in
`list_blocks_bad.txt`. `make test-top-counters-selfcheck` (part of `make full`) runs scenarios r to v
with the faults of `counters_bad.txt` planted and passes only when every check in its list fails.

## Cases

| Case | Generator | Shaping | Used by |
|---|---|---|---|
| `cal` | 3,600 cycles, noise only, sync at 2,400 | pulser steps on all eight channels every 200 cycles from 700 | latency and pin calibration, check after every reset |
| `normal` | 29,000 cycles, 200 kcps, dwell 10,000 | | a, d, b usb reset |
| `sync_advance` | 21,000 cycles, 100 kcps, advance pin every 10,000, sync at 20,000, timestamp preset 0xFFFFF000 | | e |
| `coincident` | 6,000 cycles, 150 kcps on channels 0 and 1 | channel 0 copied to 4, 1 to 5 | c |
| `resets` | 19,000 cycles, 150 kcps, dwell 10,000 | | b DCO stop, b core reset |
| `list_stall` | 64,000 cycles, 1.3 Mcps at 16 eV a count, threshold 200, dwell 20,000 | short filters (below) | f, with `list_stall.host`, model with `list_stall_model.host` |
| `rollover` | 60,000 cycles, as `list_stall` without advances, timestamp preset 0xFFFF5038 (rollover at cycle 45,000) | short filters | g, with `rollover.host`; k |
| `overrun` | 29,500 cycles, 100 kcps | advance pin at 2,500, 6,000, 6,300, 6,600 and 19,000, `PIX_CTRL` external only | h, with `overrun.host` |
| `trace` | 4,000 cycles, noise only | pulser on channel 2 every 150 cycles from 1,500, inhibit pin of channel 2 high from 1,750 for 20 cycles | i, model probe of channel 2 |
| `gate` | 29,000 cycles, 200 kcps, dwell 10,000 | `RUN_CTRL` list and gate, gate pin low over 300-899, 3,000-4,499, 9,400-10,599, 13,000-14,499, 19,700-20,299 and 23,000-24,499, inhibit pins of channels 1, 2, 3, 5, 6 and 7 high for 4 to 300 cycles, two of them with a hold that crosses an advance and one in the run start | r, v |
| `advances` | 34,000 cycles, 150 kcps, sync at 17,000 | `PIX_CTRL` external only, advance pin at 300, 11,000, 11,064, 11,100 and 22,000, then every 8 cycles from 33,970 to 34,200 | s |
| `stall_overrun` | 26,000 cycles, 100 kcps, dwell 2,048 | | t, with `stall_overrun.host` |
| `stop_flush` | 19,000 cycles, 150 kcps, dwell 10,000 | a step of 1,500 counts on channel `c` at 240 - 20`c` cycles before STOP | u |
| `bridge_stop` | 25,500 cycles, noise only, dwell 3,000, list off | pulser steps of 1,500 counts on all eight channels every 2,000 cycles from 700, five in all | bridge_stop |
| `bridge_drain` | 49,000 cycles, noise only, dwell 16,000, list off | pulser steps of 1,500 counts on all eight channels every 5,000 cycles from 700, nine in all | bridge_drain |

The short filters give the list a rate of 7.97 Mcps, the full rate of the interface
specification. Every channel has `FAST_RISE` 2 with `CF_DELAY` 2 and `FAST_MAXW` 16,
`INH_HOLD` 16, and all four slow filters have rise 4, gap 1, capture 0, windows of 7 and 6 and
unit gain. A host file (`run --host`) holds the stalls of a case, by run cycle, and the
testbench raises TXE_N over the same cycles. The model reads its list FIFO in every cycle
outside a stall, and it does not know that a pixel drain holds the readout, so the case
`list_stall` gives the model its own host file, `list_stall_model.host`. Its stalls are the
windows in which the design reads no list record, as scenario f prints them, and scenario f
fails when a window moves by more than 16 cycles. Only windows longer than 3,000 cycles are
kept, because at the full rate a list block of 256 records leaves about every 2,100 cycles. You copy the printed windows into that file
when the readout timing changes.
The dwell is longer than the swap hold plus the 8,222-cycle drain, and no run stops within
1,000 cycles of a dwell advance, so no case depends on the host's drain timing. Two cases of
scenarios s and t are the exceptions. In `advances` every drain time below 9,676 cycles gives the
same records as the model's 6,000, and in `stall_overrun` the stall holds the drain of pixel 0 past
STOP, so its host file sets a drain of 40,000 cycles. In `bridge_stop` the dwell of 3,000 cycles is
shorter than the drain, so which records are full depends on the host, and scenario bridge_stop
checks that every pixel arrives in one whole record without comparing the records with the model.

Every stimulus holds its first 64 lines at the value of line 0 and everything from 640
cycles before STOP at one line. The first lines are sent before the testbench sees the run
start, and STOP is a register write that lands within a few cycles of its line. Only the
steps of `stop_flush` and the last advances of `advances` are added after this hold, at least
20 cycles from STOP. A record that reaches STOP has its length corrected by the cycles that
STOP landed away from its line, and so has the live time of each channel whose inhibit pin is
low (and gate pin high, with the gate on) on the STOP line.

## Alignment with the model

The testbench sees the run start and end on `led[0]`. The sample for stimulus line `n` is
sent `sample_lead` reference cycles before the run pin would show cycle `n`, and the pins
`pin_lead` cycles before. At setup the receivers are calibrated (`RX_CTRL` calibrate, then
realign), and the `cal` case measures each ADC's offset from the event timestamps and the
pin offset from the sync marker. The testbench then sets `RX_DELAY` so that both ADCs have
one latency, moves the leads, and repeats the case until every offset is zero. From then on
every timestamp must equal the model's. Only the cycle where STOP landed is measured per run,
and the last pixel length, its live time and the `LIVE_TIME` and `REAL_TIME` counters are
shifted by that amount.

## Scenarios

| Scenario | What is checked | Findings |
|---|---|---|
| setup | fill run of 16,384 words, `USB_RESYNC`, `CORE_READY`, ID, VERSION, SCRATCH, alignment, latency calibration | R4 |
| a | list records per channel in order, markers in order, pixel record headers, spectra, length and extension words, channel counters, `LIST_DROPPED`, `PIXEL_NUMBER`, `SYNC_COUNT`, run spectra (cleared with `RUN_SPEC_CLEAR` before the run), with random TXE_N stalls | R6 |
| d | list records of run a read as little-endian 64-bit words, energy word in bits 63:32 | R3 |
| e | sync on the cycle of an external advance and a timestamp rollover in the first pixel, every record per pixel | R6, R7 |
| b, usb reset | usb reset after 3,000 words of a pixel record: fill run completes the cut record, `USB_RESYNC`, 512 host fill words, `UPSTREAM_DISCARD`, all other records exact | R4, S2 |
| b, DCO stop | ADC A stops its DCO for 1,500 cycles mid-run: an `RX_ALIGN_A` read ends with an error, channels 4 to 7 exact, 0 to 3 flagged, their live time at least 1,000 cycles short in the pixel of the loss and never above the model, extension sums against the counters, `RUN_STATUS`, `RX_LOSS_COUNT`, then the `cal` case exact after the realignment | R1, R5, L4 |
| b, core reset | core reset during a pixel drain, with 160 write and read pairs of `TS_PRESET_LO` queued behind it: `TRUNCATED` with the fill count, the accesses end with `RESET`, then `BUSY` until the clear ends, then OK, the first good read sees the reset value (no replay), one `CORE_READY`, then the `cal` case exact | R4, R5, R8 |
| c | coincident pulses on channels 0 and 4, 1 and 5 at two ADC A phases half a period apart (sixteen phases in the full run) with ADC B 1 ns or 0.15 ns later and a drift of 12 and -9 fs per frame: calibrate, then an exact match and timestamps within one sample after calibration and after a realign or rx resets | R1, S1 |

| f | three TXE_N stalls at the full list rate: 120 us with no pixel drain, 120 us and 150 us each from 100 cycles after a swap hold ends (so a drain has begun), `LIST_DROPPED` after each, the list level above 2,048 records after the 150 us stall with nothing lost, every list block due when it begins and of min(level, 256) records, block headers under 1% of the list words, no packet cut by another, then every received record found in order in the model's records, received records plus gap marker counts equal to the model's records, `LIST_DROPPED` equal to the gap marker counts, the windows without a list read against the model's host file, every received record and gap marker (count, sync count, timestamp bits 47:32) in order against the model run with the design's list reads, `LIST_DROPPED` equal to that run's, pixel records, channel counters | R9, R10, F6 |
| g | a 769 us stall with the timestamp rollover inside it, so that the 4,096-record list FIFO fills before the rollover: `LIST_STATUS` reads 4,096 during the stall, records dropped and counted as in f, every record and gap marker against the model run with the design's list reads as in f, and the host rebuilds the 48-bit timestamp of every received event from the rollover and gap markers and matches the model | R7, F6 |
| h | three external advances while the host stalls the drain of pixel 0: one record per advance and one at STOP, `MERGED` on pixel 1 and `OVERRUN` short records for pixels 2 to 4, every record, list record and counter as the model | overrun |
| i | `TRACE_CTRL` arms channel 2 with `TRACE_PRE` 500 and its own trigger, `TRACE_STATUS` done, `READ_REQ` trace: header, channel, trigger position, word 3, trigger time of the first trigger allowed after the arm, and all 1,024 samples with their inhibit and trigger bits against the model probe of the stimulus | trace |
| j | usb reset between the header of a `SCRATCH` write and its data: data words shaped as a write and a read of `BUS_TIMEOUT` are sent during the fill run, then the 512 host fill words, and the read-back of both registers shows neither the cut write nor the stray words took effect | R4, S2 |
| k | usb reset and then core reset while list blocks go up at the full rate and reads are queued: an assertion in the testbench finds every dual-clock FIFO enable low in the cycle its domain reset asserts, then the `cal` case exact | S5 |
| l | SPI write and read frames to both ADC models, checked by each model, read-back over the register bus, a start while busy, ADC B powered down past an alignment timeout while ADC A runs on, `RX_LOSS_COUNT`, then the `cal` case exact | setup |
| m | trace capture from the own channel, any channel, `trig_in` and software, each at `TRACE_PRE` 0 and 1,023, against the stimulus and the model, an ARM during a readout and a readout of an untriggered capture | trace |
| n | control PLL loss of lock in the `coincident` run with a register reply cut on its way up, a reply being written and an SPI frame cut: no port takes a transfer in reset, reads waiting at the bridge end OK with reset values, flushed commands never run, the cut reply padded and reported, the run exact | F7 |
| o | register errors from every target, a broadcast write, an unknown operation, bus timeouts, an rx_b read cut by a DCO stop and a stop during the settle time, then the `cal` case exact | R5 |
| p | usb PLL loss inside a pixel record and core PLL loss during a pixel drain, with reads queued behind the loss | F7 |
| q | rx_a and rx_b software resets alone in the `cal` run with 60 reads queued behind each, the other ADC's channels exact | F7 |
| r | gate low for part of every pixel and across two advances, inhibit pulses with their hold, the first pixel: every record and extension word against the model, the extension words summed over the run against `LIVE_TIME`, `INPUT_COUNT` and `OUTPUT_COUNT`, live time at most word 3, `RUN_STATUS` bit 9 clear | L4 |
| s | advance in the run start, two advances 64 cycles apart and one 36 cycles later that waits, a sync in the merged pixel, advances every 8 cycles over STOP: every record against the model (a `MERGED` record of 11,000 cycles), `RUN_STATUS` bit 9 set and cleared by a write of 1 | L5, STOP |
| t | dwell timer at 2,048 cycles with a host stall that holds the drain of pixel 0 past STOP: one `MERGED` record for pixels 1 to 12 and eleven `OVERRUN` records, every word against the model, live time at most word 3 | L5 |
| u | STOP with an event in every channel's decision queue at `LIST_FLUSH` 1, 100 and 1,000 us, each run followed by START as soon as `RUN_CTRL` shows its end: exactly the run's list records between the last pixel records of two runs, no packet cut by another, every block due when it begins and of min(level, 256) records, no record longer in the list FIFO than the flush time plus the longest other packet in its wait and 300 cycles, `LIST_FLUSH` read-back | L2, L3 |
| v | DCO of ADC B stopped for 1,500 cycles from cycle 16,000 of the `gate` run, in pixel 1: channels 0 to 3 exact, the live time of channels 4 to 7 at least 1,000 cycles short in that pixel and never above the model, extension sums against the counters, then the `cal` case exact | L4 |

Every run also reads the register file back and compares it with what was written. Every
run compared in full also sums the extension words of its full records and compares the sums
with `LIVE_TIME`, `INPUT_COUNT` and `OUTPUT_COUNT` of each channel (`check_record_counters` in
`tb/top/tb_top_runs.svh`, which the rate runs call too), and checks that no record's live time
exceeds its word 3. The output counts are not compared when a record carries the late bit.

The S5 assertion watches the upstream FIFO write (`store`, core reset), the upstream and reply FIFO
reads (`pop`, usb reset), the command FIFO write (`write_store`, usb reset), the reply FIFO write
and the command FIFO read (ctrl reset). It samples each enable just after every edge of its clock,
is armed after power-up and reports a failure whenever it fires, in any scenario.

In f and g the testbench records the core cycle of every list FIFO read, counted from
the first running cycle as the model counts, and writes them as `read` lines into
`design_reads.host` next to the case. It then runs `ballast-model run` with that host file
into `design_reads/` (the tool is taken from `+model=PATH`, or else from `model/ballast-model`
two levels above the case directory) and compares the received list with
`design_reads/list_merged.txt` record by record, and `LIST_DROPPED` with that run's count.
The model drops exactly the records that the design drops only when it is given the read
cycles, because a read a cycle earlier or later can decide whether a record finds the FIFO
full. With `+selfcheck`, the copy of the expected stream has its first gap marker count and
its `LIST_DROPPED` raised by one, which both comparisons must report.

The overrun case gives the same records for any drain time from 3,077 to 15,475 cycles after the
swap hold, so the host file sets 12,000. The testbench prints the drain time it sees (13,670
cycles in the last run).

## Not covered

The gate input, the trigger output and the flat-top capture over the full amplitude range with
placed neighbors (R2) are not exercised here. The ctrl domain is reset only by its PLL losing
lock, which is not quiesced, so scenario n disarms the S5 assertion for it, and the assertion
on the reply FIFO write and the command FIFO read never sees a quiesced reset. The list is compared record by record only in f and g. The other
scenarios drop nothing and compare each channel's records and the markers in order. A full
channel queue or full marker slots, which drop records while the FIFO has room, are exercised
only by the model's unit tests and the event list smoke test, not at the top level. The
self-check has not been seen to fail the `LIST_DROPPED` sum check, the trace header check or
the usb side of the S5 assertion.

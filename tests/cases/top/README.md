# Top-level testbench cases

The top-level testbench (`tb/top/`) runs the whole `ballast_top` image in Verilator with two
serial ADC models on the LVDS pins, the three board clocks and a bridge host model on the
FIFO pins. Every run is compared with the reference model. The stimuli are generated at build
time by `ballast-model gen`, shaped by `tb/top/stimulus.py` and run through `ballast-model run`
into `build/tb_top/cases/`, so no generated file is kept here. The commands are in
`mk/tb_top.mk`, and every generated file starts with the command that wrote it.

You run the testbench with `make test-top` (CI scenarios), `make test-top-full` (every ADC
phase step) and `make test-top-selfcheck`, which must fail on a corrupted expected list
record. `TB_TOP_SCENARIOS=a,e` picks scenarios, and `TB_TOP_CORRUPT=1` runs on the corrupted
copy of the cases.

## Cases

| Case | Generator | Shaping | Used by |
|---|---|---|---|
| `cal` | 3,600 cycles, noise only, sync at 2,400 | pulser steps on all eight channels every 200 cycles from 700 | latency and pin calibration, check after every reset |
| `normal` | 29,000 cycles, 200 kcps, dwell 10,000 | | a, d, b usb reset |
| `sync_advance` | 21,000 cycles, 100 kcps, advance pin every 10,000, sync at 20,000, timestamp preset 0xFFFFF000 | | e |
| `coincident` | 6,000 cycles, 150 kcps on channels 0 and 1 | channel 0 copied to 4, 1 to 5 | c |
| `resets` | 19,000 cycles, 150 kcps, dwell 10,000 | | b DCO stop, b core reset |

The dwell is longer than the swap hold plus the 8,192-cycle drain, and no run stops within
1,000 cycles of a dwell advance, so no case depends on the host's drain timing.

Every stimulus holds its first 64 lines at the value of line 0 and everything from 640
cycles before STOP at one line. The first lines are sent before the testbench sees the run
start, and STOP is a register write that lands within a few cycles of its line.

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
| b, DCO stop | ADC A stops its DCO for 1,500 cycles mid-run: an `RX_ALIGN_A` read ends with an error, channels 4 to 7 exact, 0 to 3 flagged, `RUN_STATUS`, `RX_LOSS_COUNT`, then the `cal` case exact after the realignment | R1, R5 |
| b, core reset | core reset during a pixel drain, with 160 write and read pairs of `TS_PRESET_LO` queued behind it: `TRUNCATED` with the fill count, the accesses end with `RESET`, then `BUSY` until the clear ends, then OK, the first good read sees the reset value (no replay), one `CORE_READY`, then the `cal` case exact | R4, R5, R8 |
| c | coincident pulses on channels 0 and 4, 1 and 5 at two ADC A phases half a period apart (sixteen phases in the full run) with ADC B 1 ns or 0.15 ns later and a drift of 12 and -9 fs per frame: calibrate, then an exact match and timestamps within one sample after calibration and after a realign or rx resets | R1, S1 |

Every run also reads the register file back and compares it with what was written.

## Not covered

Trace capture and the trace block, ADC SPI, the gate input, the trigger output, pixel
overruns and merged records (the model takes the drain time from a host file), list FIFO
overflow and gap markers (R7 stall across a rollover, R9), a ctrl reset, a usb reset in the
middle of a command, and the flat-top capture over the full amplitude range with placed
neighbors (R2) are not exercised here. Receiver loss is checked only on ADC A, through a
stopped DCO.

## Known misses

Scenario e fails on the current RTL, so `make test-top` ends with failures. With the pins
calibrated on the sync marker, the design takes the external pixel advance one cycle later
than the model (pixel marker and record word 4 one higher, the first pixel one cycle longer)
and gives timestamp 0 to the cycle after the sync, where the model gives it to the sync
cycle itself, so every event after the sync is one lower. The failing checks stay in until
the RTL or the model is changed.

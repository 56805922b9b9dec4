# Release checks on the whole image

Three release checks run outside CI on `ballast_top`: line coverage of the top-level
testbench, a four-state power-up run in Icarus, and the top-level testbench on the
synthesized netlist. Each is a make target in `mk/release.mk` and is listed in `FULL`.
Each has a self-check that must fail on a bad input, and each self-check was run.

| Check | Command | Result | Wall time |
|---|---|---|---|
| Line coverage | `make release-coverage` | 92.2% of 3,091 RTL lines, bar 90% met | 446 s run |
| Four-state run | `make release-fourstate` | 28 passed, 1 failed, `led[2:1]` unknown for 2.02 us | 118 to 140 s |
| Netlist smoke test | `make release-netlist` | setup and scenario a, 81 passed, 0 failed | 1,150 s run |

| Self-check | Bad input | Outcome |
|---|---|---|
| `make release-coverage-selfcheck` | `coverage_low.info` (70%) and `coverage_garbled.info` in `tests/cases/release/` | both refused, pass |
| `make release-fourstate-selfcheck` | X forced on `trig_out` for 50 ns after the core reset | `FAIL: trig_out known after the core reset ends`, pass |
| `make release-netlist-selfcheck` | energy LSB of one expected `cal` record flipped | `FAIL: setup cal: list records of channel 0`, pass (run by hand, see below) |

## Line coverage

The top-level testbench was built with `--coverage-line` and run on its CI scenarios
(a, d, e, b and c) with seed 1. The RTL was that of commit cffcc6d. The run ended with
`424 passed, 0 failed` after 446 s of wall time, against 338 s for the same scenarios
without coverage. `runs/release/coverage.md` holds the table per file and the unreached
lines of the four largest gaps.

| Figure | Lines | Reached | Coverage |
|---|---:|---:|---:|
| Line reached when any point on it was hit (lcov) | 3,091 | 2,851 | 92.2% |
| Line reached only when every point on it was hit | 3,091 | 2,736 | 88.5% |

The release bar of 90% is met by the first figure, which is the usual line coverage.
The stricter figure is below it, because some lines hold several points (both arms of a
one-line conditional, or the eight instances of a parameterized channel) and one of
them was never hit.

Six files are below 90% on their own:

| File | Coverage | What is not reached |
|---|---:|---|
| `rtl/ctrl/spi_master.sv` | 45.1% | the whole SPI frame (SETUP, SHIFT, FINISH) and its registers, since no scenario writes the ADC setup port |
| `rtl/trace/trace_buffer.sv` | 53.1% | arming, triggering, capture and readout, since no CI scenario uses trace capture |
| `rtl/ctrl/adc_restart.sv` | 79.4% | the retries: an alignment that times out in ALIGN, and a loss or a lost clock during SETTLE |
| `rtl/top/rx_regs.sv` | 81.2% | the read of the frame error count, a decode error and a write to a read-only register |
| `rtl/ctrl/reg_handshake.sv` | 82.8% | the clock-lost and timeout ends of an access (lines 185-188), the abandon path and the closed-target error (175-183) |
| `rtl/core/core_regs.sv` | 88.3% | a decode error in the core space and the error returns of the channel and trace registers |

Note that the R5 case of the DCO stop passes in scenario b, yet the clock-lost and
timeout branch of `reg_handshake` is never taken, so the error that the check sees
comes from another path of the handshake. The new scenarios f to k of the top-level testbench (list stalls,
rollover, overrun, trace, a usb reset inside a command) were uncommitted work when the
coverage ran and are not in the figure. They reach the trace buffer and the command
framing, so the figure should be taken again now that they have landed, with the same
command. The target runs them as a second set (`TB_TOP_EXTRA_SCENARIOS`) and merges the
two coverage files, but that path has not been run yet.

The coverage binary is built from the working tree. The run behind the table picked up
uncommitted edits to `tb/top/` that were in progress at the time. An earlier build of
the same RTL gave the same 2,851 of 3,091 lines and the same summary line, but which of
those edits it already held is not known.

## Four-state run

`tb/release/fourstate_tb.sv` runs the RTL top in Icarus Verilog 13 with the PLL,
edge-clock and gearbox models of `tb/models/`, the serial ADC model on both ADCs with a
fixed sample per channel (so every frame carries the same words), nominal clocks and a
bridge host. The host is its own file (`tb/release/fourstate_host.svh`), because the
host model of the top-level testbench uses `inside` and part selects of queue elements,
which Icarus 13 does not elaborate. The run goes from power-up through the three domain
resets, the 16,384-word fill run and `USB_RESYNC`, `CORE_READY`, reads of ID, SCRATCH and
`RUN_CTRL`, a `RUN_CTRL` start and 400 core cycles of the run, 190 us in all.

Every control output is watched from the end of its own domain's reset, by value change,
for X or Z: `usb_wr_n`, `usb_rd_n`, `usb_oe_n` and the bus drive enable (usb),
`usb_reset_n`, `usb_gpio`, `adc_*_sclk`, `adc_*_csn`, `adc_*_pdwn`, the SDIO drive
enables and `led[2:1]` (ctrl), and `trig_out`, `pixel_adv_out` and `led[0]` (core).
`led[3]` is watched in usb.

```
fourstate: ctrl reset released at     4.031 us
fourstate: led[2:1] is xx at     4.071 us, driven by dut.aligned_sync.q (sync_two_flop), ctrl reset 0
fourstate: usb reset released at     4.077 us
fourstate: core reset released at     4.088 us
fourstate: led[2:1] known again at     6.091 us
FAIL: led[2:1] known after the ctrl reset ends (first xx at 4.071 us, known from 6.091 us, 1 unknown events, driven by dut.aligned_sync.q (sync_two_flop), ctrl reset 0) at   190.111 us
28 passed, 1 failed
release-fourstate: 140 s of wall time, exit status 0
```

The only unknown output is `led[2:1]`, the receiver alignment lights, from 4.071 us to
6.091 us. `aligned_sync` in ctrl leaves reset at 4.031 us and samples `rx_aligned`,
which is `align_state == ALIGN_LOCKED` in `adc_receiver`. `align_state` is reset by
`posedge rx_rst`, and `rx_rst` is high from time zero through the declaration
initializer of `ctrl_reset_sync`, so it never has a rising edge. The receive clock does
not run until the start sequence releases CLKDIVF (5.051 us) and ECLKSYNCB (6.051 us),
so `align_state` stays X until the first receive clock edge at 6.071 us. In the yosys
flop model (`TRELLIS_FF`) every flop starts at its set or reset value, so the unknown
belongs to the four-state RTL view. It still fails the check as written. Either an
initial value on `align_state` (as `ctrl_reset_sync` has on its stages) or holding the
ctrl copy low while `rx_rst` is high would remove it. The RTL was not changed.

Every other watched output was known from the end of its domain's reset to the end of
the run. The run was made three times on the working tree as it moved, at commits
cffcc6d, b8aceab and 885d5a6, with the same result and 125 s, 118 s and 140 s of wall
time for 190 us of simulated time. The log above is from the last run.

## Netlist smoke test

The netlist is the `synth_ecp5` result of `flow/synth.tcl` for the RTL of commit
b8aceab, synthesized again in `build/release/netlist/` and written out with
`write_verilog -noattr`. It was simulated in Verilator with the logic, carry, flop and
distributed RAM cells of yosys' `cells_sim.v`, the new DP16KD and MULT18X18D models,
the PLL, edge clock and gearbox models of `tb/models/`, and a one-line model of the 38
`$_TBUF_` cells that synthesis leaves on the bridge and SDIO pins. The testbench was the
top-level testbench of commit b8aceab, run with `+scenarios=a`, which runs the power-up,
the receiver calibration, the latency alignment on the `cal` case and then scenario a.

| Cell | Count |
|---|---:|
| LUT4 | 33,379 |
| TRELLIS_FF | 49,293 |
| CCU2C | 6,478 |
| TRELLIS_DPR16X4 | 1,551 |
| DP16KD | 184 |
| MULT18X18D | 24 |
| EHXPLLL, ECLKSYNCB, CLKDIVF, IDDR71B, DCCA | 3, 2, 2, 18, 2 |

```
calibration: ADC A 0, ADC B 0, pins 0 cycles from the model
run a normal: started, 29000 cycles to STOP, 3 pixel records and 591 list records expected
run a normal: STOP landed 0 cycles from its line
81 passed, 0 failed
- Verilator: $finish at 3ms; walltime 1149.716 s; speed 2.255 us/s
```

Every check passed, the list records, markers, pixel records, counters and run spectra
of all eight channels included. The netlist gave the same calibration offsets and the
same pixel record times as the RTL run (690.983 us and 1103.551 us for the two `cal`
runs of the setup). The self-check ran the setup alone on a copy of the cases with the
energy LSB of one channel 0 record of `cal` flipped, and failed on it as it must:

```
corrupt: build/release/netlist/cases_bad/cal/expected/list_channels.txt: 0 979 020016e7000002c5 -> 0 979 020016e6000002c5
FAIL: setup cal: list records of channel 0 (8) (record 0 is 020016e7000002c5, expected 020016e6000002c5) at  1107.351 us
39 passed, 1 failed
release-netlist-selfcheck: exit status 0, 499 s of wall time
```

| Step | Wall time |
|---|---:|
| Synthesis (yosys, one core) | about 8 min |
| Verilator front end on the 59 MB netlist | about 8 min |
| C++ compile, 39 files at -Os, then 175 files at -O0 on two jobs | 29 min, then 3 min (plus 162 s for the header) |
| Setup and scenario a, 2.9 ms simulated | 1,150 s |
| Self-check, setup only | 499 s |

The C++ compile first ran at Verilator's default -Os. After 29 minutes only 61 of the
226 MB of generated C++ were compiled, so the compile was stopped and finished by hand
in the same object folder with `OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0`, keeping the
39 objects already built. The simulation and the self-check were then started by hand
with the commands of the two targets, because the build stamp of the target was not
written. The rule now passes these flags through `-MAKEFLAGS`, and it also defines
`TB_TOP_NETLIST`. That rule as written has not been run end to end.

Since the run, commit 076066a added `tb/top/tb_top_extra.svh` to the testbench. It
reaches into the RTL hierarchy (`dut.upstream.store`, `dut.replies.fifo.pop` and 16 more
references), which the flat netlist does not have, so `make release-netlist` at HEAD
fails in the Verilator build, as a build with that file did here before it was
committed. The testbench can leave that file out for the netlist if its include in
`tb_top.sv`, the `watch_armed` line of the setup and the calls of scenarios f to k in
`tb_top_scenarios.svh` sit inside `ifndef TB_TOP_NETLIST`. The RTL has also moved on
(list FIFO of 2,048 records, staged core signals, `rtl/top/stream_register.sv`), so the
figures above belong to b8aceab only.

## Cell models

`tb/models/DP16KD.sv` and `tb/models/MULT18X18D.sv` stand in for the two cells that
the netlist uses and that yosys' `cells_sim.v` declares only as black boxes. Both refuse
at time zero any setting they do not model.

| Cell | Modelled | Used by the netlist |
|---|---|---|
| DP16KD | widths 1, 2, 4, 9, 18 and 36 (port A writes and port B reads in 36), NOREG and OUTREG, SYNC and ASYNC output reset, the three write modes, CSDECODE, clock inversion, INITVAL | 36/36 (76), 18/18 (12), 9/9 (32), 4/4 (64), all NOREG with ASYNC reset |
| MULT18X18D | unregistered signed and unsigned 18 x 18 product, SOURCEA and SOURCEB | 24 cells, no parameter set |

The Lattice memory usage guide was not available to read, so the DP16KD port use
follows yosys' ECP5 block RAM mapping (`brams_map_16kd.v`). In the 18 and 36-bit modes
the low address lines carry the byte write enables. A write takes effect after the
clock edge, so a read on either port at the same edge returns the old word. Neither
model has a test of its own. They are exercised only through the netlist run.

## Side effects and open points

- A `make synth` started at 16:38 to see whether `build/flow/ballast.json` was current
  was stopped after 60 s. It had already replaced `build/flow/synth.log` and removed
  `build/flow/synth.stamp`, so the next `make synth` runs again. The release netlist
  is synthesized separately in `build/release/netlist/` with the same `flow/synth.tcl`.
- `mk/tb_top.mk` and `mk/receiver.mk` take every `tb/models/*.sv`, so both new cell
  models now join the top-level testbench build (unused there) and the receiver's
  model lint in Icarus. Both built without error afterwards.
- No file of the top-level testbench was edited, and no hook was added. The netlist
  run takes the testbench from a commit (`NETLIST_TB_COMMIT`, default HEAD) to keep
  work in progress out. The `ifndef TB_TOP_NETLIST` guard described under the netlist
  smoke test is still needed before `make release-netlist` can build at HEAD.
- One `pkill -f` was issued to stop a duplicate netlist run. Its pattern matched no
  process, and the duplicate was then stopped by its process id.
- Not checked: the rx-domain outputs in the four-state run, any SPI transfer, trace
  capture, single-domain resets after power-up, and the values (as opposed to the
  drive enable) of `usb_data`.

# ballast-dpp

ballast-dpp is the FPGA image of an eight-channel pulse processor for silicon-drift
X-ray detectors, for XRF mapping heads and electron-microscope EDS detectors. It runs
on a Lattice ECP5 LFE5U-85F, speed grade 7, in the CABGA554 package. Two quad 14-bit
ADCs deliver 8 x 65 MSPS over 7:1 LVDS. Every channel has its own fast channel
(trigger, constant-fraction timestamp, pile-up inspection) and slow channel (four
trapezoids, baseline, filter selection, calibration). Accepted events increment a
double-buffered 2,048-bin pixel spectrum and a 4,096-bin run spectrum, and in list mode
they leave as 64-bit records. The host reaches everything through a 32-bit, 100 MHz
USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Functional specification: every computation to the bit |
| `doc/interface.rst` | Ports, framing, commands, packets, records, registers |
| `doc/design.rst` | Unit hierarchy and the ports between units |
| `doc/design_core.rst`, `doc/design_usb.rst`, `doc/design_ctrl.rst` | Core, bridge and control units |
| `doc/pinout.rst` | Pin and bank plan |
| `doc/clocks.rst` | Clocks, resets and clock crossings |
| `doc/bridge_timing.rst` | Timing budget of the bridge interface |
| `doc/design_review.rst` | Review cases, fixes and the tests that cover them |
| `doc/model.rst` | Reference model, trace generator and file formats |
| `doc/protocol_models.rst` | Murphi models of the access handshake and the histogram pipeline |

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog 13, SymbiYosys with Yices and Z3, g++ and Python 3 with NumPy. `make model`
also needs rumur, which it installs from Debian's packages when it is missing.

The test command, which `.ci/run` calls, is:

```
make ci
```

`.ci/run` runs every lint and test target in turn and ends with a line
`N passed, N failed`. It covers lint of every unit and of the whole image, the pin
check, the reference model and its tests, the unit smoke tests, the channel and
histogram testbenches against the model, the top-level testbench (`test-top` and
`test-top-extra`), the formal checks, whole-image synthesis and a nextpnr pack, the
clock crossing check and the planted faults (`tests/faults/faults.tsv`).

Full-size runs are outside CI:

| Command | What it runs |
|---|---|
| `make full` | every long run below and the out-of-context timing of each unit |
| `make pnr-seeds` | place and route of the whole image on seeds 1 to 4 side by side, with the crossing check |
| `make utilization` | cell counts per unit against the estimates |
| `make pinout-proof` | the pinout proof build |
| `make model` | the C++ model and the Murphi protocol models |
| `make model-rates` | throughput and resolution versus input rate |

Build results go to `build/`. Link it to a folder under `/var/cache` to keep results
between checkouts. Stages are redone when the content of their inputs changes.

## Status

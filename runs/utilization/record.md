# Cell counts per unit against the estimates

`make utilization` now counts the cells of each unit in the whole-image netlist, the one
that nextpnr places and routes, and checks the sums against what nextpnr counts in the
same netlist. It runs `scripts/unit_report.py` on `build/flow/ballast.json` with the
pack log of `make pack`. The script sorts each cell by the source file in its `src`
attribute and, for cells of shared modules or of library maps, by the instance path in
its name. It fails if a cell belongs to no unit, if a cell type is unknown, or if the
rows do not add up to the netlist and to nextpnr's counts.

## Release 1.2

The release run made the netlist from a clean clone of release commit 85a6ff9 and ran
`make utilization` on it inside `make release`. The same report, run on that netlist
and pack log with a packed netlist of its own (`nextpnr-ecp5 --pack-only --write`), gave
12 passed, 0 failed; `units.txt` beside this record is the output of the release run.

| Unit | LUT | Estimate | Ratio | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|
| 7:1 LVDS receiver, lane align | 1,554 | 2,000 | 0.78 | 808 | 0 | 0 | 0 | 0 |
| Fast and slow channel | 42,098 | 33,600 | 1.25 | 42,775 | 72 | 32 | 24 | 80 |
| Histogram engine | 14,181 | 4,000 | 3.55 | 5,092 | 96 | 96 | 0 | 0 |
| Trace capture | 1,114 | 1,200 | 0.93 | 848 | 8 | 8 | 0 | 0 |
| Event list and readout arbiter | 2,671 | 2,500 | 1.07 | 1,458 | 16 | 4 | 0 | 0 |
| USB bridge and register bus | 3,250 | 2,000 | 1.62 | 2,308 | 4 | 4 | 0 | 0 |
| Run control, pixel timing, ADC setup | 2,155 | 1,500 | 1.44 | 1,236 | 0 | 0 | 0 | 0 |
| Top level: unit stages, pins, clocks | 651 | - | - | 5,089 | 0 | - | 0 | - |
| Total | 67,674 | 46,800 | 1.45 | 59,614 | 196 | 144 | 24 | 80 |

LUT counts LUT sites: a LUT4 is one, a CCU2C two and a 16x4 LUT RAM six (its four
LUTs and the write port slice). nextpnr's packing adds 4,146 logic cells, each given to
the unit of the netlist cell that shares its net, so the packed image holds 71,820 of
83,640 logic cells (85.9%), against 63,753 (76.2%) in release 1.1:

| Unit | LUT | Added in packing | Packed |
|---|---|---|---|
| 7:1 LVDS receiver, lane align | 1,554 | 146 | 1,700 |
| Fast and slow channel | 42,098 | 2,674 | 44,772 |
| Histogram engine | 14,181 | 800 | 14,981 |
| Trace capture | 1,114 | 128 | 1,242 |
| Event list and readout arbiter | 2,671 | 58 | 2,729 |
| USB bridge and register bus | 3,250 | 232 | 3,482 |
| Run control, pixel timing, ADC setup | 2,155 | 108 | 2,263 |
| Top level: unit stages, pins, clocks | 651 | 0 | 651 |
| Total | 67,674 | 4,146 | 71,820 |

Against release 1.1 the histogram engines grew by 7,424 LUT sites, 928 per channel,
where the plan gave the SCA window engine 300 to 400. Out of context one window engine
is 168 LUT4, 125 CCU2C, 60 LUT RAMs and 198 flops. The LUT RAMs hold each channel's copy
of the 16 window bounds (24) and the window counts of both banks (32), with the queue
(4), and they alone take 360 LUT sites a channel. The four 32-bit count adders and the
eight 12-bit comparators take most of the CCU2C. Run control grew by the SCA window
registers and the bridge by the owed discard counts. The block RAMs are those of release
1.1, as the window engine uses none: 144 + 32 + 8 + 12 = 196, placed on 196 of 208.

## Release 1.1

The release run made the netlist from a clean clone of release commit 18fb141 and ran
`make utilization` on it inside `make release`: 10 passed, 0 failed. `units.txt` beside
this record is its output.

| Unit | LUT | Estimate | Ratio | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|
| 7:1 LVDS receiver, lane align | 1,587 | 2,000 | 0.79 | 808 | 0 | 0 | 0 | 0 |
| Fast and slow channel | 42,423 | 33,600 | 1.26 | 42,737 | 72 | 32 | 24 | 80 |
| Histogram engine | 6,757 | 4,000 | 1.69 | 3,528 | 96 | 96 | 0 | 0 |
| Trace capture | 1,065 | 1,200 | 0.89 | 848 | 8 | 8 | 0 | 0 |
| Event list and readout arbiter | 2,852 | 2,500 | 1.14 | 1,458 | 16 | 4 | 0 | 0 |
| USB bridge and register bus | 3,043 | 2,000 | 1.52 | 2,235 | 4 | 4 | 0 | 0 |
| Run control, pixel timing, ADC setup | 1,838 | 1,500 | 1.23 | 1,197 | 0 | 0 | 0 | 0 |
| Top level: unit stages, pins, clocks | 664 | - | - | 4,841 | 0 | - | 0 | - |
| Total | 60,229 | 46,800 | 1.29 | 57,652 | 196 | 144 | 24 | 80 |

Against release 1.0, the histogram engines grew by the pixel counters (1,836 LUTs, about
230 per channel, with their LUT RAM rows), the event list by the 4,096-record list FIFO
(8 more EBR) and the flush timer, run control by `LIST_FLUSH`, the bank lengths and the
STOP flush, and the bridge by the framer's input queues. The block RAMs reconcile with
the estimate as in release 1.0 (32 more in the slow channels, 8 register copies in the
channel registers), with 12 more in the list FIFO than the 4 planned for the event list:
144 + 32 + 8 + 12 = 196, placed on 196 of 208. nextpnr's packing adds 3,524 logic cells
(feed-through and carry cells) that belong to no unit.

## Release 1.0

The release run made the netlist from a clean clone of commit f7e3651 (`make synth`,
Yosys 0.69), whose RTL and flow are those of release commit c0f518e. `make utilization`
failed on it, because the report did not know the DELAYF cells of the new input
delays (9 passed, 1 failed). Commit c0f518e adds DELAYF to the cells that hold no LUT, block
RAM or multiplier, and the report was then run by hand on the same netlist and pack log
(`python3 scripts/unit_report.py build/flow/ballast.json --pack-log build/flow/pack.log`
in that clone): 10 passed, 0 failed. Its output is `units.txt` as of commit b5d02b6.

| Unit | LUT | Estimate | Ratio | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|
| 7:1 LVDS receiver, lane align | 1,514 | 2,000 | 0.76 | 808 | 0 | 0 | 0 | 0 |
| Fast and slow channel | 42,342 | 33,600 | 1.26 | 42,705 | 72 | 32 | 24 | 80 |
| Histogram engine | 4,921 | 4,000 | 1.23 | 3,296 | 96 | 96 | 0 | 0 |
| Trace capture | 1,091 | 1,200 | 0.91 | 848 | 8 | 8 | 0 | 0 |
| Event list and readout arbiter | 2,853 | 2,500 | 1.14 | 1,422 | 8 | 4 | 0 | 0 |
| USB bridge and register bus | 2,918 | 2,000 | 1.46 | 2,051 | 4 | 4 | 0 | 0 |
| Run control, pixel timing, ADC setup | 1,594 | 1,500 | 1.06 | 1,070 | 0 | 0 | 0 | 0 |
| Top level: unit stages, pins, clocks | 590 | - | - | 4,841 | 0 | - | 0 | - |
| Total | 57,823 | 46,800 | 1.24 | 57,041 | 188 | 144 | 24 | 80 |

Against the run below, the bridge grew by the read-ahead of its FIFOs and the
receivers by the input delay steppers. nextpnr's packing adds 3,458 more logic cells
(feed-through and carry cells) that belong to no unit.

## First run of the report

The run used the netlist of `make synth` on the RTL of commit 26f1eb7 (Yosys 0.69,
`flow/synth.tcl`), copied to `build/h_docs/ballast_26f1eb7.json` before a later
synthesis replaced it. The two commands of the target were run by hand on that copy:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/ballast.lpf \
    --json build/h_docs/ballast_26f1eb7.json --pack-only --log build/h_docs/pack_26f1eb7.log
python3 scripts/unit_report.py build/h_docs/ballast_26f1eb7.json --pack-log build/h_docs/pack_26f1eb7.log
```

The report passed all 10 checks. `units.txt` beside this record is its output. The
same netlist, byte for byte, is the input of the seed 1 place and route in
`build/flow/seed1`, whose log shows the same counts before packing (57,540 LUT4 and
56,597 DFF).

| Unit | LUT | Estimate | Ratio | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|
| 7:1 LVDS receiver, lane align | 1,447 | 2,000 | 0.72 | 770 | 0 | 0 | 0 | 0 |
| Fast and slow channel | 42,310 | 33,600 | 1.26 | 42,798 | 72 | 32 | 24 | 80 |
| Histogram engine | 5,016 | 4,000 | 1.25 | 3,296 | 96 | 96 | 0 | 0 |
| Trace capture | 1,100 | 1,200 | 0.92 | 848 | 8 | 8 | 0 | 0 |
| Event list and readout arbiter | 2,686 | 2,500 | 1.07 | 1,424 | 8 | 4 | 0 | 0 |
| USB bridge and register bus | 2,652 | 2,000 | 1.33 | 1,805 | 4 | 4 | 0 | 0 |
| Run control, pixel timing, ADC setup | 1,630 | 1,500 | 1.09 | 1,070 | 0 | 0 | 0 | 0 |
| Top level: unit stages, pins, clocks | 699 | | | 4,586 | 0 | | 0 | |
| Total | 57,540 | 46,800 | 1.23 | 56,597 | 188 | 144 | 24 | 80 |

Inside the channel, the fast channel and inhibit alignment take 6,536 LUT (0.68 of
9,600), the slow channel with selection and calibration 27,862 (1.16 of 24,000), and the
channel's registers and counters 7,912, which the requirements' table does not name.

```
unit_report: pass: LUT4 count before packing 57540, netlist LUT sites 57540
unit_report: pass: flop count before packing 56597, netlist 56597
unit_report: pass: packed EBR 188, netlist 188
unit_report: packed TRELLIS_COMB 60970, netlist LUT sites 57540, 3430 added in packing and not given to a unit
```

The whole target was also run in a build folder of its own, `make
FLOW_DIR=build/h_docs/flowtest utilization`, which synthesized the working tree, packed
it and reported. The tree then held uncommitted work on top of 9738f6b (a rework of the
bridge FIFOs in `rtl/usb`). It passed the same 10 checks with 57,710 LUT, 56,813 FF,
188 EBR and 24 MULT. The bridge and register bus row rose to 2,917 LUT (1.46) and 2,024
FF, and every other row moved by less than 150 LUT.

## What changed from the previous report

The previous report synthesized each unit alone on the RTL of commit e386ff5 and counted
176 EBR, while place and route placed 188.

| Figure | Units alone, e386ff5 | Whole image, 26f1eb7 |
|---|---|---|
| LUT | 52,380 | 57,540 |
| FF | 52,829 | 56,597 |
| EBR | 176 | 188 |
| MULT | 24 | 24 |

The 12 block RAMs come from two causes:

- The list FIFO was deepened from 1,024 to 2,048 records in commit 5708e77, after the
  previous run, which takes it from 4 to 8 EBR.
- Each channel keeps a copy of its registers in a 40 x 32 LUT RAM (`register_copy`).
  Alone, its read address comes from the register port without a flop, and Yosys maps it
  to LUT RAM (`no address FF found`, `mapping memory channel.register_copy.memory via
  $__TRELLIS_DPR16X4_`). In the image, the top level's address stage for each channel
  sits in front of it, Yosys merges that flop into the memory (`merged address FF to
  cell`) and maps the copy to a block RAM (`mapping memory
  ballast_top.g_channel[0].processing.register_copy.memory via $__PDPW16KD_`). That is
  one EBR more in each of the eight channels.

The LUT column now counts a LUT RAM (`TRELLIS_DPR16X4`) as six LUT4 instead of two, the
four RAM LUTs and the two of its write port, because nextpnr's own count before packing
does so. With that rule the netlist gives exactly nextpnr's 57,540 (35,278 logic, 12,956
carry, 6,204 RAM and 3,102 write port LUTs). The image also holds the top-level stages,
which no unit run saw. The 3,430 cells that nextpnr adds while packing, mostly carry
cells named `$nextpnr_CCU2C_*` in the routed netlist, belong to no unit.

## Limits

Flip-flops and multipliers carry the source line of their RTL, and block RAMs the name
of their memory, so those rows are exact. A LUT that abc builds from logic of two units takes the name of a net on one
side, so a row's LUT figure is good to a few hundred LUT. Between the netlists of commits
885d5a6 and 26f1eb7, which differ only by one two-flop synchronizer in the top level, the
receiver, trace and bridge rows moved by 128 to 235 LUT.

`make utilization` was not run in `build/flow`, because other runs were using that
folder. No figure was padded or cut to meet an estimate.

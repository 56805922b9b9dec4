#!/usr/bin/env python3
"""Cell counts per unit against the requirements' estimates"""
import argparse
import os
import re
import subprocess
import sys

# unit, module tops, instances, LUT estimate, EBR estimate, multiplier estimate
UNITS = [
    ("7:1 LVDS receiver, lane align", ["adc_receiver"], 2, 2000, 0, 0),
    ("Fast and slow channel", ["channel"], 8, 9600 + 24000, 32, 80),
    ("Histogram engine", ["histogram"], 8, 4000, 96, 0),
    ("Trace capture", ["trace_buffer"], 8, 1200, 8, 0),
    ("Event list and readout arbiter", ["event_list", "readout"], 1, 2500, 4, 0),
    ("USB bridge and register bus", ["usb_bridge", "upstream_fifo", "cmd_fifo", "reply_fifo",
                                     "reg_master", "reg_handshake:3", "core_regs"], 1, 2000, 4, 0),
    ("Run control, pixel timing, ADC setup", ["run_control", "reset_control", "spi_master"], 1, 1500, 0, 0),
]
CELL = re.compile(r"^\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C)\s*$")
CELL_ALT = re.compile(r"^\s+(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C)\s+(\d+)\s*$")


def synth_unit(top, sources, out):
    log = os.path.join(out, f"{top}.log")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                           check=True).stdout.strip() + "/ecp5/cells_bb.v"
    script = f"read_slang -D SYNTHESIS --empty-blackboxes -v {cells} {' '.join(sources)} --top {top}; " \
             f"hierarchy -top {top}; " \
             f"synth_ecp5 -nowidelut -top {top}; stat"
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed on {top}: {result.stderr.strip()[-300:]}")
    counts = {}
    for line in open(log):
        match = CELL.match(line) or CELL_ALT.match(line)
        if match:
            groups = match.groups()
            number, kind = (groups[0], groups[1]) if groups[0].isdigit() else (groups[1], groups[0])
            counts[kind] = int(number)
    if "LUT4" not in counts:
        raise RuntimeError(f"no LUT4 count for {top} in {log}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    print(f"{'Unit':40s} {'LUT4':>7s} {'est.':>7s} {'ratio':>6s} {'FF':>7s} {'EBR':>4s} {'est.':>4s} {'MULT':>4s} {'est.':>4s}")
    totals = [0, 0, 0, 0, 0, 0, 0]
    failures = 0
    for label, tops, count, lut_est, ebr_est, mult_est in UNITS:
        luts = ffs = ebrs = mults = 0
        for entry in tops:
            top, _, multiplier = entry.partition(":")
            instances = count * (int(multiplier) if multiplier else 1)
            try:
                counts = synth_unit(top, args.sources, args.out)
            except RuntimeError as error:
                print(f"unit_report: {error}")
                failures += 1
                continue
            # LUTs of carry chains and LUT RAM count as two LUT4 each
            luts += instances * (counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
                                 + 2 * counts.get("TRELLIS_DPR16X4", 0))
            ffs += instances * counts.get("TRELLIS_FF", 0)
            ebrs += instances * counts.get("DP16KD", 0)
            mults += instances * counts.get("MULT18X18D", 0)
        ratio = luts / lut_est if lut_est else 0
        print(f"{label:40s} {luts:7d} {lut_est:7d} {ratio:6.2f} {ffs:7d} {ebrs:4d} {ebr_est:4d} {mults:4d} {mult_est:4d}")
        for i, value in enumerate([luts, lut_est, ffs, ebrs, ebr_est, mults, mult_est]):
            totals[i] += value
    print(f"{'Total':40s} {totals[0]:7d} {totals[1]:7d} {totals[0] / totals[1]:6.2f} {totals[2]:7d} "
          f"{totals[3]:4d} {totals[4]:4d} {totals[5]:4d} {totals[6]:4d}")
    print(f"{len(UNITS) - min(failures, len(UNITS))} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

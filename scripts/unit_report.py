#!/usr/bin/env python3
"""Cell counts per unit from the whole-image netlist"""
import argparse
import json
import os
import re
import sys

# row, LUT estimate, EBR estimate, multiplier estimate (None where the requirements give no row)
ROWS = [
    ("receiver", "7:1 LVDS receiver, lane align", 2000, 0, 0),
    ("channel", "Fast and slow channel", 9600 + 24000, 0 + 32, 16 + 64),
    ("histogram", "Histogram engine", 4000, 96, 0),
    ("trace", "Trace capture", 1200, 8, 0),
    ("list", "Event list and readout arbiter", 2500, 4, 0),
    ("bridge", "USB bridge and register bus", 2000, 4, 0),
    ("run", "Run control, pixel timing, ADC setup", 1500, 0, 0),
    ("top", "Top level: unit stages, pins, clocks", None, None, None),
]

# parts of the channel row, shown for information
CHANNEL_PARTS = [
    ("fast", "  fast channel, inhibit alignment", 9600, 0, 16),
    ("slow", "  slow channel, selection, calibration", 24000, 32, 64),
    ("registers", "  channel registers and counters", None, None, None),
]

# source file of a cell, where it names one unit
SOURCE_UNITS = {
    "adc_receiver": "receiver", "adc_phy": "receiver", "rx_regs": "receiver",
    "channel_fast": "fast", "channel_inhibit": "fast",
    "channel_slow_filter": "slow", "channel_baseline": "slow", "channel_decision": "slow",
    "channel": "registers", "channel_counters": "registers",
    "histogram": "histogram", "hist_rmw": "histogram", "hist_fifo": "histogram",
    "trace_buffer": "trace",
    "event_list": "list", "readout": "list",
    "usb_bridge": "bridge", "usb_framer": "bridge", "usb_receiver": "bridge",
    "upstream_fifo": "bridge", "cmd_fifo": "bridge", "reply_fifo": "bridge",
    "packet_fifo": "bridge", "dual_clock_fifo": "bridge", "pointer_sync": "bridge",
    "fifo_reset_sync": "bridge", "bridge_control": "bridge", "reg_master": "bridge",
    "reg_handshake": "bridge", "core_regs": "bridge",
    "run_control": "run", "reset_control": "run", "reset_sequencer": "run",
    "adc_restart": "run", "ctrl_bit_sync": "run", "ctrl_reset_sync": "run", "spi_master": "run",
    "ballast_top": "top", "stream_register": "top",
    "pll_core": "top", "pll_usb": "top", "pll_ctrl": "top",
}

# instance path of a cell, for cells whose source is shared or a library file
INSTANCE_UNITS = [
    (r"g_receiver\[\d+\]|adc_[ab]_phy|g_rx_regs\[\d+\]", "receiver"),
    (r"g_channel\[\d+\]\.processing\.(fast|inhibit)", "fast"),
    (r"g_channel\[\d+\]\.processing\.(g_slow\[\d+\]|baseline|decision|ring|base_ring)", "slow"),
    (r"g_channel\[\d+\]\.processing", "registers"),
    (r"g_channel\[\d+\]\.spectra", "histogram"),
    (r"g_channel\[\d+\]\.trace", "trace"),
    (r"g_channel\[\d+\]", "top"),
    (r"list|packets", "list"),
    (r"bridge|bridge_pins|upstream|commands|replies|master|core_decode|g_handshake\[\d+\]"
     r"|g_data_pin\[\d+\]|g_be_pin\[\d+\]", "bridge"),
    (r"run|resets|adc_spi", "run"),
    (r"core_pll|usb_pll|ctrl_pll|aligned_sync|rx_reset_sync", "top"),
]
INSTANCE_PATTERNS = [(re.compile(r"(" + pattern + r")(\.|$)"), unit) for pattern, unit in INSTANCE_UNITS]

COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
UNCOUNTED = ("IDDR71B", "DELAYF", "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "DCCA", "$_TBUF_", "$scopeinfo")
SRC_FILE = re.compile(r"(?:^|/)rtl/(?:[a-z_]+/)*([a-z_0-9]+)\.sv:")
PACK_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)")
TOTAL_LINE = re.compile(r"^Info:\s+Total (LUT4s|DFFs):\s+(\d+)/")


def lut_sites(counts):
    # Count a CCU2C as two LUT4 and a TRELLIS_DPR16X4 as six (four RAM LUTs and two for
    # the write port), which is how nextpnr counts them before packing
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def unit_of(name, cell):
    path = name.lstrip("\\")
    sources = cell.get("attributes", {}).get("src", "")
    for source in sources.split("|"):
        match = SRC_FILE.search(source)
        if match:
            # a shared module (synchronizers, RAM wrappers) leaves the choice to the path
            if match.group(1) in SOURCE_UNITS:
                return SOURCE_UNITS[match.group(1)]
            break
    if "." not in path:
        return "top"
    for pattern, unit in INSTANCE_PATTERNS:
        if pattern.match(path):
            return unit
    return None


# suffixes that nextpnr's packer gives to the slices it makes of one netlist cell
PACKED_SUFFIX = re.compile(r"\$(CCU2_COMB[01]|DPRAM_COMB\d*|RAMW_BLOCK\d*)$")


def packed_units(path, top, netlist_cells):
    """TRELLIS_COMB cells per unit in nextpnr's packed netlist, with the cells that the
    packer added given to the unit of the nearest netlist cell on a shared net."""
    design = json.load(open(path))
    modules = design["modules"]
    module = modules.get(top) or next(m for m in modules.values() if len(m.get("cells", {})) > 1)
    cells = module["cells"]
    unit = {}
    pending = []
    for name, cell in cells.items():
        base = PACKED_SUFFIX.sub("", name)
        if base in netlist_cells:
            unit[name] = unit_of(base, netlist_cells[base])
        else:
            pending.append(name)

    # walk out from each added cell over its nets until a cell with a unit is met
    users = {}
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, []).append(name)
    for name in pending:
        seen, frontier, found = {name}, [name], None
        while frontier and found is None:
            following = []
            for current in frontier:
                for bits in cells[current].get("connections", {}).values():
                    for bit in bits:
                        for other in users.get(bit, []) if isinstance(bit, int) else []:
                            if other in seen:
                                continue
                            seen.add(other)
                            if unit.get(other) and found is None:
                                found = unit[other]
                            following.append(other)
            frontier = following if len(seen) < 200 else []
        unit[name] = found

    counts = {}
    added = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_COMB":
            continue
        key = unit.get(name)
        counts[key] = counts.get(key, 0) + 1
        if name in pending:
            added[key] = added.get(key, 0) + 1
    return counts, added


def read_pack_log(path):
    used = {}
    for line in open(path):
        match = PACK_LINE.match(line) or TOTAL_LINE.match(line)
        if match:
            used[match.group(1)] = int(match.group(2))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="whole-image JSON netlist of synth_ecp5")
    parser.add_argument("--pack-log", help="nextpnr log of the same netlist, for the placed counts")
    parser.add_argument("--packed", help="nextpnr --pack-only --write output of the same netlist, "
                        "for the slices per unit with the cells added in packing")
    parser.add_argument("--top", default="ballast_top")
    args = parser.parse_args()

    passed = failed = 0

    def check(ok, text):
        nonlocal passed, failed
        print(f"unit_report: {'pass' if ok else 'FAIL'}: {text}")
        if ok:
            passed += 1
        else:
            failed += 1
        return ok

    # read the netlist
    print(f"unit_report: reading {args.netlist}")
    try:
        design = json.load(open(args.netlist))
        module = design["modules"][args.top]
        cells = module["cells"]
    except (OSError, ValueError, KeyError) as error:
        check(False, f"netlist not readable as a synthesized {args.top}: {error!r}")
        print(f"{passed} passed, {failed} failed")
        return 1
    check(len(cells) > 0, f"{len(cells)} cells in {args.top}")

    # sort every cell into a unit
    units = {key: dict.fromkeys(COUNTED, 0) for key, *_ in ROWS + CHANNEL_PARTS}
    totals = dict.fromkeys(COUNTED, 0)
    unassigned, unknown_types = [], set()
    for name, cell in cells.items():
        kind = cell.get("type", "")
        if kind in UNCOUNTED:
            continue
        if kind not in COUNTED:
            unknown_types.add(kind)
            continue
        unit = unit_of(name, cell)
        if unit is None:
            unassigned.append(name)
            continue
        units[unit][kind] += 1
        if unit in ("fast", "slow", "registers"):
            units["channel"][kind] += 1
        totals[kind] += 1
    check(not unknown_types, "every cell type is counted or known to hold no LUT, EBR or multiplier"
          + (f" (unknown: {', '.join(sorted(unknown_types))})" if unknown_types else ""))
    check(not unassigned, f"every cell belongs to a unit ({len(unassigned)} unassigned"
          + (f", first {unassigned[0]}" if unassigned else "") + ")")

    # print the table against the requirements
    print()
    print(f"{'Unit':42s} {'LUT':>6s} {'est.':>6s} {'ratio':>5s} {'FF':>6s} "
          f"{'EBR':>4s} {'est.':>4s} {'MULT':>4s} {'est.':>4s}")
    sums = [0, 0, 0, 0, 0, 0]

    def row(label, counts, lut_est, ebr_est, mult_est):
        luts = lut_sites(counts)
        ratio = f"{luts / lut_est:5.2f}" if lut_est else "    -"
        text = [f"{lut_est:6d}" if lut_est is not None else "     -",
                f"{ebr_est:4d}" if ebr_est is not None else "   -",
                f"{mult_est:4d}" if mult_est is not None else "   -"]
        print(f"{label:42s} {luts:6d} {text[0]} {ratio} {counts['TRELLIS_FF']:6d} "
              f"{counts['DP16KD']:4d} {text[1]} {counts['MULT18X18D']:4d} {text[2]}")
        return luts

    for key, label, lut_est, ebr_est, mult_est in ROWS:
        counts = units[key]
        luts = row(label, counts, lut_est, ebr_est, mult_est)
        for i, value in enumerate([luts, lut_est or 0, counts["TRELLIS_FF"], counts["DP16KD"],
                                   ebr_est or 0, counts["MULT18X18D"]]):
            sums[i] += value
        if key == "channel":
            for part in CHANNEL_PARTS:
                row(part[1], units[part[0]], *part[2:])
    print(f"{'Total':42s} {sums[0]:6d} {sums[1]:6d} {sums[0] / sums[1]:5.2f} {sums[2]:6d} "
          f"{sums[3]:4d} {sums[4]:4d} {sums[5]:4d} {sum(r[4] for r in ROWS if r[4]):4d}")
    print(f"{'Netlist cells':42s} LUT4 {totals['LUT4']}, CCU2C {totals['CCU2C']}, "
          f"TRELLIS_DPR16X4 {totals['TRELLIS_DPR16X4']}")
    print()

    # the rows must add up to the netlist
    check(sums[3] == totals["DP16KD"] and sums[5] == totals["MULT18X18D"]
          and sums[2] == totals["TRELLIS_FF"] and sums[0] == lut_sites(totals),
          f"rows add up to the netlist ({lut_sites(totals)} LUT sites, {totals['TRELLIS_FF']} FF, "
          f"{totals['DP16KD']} EBR, {totals['MULT18X18D']} MULT)")

    # compare with what nextpnr packed from the same netlist
    if args.pack_log:
        if not os.path.exists(args.pack_log):
            check(False, f"pack log {args.pack_log} missing")
        else:
            used = read_pack_log(args.pack_log)
            if check(all(k in used for k in ("LUT4s", "DFFs", "DP16KD", "MULT18X18D", "TRELLIS_COMB",
                                             "TRELLIS_RAMW")),
                     f"utilisation lines found in {args.pack_log}"):
                check(used["LUT4s"] == lut_sites(totals),
                      f"LUT4 count before packing {used['LUT4s']}, netlist LUT sites {lut_sites(totals)}")
                check(used["DFFs"] == totals["TRELLIS_FF"],
                      f"flop count before packing {used['DFFs']}, netlist {totals['TRELLIS_FF']}")
                check(used["DP16KD"] == totals["DP16KD"],
                      f"packed EBR {used['DP16KD']}, netlist {totals['DP16KD']}")
                check(used["MULT18X18D"] == totals["MULT18X18D"],
                      f"packed MULT {used['MULT18X18D']}, netlist {totals['MULT18X18D']}")
                check(used["TRELLIS_RAMW"] == totals["TRELLIS_DPR16X4"],
                      f"packed RAMW {used['TRELLIS_RAMW']}, netlist LUT RAMs {totals['TRELLIS_DPR16X4']}")
                print(f"unit_report: packed TRELLIS_COMB {used['TRELLIS_COMB']}, netlist LUT sites "
                      f"{lut_sites(totals)}, {used['TRELLIS_COMB'] - lut_sites(totals)} added in packing")

    # give the cells added in packing to their units
    if args.packed:
        if not os.path.exists(args.packed):
            check(False, f"packed netlist {args.packed} missing")
        else:
            try:
                counts, added = packed_units(args.packed, args.top, cells)
            except (OSError, ValueError, KeyError, StopIteration) as error:
                check(False, f"packed netlist not readable: {error!r}")
                counts, added = None, None
            if counts is not None:
                print()
                print(f"{'Unit':42s} {'LUT':>6s} {'added':>6s} {'packed':>6s} {'est.':>6s} {'ratio':>5s}")
                packed_total = 0
                for key, label, lut_est, _, _ in ROWS:
                    keys = ("fast", "slow", "registers") if key == "channel" else (key,)
                    comb = sum(counts.get(k, 0) for k in keys)
                    extra = sum(added.get(k, 0) for k in keys)
                    packed_total += comb
                    ratio = f"{comb / lut_est:5.2f}" if lut_est else "    -"
                    estimate = f"{lut_est:6d}" if lut_est else "     -"
                    print(f"{label:42s} {comb - extra:6d} {extra:6d} {comb:6d} {estimate} {ratio}")
                device = 83640
                print(f"{'Total':42s} {packed_total - sum(added.values()):6d} {sum(added.values()):6d} "
                      f"{packed_total:6d}  {packed_total / device:.1%} of {device} LUT sites")
                print()
                check(None not in counts, f"every packed cell belongs to a unit "
                      f"({counts.get(None, 0)} without one)")
                if args.pack_log and os.path.exists(args.pack_log):
                    used = read_pack_log(args.pack_log)
                    check(used.get("TRELLIS_COMB") == packed_total,
                          f"packed TRELLIS_COMB {used.get('TRELLIS_COMB')} in the log, {packed_total} in the rows")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

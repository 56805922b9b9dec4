#!/usr/bin/env python3
# Pin and bank check

import argparse
import json
import os
import re
import sys
from collections import defaultdict

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
TOP_MODULE = "ballast_top"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}
BANK_NOTE = {8: "3.3 (configuration)"}
LVDS_BANKS = {2, 3, 6, 7}
IO_TYPE_VCCIO = {
    "LVCMOS33": "3.3", "LVCMOS33D": "3.3", "LVTTL33": "3.3",
    "LVCMOS25": "2.5", "LVCMOS25D": "2.5", "LVDS": "2.5",
    "LVCMOS18": "1.8", "LVCMOS18D": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2",
    "SSTL18_I": "1.8", "SSTL135_I": "1.35", "SSTL15_I": "1.5", "HSUL12": "1.2",
}
DIFFERENTIAL_TYPES = {"LVDS", "LVCMOS33D", "LVCMOS25D", "LVCMOS18D"}
IOBUF_KEYS = {"IO_TYPE", "DIFFRESISTOR", "PULLMODE", "DRIVE", "SLEWRATE",
              "HYSTERESIS", "OPENDRAIN", "CLAMP", "TERMINATION"}

# Planned bank of every port
PORT_BANK = {
    "ref_clk_p": 6, "adc_a_dco_p": 6, "adc_a_fco_p": 6, "adc_a_data_p": 6,
    "adc_b_dco_p": 3, "adc_b_fco_p": 3, "adc_b_data_p": 3,
    "adc_a_sclk": 7, "adc_a_csn": 7, "adc_a_pdwn": 7, "adc_a_sdio": 7,
    "adc_b_sclk": 2, "adc_b_csn": 2, "adc_b_pdwn": 2, "adc_b_sdio": 2,
    "usb_clk": 1, "usb_data": 1, "usb_be": 1, "usb_txe_n": 1, "usb_rxf_n": 1,
    "usb_wr_n": 0, "usb_rd_n": 0, "usb_oe_n": 0, "usb_reset_n": 0,
    "usb_wakeup_n": 0, "usb_gpio": 0, "osc_25m": 0,
    "pixel_adv_in": 0, "gate_in": 0, "trig_in": 0, "sync_in": 0,
    "trig_out": 0, "pixel_adv_out": 0, "led": 0, "inhibit": 4,
}

# Dedicated clock pin function each clock input needs
CLOCK_FUNCTION = {
    "ref_clk_p": re.compile(r"LLC_GPLL0T_IN$"),
    "usb_clk": re.compile(r"URC_GPLL1T_IN$"),
    "osc_25m": re.compile(r"ULC_GPLL1T_IN$"),
    "adc_a_dco_p": re.compile(r"PCLKT6_[01]$"),
    "adc_b_dco_p": re.compile(r"PCLKT3_[01]$"),
}

# Lowest frequency (MHz) each clock may be constrained at
CLOCK_FREQUENCY = {
    ("PORT", "ref_clk_p"): 65.0, ("PORT", "usb_clk"): 100.0,
    ("PORT", "osc_25m"): 25.0,
    ("PORT", "adc_a_dco_p"): 227.5, ("PORT", "adc_b_dco_p"): 227.5,
    ("NET", "clk_core"): 65.0, ("NET", "clk_core_90"): 65.0,
    ("NET", "clk_core_180"): 65.0,
    ("NET", "clk_usb"): 100.0, ("NET", "clk_bridge"): 100.0,
    ("NET", "clk_ctrl"): 50.0,
    ("NET", "clk_rx_a"): 65.0, ("NET", "clk_rx_b"): 65.0,
}

RULES = [
    "lpf-syntax", "port-known", "port-constrained", "ball-in-package",
    "ball-unique", "bank-8", "port-bank", "bank-vccio", "bank-plan",
    "lvds-bank", "lvds-true-side", "lvds-termination", "clock-pin-function",
    "clock-frequency",
]


class CheckError(Exception):
    pass


# Device database

def load_iodb(path):
    if not os.path.isfile(path):
        raise CheckError(f"iodb not found at {path} (set --iodb or TRELLIS_IODB)")
    with open(path) as handle:
        data = json.load(handle)
    if PACKAGE not in data.get("packages", {}):
        raise CheckError(f"package {PACKAGE} missing from {path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    for ball, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise CheckError(f"ball {ball} has no PIO metadata in {path}")
        balls[ball] = {
            "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
            "bank": meta[key]["bank"], "function": meta[key].get("function", ""),
        }
    return balls


def ball_at(balls, row, col, pio):
    for name, info in balls.items():
        if (info["row"], info["col"], info["pio"]) == (row, col, pio):
            return name
    return None


def bank_side(balls, bank):
    rows = {b["row"] for b in balls.values() if b["bank"] == bank}
    cols = {b["col"] for b in balls.values() if b["bank"] == bank}
    if cols == {0}:
        return "left"
    if rows == {0}:
        return "top"
    if len(cols) == 1:
        return "right"
    return "bottom"


# Top-level port list

PORT_RE = re.compile(r"^(input|output|inout)\s+(?:(?:logic|wire)\s+)?"
                     r"(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)$")


def parse_top(path):
    if not os.path.isfile(path):
        raise CheckError(f"top-level source not found: {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + TOP_MODULE + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise CheckError(f"module {TOP_MODULE} with an ANSI port list not found in {path}")
    ports = []
    for entry in match.group(1).split(","):
        entry = " ".join(entry.split())
        found = PORT_RE.match(entry)
        if not found:
            raise CheckError(f"cannot parse port declaration '{entry}' in {path}")
        direction, msb, lsb, name = found.groups()
        if msb is None:
            ports.append((name, None, direction))
        else:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports.append((name, index, direction))
    return ports


def port_key(name, index):
    return name if index is None else f"{name}[{index}]"


# Constraint file

LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$')
FREQ_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHz$')


def parse_statement(statement):
    found = LOCATE_RE.match(statement)
    if found:
        return ("LOCATE", found.group(1)), found.group(2)
    found = IOBUF_RE.match(statement)
    if found:
        settings = {}
        for item in found.group(2).split():
            key, value = item.split("=", 1)
            settings[key] = value
        return ("IOBUF", found.group(1)), settings
    found = FREQ_RE.match(statement)
    if found:
        return ("FREQUENCY", found.group(1), found.group(2)), float(found.group(3))
    return None, None


def split_lpf(lines):
    """Yield (line number, statement text or None, raw line)."""
    for number, raw in enumerate(lines, 1):
        body = raw.split("#", 1)[0].strip()
        if body.startswith("//") or not body:
            yield number, None, raw
            continue
        yield number, body, raw


def apply_overlay(base_lines, overlay_lines):
    """Replace base statements by overlay statements of the same key."""
    expect = None
    drops = set()
    replace = {}
    extra = []
    for raw in overlay_lines:
        text = raw.strip()
        found = re.match(r"^#\s*expect:\s*(\S+)$", text)
        if found:
            expect = found.group(1)
            continue
        found = re.match(r"^#\s*drop:\s*(.+)$", text)
        if found:
            drops.add(found.group(1).strip().rstrip(";"))
            continue
        if not text or text.startswith("#"):
            continue
        key, _ = parse_statement(text.rstrip(";").strip())
        if key is not None and text.endswith(";"):
            replace[key] = raw.rstrip("\n")
        else:
            extra.append(raw.rstrip("\n"))
    merged = []
    for raw in base_lines:
        text = raw.split("#", 1)[0].strip().rstrip(";").strip()
        key, _ = parse_statement(text) if text else (None, None)
        if key is not None and " ".join(text.split()[:3]) in drops:
            continue
        if key is not None and key in replace:
            merged.append(replace.pop(key))
            continue
        merged.append(raw.rstrip("\n"))
    merged.extend(replace.values())
    merged.extend(extra)
    return expect, merged


def parse_lpf(lines):
    locate = defaultdict(list)
    iobuf = defaultdict(list)
    frequency = defaultdict(list)
    errors = []
    for number, statement, raw in split_lpf(lines):
        if statement is None:
            continue
        if not statement.endswith(";"):
            errors.append(f"line {number}: statement does not end with ';': {raw.strip()}")
            continue
        key, value = parse_statement(statement[:-1].strip())
        if key is None:
            errors.append(f"line {number}: cannot parse: {raw.strip()}")
        elif key[0] == "LOCATE":
            locate[key[1]].append(value)
        elif key[0] == "IOBUF":
            unknown = set(value) - IOBUF_KEYS
            if unknown:
                errors.append(f"line {number}: unknown IOBUF setting {sorted(unknown)}")
            iobuf[key[1]].append(value)
        else:
            frequency[(key[1], key[2])].append(value)
    return locate, iobuf, frequency, errors


# Checks

class Report:
    def __init__(self, quiet=False):
        self.results = []
        self.quiet = quiet

    def check(self, rule, problems):
        self.results.append((rule, problems))
        if self.quiet:
            return
        if problems:
            print(f"FAIL {rule}")
            for problem in problems[:8]:
                print(f"     {problem}")
            if len(problems) > 8:
                print(f"     ... and {len(problems) - 8} more")
        else:
            print(f"pass {rule}")

    def failed_rules(self):
        return [rule for rule, problems in self.results if problems]


def run_checks(balls, ports, lines, report):
    locate, iobuf, frequency, syntax = parse_lpf(lines)
    report.check("lpf-syntax", syntax)

    names = {port_key(n, i) for n, i, _ in ports}
    unknown = sorted(set(locate) | set(iobuf) | {k[1] for k in frequency if k[0] == "PORT"})
    report.check("port-known", [f"{p} is not a port of {TOP_MODULE}"
                                for p in unknown if p not in names])

    problems = []
    for name, index, _ in ports:
        key = port_key(name, index)
        if len(locate.get(key, [])) != 1:
            problems.append(f"{key} has {len(locate.get(key, []))} LOCATE lines")
        types = [s["IO_TYPE"] for s in iobuf.get(key, []) if "IO_TYPE" in s]
        if len(iobuf.get(key, [])) != 1 or len(types) != 1:
            problems.append(f"{key} needs exactly one IOBUF line with IO_TYPE")
    report.check("port-constrained", problems)

    # Resolve each located port
    placed = {}
    for key, sites in locate.items():
        if key in names and len(sites) == 1:
            settings = iobuf.get(key, [{}])[0]
            placed[key] = (sites[0], settings.get("IO_TYPE", ""), settings)

    report.check("ball-in-package", [f"{k} on {site}, not a {PACKAGE} ball"
                                     for k, (site, _, _) in sorted(placed.items())
                                     if site not in balls])
    placed = {k: v for k, v in placed.items() if v[0] in balls}

    owners = defaultdict(list)
    for key, (site, io_type, _) in placed.items():
        owners[site].append(key)
        info = balls[site]
        if io_type in DIFFERENTIAL_TYPES and info["pio"] in "AC":
            partner = ball_at(balls, info["row"], info["col"], "B" if info["pio"] == "A" else "D")
            if partner:
                owners[partner].append(f"{key} (N side)")
    report.check("ball-unique", [f"{site} used by {', '.join(sorted(keys))}"
                                 for site, keys in sorted(owners.items()) if len(keys) > 1])

    report.check("bank-8", [f"{k} on {site} in bank 8"
                            for k, (site, _, _) in sorted(placed.items())
                            if balls[site]["bank"] == 8])

    problems = []
    for key, (site, _, _) in sorted(placed.items()):
        base = key.split("[")[0]
        if base not in PORT_BANK:
            problems.append(f"{key} has no planned bank")
        elif balls[site]["bank"] != PORT_BANK[base]:
            problems.append(f"{key} on {site} in bank {balls[site]['bank']}, planned bank {PORT_BANK[base]}")
    report.check("port-bank", problems)

    bank_levels = defaultdict(set)
    problems = []
    for key, (site, io_type, _) in placed.items():
        if io_type not in IO_TYPE_VCCIO:
            problems.append(f"{key} has IO_TYPE {io_type} with no known VCCIO")
            continue
        bank_levels[balls[site]["bank"]].add((IO_TYPE_VCCIO[io_type], key))
    for bank, entries in sorted(bank_levels.items()):
        levels = sorted({level for level, _ in entries})
        if len(levels) > 1:
            detail = ", ".join(f"{level} V ({min(k for l, k in entries if l == level)})" for level in levels)
            problems.append(f"bank {bank} mixes {detail}")
    report.check("bank-vccio", problems)

    problems = []
    for bank, entries in sorted(bank_levels.items()):
        for level, key in sorted(entries):
            if BANK_VCCIO.get(bank) != level:
                problems.append(f"{key} needs {level} V, bank {bank} is planned at {BANK_VCCIO.get(bank, 'no')} V")
    report.check("bank-plan", problems)

    lvds = {k: v for k, v in placed.items() if v[1] == "LVDS"}
    report.check("lvds-bank", [f"{k} on {site} in bank {balls[site]['bank']}"
                               for k, (site, _, _) in sorted(lvds.items())
                               if balls[site]["bank"] not in LVDS_BANKS])

    problems = []
    for key, (site, io_type, _) in sorted(placed.items()):
        if io_type not in DIFFERENTIAL_TYPES:
            continue
        info = balls[site]
        if info["pio"] not in "AC":
            problems.append(f"{key} on {site} is PIO {info['pio']}, not the true side of a pair")
            continue
        partner = ball_at(balls, info["row"], info["col"], "B" if info["pio"] == "A" else "D")
        if partner is None:
            problems.append(f"{key} on {site} has no bonded complement ball")
    report.check("lvds-true-side", problems)

    report.check("lvds-termination", [f"{k} has DIFFRESISTOR={s.get('DIFFRESISTOR', 'unset')}"
                                      for k, (_, _, s) in sorted(lvds.items())
                                      if s.get("DIFFRESISTOR") != "100"])

    problems = []
    for key, pattern in CLOCK_FUNCTION.items():
        if key not in placed:
            problems.append(f"{key} is not placed")
            continue
        site = placed[key][0]
        function = balls[site]["function"]
        if not pattern.search(function):
            problems.append(f"{key} on {site} ({function or 'no clock function'}), needs {pattern.pattern.rstrip('$')}")
    report.check("clock-pin-function", problems)

    problems = []
    for key, lowest in CLOCK_FREQUENCY.items():
        values = frequency.get(key, [])
        if len(values) != 1:
            problems.append(f"FREQUENCY {key[0]} {key[1]} given {len(values)} times")
        elif values[0] < lowest:
            problems.append(f"FREQUENCY {key[0]} {key[1]} is {values[0]:g} MHz, runs at {lowest:g} MHz")
    report.check("clock-frequency", problems)

    return placed


# Clock report of a routed run

FMAX_RE = re.compile(r"Max frequency for clock\s+'(?:\$glbnet\$)?([^']+)':\s+([0-9.]+) MHz "
                     r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
NO_INTERIOR_RE = re.compile(r"Clock '(?:\$glbnet\$)?([^']+)' has no interior paths")
OWN_PATH_RE = re.compile(r"Critical path report for clock '(?:\$glbnet\$)?([^']+)'")
MAX_DELAY_RE = re.compile(r"^Info: Max delay (.+?)\s*->\s*(.+?)\s*:\s*([0-9.]+) ns$")
CROSSING_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "crossings.tsv")


def event_clock(event):
    """Clock net of a nextpnr event such as 'negedge $glbnet$clk_core'."""
    return re.sub(r"^(posedge|negedge)\s+", "", event.strip()).replace("$glbnet$", "")


def crossing_delays(lines):
    """Worst routed delay of each pair of clocks in the last Max delay table, over both edges."""
    blocks = []
    for number, line in enumerate(lines):
        found = MAX_DELAY_RE.match(line.strip())
        if found:
            if not blocks or blocks[-1][0] != number - 1:
                blocks.append([number, {}])
            blocks[-1][0] = number
            pair = (event_clock(found.group(1)), event_clock(found.group(2)))
            blocks[-1][1][pair] = max(blocks[-1][1].get(pair, 0.0), float(found.group(3)))
    return blocks[-1][1] if blocks else None


def crossing_bounds(path):
    if not os.path.isfile(path):
        raise CheckError(f"crossing table not found: {path}")
    bounds = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}: expected 4 tab-separated fields: {line.strip()}")
        bounds[("clk_" + fields[0], "clk_" + fields[1])] = float(fields[2])
    return bounds


def report_own_paths(report_path):
    """Clocks with a critical path inside their own domain in a nextpnr report.json."""
    if not os.path.isfile(report_path):
        raise CheckError(f"nextpnr report not found: {report_path}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise CheckError(f"{report_path} is not JSON: {error}")
    if "critical_paths" not in report:
        raise CheckError(f"{report_path} has no critical_paths section")
    own = set()
    for path in report["critical_paths"]:
        source, target = event_clock(path.get("from", "")), event_clock(path.get("to", ""))
        if source == target and source != "<async>":
            own.add(source)
    return own


def quiet_clock_problems(name, lines, text, own_in_report, notes):
    """A clock without an Fmax line passes only when it has no own-domain path and its
    crossings are all within their bounds."""
    problems = []
    if name not in set(NO_INTERIOR_RE.findall(text)):
        problems.append(f"{name} has no Fmax line and nextpnr does not say it has no interior paths")
    if name in set(OWN_PATH_RE.findall(text)):
        problems.append(f"{name} has no Fmax line but an own-domain path in the log")
    if name in own_in_report:
        problems.append(f"{name} has no Fmax line but an own-domain path in the report")
    delays = crossing_delays(lines)
    if delays is None:
        return problems + [f"{name} has no Fmax line and the log has no Max delay table"]
    bounds = crossing_bounds(CROSSING_TABLE)
    pairs = {pair: delay for pair, delay in delays.items() if name in pair and "<async>" not in pair}
    if not pairs:
        problems.append(f"{name} has no Fmax line and no crossing in the Max delay table")
    for (source, target), delay in sorted(pairs.items()):
        bound = bounds.get((source, target))
        if bound is None:
            problems.append(f"{source} -> {target} {delay:.2f} ns is not in the crossing table")
        elif delay > bound:
            problems.append(f"{source} -> {target} {delay:.2f} ns exceeds its bound of {bound:.2f} ns")
        else:
            notes.append(f"{name}: no own-domain path, {source} -> {target} {delay:.2f} ns "
                         f"within {bound:.2f} ns")
    return problems


def pnr_log_problems(log_path, report_path=None, notes=None):
    if not os.path.isfile(log_path):
        return [f"nextpnr log not found: {log_path}"], {}
    notes = [] if notes is None else notes
    text = open(log_path).read()
    lines = text.splitlines()
    final = {}
    for name, fmax, verdict, target in FMAX_RE.findall(text):
        final[name] = (float(fmax), verdict, float(target))
    problems = []
    if "Program finished normally." not in text:
        problems.append("nextpnr did not finish normally")
    own_in_report = report_own_paths(report_path) if report_path else set()
    for (kind, name), lowest in CLOCK_FREQUENCY.items():
        if kind != "NET":
            continue
        if name not in final:
            problems.extend(quiet_clock_problems(name, lines, text, own_in_report, notes))
            continue
        fmax, verdict, target = final[name]
        if verdict != "PASS":
            problems.append(f"{name} fails at {target:g} MHz (Fmax {fmax:g} MHz)")
        elif round(target, 2) < lowest:
            problems.append(f"{name} timed at {target:g} MHz, runs at {lowest:g} MHz")
    planned = {name for kind, name in CLOCK_FREQUENCY if kind == "NET"}
    for name in sorted(set(final) - planned):
        problems.append(f"{name} is reported but has no planned frequency")
    for line in lines:
        if re.search(r"unconstrained|no clock constraint", line, flags=re.I):
            problems.append(line.strip())
    return problems, final


# Tables for the pin document

def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def table_blocks(balls, ports, placed):
    rows = []
    used = defaultdict(int)
    order = {port_key(n, i): position for position, (n, i, _) in enumerate(ports)}
    direction = {port_key(n, i): d for n, i, d in ports}
    for key in sorted(placed, key=lambda k: (balls[placed[k][0]]["bank"], order[k])):
        site, io_type, settings = placed[key]
        info = balls[site]
        vccio = IO_TYPE_VCCIO.get(io_type, "?")
        function = info["function"] or "-"
        pull = settings.get("PULLMODE", "-")
        drive = settings.get("DRIVE", "-")
        if io_type in DIFFERENTIAL_TYPES:
            partner = ball_at(balls, info["row"], info["col"], "B" if info["pio"] == "A" else "D")
            termination = f"{settings.get('DIFFRESISTOR', '-')} ohm"
            rows.append([key, direction[key], site, info["bank"], vccio, io_type, f"P, N on {partner}",
                         termination, pull, drive, function])
            partner_function = balls[partner]["function"] or "-"
            rows.append([key, "", partner, info["bank"], vccio, io_type, f"N, P on {site}",
                         termination, "-", "-", partner_function])
            used[info["bank"]] += 2
        else:
            rows.append([key, direction[key], site, info["bank"], vccio, io_type, "-",
                         "-", pull, drive, function])
            used[info["bank"]] += 1
    header = ["Port", "Dir", "Ball", "Bank", "VCCIO", "IO_TYPE", "Pair", "Termination",
              "Pull", "Drive", "Ball function"]
    blocks = {"balls": rst_table(header, rows)}
    bonded = defaultdict(int)
    for info in balls.values():
        bonded[info["bank"]] += 1
    bank_rows = []
    for bank in sorted(bonded):
        vccio = BANK_VCCIO.get(bank, BANK_NOTE.get(bank, "-"))
        bank_rows.append([bank, bank_side(balls, bank), vccio, bonded[bank], used[bank],
                          bonded[bank] - used[bank]])
    bank_rows.append(["All", "", "", sum(bonded.values()), sum(used.values()),
                      sum(bonded.values()) - sum(used.values())])
    blocks["banks"] = rst_table(["Bank", "Side", "VCCIO", "Bonded", "Used", "Spare"], bank_rows)
    return blocks


def block_markers(name):
    return (f".. begin {name} table, generated by scripts/pincheck.py --table",
            f".. end {name} table")


def print_tables(blocks):
    for name, lines in blocks.items():
        begin, end = block_markers(name)
        print("\n".join([begin, ""] + lines + ["", end]))
        print()


def doc_problems(blocks, doc_path):
    if not os.path.isfile(doc_path):
        return [f"document not found: {doc_path}"]
    text = [line.rstrip("\n") for line in open(doc_path)]
    problems = []
    for name, lines in blocks.items():
        begin, end = block_markers(name)
        if begin not in text or end not in text:
            problems.append(f"{doc_path} has no generated {name} table")
            continue
        body = text[text.index(begin) + 1:text.index(end)]
        while body and not body[0].strip():
            body.pop(0)
        while body and not body[-1].strip():
            body.pop()
        if body != lines:
            problems.append(f"{name} table in {doc_path} differs from the constraints")
    return problems


# Test cases

def run_cases(balls, ports, base_lines, case_dir, doc_path):
    passed = failed = 0
    print("case good LPF")
    report = Report()
    placed = run_checks(balls, ports, base_lines, report)
    if report.failed_rules():
        print(f"  FAIL good LPF fails {report.failed_rules()}")
        failed += 1
    else:
        print("  ok good LPF passes every rule")
        passed += 1
    if doc_path:
        print(f"case tables in {doc_path}")
        problems = doc_problems(table_blocks(balls, ports, placed), doc_path)
        if problems or report.failed_rules():
            for problem in problems:
                print(f"  FAIL {problem}")
            failed += 1
        else:
            print("  ok tables match the constraints")
            passed += 1
    cases = sorted(f for f in os.listdir(case_dir) if f.endswith(".lpf"))
    if not cases:
        raise CheckError(f"no cases in {case_dir}")
    covered = set()
    for name in cases:
        with open(os.path.join(case_dir, name)) as handle:
            expect, merged = apply_overlay(base_lines, handle.readlines())
        print(f"case {name}")
        if expect not in RULES:
            print(f"  FAIL case names no known rule (expect: {expect})")
            failed += 1
            continue
        report = Report(quiet=True)
        run_checks(balls, ports, merged, report)
        rules = report.failed_rules()
        if expect in rules:
            print(f"  ok fails {expect}" + (f" (also {', '.join(r for r in rules if r != expect)})"
                                            if len(rules) > 1 else ""))
            covered.add(expect)
            passed += 1
        else:
            print(f"  FAIL expected {expect} to fail, failed {rules or 'nothing'}")
            failed += 1
    print("case missing iodb")
    try:
        load_iodb(os.path.join(case_dir, "no_such_iodb.json"))
        print("  FAIL no error for a missing iodb")
        failed += 1
    except CheckError as error:
        print(f"  ok {error}")
        passed += 1
    for name in sorted(f for f in os.listdir(case_dir) if f.endswith(".sv")):
        print(f"case {name}")
        try:
            parse_top(os.path.join(case_dir, name))
            print("  FAIL port list parsed without error")
            failed += 1
        except CheckError as error:
            print(f"  ok {error}")
            passed += 1
    for name in sorted(f for f in os.listdir(case_dir) if f.endswith(".log")):
        print(f"case {name}")
        problems, _ = pnr_log_problems(os.path.join(case_dir, name))
        if problems:
            print(f"  ok {problems[0]}")
            passed += 1
        else:
            print("  FAIL log accepted")
            failed += 1
    print("case every rule has a bad case")
    missing = [rule for rule in RULES if rule not in covered]
    if missing:
        print(f"  FAIL no failing case for {', '.join(missing)}")
        failed += 1
    else:
        print("  ok")
        passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the Trellis database.")
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True, help="SystemVerilog file holding module ballast_top")
    parser.add_argument("--cases", help="folder of bad cases, each an overlay on --lpf")
    parser.add_argument("--table", action="store_true", help="print the pin and bank tables")
    parser.add_argument("--doc", help="document whose generated tables must match")
    parser.add_argument("--pnr-log", help="nextpnr log whose clocks must all pass at their frequency")
    parser.add_argument("--pnr-report", help="nextpnr report.json of the same run, searched for own-domain paths")
    args = parser.parse_args()

    try:
        balls = load_iodb(args.iodb)
        ports = parse_top(args.top)
        if not os.path.isfile(args.lpf):
            raise CheckError(f"constraint file not found: {args.lpf}")
        with open(args.lpf) as handle:
            lines = handle.readlines()
        print(f"pincheck {args.lpf} against {args.iodb} ({PACKAGE}), {len(ports)} port bits")

        if args.cases:
            passed, failed = run_cases(balls, ports, lines, args.cases, args.doc)
        else:
            report = Report()
            placed = run_checks(balls, ports, lines, report)
            failed = len(report.failed_rules())
            passed = len(report.results) - failed
            if args.pnr_log:
                notes = []
                problems, final = pnr_log_problems(args.pnr_log, args.pnr_report, notes)
                for name, (fmax, verdict, target) in sorted(final.items()):
                    print(f"     {name}: Fmax {fmax:.2f} MHz, {verdict} at {target:.2f} MHz")
                for note in notes:
                    print(f"     {note}")
                report.check("pnr-clocks", problems)
                failed += 1 if problems else 0
                passed += 0 if problems else 1
            blocks = table_blocks(balls, ports, placed)
            if args.doc:
                problems = doc_problems(blocks, args.doc)
                report.check("doc-tables", problems)
                failed += 1 if problems else 0
                passed += 0 if problems else 1
            if args.table:
                if failed:
                    raise CheckError("tables are printed only for a passing pin plan")
                print()
                print_tables(blocks)
    except CheckError as error:
        print(f"ERROR {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

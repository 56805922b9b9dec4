#!/usr/bin/env python3
"""Hold check of a routed design"""
import argparse
import heapq
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Early paths are shortened and late clock paths lengthened by this share for on-chip variation
DERATE = 0.05

# nextpnr writes a single figure for some arcs (IO logic, the PLL to its clock buffer).
# Their minimum is assumed to be this share of the figure, below the lowest min/max
# ratio (0.40) that nextpnr 0.11 writes for any arc with a spread in the pinout proof.
ASSUMED_MIN_FACTOR = 0.35

# nextpnr gives every arc of a primary clock network zero delay, so the skew between
# two of its sinks is an assumed figure, not one from the data sheet.
PRIMARY_SKEW_PS = 200

# PLL_LL outputs in ps
PLL_PERIOD_PS = 1e6 / 65.0
PLL_PHASES_PS = {"core": 0.0, "core_90": PLL_PERIOD_PS / 4, "core_180": PLL_PERIOD_PS / 2}

FAST, SLOW = 0, 1
CORNERS = ("fast", "slow")
WORST_KEPT = 20

VALUE = re.compile(r"\(\s*(-?[\d.]+)?(?:\s*:\s*(-?[\d.]*)\s*:\s*(-?[\d.]+))?\s*\)")
INTERCONNECT = re.compile(r"^\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\(.*\))\s*\)$")
IOPATH = re.compile(r"^\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(\(.*\))\s*\)$")
CHECK = re.compile(r"^\((SETUPHOLD|HOLD|SETUP|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD)\s+"
                   r"(\((?:posedge|negedge)\s+\S+\)|\S+)\s*(\((?:posedge|negedge)\s+\S+\)|[A-Za-z]\S*)?\s*(\(.*\))\s*\)$")
PORT_EDGE = re.compile(r"^\((posedge|negedge)\s+(\S+)\)$")
INSTANCE = re.compile(r"^\(INSTANCE\s*(.*?)\s*\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE\s+"([^"]*)"\s*\)$')
TIMESCALE = re.compile(r"^\(TIMESCALE\s+(\d+)\s*(ps|ns|us)\s*\)$")
HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE)\b.*\)$')
OPENERS = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(INCREMENT", "(TIMINGCHECK", ")"}
CONSTANT_CELLS = ("$PACKER_GND", "$PACKER_VCC", "\\$PACKER_GND", "\\$PACKER_VCC")
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK"}


class HoldError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def clock_name(event):
    name = re.sub(r"^(posedge|negedge)\s+", "", event)
    name = name.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return re.sub(r"^clk_", "", name)


VALUE_CACHE = {}


def parse_values(text, scale):
    """Return (min, max, single) over the rise and fall triples of an entry."""
    key = (text, scale)
    if key not in VALUE_CACHE:
        VALUE_CACHE[key] = parse_figures(text, scale)
    return VALUE_CACHE[key]


def parse_figures(text, scale):
    lows, highs, single = [], [], True
    for item in text.replace("(", " ").replace(")", " ").split():
        parts = item.split(":")
        try:
            if len(parts) == 3:
                high = float(parts[2])
                low = float(parts[0]) if parts[0] else high
                single = single and low == high
            elif len(parts) == 1:
                low = high = float(parts[0])
            else:
                return None
        except ValueError:
            return None
        lows.append(low * scale)
        highs.append(high * scale)
    if not lows:
        return None
    return min(lows), max(highs), single


def port_edge(text):
    match = PORT_EDGE.match(text)
    if match:
        return match.group(2), match.group(1)
    return text, None


# SDF reader

class Design:
    def __init__(self):
        self.names = []
        self.index = {}
        self.cell_type = {}
        self.interconnect = []
        self.iopaths = defaultdict(list)
        self.checks = defaultdict(list)
        self.lines = 0

    def node(self, name):
        number = self.index.get(name)
        if number is None:
            number = len(self.names)
            self.index[name] = number
            self.names.append(name)
        return number


def read_sdf(path):
    if not os.path.isfile(path):
        raise HoldError(f"SDF not found: {path}")
    design = Design()
    scale = None
    instance = None
    unparsed = []
    started = time.time()
    with open(path, errors="replace") as handle:
        for raw in handle:
            design.lines += 1
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(line)
                values = parse_values(match.group(3), scale) if match and scale else None
                if values is None:
                    unparsed.append(line)
                    continue
                design.interconnect.append((design.node(match.group(1)), design.node(match.group(2))) + values)
            elif line.startswith("(IOPATH"):
                match = IOPATH.match(line)
                values = parse_values(match.group(3), scale) if match and scale else None
                if values is None or instance is None:
                    unparsed.append(line)
                    continue
                source, edge = port_edge(match.group(1))
                design.iopaths[instance].append((source, match.group(2), edge) + values)
            elif line.startswith("(INSTANCE"):
                match = INSTANCE.match(line)
                if not match:
                    unparsed.append(line)
                    continue
                instance = match.group(1)
                design.cell_type[instance] = celltype
            elif line.startswith("(CELLTYPE"):
                match = CELLTYPE.match(line)
                if not match:
                    unparsed.append(line)
                    continue
                celltype = match.group(1)
            elif line in OPENERS:
                continue
            elif line.startswith("(TIMESCALE"):
                match = TIMESCALE.match(line)
                if not match:
                    unparsed.append(line)
                    continue
                scale = float(match.group(1)) * {"ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]
            elif HEADER.match(line):
                continue
            else:
                match = CHECK.match(line)
                if not match or instance is None or scale is None:
                    unparsed.append(line)
                    continue
                kind, data, reference, values = match.groups()
                figures = [parse_values(v.group(0), scale) for v in VALUE.finditer(values)]
                if kind in ("WIDTH", "PERIOD"):
                    continue
                if reference is None or any(f is None for f in figures):
                    unparsed.append(line)
                    continue
                data_pin, _ = port_edge(data)
                reference_pin, reference_edge = port_edge(reference)
                setup = hold = None
                if kind in ("SETUPHOLD", "RECREM"):
                    if len(figures) != 2:
                        unparsed.append(line)
                        continue
                    setup, hold = figures
                elif kind in ("HOLD", "REMOVAL"):
                    hold = figures[0]
                else:
                    setup = figures[0]
                design.checks[instance].append((data_pin, reference_pin, reference_edge or "posedge", setup, hold))
            if design.lines % 2000000 == 0:
                print(f"hold_check: {design.lines} lines read ({time.time() - started:.0f} s)", flush=True)
    if scale is None:
        raise HoldError(f"no TIMESCALE in {path}")
    if unparsed:
        raise HoldError(f"{len(unparsed)} unparsed SDF lines, first: {unparsed[0]}")
    if not design.interconnect:
        raise HoldError(f"no INTERCONNECT entry in {path}")
    print(f"hold_check: {design.lines} lines, {len(design.cell_type)} cells, "
          f"{len(design.interconnect)} interconnect arcs read in {time.time() - started:.1f} s", flush=True)
    return design


# Arc figures at each corner

def arc_figures(low, high, single):
    """(fast early, fast late, slow early, slow late) in ps."""
    if single:
        return (high * ASSUMED_MIN_FACTOR, high, high * ASSUMED_MIN_FACTOR, high)
    return (low, low, high, high)


class Timing:
    def __init__(self, design):
        self.design = design
        self.driver = {}
        self.fanout = defaultdict(list)
        self.into_output = defaultdict(list)
        self.clock_pins = defaultdict(set)
        self.launch = []
        self.pad_outputs = 0
        self.endpoints = defaultdict(list)
        self.assumed_arcs = 0
        self.lowest_ratio = None

    def note_ratio(self, low, high, single):
        if single:
            if high > 0:
                self.assumed_arcs += 1
        elif high > 0:
            ratio = low / high
            if self.lowest_ratio is None or ratio < self.lowest_ratio:
                self.lowest_ratio = ratio

    def build(self):
        design = self.design
        for source, sink, low, high, single in design.interconnect:
            if sink in self.driver and self.driver[sink][0] != source:
                raise HoldError(f"pin {design.names[sink]} has two drivers")
            figures = arc_figures(low, high, single)
            self.driver[sink] = (source, figures, high == 0)
            self.fanout[source].append((sink, figures))
            self.note_ratio(low, high, single)

        for instance, checks in design.checks.items():
            for _, reference, edge, _, _ in checks:
                self.clock_pins[instance].add((reference, edge))

        for instance, paths in design.iopaths.items():
            clock_edges = {}
            for pin, edge in self.clock_pins.get(instance, ()):
                clock_edges.setdefault(pin, edge)
            for source, output, edge, low, high, single in paths:
                # INDD is the pad's data on its way to the input delay, not a register
                # output, although nextpnr's IOLOGIC model times it from CLK. Pad inputs
                # are left to the interface budgets.
                if design.cell_type.get(instance) == "IOLOGIC" and output == "INDD":
                    self.pad_outputs += 1
                    continue
                self.note_ratio(low, high, single)
                source_node = design.node(f"{instance}/{source}")
                output_node = design.node(f"{instance}/{output}")
                figures = arc_figures(low, high, single)
                if edge is not None or source in clock_edges or source in CLOCK_PORTS:
                    launch_edge = edge or clock_edges.get(source, "posedge")
                    self.launch.append((source_node, launch_edge, output_node, figures))
                else:
                    self.fanout[source_node].append((output_node, figures))
                    self.into_output[output_node].append((source_node, figures))

        for instance, checks in design.checks.items():
            merged = {}
            for data, reference, edge, _, hold in checks:
                if hold is None:
                    continue
                key = (data, reference, edge)
                merged[key] = max(merged.get(key, float("-inf")), hold[1])
            for (data, reference, edge), hold in merged.items():
                data_node = design.node(f"{instance}/{data}")
                clock_node = design.node(f"{instance}/{reference}")
                self.endpoints[data_node].append((clock_node, edge, hold))

    # Clock network

    def trace_clocks(self):
        self.parent = {}
        self.arrival = {}
        self.zero_arc = {}
        self.root = {}
        self.gated = set()
        pins = {clock for _, clock_list in self.endpoints.items() for clock, _, _ in clock_list}
        pins.update(clock for clock, _, _, _ in self.launch)
        for pin in pins:
            self.clock_arrival(pin)

    def clock_arrival(self, pin):
        chain = []
        current = pin
        while current not in self.arrival:
            link = self.clock_link(current)
            if link is None:
                self.parent[current] = None
                self.arrival[current] = (0.0, 0.0, 0.0, 0.0)
                self.zero_arc[current] = False
                self.root[current] = current
                break
            upstream, figures, zero = link
            self.parent[current] = (upstream, figures)
            self.zero_arc[current] = zero
            chain.append(current)
            current = upstream
        for node in reversed(chain):
            upstream, figures = self.parent[node]
            base = self.arrival[upstream]
            self.arrival[node] = tuple(base[i] + figures[i] for i in range(4))
            self.root[node] = self.root[upstream]
        return self.arrival[pin]

    def clock_link(self, node):
        if node in self.driver:
            return self.driver[node]
        inputs = [(pin, figures) for pin, figures in self.into_output.get(node, ())
                  if pin in self.driver and not self.is_constant(self.driver[pin][0])]
        if len(inputs) == 1:
            return inputs[0][0], inputs[0][1], False
        if len(inputs) > 1:
            self.gated.add(node)
        return None

    def is_constant(self, node):
        return self.design.names[node].split("/")[0] in CONSTANT_CELLS

    def ancestors(self, node):
        found = []
        while node is not None:
            found.append(node)
            link = self.parent.get(node)
            node = link[0] if link else None
        return found


# Clock names from the nextpnr report

def read_names(path):
    if not os.path.isfile(path):
        raise HoldError(f"report not found: {path}")
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise HoldError(f"{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    names = defaultdict(Counter)
    for net in report["detailed_net_timings"]:
        if net.get("event", "<async>") != "<async>":
            names[net["driver"]][clock_name(net["event"])] += 1
        for endpoint in net.get("endpoints", []):
            if endpoint.get("event", "<async>") != "<async>":
                names[endpoint["cell"]][clock_name(endpoint["event"])] += 1
    return names


def read_periods(path):
    periods = {}
    if not path:
        return periods
    for line in open(path):
        match = re.match(r'^\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s+MHz', line)
        if match:
            periods[re.sub(r"^clk_", "", match.group(1))] = 1e6 / float(match.group(2))
    return periods


def read_crossings(path):
    rows = []
    if not path:
        return rows
    if not os.path.isfile(path):
        raise HoldError(f"crossing table not found: {path}")
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise HoldError(f"{path}: expected 4 tab-separated fields: {line.strip()}")
        rows.append((fields[0], fields[1]))
    return rows


# Analysis

def analyse(timing, names, periods):
    design = timing.design
    started = time.time()
    skew_limit = [None, None]

    # name each clock net by the events of its flops
    net_votes = defaultdict(Counter)
    for clock, _, _, _ in timing.launch:
        net = timing.parent[clock][0] if timing.parent.get(clock) else clock
        instance = unescape(design.names[clock].rsplit("/", 1)[0])
        net_votes[net].update(names.get(instance, Counter()))
    for data, checks in timing.endpoints.items():
        instance = unescape(design.names[data].rsplit("/", 1)[0])
        for clock, _, _ in checks:
            net = timing.parent[clock][0] if timing.parent.get(clock) else clock
            net_votes[net].update(names.get(instance, Counter()))

    def net_of(clock):
        link = timing.parent.get(clock)
        return link[0] if link else clock

    def net_name(net):
        votes = net_votes.get(net)
        if votes:
            return votes.most_common(1)[0][0]
        return unescape(design.names[net])

    # group the launch arcs by clock net and edge
    groups = defaultdict(list)
    for clock, edge, output, figures in timing.launch:
        groups[(net_of(clock), edge)].append((clock, output, figures))

    results = {}
    skipped = Counter()
    unknown_period = Counter()
    worst_paths = {}
    lca_cache = {}
    reached = set()

    def offset_for(launch_name, launch_edge, capture_name, capture_edge, same_root):
        if same_root and launch_name == capture_name and launch_edge == capture_edge:
            return 0.0
        if launch_name in PLL_PHASES_PS and capture_name in PLL_PHASES_PS:
            period = PLL_PERIOD_PS
            launch_time = PLL_PHASES_PS[launch_name]
            capture_time = PLL_PHASES_PS[capture_name]
        elif same_root:
            period = periods.get(launch_name) or periods.get(capture_name)
            if launch_edge == capture_edge:
                return 0.0
            if period is None:
                return None
            launch_time = capture_time = 0.0
        else:
            return None
        launch_time += period / 2 if launch_edge == "negedge" else 0.0
        capture_time += period / 2 if capture_edge == "negedge" else 0.0
        return (launch_time - capture_time) % period

    def common_point(net, capture_net):
        key = (net, capture_net)
        if key not in lca_cache:
            above = set(timing.ancestors(net))
            point = None
            for node in timing.ancestors(capture_net):
                if node in above:
                    point = node
                    break
            lca_cache[key] = point
        return lca_cache[key]

    for number, ((net, edge), members) in enumerate(sorted(groups.items(), key=lambda item: -len(item[1]))):
        launch_name = net_name(net)
        root = timing.root[net]
        global_net = all(timing.zero_arc.get(clock, False) for clock, _, _ in members)
        for corner in (FAST, SLOW):
            early = 2 * corner
            late = 2 * corner + 1
            for sibling in (True, False):
                # Derate the launch clock arc only towards another clock net. Two sinks of one
                # net share most of their route and the SDF does not say how much.
                scale_launch = 1.0 if sibling else 1.0 - DERATE
                distance = {}
                previous = {}
                heap = []
                for clock, output, figures in members:
                    arc = timing.parent[clock][1][early] if timing.parent.get(clock) else 0.0
                    start = scale_launch * arc + (1.0 - DERATE) * figures[early]
                    if start < distance.get(output, float("inf")):
                        distance[output] = start
                        previous[output] = clock
                        heapq.heappush(heap, (start, output))
                while heap:
                    arrival, node = heapq.heappop(heap)
                    if arrival > distance[node]:
                        continue
                    for sink, figures in timing.fanout.get(node, ()):
                        candidate = arrival + (1.0 - DERATE) * figures[early]
                        if candidate < distance.get(sink, float("inf")):
                            distance[sink] = candidate
                            previous[sink] = node
                            heapq.heappush(heap, (candidate, sink))
                needs_other = False
                ends = distance.keys() & timing.endpoints.keys()
                reached |= ends
                for data in ends:
                    for clock, capture_edge, hold in timing.endpoints[data]:
                        capture_net = net_of(clock)
                        if (capture_net == net) != sibling:
                            if capture_net != net:
                                needs_other = True
                            continue
                        capture_name = net_name(capture_net)
                        same_root = timing.root.get(clock) == root
                        offset = offset_for(launch_name, edge, capture_name, capture_edge, same_root)
                        if offset is None:
                            if same_root:
                                unknown_period[(launch_name, capture_name)] += 1
                            else:
                                skipped[(launch_name, capture_name)] += 1
                            continue
                        capture_arrival = timing.arrival[clock]
                        if sibling:
                            launch_path = 0.0
                            capture_path = timing.parent[clock][1][late] if timing.parent.get(clock) else 0.0
                        elif same_root:
                            point = common_point(net, capture_net)
                            launch_path = (1.0 - DERATE) * (timing.arrival[net][early] - timing.arrival[point][early])
                            capture_path = (1.0 + DERATE) * (capture_arrival[late] - timing.arrival[point][late])
                        else:
                            launch_path = (1.0 - DERATE) * timing.arrival[net][early]
                            capture_path = (1.0 + DERATE) * capture_arrival[late]
                        skew = PRIMARY_SKEW_PS if (global_net or timing.zero_arc.get(clock, False)) else 0.0
                        slack = offset + launch_path + distance[data] - capture_path - hold - skew
                        # Slack before the assumed skew bounds the skew that hold tolerates
                        side = 0 if skew else 1
                        if skew_limit[side] is None or slack + skew < skew_limit[side]:
                            skew_limit[side] = slack + skew
                        key = (launch_name, capture_name) if launch_name != capture_name else (capture_name,)
                        entry = results.setdefault(key, {"violations": set(), "worst": [None, None],
                                                         "endpoints": set()})
                        entry["endpoints"].add(data)
                        if entry["worst"][corner] is None or slack < entry["worst"][corner]:
                            entry["worst"][corner] = slack
                        if slack < 0:
                            entry["violations"].add(data)
                        kept = worst_paths.get(data)
                        if kept is not None and kept[0] <= slack:
                            continue
                        if kept is None and len(worst_paths) >= WORST_KEPT and \
                                slack >= max(item[0] for item in worst_paths.values()):
                            continue
                        path = [data]
                        while path[-1] in previous:
                            path.append(previous[path[-1]])
                        worst_paths[data] = (slack, CORNERS[corner], key, [design.names[n] for n in reversed(path)])
                        if len(worst_paths) > WORST_KEPT:
                            del worst_paths[max(worst_paths, key=lambda n: worst_paths[n][0])]
                if sibling and not needs_other:
                    break
        if len(groups) <= 40 or (number + 1) % (len(groups) // 10) == 0:
            print(f"hold_check: launch group {number + 1}/{len(groups)} ({launch_name}, {edge}, "
                  f"{len(members)} launch arcs) done at {time.time() - started:.1f} s", flush=True)
    unreached = len(timing.endpoints) - len(reached)
    worst_sorted = sorted(worst_paths.values(), key=lambda item: item[0])
    return results, skipped, unknown_period, worst_sorted, unreached, skew_limit


def report(args, timing, results, skipped, unknown_period, worst_paths, unreached, crossings, out, skew_limit):
    passed = failed = 0

    def say(text=""):
        print(text)
        out.append(text)

    say(f"hold_check: assumed figures: derate {DERATE:.0%}, single-valued arc minimum = "
        f"{ASSUMED_MIN_FACTOR} x its figure ({timing.assumed_arcs} arcs), primary clock skew "
        f"{PRIMARY_SKEW_PS / 1000:.2f} ns")
    if timing.lowest_ratio is not None:
        say(f"hold_check: lowest min/max ratio of an arc with a spread: {timing.lowest_ratio:.3f}")
    if timing.gated:
        say(f"hold_check: {len(timing.gated)} clock pins behind cells with several clock inputs, "
            f"taken as clock roots")
    say(f"hold_check: {unreached} hold endpoints have no launching flop upstream (pads, constants)")
    say(f"hold_check: {timing.pad_outputs} IOLOGIC INDD arcs taken as pad data, not as register outputs")
    say()
    say(f"{'clock':28s} {'endpoints':>9s} {'fast ns':>8s} {'slow ns':>8s} {'violations':>10s}")
    violating = set()
    worst = None
    for key in sorted(results, key=lambda k: (len(k), k)):
        entry = results[key]
        label = key[0] if len(key) == 1 else f"{key[0]} -> {key[1]}"
        figures = [f"{w / 1000:8.3f}" if w is not None else "       -" for w in entry["worst"]]
        count = len(entry["violations"])
        violating |= entry["violations"]
        for value in entry["worst"]:
            if value is not None and (worst is None or value < worst):
                worst = value
        verdict = "ok" if count == 0 else "FAIL"
        say(f"{label:28s} {len(entry['endpoints']):9d} {figures[0]} {figures[1]} {count:10d}  {verdict}")
        if count:
            failed += 1
        else:
            passed += 1

    if crossings:
        say()
        say("crossings of the table")
        for source, target in crossings:
            entry = results.get((source, target))
            if entry is not None:
                state = "hold checked above"
            elif skipped.get((source, target)):
                state = f"asynchronous, no hold relation ({skipped[(source, target)]} endpoints)"
            elif source in PLL_PHASES_PS and target in PLL_PHASES_PS:
                state = "same PLL but no path found"
            else:
                state = "asynchronous, no hold relation"
            say(f"  {source:9s} -> {target:9s} {state}")

    for (source, target), count in sorted(unknown_period.items()):
        say(f"FAIL {source} -> {target}: {count} endpoints on one source with different edges and no period")
        failed += 1

    if worst_paths:
        say()
        say("worst hold paths")
        for slack, corner, key, path in worst_paths[:args.paths]:
            say(f"  {slack / 1000:7.3f} ns {corner:4s} {' -> '.join(key)}")
            for pin in path:
                say(f"      {unescape(pin)}")

    if timing.lowest_ratio is not None and timing.lowest_ratio < ASSUMED_MIN_FACTOR:
        say(f"FAIL assumed minimum factor {ASSUMED_MIN_FACTOR} is above an arc ratio of this SDF "
            f"({timing.lowest_ratio:.3f})")
        failed += 1

    endpoints = len(set().union(*(entry["endpoints"] for entry in results.values())))
    if not results:
        say("FAIL no hold endpoint reached from a launching flop")
        failed += 1
        say("hold: not analysed")
    else:
        say(f"hold: worst slack {worst / 1000:.3f} ns, {len(violating)} violations in {endpoints} endpoints")
        # Paths without a primary clock arc do not depend on the skew
        skewed, unskewed = skew_limit
        if skewed is None:
            say("hold: no path has an assumed primary clock skew")
        elif (unskewed is not None and unskewed < 0) or skewed < 0:
            say("hold: not met at any primary clock skew")
        else:
            say(f"hold: met up to a primary clock skew of {skewed / 1000:.3f} ns "
                f"(assumed {PRIMARY_SKEW_PS / 1000:.2f} ns)")
    say(f"{passed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Hold check of a routed design from its SDF.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--report", required=True, help="nextpnr report.json with detailed net timings")
    parser.add_argument("--lpf", help="constraint file whose FREQUENCY lines give clock periods")
    parser.add_argument("--crossings", help="crossing table to list with its hold relations")
    parser.add_argument("--out", help="also write the summary to this file")
    parser.add_argument("--paths", type=int, default=5, help="worst paths to print")
    args = parser.parse_args()

    started = time.time()
    out = []
    try:
        print(f"hold_check: reading {args.sdf}", flush=True)
        design = read_sdf(args.sdf)
        timing = Timing(design)
        timing.build()
        timing.trace_clocks()
        print(f"hold_check: {len(timing.launch)} launch arcs, {len(timing.endpoints)} hold endpoints, "
              f"{len(set(timing.root.values()))} clock roots", flush=True)
        names = read_names(args.report)
        periods = read_periods(args.lpf)
        crossings = read_crossings(args.crossings)
        results, skipped, unknown_period, worst_paths, unreached, skew_limit = analyse(timing, names, periods)
        failed = report(args, timing, results, skipped, unknown_period, worst_paths, unreached, crossings, out,
                        skew_limit)
    except (HoldError, OSError, json.JSONDecodeError) as error:
        print(f"ERROR {error}")
        out = [f"ERROR {error}", "hold: not analysed", "0 passed, 1 failed"]
        print("hold: not analysed")
        print("0 passed, 1 failed")
        failed = 1
    elapsed = time.time() - started
    print(f"hold_check: {elapsed:.1f} s")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"hold_check on {args.sdf} in {elapsed:.1f} s\n")
            handle.write("\n".join(out) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

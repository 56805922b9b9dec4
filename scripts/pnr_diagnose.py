#!/usr/bin/env python3
"""Place and route diagnosis of one seed"""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
import time

LEGALISE_START = re.compile(r"^Info: Strict legalising (\d+) cells\.\.\.$")
LEGALISE_END = re.compile(r"^Info: HPWL after legalise: ")
ROUTE_ARCS = re.compile(r"^Info: Routing (\d+) arcs\.$")
ROUTER1_ROW = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|$")
ROUTER2_ITER = re.compile(r"^Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+) archfail=\S+$")
ROUTE_DONE = re.compile(r"^Info: Routing complete\.$")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
PLACEMENT_LINE = re.compile(r"^(receiver_regions|receiver_sites): ADC [AB], .*$")
UTILISATION = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):\s+(\d+)/\s*(\d+)\s+(\d+)%$")

# Window of the congestion estimate, in tiles
WINDOW = 6
GLOBAL_DRIVERS = ("DCCA", "DCSC")


class DiagnoseError(Exception):
    pass


def read_lines(path, empty=False):
    if not os.path.exists(path):
        raise DiagnoseError(f"missing {path}")
    lines = open(path, errors="replace").read().splitlines()
    if not lines and not empty:
        raise DiagnoseError(f"{path} is empty")
    return lines


def placement_stage(lines):
    """Each strict legalisation with whether it finished"""
    stages = []
    for line in lines:
        start = LEGALISE_START.match(line)
        if start:
            stages.append([int(start.group(1)), False])
        elif LEGALISE_END.match(line):
            if not stages or stages[-1][1]:
                raise DiagnoseError("a legalisation result without its start")
            stages[-1][1] = True
    return stages


def router1_rows(path, lines):
    """Rows of the router1 progress table, each checked field by field"""
    rows = []
    inside = False
    for number, line in enumerate(lines, 1):
        if ROUTE_ARCS.match(line):
            inside = True
            continue
        if ROUTE_DONE.match(line):
            inside = False
        if not inside or not line.startswith("Info:") or "|" not in line:
            continue
        if "IterCnt" in line or "w/ripup" in line or "re-)routed" in line:
            continue
        row = ROUTER1_ROW.match(line)
        if not row:
            raise DiagnoseError(f"{path}:{number}: unparsed router1 line '{line[:80]}'")
        rows.append({"iteration": int(row.group(1)), "remaining": int(row.group(6)),
                     "seconds": float(row.group(8))})
    return rows


def router1_trend(rows):
    """Arcs routed per minute over the last quarter of the run and the time that rate needs for the rest"""
    last = rows[-1]
    earlier = [row for row in rows if row["seconds"] <= 0.75 * last["seconds"]] or rows[:1]
    start = earlier[-1]
    minutes = (last["seconds"] - start["seconds"]) / 60
    rate = (start["remaining"] - last["remaining"]) / minutes if minutes > 0 else 0.0
    needed = last["remaining"] / rate if rate > 0 else float("inf")
    return rate, needed


def read_heatmap(path):
    """Grid of overused wires by tile, one line per X and one column per Y"""
    grid = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.rstrip(",").split(",")
        try:
            grid.append([int(field) for field in fields])
        except ValueError:
            raise DiagnoseError(f"{path}:{number}: not a row of counts")
    if len({len(row) for row in grid}) != 1:
        raise DiagnoseError(f"{path}: rows of different lengths")
    return grid


def hot_windows(grid, count):
    """The busiest windows of WINDOW by WINDOW tiles that do not overlap"""
    width, height = len(grid), len(grid[0])
    sums = []
    for x in range(0, max(1, width - WINDOW + 1)):
        for y in range(0, max(1, height - WINDOW + 1)):
            total = sum(grid[i][j] for i in range(x, min(width, x + WINDOW)) for j in range(y, min(height, y + WINDOW)))
            sums.append((total, x, y))
    sums.sort(reverse=True)
    chosen = []
    for total, x, y in sums:
        if total == 0 or len(chosen) == count:
            break
        if all(abs(x - cx) >= WINDOW or abs(y - cy) >= WINDOW for _, cx, cy in chosen):
            chosen.append((total, x, y))
    return chosen


def latest(folder, prefix):
    found = []
    for name in os.listdir(folder):
        match = re.fullmatch(re.escape(prefix) + r"_(\d+)\.csv", name)
        if match:
            found.append((int(match.group(1)), os.path.join(folder, name)))
    return max(found) if found else (None, None)


def congestion_estimate(folder):
    """Routing demand by tile from the net boxes of the placement, spread evenly over each box"""
    path = os.path.join(folder, "nets.tsv")
    boxes = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if len(fields) not in (6, 7):
                raise ValueError
            name, fanout, left, top, right, bottom = fields[0], *map(int, fields[1:6])
        except ValueError:
            raise DiagnoseError(f"{path}:{number}: not a net box")

        # Skip the nets that a clock buffer drives, which use the global network
        if fields[6:] and fields[6] in GLOBAL_DRIVERS:
            continue
        boxes.append((name, fanout, left, top, right, bottom))
    width = max(box[4] for box in boxes) + 1
    height = max(box[5] for box in boxes) + 1
    demand = [[0.0] * height for _ in range(width)]
    for name, fanout, left, top, right, bottom in boxes:
        # Skip global clocks and resets, which never use general routing
        if name.startswith("$glbnet$") or fanout == 0:
            continue
        area = (right - left + 1) * (bottom - top + 1)
        share = (right - left + bottom - top + 1) * (1 + 0.1 * fanout ** 0.5) / area
        for x in range(left, right + 1):
            for y in range(top, bottom + 1):
                demand[x][y] += share
    return boxes, demand


def nets_across(boxes, window):
    _, x, y = window
    crossing = []
    for name, fanout, left, top, right, bottom in boxes:
        if name.startswith("$glbnet$"):
            continue
        if left <= x + WINDOW - 1 and right >= x and top <= y + WINDOW - 1 and bottom >= y:
            crossing.append((right - left + bottom - top, fanout, name))
    crossing.sort(reverse=True)
    return crossing


def attach(pid, folder, samples):
    """Sample a running nextpnr through gdb and probe the cell the legaliser keeps moving"""
    probe = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "legaliser_probe.py")
    probe = os.path.abspath(probe)

    def run(settings, out):
        out = os.path.abspath(out)
        code = f"{settings}; probe_out = {out!r}; exec(open({probe!r}).read())"
        literal = '"' + code.replace("\\", "\\\\").replace('"', '\\"') + '"'
        commands = ["set pagination off", "call (int)((int(*)(void))PyGILState_Ensure)()",
                    f"call (int)((int(*)(const char*, void*))PyRun_SimpleStringFlags)({literal}, 0)",
                    "call (void)((void(*)(int))PyGILState_Release)($1)", "detach", "quit"]
        script = tempfile.NamedTemporaryFile("w", suffix=".gdb", delete=False)
        script.write("\n".join(commands) + "\n")
        script.close()
        result = subprocess.run(["gdb", "-p", str(pid), "-batch", "-x", script.name],
                                capture_output=True, text=True, timeout=300)
        os.unlink(script.name)
        if "$2 = 0" not in result.stdout or not os.path.exists(out):
            raise DiagnoseError(f"the probe did not run inside process {pid}")
        lines = read_lines(out)
        if lines[-1] != "probe done":
            raise DiagnoseError(f"{out} ends before the probe finished")
        return lines[:-1]

    # Sample the unplaced cells several times; the cell in work is the one that comes and goes
    sets = []
    where = collections.defaultdict(set)
    for index in range(samples):
        lines = run("probe_mode = 'sample'", os.path.join(folder, f"legaliser_sample_{index}.txt"))
        unplaced = set()
        for line in lines:
            kind, name, detail = line.split("\t")
            if kind == "unplaced":
                unplaced.add(name)
            else:
                where[name].add(detail)
        sets.append((unplaced, {line.split("\t")[1] for line in lines if line.startswith("weak")}))
        print(f"pnr_diagnose: sample {index + 1} of {samples}, {len(unplaced)} cells unplaced", flush=True)
        time.sleep(1)
    always = set.intersection(*[unplaced for unplaced, _ in sets])
    moving = sorted(set.union(*[unplaced for unplaced, _ in sets]) - always)
    if not moving:
        raise DiagnoseError("no cell moved between the samples, so the stalled cell is not known")
    print(f"legaliser: {len(always)} cells stay unplaced; the cell in work is {moving[0]}")
    for name in moving[1:]:
        print(f"legaliser: also moving: {name}")

    # Probe the cell in the box of the sites it was tried at, widened by one tile
    sites = sorted(where[moving[0]])
    points = [tuple(int(part[1:]) for part in site.split("/")[:2]) for site in sites]
    if not points:
        raise DiagnoseError(f"{moving[0]} was never seen on a site, so its box is not known")
    box = (min(p[0] for p in points) - 1, min(p[1] for p in points) - 1,
           max(p[0] for p in points) + 1, max(p[1] for p in points) + 1)
    print(f"legaliser: tried at {len(sites)} sites in X{box[0] + 1} to X{box[2] - 1}, Y{box[1] + 1} to Y{box[3] - 1}")
    lines = run(f"probe_mode = 'cell'; probe_cell = {moving[0]!r}; probe_box = {box!r}",
                os.path.join(folder, "legaliser_cell.txt"))
    for line in lines:
        print("legaliser: " + line.replace("\t", "  "))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="seed folder of scripts/pnr.sh")
    parser.add_argument("--attach", type=int, metavar="PID", help="probe a running nextpnr that makes no progress")
    parser.add_argument("--samples", type=int, default=8)
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    folder = args.folder

    try:
        print(f"pnr_diagnose: {folder}")
        if args.attach:
            attach(args.attach, folder, args.samples)
            return 0

        # Read the log of the first router when router2 took over
        first = os.path.join(folder, "pnr_router1.log")
        final = os.path.join(folder, "pnr.log")
        logs = [first, final] if os.path.exists(first) else [final]
        lines = read_lines(logs[0])
        status = open(os.path.join(folder, "exit_status")).read().strip() if os.path.exists(os.path.join(folder, "exit_status")) else "none"
        router = open(os.path.join(folder, "router")).read().strip() if os.path.exists(os.path.join(folder, "router")) else "router1"
        print(f"run: exit status {status}, result from {router}")

        # Report the placement and the crossing constraint
        out = os.path.join(folder, "pnr.out")
        if os.path.exists(out):
            for line in read_lines(out):
                if PLACEMENT_LINE.match(line):
                    print(f"placement: {line}")
        for line in lines:
            match = UTILISATION.match(line)
            if match:
                print(f"utilisation: {match.group(1)} {match.group(2)} of {match.group(3)} ({match.group(4)}%)")
        stages = placement_stage(lines)
        for cells, finished in stages:
            print(f"placement: strict legalisation of {cells} cells {'finished' if finished else 'did not finish'}")
        if not stages:
            print("diagnosis: placement did not reach strict legalisation")
            return 0
        if not stages[-1][1]:
            print(f"diagnosis: the strict legaliser stalled on {stages[-1][0]} cells; "
                  f"run this script with --attach on the running nextpnr to name the cell and its sites")
            return 0

        # Follow router1, then router2
        rows = router1_rows(logs[0], lines)
        verdict = None
        if rows:
            last = rows[-1]
            rate, needed = router1_trend(rows)
            done = any(ROUTE_DONE.match(line) for line in lines)
            print(f"router1: {last['remaining']} arcs left after {last['seconds']:.0f} s, "
                  f"{rate:.0f} arcs a minute over the last quarter")
            if done:
                verdict = f"router1 converged in {last['seconds']:.0f} s"
            else:
                verdict = (f"router1 did not converge, {last['remaining']} arcs left after {last['seconds']:.0f} s "
                           f"and about {needed:.0f} more minutes at the last rate")
        if len(logs) == 2:
            iterations = [ROUTER2_ITER.match(line) for line in read_lines(logs[1])]
            iterations = [match for match in iterations if match]
            if not iterations:
                raise DiagnoseError(f"{logs[1]} has no router2 iteration line")
            best = min(iterations, key=lambda match: int(match.group(3)))
            print(f"router2: {len(iterations)} iterations, {iterations[-1].group(3)} overused wires at the last, "
                  f"fewest {best.group(3)} at iteration {best.group(1)}")
            done = any(ROUTE_DONE.match(line) for line in read_lines(logs[1]))
            verdict = ("router2 converged" if done else "router2 did not converge") + " after router1 did not"

        # Show where router2 found overuse, and which nets it names there
        iteration, heatmap = latest(folder, "heatmap_congestion_by_coordinate")
        if heatmap:
            grid = read_heatmap(heatmap)
            print(f"router2 map: iteration {iteration}, {sum(map(sum, grid))} overused wires")
            for total, x, y in hot_windows(grid, args.top):
                print(f"router2 map: {total} overused wires in X{x} to X{x + WINDOW - 1}, Y{y} to Y{y + WINDOW - 1}")
            _, by_net = latest(folder, "heatmap_congestion_by_net")
            if by_net:
                counts = []
                for number, line in enumerate(read_lines(by_net, empty=True), 1):
                    name, _, count = line.rpartition(",")
                    if not count.strip().isdigit():
                        raise DiagnoseError(f"{by_net}:{number}: not a net count")
                    counts.append((int(count), name))
                for count, name in sorted(counts, reverse=True)[:args.top]:
                    print(f"router2 nets: {name} on {count} overused wires")

        # Estimate the demand from the placement when it was recorded
        if os.path.exists(os.path.join(folder, "nets.tsv")):
            boxes, demand = congestion_estimate(folder)
            windows = hot_windows([[round(value) for value in column] for column in demand], args.top)
            for total, x, y in windows:
                print(f"placement demand: {total} in X{x} to X{x + WINDOW - 1}, Y{y} to Y{y + WINDOW - 1}")
            if windows:
                for span, fanout, name in nets_across(boxes, windows[0])[:args.top]:
                    print(f"placement demand: across the busiest window, {name} (fan-out {fanout}, span {span} tiles)")
            wide = sorted(((fanout, name) for name, fanout, *_ in boxes if not name.startswith("$glbnet$")), reverse=True)
            for fanout, name in wide[:args.top]:
                print(f"placement nets: {name} on general routing with fan-out {fanout}")

        # Give the clocks of the final log, which are estimates when routing did not end
        fmax = {}
        final = read_lines(logs[-1])
        routed = any(ROUTE_DONE.match(line) for line in final)
        for line in final:
            match = FMAX.search(line)
            if match:
                fmax[match.group(1)] = (float(match.group(2)), match.group(3))
        for clock, (value, result) in sorted(fmax.items()):
            print(f"clock: {clock} {value:.2f} MHz {result}{'' if routed else ' (estimate after placement)'}")
        print(f"diagnosis: {verdict or 'no router progress in the log'}")
        return 0
    except (DiagnoseError, OSError, subprocess.SubprocessError) as error:
        print(f"pnr_diagnose: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

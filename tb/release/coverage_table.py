#!/usr/bin/env python3
# RTL line coverage table

import argparse
import os
import re
import sys


def fail(message):
    print(f"coverage: {message}")
    sys.exit(1)


def read_info(path, root):
    # lcov records from verilator_coverage --write-info, counts per line
    files = {}
    points = {}
    current = None
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("TN:"):
                continue
            if line.startswith("SF:"):
                name = os.path.relpath(os.path.realpath(line[3:]), root)
                current = files.setdefault(name, {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    fail(f"{path}:{number}: unparsed line '{line}'")
                line_number = int(fields[0])
                current[line_number] = max(current.get(line_number, 0), int(fields[1]))
            elif line.startswith("BRDA:"):
                # Several points on one line, each counted in the strict figure
                fields = line[5:].split(",")
                if current is None or len(fields) != 4 or not fields[0].isdigit():
                    fail(f"{path}:{number}: unparsed line '{line}'")
                taken = 0 if fields[3] == "-" else int(fields[3]) if fields[3].isdigit() else -1
                if taken < 0:
                    fail(f"{path}:{number}: unparsed line '{line}'")
                points.setdefault(name, {}).setdefault(int(fields[0]), []).append(taken)
            elif line == "end_of_record":
                current = None
            elif re.match(r"^(BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", line):
                continue
            else:
                fail(f"{path}:{number}: unparsed line '{line}'")
    return files, points


def ranges(numbers):
    # Group sorted line numbers into runs
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return runs


def source_lines(root, name):
    try:
        with open(os.path.join(root, name)) as handle:
            return handle.read().split("\n")
    except OSError:
        return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--out")
    parser.add_argument("--root", default=".")
    parser.add_argument("--sources", nargs="*", default=[], help="RTL files that must appear")
    parser.add_argument("--command", default="")
    parser.add_argument("--run", nargs=3, action="append", default=[],
                        metavar=("SCENARIOS", "LOG", "SECONDS"), help="one coverage run")
    parser.add_argument("--revision", default="", help="commit of the sources, as text")
    parser.add_argument("--gaps", type=int, default=4)
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    if not os.path.isfile(args.info):
        fail(f"no coverage file {args.info}")
    print(f"coverage: reading {args.info}")
    files, points = read_info(args.info, root)

    # Keep the RTL, leave out the proof top and everything else
    rtl = {name: lines for name, lines in files.items()
           if name.startswith("rtl/") and not name.startswith("rtl/proof/")}
    if not rtl:
        fail("no RTL file in the coverage data")
    missing = sorted(set(args.sources) - set(rtl))
    for name in missing:
        print(f"coverage: {name} has no coverage points")

    rows = []
    total_lines = 0
    total_hit = 0
    total_full = 0
    full_by_file = {}
    for name in sorted(rtl):
        lines = rtl[name]
        hit = sum(1 for count in lines.values() if count > 0)
        full = sum(1 for number, count in lines.items()
                   if min(points.get(name, {}).get(number, [count])) > 0)
        full_by_file[name] = full
        total_lines += len(lines)
        total_hit += hit
        total_full += full
        percent = 100.0 * hit / len(lines) if lines else 0.0
        rows.append((name, len(lines), hit, percent))
    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    strict = 100.0 * total_full / total_lines if total_lines else 0.0
    below = [row for row in rows if row[3] < args.bar]
    print(f"coverage: {len(rows)} RTL files, {total_hit} of {total_lines} lines, {total:.1f}%, "
          f"{strict:.1f}% with every point of the line")

    # Summary line of each run
    runs = []
    for scenarios, log, seconds in args.run:
        summary = ""
        with open(log) as handle:
            for line in handle:
                if re.match(r"^\d+ passed, \d+ failed$", line.strip()):
                    summary = line.strip()
        if not summary:
            fail(f"no summary line in {log}")
        runs.append((scenarios, summary, seconds))

    text = []
    text.append("# Line coverage of the RTL")
    text.append("")
    text.append("Generated by `tb/release/coverage_table.py` from the Verilator line coverage of the")
    text.append("top-level testbench. Do not edit.")
    text.append("")
    text.append("The top-level testbench was built with `--coverage-line` and run on its CI scenarios.")
    text.append("Every file under `rtl/` except `rtl/proof/` is counted, and a line is reached when its")
    text.append("coverage point was hit at least once. The release bar is "
                f"{args.bar:.0f}% of the lines in total.")
    text.append("")
    if args.revision:
        text.append(f"The sources were those of commit {args.revision}.")
        text.append("")
    if args.command:
        text.append("```")
        text.append(args.command)
        text.append("```")
        text.append("")
    if runs:
        text.append("| Scenarios | Result | Wall time |")
        text.append("|---|---|---:|")
        for scenarios, summary, seconds in runs:
            text.append(f"| {scenarios} | {summary} | {seconds} s |")
        text.append("")
    text.append("| File | Lines | Reached | Coverage | Every point |")
    text.append("|---|---:|---:|---:|---:|")
    for name, lines, hit, percent in rows:
        mark = " (below)" if percent < args.bar else ""
        full = 100.0 * full_by_file[name] / lines if lines else 0.0
        text.append(f"| `{name}` | {lines} | {hit} | {percent:.1f}%{mark} | {full:.1f}% |")
    for name in missing:
        text.append(f"| `{name}` | 0 | 0 | no points | |")
    text.append(f"| Total | {total_lines} | {total_hit} | {total:.1f}% | {strict:.1f}% |")
    text.append("")
    text.append("Some lines hold more than one coverage point, such as both arms of a one-line")
    text.append("conditional or the instances of a parameterized module. The Coverage column counts a")
    text.append("line as reached when any of its points was hit, as lcov does. The last column counts it")
    text.append("only when every point was hit, which is the stricter figure.")
    text.append("")
    if total >= args.bar:
        text.append(f"The total of {total:.1f}% meets the release bar of {args.bar:.0f}%.")
        if strict < args.bar:
            text.append(f"Counted with every point of each line, the total is {strict:.1f}%, which is below it.")
    else:
        text.append(f"The total of {total:.1f}% is below the release bar of {args.bar:.0f}%, "
                    f"{args.bar * total_lines / 100.0 - total_hit:.0f} lines short.")
    if below:
        text.append(f"{len(below)} of {len(rows)} files are below {args.bar:.0f}% on their own.")
    if missing:
        text.append(f"{len(missing)} files have no coverage points, because Verilator counts lines "
                    "only in procedural blocks and these files hold only continuous assignments "
                    "or instances.")
    text.append("")

    # Largest gaps, by lines not reached
    gaps = sorted(rows, key=lambda row: row[1] - row[2], reverse=True)[:args.gaps]
    gaps = [row for row in gaps if row[1] > row[2]]
    if gaps:
        text.append("## Largest gaps")
        text.append("")
        text.append("The files with the most lines not reached are listed below, with each run of")
        text.append("unreached lines and the first source line of the run.")
        text.append("")
        for name, lines, hit, percent in gaps:
            source = source_lines(root, name)
            unreached = [number for number, count in rtl[name].items() if count == 0]
            text.append(f"### `{name}`, {lines - hit} lines not reached")
            text.append("")
            text.append("| Lines | First line |")
            text.append("|---|---|")
            for first, last in ranges(unreached):
                label = f"{first}" if first == last else f"{first}-{last}"
                code = source[first - 1].strip() if first - 1 < len(source) else ""
                code = code.replace("|", "\\|")
                text.append(f"| {label} | `{code}` |")
            text.append("")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text).rstrip("\n") + "\n")
        print(f"coverage: table written to {args.out}")

    if total < args.bar:
        fail(f"total {total:.1f}% is below the release bar of {args.bar:.0f}%")
    print(f"coverage: total {total:.1f}% meets the release bar of {args.bar:.0f}%")


if __name__ == "__main__":
    main()

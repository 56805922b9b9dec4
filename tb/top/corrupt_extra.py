#!/usr/bin/env python3
# Bad inputs for the extra top-level scenarios

import argparse
import shutil
import sys


def data_lines(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    return lines, [index for index, line in enumerate(lines) if line and not line.startswith("#")]


def rewrite(path, lines, index, fields, what):
    print(f"corrupt: {what}: {lines[index]} -> {' '.join(fields)}")
    lines[index] = " ".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Corrupt a copy of the extra top-level cases")
    parser.add_argument("cases", help="copy of the case directory, changed in place")
    parser.add_argument("--hosts", default="tests/cases/top", help="directory of the bad host files")
    args = parser.parse_args()

    # Swap in the bad host schedules, for the testbench only
    for name in ("list_stall", "rollover"):
        shutil.copy(f"{args.hosts}/{name}_bad.host", f"{args.cases}/{name}/host.txt")
        print(f"corrupt: {name} host.txt from {name}_bad.host")

    # Drop the first model record of channel 0, so a received record is unexplained
    path = f"{args.cases}/list_stall/expected/list_channels.txt"
    lines, rows = data_lines(path)
    first = next(index for index in rows if lines[index].split()[0] == "0")
    print(f"corrupt: list_stall record removed: {lines[first]}")
    del lines[first]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

    # Give the last accepted event of channel 1 another epoch
    path = f"{args.cases}/rollover/expected/events.txt"
    lines, rows = data_lines(path)
    last = [index for index in rows if lines[index].split()[0] == "1" and lines[index].split()[4] == "1"][-1]
    fields = lines[last].split()
    fields[11] = f"{int(fields[11], 16) ^ (1 << 40):012x}"
    rewrite(path, lines, last, fields, "rollover event timestamp")

    # Clear the OVERRUN flag of pixel 2
    path = f"{args.cases}/overrun/expected/pixels.txt"
    lines, rows = data_lines(path)
    header = lines.index(next(line for line in lines if line.startswith("# pixel 2 "))) + 1
    rewrite(path, lines, header, [f"{int(lines[header], 16) & ~(1 << 25):08x}"], "overrun pixel 2 header")

    # Change the sample, inhibit and trigger of the probe around the first trigger
    path = f"{args.cases}/trace/expected/probe.txt"
    lines, rows = data_lines(path)
    trigger = next(index for index in rows if lines[index].split()[5] == "1")
    for offset, column, what in ((-20, 1, "sample"), (-10, 2, "inhibit"), (0, 5, "trigger")):
        fields = lines[trigger + offset].split()
        fields[column] = str(int(fields[column]) ^ 1)
        rewrite(path, lines, trigger + offset, fields, f"trace probe {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

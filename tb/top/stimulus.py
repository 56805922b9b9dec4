#!/usr/bin/env python3
# Top-level stimulus shaping

import argparse
import random
import sys


def read_stimulus(path):
    header = []
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
                continue
            fields = line.split()
            if len(fields) != 12:
                sys.exit(f"{path}:{number}: expected 12 fields, found {len(fields)}")
            cycle = int(fields[0])
            if cycle != len(rows):
                sys.exit(f"{path}:{number}: cycle {cycle} out of order")
            rows.append({
                "samples": [int(value, 16) for value in fields[1:9]],
                "inhibit": int(fields[9], 16),
                "timing": int(fields[10], 16),
                "control": int(fields[11], 16),
            })
    return header, rows


def write_stimulus(path, header, rows):
    with open(path, "w") as handle:
        for line in header:
            handle.write(line + "\n")
        for cycle, row in enumerate(rows):
            samples = " ".join(f"{value:04x}" for value in row["samples"])
            handle.write(f"{cycle} {samples} {row['inhibit']:02x} {row['timing']:x} {row['control']:x}\n")


def hold(rows, first, last, source):
    for cycle in range(first, last):
        rows[cycle] = dict(rows[source], samples=list(rows[source]["samples"]), control=rows[cycle]["control"])


def main():
    parser = argparse.ArgumentParser(description="Shape a generated stimulus for the top-level testbench")
    parser.add_argument("--stim", required=True)
    parser.add_argument("--regs", required=True)
    parser.add_argument("--out", required=True, help="output prefix, writes PREFIX.stim and PREFIX.regs")
    parser.add_argument("--flat-start", type=int, default=64,
                        help="cycles at the start that repeat cycle 0")
    parser.add_argument("--quiet-stop", type=int, default=640,
                        help="cycles before STOP from which every line repeats the line before them")
    parser.add_argument("--copy", default="", help="sample columns to copy, SRC:DST,...")
    parser.add_argument("--pulser", default="",
                        help="add steps FIRST:PERIOD:COUNT:AMPLITUDE to every channel in --pulser-channels")
    parser.add_argument("--pulser-channels", type=lambda text: int(text, 0), default=0xFF)
    parser.add_argument("--pulser-offset", default="",
                        help="per-channel step delays in samples, eight comma-separated integers")
    parser.add_argument("--set", action="append", default=[],
                        help="register write ADDR=VALUE (hex) replacing or appending to the register file")
    parser.add_argument("--set-channels", action="append", default=[],
                        help="per-channel register write OFFSET=VALUE (hex), applied to all eight channels")
    parser.add_argument("--advance-at", default="",
                        help="pixel advance pulses of 4 cycles starting at these cycles, comma-separated")
    parser.add_argument("--inhibit-pulse", action="append", default=[],
                        help="hold the inhibit pin of a channel high, CHANNEL:FIRST:LENGTH")
    parser.add_argument("--gate-low", action="append", default=[],
                        help="hold the gate pin low, FIRST:LENGTH")
    parser.add_argument("--tail-advances", default="",
                        help="advance pulses of 4 cycles every PERIOD cycles from FIRST to LAST, FIRST:LAST:PERIOD, "
                             "added after the quiet hold")
    parser.add_argument("--stop-steps", default="",
                        help="steps BEFORE:SPACING:AMPLITUDE on the --pulser-channels, channel c at STOP - BEFORE + "
                             "c * SPACING, added after the quiet hold")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    header, rows = read_stimulus(args.stim)
    stop = next((cycle for cycle, row in enumerate(rows) if row["control"] & 1), None)
    if stop is None:
        sys.exit(f"{args.stim}: no STOP in the control column")

    # Add pulser steps, rising over four samples
    if args.pulser:
        first, period, count, amplitude = (int(value) for value in args.pulser.split(":"))
        offsets = [0] * 8
        if args.pulser_offset:
            offsets = [int(value) for value in args.pulser_offset.split(",")]
        generator = random.Random(args.seed)
        for channel in range(8):
            if not args.pulser_channels >> channel & 1:
                continue
            for pulse in range(count):
                start = first + pulse * period + offsets[channel]
                height = amplitude + generator.randint(-amplitude // 20, amplitude // 20)
                for cycle in range(start, len(rows)):
                    rise = min(4, cycle - start + 1)
                    value = rows[cycle]["samples"][channel] + height * rise // 4
                    rows[cycle]["samples"][channel] = min(value, 0x3FFF)

    # Copy channels so that pulses on the two ADCs coincide
    for pair in filter(None, args.copy.split(",")):
        source, destination = (int(value) for value in pair.split(":"))
        for row in rows:
            row["samples"][destination] = row["samples"][source]

    # Add advance pulses on the pixel advance pin
    for first in filter(None, args.advance_at.split(",")):
        for cycle in range(int(first), min(int(first) + 4, len(rows))):
            rows[cycle]["timing"] |= 1

    # Add inhibit pulses
    for item in args.inhibit_pulse:
        channel, first, length = (int(value) for value in item.split(":"))
        for cycle in range(first, min(first + length, len(rows))):
            rows[cycle]["inhibit"] |= 1 << channel

    # Pull the gate pin low
    for item in args.gate_low:
        first, length = (int(value) for value in item.split(":"))
        for cycle in range(first, min(first + length, len(rows))):
            rows[cycle]["timing"] &= ~2

    # Hold the first lines, which are sent before the run start is seen
    hold(rows, 1, min(args.flat_start, len(rows)), 0)

    # Hold everything around STOP, which lands within a few cycles of its line
    quiet = max(stop - args.quiet_stop, 0)
    hold(rows, quiet + 1, len(rows), quiet)

    # Add steps just before STOP, so that their events are decided after it
    if args.stop_steps:
        before, spacing, amplitude = (int(value) for value in args.stop_steps.split(":"))
        for channel in range(8):
            if not args.pulser_channels >> channel & 1:
                continue
            start = stop - before + channel * spacing
            for cycle in range(start, len(rows)):
                rise = min(4, cycle - start + 1)
                rows[cycle]["samples"][channel] = min(rows[cycle]["samples"][channel] + amplitude * rise // 4, 0x3FFF)

    # Add advances around STOP
    if args.tail_advances:
        first, last, period = (int(value) for value in args.tail_advances.split(":"))
        for start in range(first, last + 1, period):
            for cycle in range(start, min(start + 4, len(rows))):
                rows[cycle]["timing"] |= 1

    command = " ".join(sys.argv)
    write_stimulus(args.out + ".stim", [f"# generated by {command}"] + header, rows)

    # Register file with the requested changes
    writes = []
    with open(args.regs) as handle:
        register_header = [line.rstrip("\n") for line in handle if line.startswith("#")]
    with open(args.regs) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            address, data = line.split()[:2]
            comment = line.split("#", 1)[1].strip() if "#" in line else ""
            writes.append([int(address, 16), int(data, 16), comment])
    changes = [tuple(int(value, 16) for value in item.split("=")) for item in args.set]
    for item in args.set_channels:
        offset, data = (int(value, 16) for value in item.split("="))
        changes += [(0x1100 + 0x40 * channel + offset, data) for channel in range(8)]
    for address, data in changes:
        for write in writes:
            if write[0] == address:
                write[1] = data
                break
        else:
            writes.append([address, data, "set by stimulus.py"])
    with open(args.out + ".regs", "w") as handle:
        handle.write(f"# generated by {command}\n")
        for line in register_header:
            handle.write(line + "\n")
        for address, data, comment in writes:
            handle.write(f"{address:04x} {data:08x} # {comment}\n")
    print(f"stimulus: {len(rows)} cycles, stop at {stop}, quiet from {quiet} -> {args.out}.stim")


if __name__ == "__main__":
    main()

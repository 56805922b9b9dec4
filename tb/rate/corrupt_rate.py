#!/usr/bin/env python3
# Bad expected files for the rate self-check

import argparse
import sys


def data_lines(lines):
    return [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]


def flip_pixel_word(lines, pixel, word):
    header = next((index for index, line in enumerate(lines) if line.startswith(f"# pixel {pixel} ")), None)
    if header is None:
        sys.exit(f"corrupt: no pixel {pixel} in pixels.txt")
    words = [index for index in data_lines(lines) if index > header]
    target = words[word]
    value = int(lines[target], 16) ^ 1
    print(f"corrupt: pixel {pixel} word {word} {lines[target].strip()} -> {value:08x}")
    lines[target] = f"{value:08x}\n"


def drop_list_record(lines, channel, number):
    records = [index for index in data_lines(lines) if int(lines[index].split()[0]) == channel]
    if len(records) <= number:
        sys.exit(f"corrupt: channel {channel} has {len(records)} list records")
    print(f"corrupt: list record removed: {lines[records[number]].strip()}")
    del lines[records[number]]


def bump_run_bin(lines, channel):
    target = next((index for index in data_lines(lines) if int(lines[index].split()[0]) == channel), None)
    if target is None:
        sys.exit(f"corrupt: channel {channel} has no run spectrum bin")
    fields = lines[target].split()
    fields[2] = str(int(fields[2]) + 1)
    print(f"corrupt: run spectrum {lines[target].strip()} -> {' '.join(fields)}")
    lines[target] = " ".join(fields) + "\n"


def shift_event_time(lines, channel, number):
    accepted = [index for index in data_lines(lines)
                if int(lines[index].split()[0]) == channel and lines[index].split()[4] == "1"]
    if len(accepted) <= number:
        sys.exit(f"corrupt: channel {channel} has {len(accepted)} accepted events")
    fields = lines[accepted[number]].split()
    fields[11] = f"{int(fields[11], 16) + 1:012x}"
    print(f"corrupt: event timestamp {lines[accepted[number]].split()[11]} -> {fields[11]}")
    lines[accepted[number]] = " ".join(fields) + "\n"


def bump_every_record(lines, word):
    headers = [index for index, line in enumerate(lines) if line.startswith("# pixel ") and " words 158 " in line]
    if not headers:
        sys.exit("corrupt: no SCA record in pixels.txt")
    for header in headers:
        target = header + 1 + word
        value = (int(lines[target], 16) + 1) & 0xFFFFFFFF
        lines[target] = f"{value:08x}\n"
    print(f"corrupt: word {word} raised by one in {len(headers)} SCA records")


def edit(path, change, *arguments):
    with open(path) as handle:
        lines = handle.readlines()
    change(lines, *arguments)
    with open(path, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Corrupt a copy of the expected files of a rate case")
    parser.add_argument("--expected", required=True, help="expected directory of the copy")
    parser.add_argument("--kind", required=True, choices=["records", "loss", "limit", "sca", "sca_stall"])
    args = parser.parse_args()

    # Change a spectrum bin, a list record and a run spectrum bin
    if args.kind == "records":
        edit(f"{args.expected}/pixels.txt", flip_pixel_word, 1, 106)
        edit(f"{args.expected}/list_channels.txt", drop_list_record, 3, 10)
        edit(f"{args.expected}/run_spectrum.txt", bump_run_bin, 5)

    # Remove a record and move an event time before the stall
    if args.kind == "loss":
        edit(f"{args.expected}/list_channels.txt", drop_list_record, 6, 20)
        edit(f"{args.expected}/events.txt", shift_event_time, 2, 5)

    # Remove a record of the limit case
    if args.kind == "limit":
        edit(f"{args.expected}/list_channels.txt", drop_list_record, 4, 30)

    # Change window 1 of channel 2 in the SCA record of pixel 3
    if args.kind == "sca":
        edit(f"{args.expected}/pixels.txt", flip_pixel_word, 3, 6 + 19 * 2 + 3 + 1)

    # Raise window 0 of channel 1 in every SCA record, merged ones included
    if args.kind == "sca_stall":
        edit(f"{args.expected}/pixels.txt", bump_every_record, 6 + 19 + 3)


if __name__ == "__main__":
    main()

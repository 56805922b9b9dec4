#!/usr/bin/env python3
# Expected list record corrupter

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: corrupt_record.py LIST_CHANNELS_FILE")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    # Flip the energy LSB of the first record of channel 0
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or len(fields) != 3 or fields[0] != "0":
            continue
        fields[2] = "%016x" % (int(fields[2], 16) ^ (1 << 32))
        print(f"corrupt: {path}: {line} -> {' '.join(fields)}")
        lines[index] = " ".join(fields)
        break
    else:
        sys.exit(f"corrupt: {path}: no record of channel 0")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()

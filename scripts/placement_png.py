#!/usr/bin/env python3
"""Placement picture"""
import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("histogram", re.compile(r"\.spectra|spectrum_stage|drain_stage|hist"), (60, 140, 220)),
    ("trace", re.compile(r"\.trace|trace_"), (150, 90, 200)),
    ("channel", re.compile(r"channel"), (220, 60, 60)),
    ("receiver", re.compile(r"receiver|adc_phy|phy_"), (60, 180, 90)),
    ("list and readout", re.compile(r"event_list|readout|list"), (230, 160, 40)),
    ("bridge and FIFOs", re.compile(r"usb|upstream|cmd_fifo|reply_fifo"), (40, 190, 190)),
    ("control", re.compile(r"reg_|reset|spi|ctrl|run_control|core_regs"), (200, 200, 60)),
]
OTHER = (150, 150, 150)
BACKGROUND = (24, 24, 24)


def unit_of(name):
    # the first two levels of the hierarchy name the unit
    path = ".".join(name.lstrip("\\").split(".")[:2])
    for label, pattern, colour in UNITS:
        if pattern.search(path):
            return label, colour
    return "other", OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5)
    args = parser.parse_args()

    design = json.load(open(args.routed_json))
    module = next(iter(design["modules"].values()))

    # collect bel coordinates per unit
    tiles = {}
    counts = {}
    max_x = max_y = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"placement_png: unparsed bel {bel}", file=sys.stderr)
            return 1
        x, y = int(match.group(1)), int(match.group(2))
        label, colour = unit_of(name)
        tiles.setdefault((x, y), {}).setdefault(label, [0, colour])[0] += 1
        counts[label] = counts.get(label, 0) + 1
        max_x, max_y = max(max_x, x), max(max_y, y)
    if not tiles:
        print("placement_png: no placed cells", file=sys.stderr)
        return 1

    # paint each tile with its majority unit
    scale = args.scale
    width, height = (max_x + 1) * scale, (max_y + 1) * scale
    pixels = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]
    for (x, y), units in tiles.items():
        colour = max(units.values(), key=lambda item: item[0])[1]
        for row in range(y * scale, y * scale + scale - 1):
            for col in range(x * scale, x * scale + scale - 1):
                pixels[row][3 * col:3 * col + 3] = colour
    write_png(args.png, width, height, pixels)

    print(f"placement_png: {len(tiles)} tiles, {sum(counts.values())} placed cells")
    for label, _, colour in UNITS + [("other", None, OTHER)]:
        if label in counts:
            print(f"  {label:18s} rgb{colour} {counts[label]} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Placement picture coloured by unit."""

import argparse
import re
import struct
import zlib

import numpy as np

# fixed colours for the partition's main units
COLOURS = {"g_lane.u_lane": (44, 160, 44), "u_rotator": (230, 200, 30), "u_west": (255, 127, 14),
           "u_east": (23, 190, 207), "u_check": (227, 119, 194), "level buffers and ties": (170, 190, 230)}
PALETTE = [(31, 119, 180), (214, 39, 40), (148, 103, 189), (140, 86, 75), (100, 100, 100),
           (255, 152, 150), (188, 189, 34), (23, 190, 207), (255, 187, 120), (152, 223, 138)]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def unit_of(name):
    # group the 64 lanes into one colour, and glue cells of the level into one
    if not re.match(r"[ug]_", name):
        return "level buffers and ties"
    return re.sub(r"\\?\[\d+\\?\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    rows = [line.rstrip("\n").split("\t") for line in open(args.tsv)]
    die = [float(value) for value in rows[0][4:6]]
    scale = args.width / die[0]
    height = int(die[1] * scale) + 1
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    # paint cells by unit, blocks and memories as grey outlines
    units = {}
    for kind, unit, *box in rows[1:]:
        x0, y0, x1, y1 = (float(value) * scale for value in box)
        top, bottom = height - int(y1) - 1, height - int(y0)
        left, right = int(x0), max(int(x1), int(x0) + 1)
        if kind == "block":
            image[max(top, 0):bottom, left:right] = (200, 200, 200)
            image[max(top, 0):bottom, left] = image[max(top, 0):bottom, right - 1] = (60, 60, 60)
            image[max(top, 0), left:right] = image[bottom - 1, left:right] = (60, 60, 60)
            continue
        unit = unit_of(unit)
        if unit not in units:
            units[unit] = COLOURS.get(unit, PALETTE[len(units) % len(PALETTE)])
        image[max(top, 0):max(bottom, top + 1), left:right] = units[unit]
    write_png(args.png, image)
    print(f"layout_picture: {len(rows) - 1} instances, {len(units)} units, wrote {args.png}")
    for unit, colour in sorted(units.items()):
        print(f"  {unit}: rgb{colour}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draws the clock tree of a database over its macros as a PNG, from the CSV of scripts/clock_tree_dump.tcl.

Macros are grey, the trunk (pin, root, taps and clock-gate buffers) red, entries and pads orange, and
the tree builder's buffers blue. Leaf nets to registers are left out.

Usage: clock_tree_png.py CSV PNG [--width PIXELS]
"""
import argparse
import csv
import struct
import zlib

COLOURS = {"trunk": (220, 30, 30), "entry": (240, 150, 0), "leaf": (40, 90, 220)}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    with open(args.csv) as handle:
        rows = list(csv.DictReader(handle))
    die = [row for row in rows if row["kind"] == "die"]
    if not die:
        raise SystemExit("no die line in " + args.csv)
    die_w = float(die[0]["x1"])
    die_h = float(die[0]["y1"])
    scale = args.width / die_w
    width = args.width
    height = int(die_h * scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def put(x, y, colour):
        px = int(x * scale)
        py = height - 1 - int(y * scale)
        if 0 <= px < width and 0 <= py < height:
            pixels[py][3 * px:3 * px + 3] = bytes(colour)

    def line(x0, y0, x1, y1, colour):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for step in range(steps + 1):
            t = step / steps
            put(x0 + (x1 - x0) * t, y0 + (y1 - y0) * t, colour)

    for row in rows:
        if row["kind"] == "macro":
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            for py in range(height - 1 - int(y1 * scale), height - int(y0 * scale)):
                for px in range(int(x0 * scale), int(x1 * scale) + 1):
                    if 0 <= px < width and 0 <= py < height:
                        pixels[py][3 * px:3 * px + 3] = b"\xc8\xc8\xc8"
    edges = 0
    for kind in ("leaf", "entry", "trunk"):
        for row in rows:
            if row["kind"] == kind:
                line(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), COLOURS[kind])
                edges += 1
    if edges == 0:
        raise SystemExit("no clock edges in " + args.csv)
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {edges} clock edges over {die_w:.0f} x {die_h:.0f} um")


if __name__ == "__main__":
    main()

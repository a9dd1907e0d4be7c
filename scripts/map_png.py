#!/usr/bin/env python3
"""Draws a map of values over the die as a PNG: rectangles (x0,y0,x1,y1,value) such as a congestion map
from the router, or points (x,y,value) such as the node voltages of an IR analysis, binned on a grid.

Usage: map_png.py --csv FILE --png FILE [--points X Y VALUE] [--filter COLUMN=TEXT] [--die W H] [--title TEXT]
"""
import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def number(text):
    return float(text.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--points", nargs=3, metavar=("X", "Y", "VALUE"),
                        help="column names of point data; without it the first five columns are a rectangle and its value")
    parser.add_argument("--filter", action="append", default=[], help="keep rows whose COLUMN equals TEXT")
    parser.add_argument("--die", nargs=2, type=float, default=[2330.0, 1800.0])
    parser.add_argument("--pixels", type=int, default=800, help="image width")
    parser.add_argument("--invert", action="store_true", help="colour the lowest value hottest, as for voltages")
    args = parser.parse_args()

    die_width, die_height = args.die
    width = args.pixels
    height = round(width * die_height / die_width)
    scale = width / die_width
    grid = [[None] * width for _ in range(height)]

    filters = [item.split("=", 1) for item in args.filter]
    count = 0
    with open(args.csv, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        index = {name.strip(): position for position, name in enumerate(header)}
        for row in reader:
            if not row:
                continue
            if any(row[index[column]].strip() != text for column, text in filters):
                continue
            if args.points:
                x, y, value = (number(row[index[name]]) for name in args.points)
                column = min(int(x * scale), width - 1)
                line = min(int((die_height - y) * scale), height - 1)
                cells = [(line, column)]
            else:
                x0, y0, x1, y1, value = (number(item) for item in row[:5])
                cells = [(line, column)
                         for line in range(max(int((die_height - y1) * scale), 0), min(int((die_height - y0) * scale) + 1, height))
                         for column in range(max(int(x0 * scale), 0), min(int(x1 * scale) + 1, width))]
            for line, column in cells:
                old = grid[line][column]
                if old is None:
                    grid[line][column] = value
                else:
                    grid[line][column] = min(old, value) if args.invert else max(old, value)
            count += 1
    if count == 0:
        sys.exit(f"{args.csv}: no rows to draw")

    values = [value for line in grid for value in line if value is not None]
    low, high = min(values), max(values)
    span = (high - low) or 1.0
    rows = []
    for line in grid:
        row = []
        for value in line:
            if value is None:
                row += [0, 0, 0]
            else:
                fraction = (value - low) / span
                row += colour(1.0 - fraction if args.invert else fraction)
        rows.append(row)
    write_png(args.png, width, height, rows)
    print(f"{args.png}: {count} rows, values {low:g} to {high:g}")


if __name__ == "__main__":
    main()

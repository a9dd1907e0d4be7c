#!/usr/bin/env python3
"""Bins global-route guides into a usage map: for each square bin and routing direction, the nets whose
guides run through the bin along that direction, over the tracks that global routing may use there.
Writes a CSV of rectangles (x0,y0,x1,y1,usage) for scripts/map_png.py and prints the fullest bins.

Usage: congestion_map.py GUIDES.csv OUT.csv [--bin UM] [--clock-only]
"""
import argparse
import csv
import math
from collections import defaultdict

# Preferred direction, pitch (um) and the share that global routing keeps back (flow/settings/route.tcl)
LAYERS = {
    "Metal2": ("vertical", 0.48, 0.5),
    "Metal3": ("horizontal", 0.42, 0.35),
    "Metal4": ("vertical", 0.48, 0.1),
    "Metal5": ("horizontal", 0.42, 0.1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("output")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--clock-only", action="store_true")
    args = parser.parse_args()

    size = args.bin
    demand = {"vertical": defaultdict(set), "horizontal": defaultdict(set)}
    rows = 0
    with open(args.guides, newline="") as handle:
        for row in csv.DictReader(handle):
            layer = row["layer"]
            if layer not in LAYERS or (args.clock_only and row["clock"] != "1"):
                continue
            direction, pitch, _ = LAYERS[layer]
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            # A net takes one track in each bin that its guides cross along their direction, however many guides
            if direction == "vertical":
                column = int(((x0 + x1) / 2) // size)
                for line in range(int(y0 // size), int(math.ceil(y1 / size))):
                    demand[direction][(column, line)].add(row["net"])
            else:
                line = int(((y0 + y1) / 2) // size)
                for column in range(int(x0 // size), int(math.ceil(x1 / size))):
                    demand[direction][(column, line)].add(row["net"])
            rows += 1
    if rows == 0:
        raise SystemExit(f"{args.guides}: no guides")

    capacity = {}
    for direction in ("vertical", "horizontal"):
        capacity[direction] = sum(size / pitch * (1 - keep) for name, (way, pitch, keep) in LAYERS.items() if way == direction)

    usage = {}
    for direction, bins in demand.items():
        for key, nets in bins.items():
            usage[key] = max(usage.get(key, 0.0), len(nets) / capacity[direction])

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x0", "y0", "x1", "y1", "usage"])
        for (column, line), value in sorted(usage.items()):
            writer.writerow([column * size, line * size, (column + 1) * size, (line + 1) * size, round(value, 3)])

    fullest = sorted(usage.items(), key=lambda item: -item[1])[:10]
    print(f"{rows} guides, {len(usage)} bins of {size:g} um")
    for (column, line), value in fullest:
        print(f"  bin at x {column * size:.0f}, y {line * size:.0f} um: {100 * value:.0f}% of its tracks")


if __name__ == "__main__":
    main()

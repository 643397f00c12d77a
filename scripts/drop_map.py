#!/usr/bin/env python3
"""Picture of the static drop of one supply net from sign-off's per-pin voltages, and the worst
drop inside given boxes (for example the rows beside the register files)."""

import argparse
import csv
import re
import subprocess
import sys


def read_drop(path, supply, ground, exclude):
    points = []
    with open(path) as text:
        for row in csv.DictReader(text):
            if exclude and re.search(exclude, row["Instance"]):
                continue
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            points.append((x, y, 1000.0 * (volts if ground else supply - volts)))
    if not points:
        raise ValueError(f"no pin voltages in {path}")
    return points


def colour(value, top):
    share = max(0.0, min(1.0, value / top)) if top > 0 else 0.0
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 150, 200)), (0.65, (240, 220, 40)), (1.0, (220, 30, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + part * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of a sign-off ir run")
    parser.add_argument("--supply", type=float, default=0.7, help="volts; drop of a power net is supply - V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is V")
    parser.add_argument("--size", type=float, nargs=2, required=True, help="die width and height, um")
    parser.add_argument("--bin", type=float, default=0.54, help="pixel, um")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale; default the worst")
    parser.add_argument("--box", action="append", default=[], help="name,x0,y0,x1,y1: report the worst drop inside")
    parser.add_argument("--exclude", help="instances left out, a regular expression (the macros' own pins)")
    parser.add_argument("--out", help="PNG to write")
    args = parser.parse_args()

    points = read_drop(args.voltage, args.supply, args.ground, args.exclude)
    worst = max(points, key=lambda point: point[2])
    print(f"pins {len(points)}, worst drop {worst[2]:.2f} mV at ({worst[0]:.2f}, {worst[1]:.2f})")
    for box in args.box:
        name, *corners = box.split(",")
        x0, y0, x1, y1 = (float(value) for value in corners)
        inside = [point for point in points if x0 <= point[0] <= x1 and y0 <= point[1] <= y1]
        if not inside:
            sys.exit(f"no pin inside box {name}")
        local = max(inside, key=lambda point: point[2])
        mean = sum(point[2] for point in inside) / len(inside)
        print(f"box {name}: pins {len(inside)}, mean {mean:.3f} mV, worst {local[2]:.3f} mV at ({local[0]:.2f}, {local[1]:.2f})")

    if args.out:
        width = int(args.size[0] / args.bin) + 1
        height = int(args.size[1] / args.bin) + 1
        cells = [[None] * width for _ in range(height)]
        for x, y, drop in points:
            column, row = int(x / args.bin), int(y / args.bin)
            if 0 <= column < width and 0 <= row < height:
                cells[row][column] = drop if cells[row][column] is None else max(cells[row][column], drop)
        top = args.scale_mv or worst[2]
        pixels = bytearray()
        for row in reversed(cells):
            for value in row:
                pixels += bytes((235, 235, 235) if value is None else colour(value, top))
        ppm = f"P6 {width} {height} 255\n".encode() + bytes(pixels)
        subprocess.run(["magick", "ppm:-", "-scale", "400%", "PNG8:" + args.out], input=ppm, check=True)
        print(f"wrote {args.out}, colour scale 0 to {top:.2f} mV")


if __name__ == "__main__":
    main()

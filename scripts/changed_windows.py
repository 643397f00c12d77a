#!/usr/bin/env python3
"""DRC windows that hold a wire of the changed nets of a metal-only change: each routed segment
and via of those nets in the changed DEF, widened by a margin, against the deck's window grid."""

import argparse
import math
import re
import sys


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout")
    parser.add_argument("--changed", required=True, help="the changed nets, one name a line")
    parser.add_argument("--step", required=True, help="window pitch in um, X or X,Y, as scripts/drc_windows.py takes it")
    parser.add_argument("--margin", type=float, default=0.1, help="um around each wire point and segment")
    args = parser.parse_args()
    steps = [float(value) for value in args.step.split(",")]
    step_x, step_y = steps[0], steps[-1]

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    windows = {}
    for name in [line.strip() for line in open(args.changed) if line.strip()]:
        match = re.search(r"\n    - " + re.escape(def_name(name)) + r" (.*?);\n", nets, re.S)
        if not match:
            sys.exit(f"changed net {name} is not in {args.def_path}")
        routing = match.group(1).split("+ ROUTED", 1)
        if len(routing) == 1:
            print(f"{name}: no wires")
            continue
        boxes = []
        for statement in re.split(r"\bNEW\b", routing[1]):
            if "RECT" in statement or "VIRTUAL" in statement:
                sys.exit(f"{name}: a RECT or VIRTUAL wire, which this reader does not place")
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if not points:
                sys.exit(f"{name}: unparsed wire '{statement.strip()[:60]}'")
            xs = [point[0] / units for point in points]
            ys = [point[1] / units for point in points]
            boxes.append((min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin))
        for x0, y0, x1, y1 in boxes:
            for column in range(math.floor(x0 / step_x), math.floor(x1 / step_x) + 1):
                for row in range(math.floor(y0 / step_y), math.floor(y1 / step_y) + 1):
                    windows.setdefault((column, row), set()).add(name)
        print(f"{name}: {len(boxes)} wires and vias")
    for (column, row), names in sorted(windows.items()):
        print(f"window {column},{row}: {' '.join(sorted(names))}")
    print(f"windows with a changed wire: {len(windows)}")


if __name__ == "__main__":
    sys.exit(main())

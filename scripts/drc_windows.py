#!/usr/bin/env python3
"""Windows that sign-off's DRC sampled in one or more runs: each window's place, from the extent of
the vias in its GDS (the deck's window files), and the union over the runs."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def window_place(path, step_x, step_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        return None
    centre = box.center()
    return (int(centre.x * layout.dbu // step_x), int(centre.y * layout.dbu // step_y))


def unchecked(union, def_path, step_x, step_y):
    """Windows of the die that no run checked, each with the logic cells, fill and macro area in it."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    columns = round((die[2] - die[0]) / step_x)
    rows = round((die[3] - die[1]) / step_y)
    if abs(columns * step_x - (die[2] - die[0])) > 0.01 or abs(rows * step_y - (die[3] - die[1])) > 0.01:
        sys.exit(f"the pitch {step_x} x {step_y} um does not divide the die of {die[2] - die[0]} x {die[3] - die[1]} um")
    counts = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        place = (int(int(x) / units // step_x), int(int(y) / units // step_y))
        kind = "fill" if re.match(r"(FILLER|DECAP|TAPCELL)", master) else "macro" if not master.endswith("_ASAP7_75t_L") and not master.endswith("_ASAP7_75t_SL") else "logic"
        counts.setdefault(place, {"logic": 0, "fill": 0, "macro": 0})[kind] += 1
    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in union]
    for place in missing:
        count = counts.get(place, {"logic": 0, "fill": 0, "macro": 0})
        print(f"unchecked window {place[0]},{place[1]}: {count['logic']} logic cells, {count['fill']} fill and tap cells, "
              f"{count['macro']} macro origins")
    print(f"unchecked windows: {len(missing)} of {columns * rows}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--step", required=True,
                        help="window pitch in um, X or X,Y (the deck's windows: the die cut into 10 um or less, as 90.72 / 10 "
                             "for the slice and 416.88 / 42, 207.36 / 21 for the top)")
    parser.add_argument("--def", dest="def_path", help="routed DEF: list the windows that no run checked and what they hold")
    parser.add_argument("--wanted", help="windows that must have been checked, as 'X,Y X,Y ...' or a file of "
                        "scripts/changed_windows.py: fails unless every one of them is among the runs' windows")
    args = parser.parse_args()
    steps = [float(value) for value in args.step.split(",")]
    step_x, step_y = steps[0], steps[-1]
    union = set()
    seen_in = {}
    for folder in args.runs:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"no window GDS in {folder}")
        places = set()
        blank = 0
        for path in files:
            place = window_place(path, step_x, step_y)
            if place is None:
                blank += 1
            else:
                places.add(place)
        # One run never checks a window twice, so two windows at one place mean a wrong pitch
        if len(places) + blank != len(files):
            sys.exit(f"{folder}: {len(files) - blank} windows with vias fall on {len(places)} places; "
                     f"the pitch {args.step} does not match the deck's windows")
        new = len(places - union)
        union |= places
        for place in places:
            seen_in.setdefault(place, []).append(folder)
        print(f"{folder}: {len(files)} windows, {len(places)} placed by their vias, {blank} without vias, {new} not seen before")
    print(f"distinct windows in all: {len(union)}")
    if args.def_path:
        unchecked(union, args.def_path, step_x, step_y)
    if args.wanted:
        if os.path.isfile(args.wanted):
            wanted = re.findall(r"^window (\d+),(\d+):", open(args.wanted).read(), re.M)
        else:
            wanted = [item.split(",") for item in args.wanted.split()]
        wanted = [(int(column), int(row)) for column, row in wanted]
        if not wanted:
            sys.exit(f"no windows in {args.wanted}")
        missing = [place for place in wanted if place not in union]
        for place in wanted:
            runs = seen_in.get(place, [])
            print(f"wanted window {place[0]},{place[1]}: " + (f"checked in {' '.join(runs)}" if runs else "not checked"))
        if missing:
            print(f"FAIL wanted windows: {len(missing)} of {len(wanted)} not checked")
            sys.exit(1)
        print(f"PASS wanted windows: all {len(wanted)} checked")


if __name__ == "__main__":
    main()

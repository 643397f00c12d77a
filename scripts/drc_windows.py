#!/usr/bin/env python3
"""Windows that sign-off's DRC sampled in one or more runs: each window's place, from the extent of
the vias in its GDS (the deck's window files), and the union over the runs."""

import argparse
import glob
import os
import sys

import klayout.db as db

VIA_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def window_place(path, step):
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
    return (int(centre.x * layout.dbu // step), int(centre.y * layout.dbu // step))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--step", type=float, required=True, help="window pitch, um")
    args = parser.parse_args()
    union = set()
    for folder in args.runs:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"no window GDS in {folder}")
        places = set()
        blank = 0
        for path in files:
            place = window_place(path, args.step)
            if place is None:
                blank += 1
            else:
                places.add(place)
        new = len(places - union)
        union |= places
        print(f"{folder}: {len(files)} windows, {len(places)} placed by their vias, {blank} without vias, {new} not seen before")
    print(f"distinct windows in all: {len(union)}")


if __name__ == "__main__":
    main()

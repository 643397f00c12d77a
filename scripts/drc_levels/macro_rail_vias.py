#!/usr/bin/env python3
"""Top-level M4.W.3 markers against the slice's M4-M5 vias on its register files' rails.

Sign-off's DRC of the slice fills the register files (black boxes) with their LEF pins, so a
via on a macro's 96 nm M4 rail merges with that rail. At the top the slice's GDS is read as it
stands, with the macros empty, and each such via stands alone. This check passes only when
every M4.W.3 marker of the top's run lies on one of those vias.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL macro_rail_vias: {message}")
    sys.exit(1)


def slice_places(def_path, master):
    places = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    with open(def_path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                places.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None:
        fail(f"no UNITS line in {def_path}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in places]


def markers(drc_dir, rule):
    points = []
    files = sorted(glob.glob(os.path.join(drc_dir, "*.lyrdb")))
    if not files:
        fail(f"no marker database in {drc_dir}")
    item = re.compile(r"<category>'?" + re.escape(rule) + r"'?</category>.*?<values>(.*?)</values>", re.S)
    for path in files:
        for match in item.finditer(open(path).read()):
            numbers = re.findall(r"([-0-9.]+),([-0-9.]+)", match.group(1))
            if not numbers:
                fail(f"unparsed marker in {path}")
            points.append(tuple(float(value) for value in numbers[0]))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc-dir", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--master", default="vfpu_slice")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--via-prefix", default="VIA_via4_5")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.slice_gds)
    top = layout.top_cell()
    size = top.dbbox()
    m4 = [index for index in layout.layer_indexes() if layout.get_info(index).layer == 40 and layout.get_info(index).datatype == 0]
    if len(m4) != 1:
        fail(f"no single M4 layer in {args.slice_gds}")
    vias = db.Region()
    shapes = top.begin_shapes_rec(m4[0])
    while not shapes.at_end():
        if shapes.cell().name.startswith(args.via_prefix):
            vias.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    if vias.is_empty():
        fail(f"no {args.via_prefix} cells on M4 in {args.slice_gds}")

    places = slice_places(args.top_def, args.master)
    if not places:
        fail(f"no {args.master} in {args.top_def}")
    points = markers(args.drc_dir, args.rule)

    on_vias = 0
    elsewhere = []
    half = 0.01
    for x, y in points:
        found = False
        for name, origin_x, origin_y, orient in places:
            local_x = x - origin_x
            if orient == "N":
                local_y = y - origin_y
            elif orient == "FS":
                local_y = size.height() - (y - origin_y)
            else:
                fail(f"{name} has orientation {orient}, which this check does not map")
            if 0 <= local_x <= size.width() and 0 <= local_y <= size.height():
                probe = db.Region(db.DBox(local_x - half, local_y - half, local_x + half, local_y + half).to_itype(layout.dbu))
                if not vias.interacting(probe).is_empty():
                    found = True
                    break
        if found:
            on_vias += 1
        else:
            elsewhere.append((x, y))

    print(f"{len(points)} {args.rule} marker points in {args.drc_dir}; {on_vias} on {args.via_prefix} M4 pieces of "
          f"{args.slice_gds} ({len(places)} placed copies)")
    if elsewhere:
        shown = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in elsewhere[:5])
        fail(f"{len(elsewhere)} marker points lie elsewhere: {shown}")
    print("PASS macro_rail_vias")


if __name__ == "__main__":
    main()

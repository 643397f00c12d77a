#!/usr/bin/env python3
"""Spread of the kit's delays between corners, from the clock-to-output tables of one flop.

The register file has a typical view only. To estimate how far its timing moves at SS and FF, its
delays are scaled by the spread of the kit's own flop DFFHQNx1 (LVT, the slice's flop Vt): the
ratio of each entry of its CLK-to-QN tables (rise and fall, every clock slew and load) at SS and at
FF to the same entry at TT. Printed: the widest spread (the largest SS ratio, the smallest FF
ratio), which the macro-path report uses, and the ratio at the table's entry of 5 ps clock slew and
1.44 fF load, for comparison.
"""

import argparse
import gzip
import os
import re
import sys

CELL = "DFFHQNx1_ASAP7_75t_L"
LIBRARY = "asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"


def fail(message):
    print(f"FAIL corner spread: {message}")
    sys.exit(1)


def clock_to_output(path):
    """The CLK-to-QN cell_rise and cell_fall tables of CELL in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find(f"cell ({CELL})")
    if start < 0:
        fail(f"no cell {CELL} in {path}")
    end = text.find("\n  cell (", start + 1)
    cell = text[start:end if end > 0 else len(text)]
    pin = re.search(r"pin \(QN\)(.*?)\n    pin \(", cell, re.S)
    if not pin:
        fail(f"no pin QN of {CELL} in {path}")
    tables = {}
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                          r'\s*values\s*\(([^)]*)\)', pin.group(1))
        if not match:
            fail(f"no {kind} table on QN of {CELL} in {path}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            fail(f"{kind} table of {CELL} in {path} is not {len(slews)} by {len(loads)}")
        tables[kind] = (slews, loads, rows)
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
    parser.add_argument("--format", choices=["text", "tcl"], default="text")
    args = parser.parse_args()

    corners = {corner: clock_to_output(os.path.join(args.lib_dir, LIBRARY.format(corner=corner)))
               for corner in ("TT", "SS", "FF")}
    ratios = {"SS": [], "FF": []}
    point = {}
    for kind in ("cell_rise", "cell_fall"):
        slews, loads, typical = corners["TT"][kind]
        for corner in ("SS", "FF"):
            other_slews, other_loads, rows = corners[corner][kind]
            if other_slews != slews or other_loads != loads:
                fail(f"the {kind} tables of {CELL} at TT and {corner} have different indices")
            for row, typical_row in zip(rows, typical):
                ratios[corner] += [value / base for value, base in zip(row, typical_row)]
        if kind == "cell_rise":
            column = loads.index(1.44) if 1.44 in loads else fail("no load index of 1.44 fF")
            row = slews.index(5.0) if 5.0 in slews else fail("no clock slew index of 5 ps")
            point = {"TT": typical[row][column], "SS": corners["SS"][kind][2][row][column],
                     "FF": corners["FF"][kind][2][row][column]}
    slow, fast = max(ratios["SS"]), min(ratios["FF"])
    if args.format == "tcl":
        print(f"set spread_slow {slow:.4f}\nset spread_fast {fast:.4f}")
        print(f"set spread_slow_point {point['SS'] / point['TT']:.4f}\nset spread_fast_point {point['FF'] / point['TT']:.4f}")
        return
    print(f"{CELL} CLK to QN, SS/TT and FF/TT over both edges, {len(ratios['SS'])} table entries each:")
    print(f"  widest spread: SS x{slow:.3f}, FF x{fast:.3f}")
    print(f"  at 5 ps clock slew and 1.44 fF (rise): TT {point['TT']:.1f} ps, SS {point['SS']:.1f} ps "
          f"(x{point['SS'] / point['TT']:.3f}), FF {point['FF']:.1f} ps (x{point['FF'] / point['TT']:.3f})")


if __name__ == "__main__":
    main()

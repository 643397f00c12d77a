#!/usr/bin/env python3
"""Writes one cell of a GDS, with every cell below it, to a file of its own."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("out")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"no cell {args.cell} in {args.gds}")
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(args.out, options)
    print(f"wrote {args.cell} of {args.gds} to {args.out}")


if __name__ == "__main__":
    main()

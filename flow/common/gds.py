"""GDS of a routed level: its DEF streamed with the platform's layer map, cells from the kit's GDS."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="", help="cells that have no layout, as a regular expression")
parser.add_argument("--abstract", default="", help="cells without a layout that take their LEF pins, as a regular expression")
parser.add_argument("--pin-datatype", type=int, default=251)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file names its LEF relative to the DEF's folder; the full list is given here
# instead, or the DEF's vias would be dropped with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# Cells as the LEF drew them give way to the kit's layouts; vias stay, and so do the pins of a
# macro that has no layout, so that the wires and vias of every level above land on metal
abstract = re.compile(args.abstract) if args.abstract else None
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if abstract and abstract.fullmatch(cell.name):
        print(f"{cell.name} has no layout and keeps its LEF pins")
        continue
    cell.clear()
for path in args.gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(args.top)
stream_top.copy_tree(top)

errors = 0
allowed = re.compile(args.empty) if args.empty else None
for cell in stream.each_cell():
    if cell.cell_index() != stream_top.cell_index() and cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"{cell.name} has no layout and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout in {' '.join(args.gds)}")
            errors += 1
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

# Pin shapes drawn on their metal too, so that a wire of the level above that ends on a pin
# meets metal and not a pin marker alone
pins = 0
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype == args.pin_datatype:
        drawn = stream.layer(info.layer, 0)
        for cell in [stream_top] + [cell for cell in stream.each_cell() if abstract and abstract.fullmatch(cell.name)]:
            for shape in cell.shapes(index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    cell.shapes(drawn).insert(shape)
                    pins += 1
print(f"{pins} pin shapes drawn on their metal")

stream.write(args.out)
print(f"wrote {args.out}, {sum(1 for _ in stream.each_cell())} cells")
sys.exit(1 if errors else 0)

# Deliberate test bug: moves the first logic cell of a GDS's top cell one site east, in a copy. make mask-report-fault expects the mask report to fail on its base layers.
# usage: $PYTHON_EXE tests/faults/mask_moved_cell.py IN OUT [SITE_UM] (prints the cell moved)
import re
import sys

import klayout.db as db

source, target = sys.argv[1:3]
site = float(sys.argv[3]) if len(sys.argv) > 3 else 0.054

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Vias, fill, tap and decap cells are skipped, as are the slices and macros
logic = re.compile(r"(?!FILLER|TAPCELL|DECAP)\w+_ASAP7_\w+")
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if logic.fullmatch(name) and not instance.is_regular_array():
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(site, 0))
        moved = (name, instance.property(1), before)
        break
if moved is None:
    sys.exit(f"no logic cell in the top cell of {source}")

layout.write(target)
name, instance_name, before = moved
print(f"{instance_name or 'unnamed'} ({name}) moved one site ({site} um) east of ({before.x:.3f}, {before.y:.3f})")

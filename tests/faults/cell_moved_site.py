# Deliberate test bug: moves the first placed logic cell of a DEF one site east, in a copy. make check-base-layers-fault expects the base-layer check to fail naming it.
# usage: python3 tests/faults/cell_moved_site.py IN OUT (prints the cell's name first)
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
site = next(int(match.group(1)) for match in (re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY 1 STEP (\d+) 0", line) for line in lines)
            if match)

# Fill, tap and decap cells come from the layout's own insertion (SOURCE DIST); the first other placed cell is taken
cell = None
for index, line in enumerate(lines):
    match = re.match(r"\s*-\s+(\S+)\s+\S+\s.*\+ PLACED \(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match and "SOURCE DIST" not in line:
        cell, x = match.group(1), int(match.group(2))
        lines[index] = line[:match.start(2)] + str(x + site) + line[match.end(2):]
        break
if cell is None:
    sys.exit(f"no placed cell in {source}")
open(target, "w").write("\n".join(lines))
print(f"{cell} moved one site ({site}) east of {x}")

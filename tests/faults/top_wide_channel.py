# Deliberate test bug: moves the east column of slices 8 um further east in a copy of the top's DEF, so its channel exceeds 12 um. make check-targets-fault expects check_targets to fail on it.
# usage: python3 tests/faults/top_wide_channel.py IN OUT
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
lines = text.split("\n")
slices = [(index, re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)) for index, line in enumerate(lines)
          if re.match(r"\s*-\s+\S+\s+vfpu_slice\s", line)]
if not slices:
    sys.exit(f"no slices in {sys.argv[1]}")
east = max(int(match.group(1)) for _, match in slices)
moved = 0
for index, match in slices:
    if int(match.group(1)) == east:
        line = lines[index]
        lines[index] = line[:match.start(1)] + str(east + 8 * units) + line[match.end(1):]
        moved += 1
open(sys.argv[2], "w").write("\n".join(lines))
print(f"{moved} slices moved 8 um east")

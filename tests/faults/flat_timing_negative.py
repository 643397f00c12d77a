#!/usr/bin/env python3
"""Copy of the flat timing folder in which one hold group of the shift run misses by 3 ps."""

import os
import shutil
import sys

source, target = sys.argv[1:3]
os.makedirs(os.path.join(target, "shift"), exist_ok=True)
for name in ("clock_levels.txt", "flat_timing.txt", os.path.join("shift", "flat_timing.txt")):
    shutil.copy(os.path.join(source, name), os.path.join(target, name))
path = os.path.join(target, "shift", "flat_timing.txt")
lines = open(path).read().splitlines()
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) > 3 and fields[2] == "hold" and fields[0] != "overall":
        fields[3] = "-3.0"
        lines[index] = " ".join(fields)
        break
else:
    sys.exit("no hold group to damage")
open(path, "w").write("\n".join(lines) + "\n")

#!/usr/bin/env python3
"""Copy of the flat clock measurement in which one slice port register is clocked 40 ps late."""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
out = [lines[0]]
for line in lines[1:]:
    fields = line.split()
    if fields and fields[1] in ("slice_port_registers", "all_port_registers"):
        fields[5] = f"{float(fields[5]) + 40.0:.1f}"
        line = " ".join(fields)
    out.append(line)
open(target, "w").write("\n".join(out) + "\n")

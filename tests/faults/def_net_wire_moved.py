#!/usr/bin/env python3
"""Deliberate test fault: copies a routed DEF with the first wire point of one routed net, not
among the given changed nets, moved one track pitch (0.036 um) in x, and prints that net's name."""

import re
import sys

source, target, changed_file = sys.argv[1:4]
changed = {line.strip() for line in open(changed_file) if line.strip()}
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
for match in re.finditer(r"\n    - (\S+) [^;]*?\+ ROUTED (\S+) \( (\d+) ", text[start:end]):
    name = match.group(1).replace("\\", "")
    if name in changed:
        continue
    at = start + match.start(3)
    moved = str(int(match.group(3)) + 36)
    text = text[:at] + moved + text[at + len(match.group(3)):]
    break
else:
    sys.exit("no routed net to move")
open(target, "w").write(text)
print(match.group(1))

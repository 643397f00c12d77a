#!/usr/bin/env python3
"""Copy of a DRC run's marker databases with every M4.W.3 marker moved 0.5 um north."""

import glob
import os
import re
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
item = re.compile(r"(<category>'?M4\.W\.3'?</category>.*?<values>)(.*?)(</values>)", re.S)


def shift(match):
    values = re.sub(r"([-0-9.]+),([-0-9.]+)", lambda point: f"{point.group(1)},{float(point.group(2)) + 0.5:.3f}", match.group(2))
    return match.group(1) + values + match.group(3)


for path in glob.glob(os.path.join(source, "*.lyrdb")):
    text = open(path).read()
    open(os.path.join(target, os.path.basename(path)), "w").write(item.sub(shift, text))

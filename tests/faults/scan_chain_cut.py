# Deliberate test bug: ties the scan input of the 1000th scan flop of a netlist low, which cuts its chain. make scan-shift-fault expects the scan shift to fail on it.
# usage: python3 tests/faults/scan_chain_cut.py IN OUT
import re
import sys

text = open(sys.argv[1]).read()
flops = list(re.finditer(r"^\s*SDF[HL]x\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 1000:
    sys.exit(f"{sys.argv[1]} has only {len(flops)} scan flops")
flop = flops[999]
connections, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1)} has no scan input")
open(sys.argv[2], "w").write(text[:flop.start(2)] + connections + text[flop.end(2):])
print(f"scan input of {flop.group(1)} tied low")

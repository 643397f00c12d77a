# Deliberate test bug: moves one slice pin by one track of its layer along its edge, in a copy of the DEF. make check-pins-fault expects the pin check to fail on it.
# usage: python3 tests/faults/slice_pin_moved_track.py IN OUT PIN
import re
import sys

source, target, pin = sys.argv[1:4]
lines = open(source).read().split("\n")
start = next((index for index, line in enumerate(lines) if re.match(r"\s*-\s+" + re.escape(pin) + r"\s", line)), None)
if start is None:
    sys.exit(f"no pin {pin} in {source}")
end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
layer = re.search(r"\+ LAYER (\S+)", "\n".join(lines[start:end + 1])).group(1)

# Pins on the south or north edge step along x, others along y
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", "\n".join(lines[:100])).groups()]
place = re.search(r"\+ (FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[end])
x, y = int(place.group(2)), int(place.group(3))
axis = "X" if min(y - die[1], die[3] - y) < min(x - die[0], die[2] - x) else "Y"
step = next(int(match.group(1)) for match in (re.match(rf"TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;", line) for line in lines)
            if match)

moved = (x + step, y) if axis == "X" else (x, y + step)
lines[end] = lines[end][:place.start(2)] + f"{moved[0]} {moved[1]}" + lines[end][place.end(3):]
open(target, "w").write("\n".join(lines))
print(f"{pin} moved one {layer} track ({step}) from ( {x} {y} ) to ( {moved[0]} {moved[1]} )")

#!/usr/bin/env python3
"""Four-state simulation of the unit's RTL from reset, optionally with a patch applied to a copy."""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
MODELS = ["tb/models/ICGx2_ASAP7_75t_L.v", "tb/models/AO22x1_ASAP7_75t_L.v",
          "tb/models/INVx1_ASAP7_75t_L.v", "tb/models/TIEHIx1_ASAP7_75t_L.v", "tb/models/TIELOx1_ASAP7_75t_L.v",
          "tb/models/BUFx2_ASAP7_75t_L.v", "tb/models/fakeregfile_64x64.v"]


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/vfpu.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="patch applied to a copy of the RTL under --out")
    parser.add_argument("--simulate", required=True, help="simulator command line, to which '-f FILES' is added")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg given to the simulator, without its '+'")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.load(open(args.design))
    sources = design["files"]
    includes = design.get("inc", [])
    os.makedirs(args.out, exist_ok=True)

    # A patch goes onto a copy of the RTL, never onto the checkout
    root = "."
    if args.patch:
        root = os.path.join(args.out, "copy")
        shutil.rmtree(root, ignore_errors=True)
        for folder in sorted({os.path.dirname(path) for path in sources} | set(includes)):
            shutil.copytree(folder, os.path.join(root, folder), dirs_exist_ok=True)
        with open(args.patch) as patch:
            applied = subprocess.run(["patch", "-p1", "-d", root], stdin=patch, capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"{args.patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
        print(f"patched copy of the RTL with {args.patch}")

    files_list = os.path.join(args.out, "files.f")
    with open(files_list, "w") as handle:
        for folder in includes:
            handle.write(f"+incdir+{os.path.abspath(os.path.join(root, folder))}\n")
        for path in MODELS:
            handle.write(os.path.abspath(path) + "\n")
        for path in sources:
            handle.write(os.path.abspath(os.path.join(root, path)) + "\n")
        handle.write(BENCH + "\n")

    log_path = os.path.join(args.out, "sim.log")
    command = shlex.split(args.simulate) + [f"+{word}" for word in args.plusarg] + ["-f", files_list]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulator ran past {args.timeout} s")
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    seconds = time.time() - start

    lines = open(log_path).read().splitlines()
    for line in lines:
        if "four-state:" in line or " ps (" in line or " completed" in line or " stores left" in line:
            print(line.strip())
    passed = any(line.startswith("four-state: PASS") for line in lines)
    print(f"{seconds:.0f} s, log {log_path}")
    if status != 0 or not passed:
        fail(f"the simulator exited with {status}")
    print("PASS four-state")


if __name__ == "__main__":
    main()

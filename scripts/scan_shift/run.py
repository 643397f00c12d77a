#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist, from the scan stitching on, with the kit's cell models."""

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
MACRO_MODEL = "tb/models/fakeregfile_64x64.v"
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s+(\S+)", re.M)
# Spare flops stay off the chains until a change uses them, and a used one is named in the chain list
SPARE_PREFIX = "spare_"
SLICE_INSTANCE = re.compile(r"^\s*vfpu_slice\s+\S+\s*\(", re.M)


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def describe(path):
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"{path} ({stamp}, sha256 {digest})"


# The kit models only the RVT cells. The netlists use LVT and SLVT, which have the same
# functions: the copies that the simulation reads name the RVT model for each combinational
# cell, and a module around the RVT model stands for each flop and latch.
def kit_models(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    # empty.v holds the tap and filler cells; dff.v redefines flops of the SEQ file
    files.append(os.path.join(folder, "empty.v"))
    for path in files:
        if not os.path.isfile(path):
            fail(f"no cell models at {path}")
    return files


# Flops and latches drive their outputs 10 ps after the clock. With the models' timing off, the
# clock tree has no delay, and in some simulators a flop deeper in the tree would then take its
# neighbour's new value.
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DLL|DHL)")
FLAVOURED = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|SL)(\s)", re.M)


def sequential_models(model_files):
    lines = ["`timescale 1ns/1ps"]
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            if not SEQUENTIAL.match(name):
                continue
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            outputs = [port for port in ports if directions[port] == "output"]
            for flavour in ("L", "SL"):
                lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                for port in ports:
                    lines.append(f"    {directions[port]} {port};")
                for port in outputs:
                    lines.append(f"    wire {port}_model;")
                    lines.append(f"    assign #0.01 {port} = {port}_model;")
                connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port in ports)
                lines.append(f"    {name}_ASAP7_75t_R model ({connections});")
                lines.append("endmodule")
    return lines


def rvt_names(path):
    text = open(path).read()
    text = FLAVOURED.sub(lambda match: match.group(0) if SEQUENTIAL.match(match.group(2))
                         else f"{match.group(1)}{match.group(2)}_ASAP7_75t_R{match.group(4)}", text)
    open(path, "w").write(text)


# The layout may be rebuilt while the simulation runs, so it reads copies
def snapshot(paths, folder):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no {path}")
        before = os.path.getmtime(path)
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        if os.path.getmtime(path) != before:
            fail(f"{path} changed while it was copied")
        copies.append(copy)
    return copies


def scan_flops(text, listed):
    return sum(1 for name in SCAN_FLOP.findall(text) if not name.startswith(SPARE_PREFIX) or name.lstrip("\\") in listed)


def listed_flops(report):
    """Names in a chain list, unescaped as the netlist reader sees them."""
    names = set()
    for line in open(report):
        fields = line.split()
        if len(fields) > 4 and fields[0] == "chain":
            names.update(field.strip("{}").replace("\\", "") for field in fields[4:])
    return names


def read_chains(report):
    if not os.path.isfile(report):
        fail(f"no chain list at {report}")
    chains = {}
    for line in open(report):
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain":
            continue
        index = int(fields[1])
        latch = f"scan_lockup_{index}_0"
        through = fields[fields.index(latch) + 1:] if latch in fields else []
        chains[index] = (int(fields[3]), through)
    return chains


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    slice_netlist = args.slice_netlist or os.path.join(args.slice_dir, f"{args.stage}.v")
    sources = {"slice": [slice_netlist, os.path.join(args.slice_dir, "reports", "scan_chains.txt")]}
    if args.level == "top":
        sources["top"] = [args.top_netlist or os.path.join(args.top_dir, f"{args.stage}.v"),
                          args.top_chains or os.path.join(args.top_dir, "reports", "scan_chains.txt")]
    described = [describe(paths[0]) for paths in sources.values() if os.path.isfile(paths[0])]
    copies = {level: snapshot(paths, os.path.join(args.out, "inputs", level)) for level, paths in sources.items()}
    netlists = [copies["slice"][0]] + ([copies["top"][0]] if args.level == "top" else [])
    slice_chains = read_chains(copies["slice"][1])

    # Expected lengths from the stitch lists: a top chain adds the slice chains it runs through
    expected = {index: length for index, (length, _) in slice_chains.items()}
    if args.level == "top":
        top_chains = read_chains(copies["top"][1])
        expected = {}
        for index, (length, through) in top_chains.items():
            for segment in through:
                chain = int(segment.rsplit("/", 1)[1])
                length += slice_chains[chain][0]
            expected[index] = length

    # Every scan flop but the unused spares must lie on a chain
    flops = scan_flops(open(netlists[0]).read(), listed_flops(copies["slice"][1]))
    if args.level == "top":
        top_text = open(netlists[1]).read()
        flops = flops * len(SLICE_INSTANCE.findall(top_text)) + scan_flops(top_text, listed_flops(copies["top"][1]))

    models = kit_models(args.platform)
    aliases = os.path.join(args.out, "sequential_cells.v")
    with open(aliases, "w") as handle:
        handle.write("// Generated by scripts/scan_shift/run.py: LVT and SLVT flops and latches of the kit's RVT models\n")
        handle.write("\n".join(sequential_models(models)) + "\n")
    for path in netlists:
        rvt_names(path)

    window = max(expected.values()) + 64
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        if args.level == "top":
            handle.write("+define+LEVEL_TOP\n")
        handle.write(f"+window={window}\n+seed={args.seed}\n")
        for path in models + [aliases, MACRO_MODEL] + netlists + [BENCH]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump({"level": args.level, "netlists": described,
                   "expected": expected, "scan_flops": flops}, handle, indent=1)


def simulate(args):
    setup = json.load(open(os.path.join(args.out, "expected.json")))
    log_path = os.path.join(args.out, "sim.log")
    command = shlex.split(args.simulate) + ["-f", os.path.join(args.out, "files.f")]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulator ran past {args.timeout} s")
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    seconds = time.time() - start

    for netlist in setup["netlists"]:
        print(f"netlist {netlist}")
    measured = {}
    failures = []
    for line in open(log_path):
        line = line.strip()
        match = re.match(r"(PASS|FAIL) chain (\d+): (\d+)? ?", line)
        if match:
            print(line)
            if match.group(1) == "PASS":
                measured[int(match.group(2))] = int(match.group(3))
            else:
                failures.append(line[len("FAIL "):])

    # Lengths against the stitch lists, and the scan flops of the netlists
    expected = {int(index): length for index, length in setup["expected"].items()}
    for index, length in sorted(expected.items()):
        if index in measured and measured[index] != length:
            failures.append(f"chain {index}: {measured[index]} flops shifted, {length} stitched")
    if sorted(measured) != sorted(expected):
        failures.append(f"{len(measured)} of {len(expected)} chains passed")
    if sum(measured.values()) != setup["scan_flops"]:
        failures.append(f"{sum(measured.values())} flops on the chains, {setup['scan_flops']} in the netlist")
    if status != 0:
        failures.append(f"the simulator exited with {status} (log {log_path})")

    print(f"{len(expected)} chains, {sum(measured.values())} of {setup['scan_flops']} scan flops shifted, {seconds:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS scan shift of the {setup['level']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], default="slice")
    parser.add_argument("--slice-dir", default="build/pnr/vfpu_slice")
    parser.add_argument("--top-dir", default="build/pnr/vfpu")
    parser.add_argument("--stage", default="4_stitch", help="layout stage whose netlists are read")
    parser.add_argument("--slice-netlist", help="a slice netlist in place of the stage's")
    parser.add_argument("--top-netlist", help="a top netlist in place of the stage's")
    parser.add_argument("--top-chains", help="a top chain list in place of the top's reports/scan_chains.txt")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True, help="simulator command line, to which '-f FILES' is added")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    prepare(args)
    simulate(args)


if __name__ == "__main__":
    main()

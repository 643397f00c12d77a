#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure, one line each."""

import argparse
import glob
import json
import os
import re
import sys
import time

# Targets
SLICE_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02
TOP_ASPECT = 2.0
ASPECT_TOLERANCE = 0.2
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.32
IR_DROP_TOTAL_PCT = 3.0
IR_DROP_SHARES_PCT = {"slice": 0.5, "top": 2.5}
UNIT_CELLS_ESTIMATE = 213000

LAYOUT_TARGETS = ["slice_utilization", "top_outline", "top_channels", "slvt_slice", "slvt_top", "slvt_unit"]
results = {}


def report(status, name, detail, source):
    if status != "INFO":
        results[name] = status
    print(f"{status} {name}: {detail} [{source}]")


def describe(path):
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"{path}, {stamp}"


# Cell sizes and classes from the LEFs
def read_lefs(paths):
    masters = {}
    site = None
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name = (words[0], words[1])
                if words[0] == "MACRO":
                    masters[words[1]] = {"class": "", "size": (0.0, 0.0)}
            elif words[0] == "CLASS" and name and name[0] == "MACRO":
                masters[name[1]]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and name and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if name[0] == "MACRO":
                    masters[name[1]]["size"] = size
                elif name[1] == "asap7sc7p5t":
                    site = size
            elif words[0] == "END" and name and len(words) > 1 and words[1] == name[1]:
                name = None
    return masters, site


# Die, rows and components of a DEF; the wiring that follows is never read
def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": []}
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        design["components"].append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
                    else:
                        fields = pending.split()
                        design["components"].append((fields[1], fields[2], None, None, None))
                    pending = ""
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            elif words[0] == "COMPONENTS":
                in_components = True
    if design["die"] is None or not design["components"]:
        raise ValueError(f"{path} has no die area or no components")
    return design


# A level's routed DEF, as sign-off reads it, or else its placed one with the scan chains
ROUTED = "6_final.def"
PLACED = "4_stitch.def"


def latest_stage(folder):
    for name in (ROUTED, PLACED):
        if os.path.isfile(os.path.join(folder, name)):
            return os.path.join(folder, name)
    return None


def physical_only(master, info):
    return info["class"].startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP"))


# Spare cells are no part of the specification's utilization, which belongs to the scan-inserted
# netlist, so their area is returned beside it
SPARE_PREFIX = "spare_"


def utilization(design, masters, site):
    units = design["units"]
    if not design["rows"]:
        raise ValueError("no rows")
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + site[1] * units
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2
    area = 0.0
    spare_area = 0.0
    unplaced = 0
    for name, master, x, _, _ in design["components"]:
        info = masters.get(master)
        if info is None:
            raise ValueError(f"no LEF for {master}")
        if physical_only(master, info):
            continue
        if x is None:
            unplaced += 1
        if name.startswith(SPARE_PREFIX):
            spare_area += info["size"][0] * info["size"][1]
        else:
            area += info["size"][0] * info["size"][1]
    return area / core_area, area, core_area, unplaced, spare_area


def vt_counts(design, masters):
    slvt = 0
    cells = 0
    for _, master, _, _, _ in design["components"]:
        info = masters.get(master, {"class": ""})
        if not info["class"].startswith("CORE") or physical_only(master, info) or "WELLTAP" in info["class"]:
            continue
        cells += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    return slvt, cells


def check_layout(args, masters, site):
    slice_def = args.slice_def or latest_stage(args.slice_dir)
    top_def = args.top_def or latest_stage(args.top_dir)
    # The utilization target belongs to the scan-inserted netlist, before the clock tree and repair
    scan_def = args.scan_def or os.path.join(args.slice_dir, PLACED)
    designs = {}
    for level, path in (("slice", slice_def), ("top", top_def), ("scan", scan_def)):
        if path is None or not os.path.isfile(path):
            designs[level] = None
            continue
        designs[level] = (path, read_def(path))

    # Slice utilization
    if designs["scan"] is None:
        report("FAIL", "slice_utilization", "no placed scan-inserted slice DEF", scan_def)
    else:
        path, design = designs["scan"]
        share, area, core_area, unplaced, spare_area = utilization(design, masters, site)
        target = args.slice_utilization
        status = "PASS" if abs(share - target) <= UTILIZATION_TOLERANCE and unplaced == 0 else "FAIL"
        report(status, "slice_utilization", f"{100 * share:.1f}% ({area:.0f} of {core_area:.0f} um2, cells, taps and macros), "
               f"target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}; "
               f"{100 * (area + spare_area) / core_area:.1f}% with {spare_area:.1f} um2 of spare cells"
               + (f", {unplaced} unplaced" if unplaced else ""), describe(path))

    # Top outline and channels between slice columns
    if designs["top"] is None:
        report("FAIL", "top_outline", "no top DEF", args.top_dir)
        report("FAIL", "top_channels", "no top DEF", args.top_dir)
    else:
        path, design = designs["top"]
        units = design["units"]
        x0, y0, x1, y1 = design["die"]
        width, height = (x1 - x0) / units, (y1 - y0) / units
        aspect = width / height
        status = "PASS" if abs(aspect - TOP_ASPECT) <= ASPECT_TOLERANCE else "FAIL"
        report(status, "top_outline", f"{width:.2f} x {height:.2f} um, width over height {aspect:.2f}, "
               f"target {TOP_ASPECT:.1f} +- {ASPECT_TOLERANCE:.1f} with the long edges north and south", describe(path))

        columns = {}
        for name, master, x, y, orientation in design["components"]:
            if master == args.slice_master:
                if x is None:
                    columns.setdefault(None, []).append(name)
                    continue
                size = masters[master]["size"]
                sideways = orientation in ("E", "W", "FE", "FW")
                span = size[1] if sideways else size[0]
                columns.setdefault((x / units, x / units + span), []).append(name)
        if not columns or None in columns:
            report("FAIL", "top_channels", "slices missing or unplaced", describe(path))
        else:
            spans = sorted(columns)
            gaps = [spans[index + 1][0] - spans[index][1] for index in range(len(spans) - 1)]
            detail = ", ".join(f"{gap:.2f}" for gap in gaps)
            status = "PASS" if gaps and max(gaps) <= CHANNEL_MAX_UM and min(gaps) >= 0 else "FAIL"
            report(status, "top_channels", f"{len(spans)} slice columns, channels {detail} um, at most {CHANNEL_MAX_UM:.0f}",
                   describe(path))

    # SLVT share of cells, each level and the whole unit
    counts = {}
    for level in ("slice", "top"):
        if designs[level] is None:
            report("FAIL", f"slvt_{level}", f"no {level} DEF", args.slice_dir if level == "slice" else args.top_dir)
            continue
        path, design = designs[level]
        slvt, cells = vt_counts(design, masters)
        counts[level] = (slvt, cells)
        share = slvt / cells if cells else 1.0
        report("PASS" if cells and share <= SLVT_MAX else "FAIL", f"slvt_{level}",
               f"{100 * share:.1f}% ({slvt} of {cells} cells), at most {100 * SLVT_MAX:.0f}%", describe(path))
    if len(counts) == 2:
        copies = sum(1 for component in designs["top"][1]["components"] if component[1] == args.slice_master)
        slvt = counts["top"][0] + copies * counts["slice"][0]
        cells = counts["top"][1] + copies * counts["slice"][1]
        share = slvt / cells if cells else 1.0
        report("PASS" if copies and share <= SLVT_MAX else "FAIL", "slvt_unit",
               f"{100 * share:.1f}% ({slvt} of {cells} cells, top and {copies} slices), at most {100 * SLVT_MAX:.0f}%",
               f"{designs['top'][0]} and {designs['slice'][0]}")
    else:
        report("FAIL", "slvt_unit", "needs both levels", f"{args.top_dir} and {args.slice_dir}")

    # Spare cells of each level, against its placed cells
    for level in ("slice", "top"):
        if designs[level] is not None:
            path, design = designs[level]
            cells = [(name, master) for name, master, _, _, _ in design["components"]
                     if masters.get(master, {"class": ""})["class"].startswith("CORE") and not physical_only(master, masters[master])]
            spares = [master for name, master in cells if name.startswith(SPARE_PREFIX)]
            area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master in spares)
            report("INFO", f"spares_{level}", f"{len(spares)} spare cells ({100 * len(spares) / max(len(cells), 1):.2f}% of "
                   f"{len(cells)} placed cells), {area:.1f} um2", describe(path))

    # Placed cells of the whole unit, taps, buffers and the clock tree in, fill and decap out: an
    # estimate of the specification, so reported, not judged
    placed = {}
    for level in ("slice", "top"):
        if designs[level] is not None:
            placed[level] = sum(1 for _, master, _, _, _ in designs[level][1]["components"]
                                if masters.get(master, {"class": ""})["class"].startswith("CORE")
                                and not physical_only(master, masters[master]))
    if len(placed) == 2:
        copies = sum(1 for component in designs["top"][1]["components"] if component[1] == args.slice_master)
        report("INFO", "unit_placed_cells", f"{placed['top'] + copies * placed['slice']} ({placed['top']} top and "
               f"{copies} x {placed['slice']} slice), estimate about {UNIT_CELLS_ESTIMATE}",
               f"{designs['top'][0]} and {designs['slice'][0]}")


# Static drop of both levels from their sign-off reports, which add up at the slice's cells
def check_ir_drop(args):
    figures = {}
    sources = []
    for level, name in (("slice", args.slice_run), ("top", args.top_run)):
        path = os.path.join(args.signoff_dir, name, "report.json")
        if not os.path.isfile(path):
            sources.append(f"{path} missing")
            continue
        try:
            run = json.load(open(path))
        except (OSError, ValueError) as error:
            sources.append(f"{path} unreadable: {error}")
            continue
        value = run.get("figures", {}).get("ir_drop_pct")
        if not isinstance(value, (int, float)):
            sources.append(f"{path} has no ir_drop_pct")
            continue
        figures[level] = float(value)
        sources.append(f"{describe(path)}, {run.get('verdict', 'no verdict')}")
    if len(figures) < 2:
        report("FAIL", "ir_drop_total", "not measured until both levels' sign-off runs give ir_drop_pct", "; ".join(sources))
        return
    total = figures["slice"] + figures["top"]
    shares = ", ".join(f"{level} {figures[level]:.2f}% against its share of {IR_DROP_SHARES_PCT[level]}%" for level in ("slice", "top"))
    report("PASS" if total <= IR_DROP_TOTAL_PCT else "FAIL", "ir_drop_total",
           f"{total:.2f}% ({shares}), at most {IR_DROP_TOTAL_PCT:.0f}%", "; ".join(sources))


# Clock insertion and skew at the port registers of both levels, from the flat timing of the
# routed levels (scripts/flat_timing.tcl writes clock_levels.txt); the slice's input budget
# leaves 30 ps for skew between the two sides (kenilworth-vfpu specification, Slice port budgets)
CLOCK_SKEW_MAX_PS = 30.0


def check_clock_levels(args):
    path = os.path.join(args.flat_dir, "clock_levels.txt")
    routed = [os.path.join(folder, ROUTED) for folder in (args.slice_dir, args.top_dir)]
    if not os.path.isfile(path):
        report("FAIL", "clock_across_levels", "not measured: no clock_levels.txt from make flat-timing", path)
        return
    stale = [name for name in routed if not os.path.isfile(name) or os.path.getmtime(name) > os.path.getmtime(path)]
    if stale:
        report("FAIL", "clock_across_levels", f"flat timing is older than {', '.join(stale)}", path)
        return
    rows = {}
    with open(path) as text:
        header = text.readline().split()
        if header[:2] != ["corner", "registers"]:
            report("FAIL", "clock_across_levels", "unparsed header", path)
            return
        for line in text:
            fields = line.split()
            if not fields:
                continue
            try:
                rows[(fields[0], fields[1])] = [int(fields[2])] + [float(value) for value in fields[3:6]]
            except (IndexError, ValueError):
                report("FAIL", "clock_across_levels", f"unparsed line: {line.strip()}", path)
                return
    corners = sorted({corner for corner, _ in rows})
    if not corners:
        report("FAIL", "clock_across_levels", "no corner measured", path)
        return
    parts = []
    worst = 0.0
    for corner in corners:
        try:
            top = rows[(corner, "top_port_registers")]
            block = rows[(corner, "slice_port_registers")]
            union = rows[(corner, "all_port_registers")]
        except KeyError as missing:
            report("FAIL", "clock_across_levels", f"{corner}: no row {missing}", path)
            return
        skew = union[3] - union[1]
        worst = max(worst, skew)
        parts.append(f"{corner}: mean insertion top {top[2]:.1f} ps, slices {block[2]:.1f} ps, "
                     f"skew {skew:.1f} ps over {union[0]} registers")
    report("PASS" if worst <= CLOCK_SKEW_MAX_PS else "FAIL", "clock_across_levels",
           "; ".join(parts) + f", at most {CLOCK_SKEW_MAX_PS:.0f} ps", describe(path))


# Slack of every group of the flat timing, in functional and in shift mode (scripts/flat_timing.tcl
# writes flat_timing.txt, the shift run under shift/); a group with no timed path stops that run
FLAT_MODES = {"func": "", "shift": "shift"}


def check_flat_slack(args):
    routed = [os.path.join(folder, ROUTED) for folder in (args.slice_dir, args.top_dir)]
    for mode, folder in FLAT_MODES.items():
        name = f"flat_slack_{mode}"
        path = os.path.join(args.flat_dir, folder, "flat_timing.txt")
        if not os.path.isfile(path):
            report("FAIL", name, f"not measured: no flat_timing.txt of mode {mode}", path)
            continue
        stale = [item for item in routed if not os.path.isfile(item) or os.path.getmtime(item) > os.path.getmtime(path)]
        if stale:
            report("FAIL", name, f"flat timing is older than {', '.join(stale)}", path)
            continue
        lines = open(path).read().splitlines()
        if len(lines) < 3 or lines[0].split()[:2] != ["group", "corner"] or lines[1].split() != ["mode", mode]:
            report("FAIL", name, "unparsed header or wrong mode", path)
            continue
        worst = None
        rows = 0
        problem = None
        for line in lines[2:]:
            fields = line.split()
            if not fields:
                continue
            try:
                slack = float(fields[3])
            except (IndexError, ValueError):
                problem = f"unparsed line: {line.strip()}"
                break
            rows += 1
            if worst is None or slack < worst[0]:
                worst = (slack, fields[0], fields[1], fields[2])
        if problem or worst is None:
            report("FAIL", name, problem or "no group measured", path)
            continue
        checks = {fields.split()[2] for fields in lines[2:] if fields.split()}
        if not {"setup", "hold"} <= checks:
            report("FAIL", name, f"setup and hold not both measured ({', '.join(sorted(checks))})", path)
            continue
        report("PASS" if worst[0] >= 0 else "FAIL", name,
               f"{rows} groups, worst {worst[0]:+.1f} ps ({worst[1]}, {worst[2]}, {worst[3]})", describe(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-dir", default="build/pnr/vfpu_slice")
    parser.add_argument("--top-dir", default="build/pnr/vfpu")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--slice-run", default="vfpu_slice.full", help="whole sign-off run of the slice, under --signoff-dir")
    parser.add_argument("--top-run", default="vfpu.full", help="whole sign-off run of the top, under --signoff-dir")
    parser.add_argument("--flat-dir", default="build/pnr/flat")
    parser.add_argument("--slice-def", help="slice DEF in place of the newest stage")
    parser.add_argument("--top-def", help="top DEF in place of the newest stage")
    parser.add_argument("--scan-def", help="placed scan-inserted slice DEF for the utilization")
    parser.add_argument("--slice-master", default="vfpu_slice")
    parser.add_argument("--slice-utilization", type=float, default=SLICE_UTILIZATION,
                        help="target of the placed scan-inserted slice; the final revision's is its own")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", "fakeregfile_64x64.lef"), os.path.join(args.slice_dir, f"{args.slice_master}.lef")]
    try:
        if not all(os.path.isfile(path) for path in lefs) or len(lefs) < 3:
            raise ValueError(f"LEFs missing among {lefs}")
        masters, site = read_lefs(lefs)
        check_layout(args, masters, site)
    except (OSError, ValueError, KeyError, IndexError) as error:
        for name in LAYOUT_TARGETS:
            if name not in results:
                report("FAIL", name, f"not measured, the layout could not be read: {error}", f"{args.slice_dir} and {args.top_dir}")
    check_ir_drop(args)
    check_clock_levels(args)
    check_flat_slack(args)

    failed = list(results.values()).count("FAIL")
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()

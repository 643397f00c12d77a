#!/usr/bin/env python3
"""Figures of the two speed grades, slice and top side by side, as a reStructuredText table."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import ROUTED, physical_only, read_def, read_lefs, utilization, vt_counts  # noqa: E402

LEVELS = {"slice": "vfpu_slice", "top": "vfpu"}
SIDES = {
    "base": {"label": "850 MHz", "signoff": "build/signoff", "slice-run": "vfpu_slice.full", "top-run": "vfpu_r12.full",
             "slice-layout": "build/pnr/vfpu_slice", "top-layout": "build/pnr/r12/vfpu", "flat": "build/pnr/r12/vfpu/flat"},
    "grade": {"label": "1 GHz", "signoff": "build/signoff", "slice-run": "vfpu_slice_1ghz.full", "top-run": "vfpu_1ghz.full",
              "slice-layout": "build/pnr/1ghz/vfpu_slice", "top-layout": "build/pnr/1ghz/vfpu",
              "flat": "build/pnr/1ghz/flat"},
}

# Rows: levels, figure, key, number format
ROWS = [
    (("slice", "top"), "Clock period (ns)", "period", ".3f"),
    (("slice", "top"), "Placed cells, fill and taps in", "cells_filled", "d"),
    (("slice", "top"), "Placed cells, taps in, fill out", "cells_placed", "d"),
    (("slice", "top"), "Placed cells, fill and taps out", "cells_logic", "d"),
    (("slice", "top"), "Cell area, fill and taps out (um2)", "cell_area", ".1f"),
    (("slice", "top"), "Utilization, spare cells aside (%)", "utilization", ".1f"),
    (("slice", "top"), "SLVT cells", "slvt", "d"),
    (("slice", "top"), "SLVT share (%)", "slvt_share", ".1f"),
    (("slice", "top"), "Hold buffers from repair", "hold_buffers", "d"),
    (("top",), "Delay cells at inputs and slice outputs", "early_delays", "d"),
    (("slice", "top"), "Clock tree buffers", "clock_buffers", "d"),
    (("slice", "top"), "Power at TT (mW)", "power", ".2f"),
    (("slice", "top"), "IR drop (%)", "ir_drop", ".2f"),
    (("slice", "top"), "Worst setup slack at SS (ps)", "setup", ".1f"),
    (("slice", "top"), "Worst hold slack at FF (ps)", "hold", ".1f"),
    (("top",), "Replay flag loop, setup slack at SS (ps)", "replay_loop", ".1f"),
    (("top",), "Full flag loop, setup slack at SS (ps)", "full_loop", ".1f"),
    (("slice", "top"), "Wire length (um)", "wire_length", ".0f"),
]

# Instance names of the cells that the layout adds. Hold repair names its buffers holdN, which a
# register named hold must not match.
HOLD_BUFFER = re.compile(r"hold\d+$")
EARLY_DELAY = re.compile(r"early_delay\d+$")
CLOCK_BUFFER = re.compile(r"clkbuf_")

FLAG_GROUPS = ("to_issue_register", "to_gate_enable", "to_top")


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Cells of the routed DEF, counted as the target check counts them
def layout_figures(path, masters, site, level):
    try:
        design = read_def(path)
        share = utilization(design, masters, site)[0]
    except ValueError as error:
        raise Missing(f"{path}: {error}")

    cells = [(name, master) for name, master, _, _, _ in design["components"] if masters[master]["class"].startswith("CORE")]
    placed = [(name, master) for name, master in cells if not physical_only(master, masters[master])]
    logic = [master for _, master in placed if "WELLTAP" not in masters[master]["class"]]
    slvt, logic_count = vt_counts(design, masters)
    if logic_count == 0:
        raise Missing(f"{path} has no logic cells")
    figures = {
        "cells_filled": len(cells),
        "cells_placed": len(placed),
        "cells_logic": logic_count,
        "cell_area": sum(masters[master]["size"][0] * masters[master]["size"][1] for master in logic),
        "utilization": 100 * share,
        "slvt": slvt,
        "slvt_share": 100 * slvt / logic_count,
    }
    for key, pattern in (("hold_buffers", HOLD_BUFFER), ("early_delays", EARLY_DELAY), ("clock_buffers", CLOCK_BUFFER)):
        figures[key] = sum(1 for name, _ in placed if pattern.match(name))

    # Every routed level has hold buffers and a tree, and only the top has delay cells, so a zero
    # here means the names have changed
    counted = ["hold_buffers", "clock_buffers"] + (["early_delays"] if level == "top" else [])
    for key in counted:
        if figures[key] == 0:
            raise Missing(f"{path}: no cells named as {key.replace('_', ' ')}")
    return figures


# Figures of a whole sign-off run, which must have read this layout
def signoff_figures(run_dir, top, layout_def):
    path = need(os.path.join(run_dir, "report.json"))
    try:
        run = json.load(open(path))
    except ValueError as error:
        raise Missing(f"{path} unreadable: {error}")
    if run.get("top") != top:
        raise Missing(f"{path} signs off {run.get('top')}, not {top}")
    if sha256(layout_def) not in run.get("inputs", {}).values():
        raise Missing(f"{path} was not run on {layout_def}")
    figures = run.get("figures", {})

    def figure(name):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Missing(f"{path} has no {name}")
        return float(value)

    power_items = run.get("checks", {}).get("power", {}).get("items", [])
    if not any(item.get("name") == "total" and "corner TT" in item.get("text", "") for item in power_items):
        raise Missing(f"{path} has no total power at TT")
    setup_keys = [key for key in figures if re.fullmatch(r"setup_slack_\w+_SS_ns", key)]
    hold_keys = [key for key in figures if re.fullmatch(r"hold_slack_\w+_FF_ns", key)]
    return {
        "period": figure("period_clk_core_ns"),
        "power": figure("power_mw"),
        "ir_drop": figure("ir_drop_pct"),
        "setup": 1000 * min([figure("setup_slack_func_SS_ns")] + [figure(key) for key in setup_keys]),
        "hold": 1000 * min([figure("hold_slack_func_FF_ns")] + [figure(key) for key in hold_keys]),
        "wire_length": figure("wire_length_um"),
    }


# Worst setup slack of each flag loop at the slow corner, from the flat timing of the routed levels
def flat_figures(flat_dir, layout_defs):
    path = need(os.path.join(flat_dir, "flat_timing.txt"))
    stale = [name for name in layout_defs if os.path.getmtime(name) > os.path.getmtime(path)]
    if stale:
        raise Missing(f"{path} is older than {', '.join(stale)}")
    lines = open(path).read().splitlines()
    if len(lines) < 3 or lines[0].split()[:2] != ["group", "corner"] or lines[1].split() != ["mode", "func"]:
        raise Missing(f"{path}: unparsed header or not mode func")
    slack = {}
    for line in lines[2:]:
        fields = line.split()
        if len(fields) >= 4 and fields[1:3] == ["slow", "setup"]:
            try:
                slack[fields[0]] = float(fields[3])
            except ValueError:
                raise Missing(f"{path}: unparsed line: {line.strip()}")
    figures = {}
    for flag in ("replay", "full"):
        groups = [f"{flag}_{group}" for group in FLAG_GROUPS]
        absent = [group for group in groups if group not in slack]
        if absent:
            raise Missing(f"{path} has no slow setup row for {', '.join(absent)}")
        figures[f"{flag}_loop"] = min(slack[group] for group in groups)
    return figures


def side_figures(option, platform_lefs, problems):
    figures = {level: {} for level in LEVELS}
    layouts = {"slice": option("slice-layout"), "top": option("top-layout")}
    defs = {level: os.path.join(folder, ROUTED) for level, folder in layouts.items()}

    def attempt(level, function, *arguments):
        try:
            figures[level].update(function(*arguments))
        except (Missing, OSError) as error:
            problems.append(str(error))

    try:
        masters, site = read_lefs(platform_lefs + [need(os.path.join(layouts["slice"], "vfpu_slice.lef"))])
    except (Missing, OSError) as error:
        problems.append(str(error))
        masters = None

    for level, top in LEVELS.items():
        if not os.path.isfile(defs[level]):
            problems.append(f"{defs[level]} missing")
            continue
        if masters:
            attempt(level, layout_figures, defs[level], masters, site, level)
        attempt(level, signoff_figures, os.path.join(option("signoff"), option(f"{level}-run")), top, defs[level])
    if all(os.path.isfile(path) for path in defs.values()):
        attempt("top", flat_figures, option("flat"), list(defs.values()))
    return figures


def table(labels, sides):
    rows = [("Level", "Figure", labels["base"], labels["grade"], "Change")]
    for level in LEVELS:
        for levels, name, key, spec in ROWS:
            if level in levels:
                base, grade = sides["base"][level][key], sides["grade"][level][key]
                rows.append((level.capitalize(), name, f"{base:{spec}}", f"{grade:{spec}}", f"{grade - base:+{spec}}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side, defaults in SIDES.items():
        for name, default in defaults.items():
            parser.add_argument(f"--{side}-{name}", default=default)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", help="file for the table, written only when every figure was read")
    args = parser.parse_args()

    cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    macro_lef = os.path.join(args.platform, "lef", "fakeregfile_64x64.lef")
    problems = [] if cell_lefs else [f"no cell LEFs under {args.platform}"]
    if not os.path.isfile(macro_lef):
        problems.append(f"{macro_lef} missing")
    platform_lefs = cell_lefs + [macro_lef]
    platform_read = not problems

    sides = {}
    labels = {}
    sources = []
    for side in SIDES:
        def option(name, side=side):
            return getattr(args, f"{side}_{name.replace('-', '_')}")
        labels[side] = option("label")
        side_problems = []
        if platform_read:
            sides[side] = side_figures(option, platform_lefs, side_problems)
        problems += [f"{labels[side]}: {problem}" for problem in side_problems]
        sources.append(f"   {labels[side]}: sign-off runs {option('slice-run')} and {option('top-run')} in "
                       f"{option('signoff')}, layouts {option('slice-layout')} and {option('top-layout')}, "
                       f"flat timing {option('flat')}")
    if problems:
        for problem in problems:
            print(f"speed_grade: {problem}", file=sys.stderr)
        print("speed_grade: no table written", file=sys.stderr)
        sys.exit(1)

    text = "\n".join([".. Written by scripts/speed_grade.py from", *sources, ""] + table(labels, sides)) + "\n"
    if args.out:
        with open(args.out + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".new", args.out)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

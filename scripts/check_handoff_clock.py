"""Clock periods of a hand-off's SDC and Liberty views against the levels' sign-off configurations."""

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

LEVELS = ["vfpu_slice", "vfpu"]
UNIT = "vfpu"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
UNIT_PS = {"ps": 1.0, "1ps": 1.0, "ns": 1000.0, "1ns": 1000.0}
failures = 0


def report(passed, subject, message):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {subject}: {message}")


def ps(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# Configuration

def read_toml(path, seen):
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    tables = [data]
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        tables += read_toml(include, seen | {path})
    return tables


class Configuration:
    def __init__(self, path):
        self.path = path
        tables = read_toml(path, frozenset())
        design = tables[0].get("design")
        if not design:
            raise ValueError(f"{path} names no design")
        with open(design) as handle:
            self.level = json.load(handle)["top"]
        self.clocks = []
        for table in tables:
            for clock in table.get("timing", {}).get("clock", []):
                if "name" not in clock or "period_ns" not in clock:
                    raise ValueError(f"{path}: a [[timing.clock]] without name or period_ns")
                self.clocks.append(clock)

    # Period in ps of a clock in a mode, a clock named exactly before a pattern
    def period(self, name, mode):
        found = {}
        for clock in self.clocks:
            if mode in clock.get("modes", [mode]) and fnmatch.fnmatchcase(name, clock["name"]):
                found.setdefault(clock["name"] == name, set()).add(1000.0 * clock["period_ns"])
        periods = found.get(True) or found.get(False)
        if not periods:
            return None
        if len(periods) > 1:
            raise ValueError(f"{self.path}: {name} in {mode} mode has periods {sorted(periods)} ps")
        return periods.pop()


# Hand-off SDC

CREATE_CLOCK = re.compile(r"^\s*create_clock\b(.*)$")
CLOCK_NAME = re.compile(r"\s-name\s+\{?([^\s{}]+)\}?")
CLOCK_PERIOD = re.compile(r"\s-period\s+(\S+)")


def check_sdc(handoff, configuration, level, mode, corner):
    subject = f"sdc/{level}.{mode}.{corner}.sdc"
    path = os.path.join(handoff, subject)
    if not os.path.isfile(path):
        report(False, subject, "missing")
        return
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()

    # Header as handoff_sdc.tcl writes it, which gives the unit
    header = re.match(rf"^# {re.escape(level)}, {mode} mode at {corner} \((\w+), fF\)", lines[0] if lines else "")
    if not header or header.group(1) not in UNIT_PS:
        report(False, subject, f"no header naming {level}, {mode} mode at {corner} and the time unit")
        return
    scale = UNIT_PS[header.group(1)]
    designs = [line.split()[1] for line in lines if re.match(r"^\s*current_design\s+\S", line)]
    if designs != [level]:
        report(False, subject, f"current_design {' '.join(designs) or 'missing'}, not {level}")
        return
    for line in lines:
        units = re.match(r"^\s*set_units\b.*\s-time\s+(\S+)", line)
        if units:
            if units.group(1) not in UNIT_PS:
                report(False, subject, f"time unit {units.group(1)} unknown")
                return
            scale = UNIT_PS[units.group(1)]

    # Clocks
    clocks = {}
    for line in lines:
        match = CREATE_CLOCK.match(line)
        if not match:
            continue
        name = CLOCK_NAME.search(match.group(1))
        period = CLOCK_PERIOD.search(match.group(1))
        try:
            value = float(period.group(1)) * scale if period else None
        except ValueError:
            value = None
        if not name or value is None:
            report(False, subject, f"create_clock not understood: {line.strip()}")
            return
        if name.group(1) in clocks:
            report(False, subject, f"clock {name.group(1)} created twice")
            return
        clocks[name.group(1)] = value
    if "clk_core" not in clocks:
        report(False, subject, "no create_clock of clk_core")
        return

    found = []
    for name, value in clocks.items():
        want = configuration.period(name, mode)
        if want is None:
            found.append(f"{name} period {ps(value)} ps, {configuration.path} gives none in {mode} mode")
        elif abs(value - want) > 0.001:
            found.append(f"{name} period {ps(value)} ps, {configuration.path} gives {ps(want)} ps")
    if found:
        report(False, subject, "; ".join(found))
    else:
        periods = ", ".join(f"{name} {ps(value)} ps" for name, value in clocks.items())
        report(True, subject, f"{periods} as {configuration.path} gives")


# Unit Liberty. The view holds no clock period, only the clock pin's minimum_period arc, which the
# DSP top's timer checks against its own clock, so it must fit in the configured period.

def group_body(text, opening):
    depth, index = 1, opening + 1
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[opening + 1:index - 1]


def minimum_period(text, pin):
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if not start:
        return None
    body = group_body(text, start.end() - 1)
    periods = []
    for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        timing = group_body(body, arc.end() - 1)
        if re.search(r"\btiming_type\s*:\s*minimum_period\s*;", timing):
            periods += [float(value) for values in re.findall(r'values\s*\(\s*"([^"]*)"', timing)
                        for value in values.split(",")]
    return max(periods) if periods else None


def check_liberty(handoff, configuration, corner):
    subject = f"lib/{configuration.level}.{corner}.lib"
    path = os.path.join(handoff, subject)
    if not os.path.isfile(path):
        report(False, subject, "missing")
        return
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'\btime_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in UNIT_PS:
        report(False, subject, "no time_unit that is understood")
        return
    period = minimum_period(text, "clk_core")
    if period is None:
        report(False, subject, "no minimum_period arc on clk_core")
        return
    period *= UNIT_PS[unit.group(1)]
    want = configuration.period("clk_core", "func")
    if want is None:
        report(False, subject, f"{configuration.path} gives no func period of clk_core")
        return
    report(period <= want + 0.001, subject,
           f"clk_core minimum period {ps(period)} ps, {configuration.path} gives {ps(want)} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder, holding sdc/ and lib/")
    parser.add_argument("--config", nargs="+", required=True, help=f"sign-off configuration of each level ({', '.join(LEVELS)})")
    args = parser.parse_args()

    configurations = {}
    try:
        for path in args.config:
            configuration = Configuration(path)
            if configuration.level in configurations:
                raise ValueError(f"{path} and {configurations[configuration.level].path} are both of {configuration.level}")
            configurations[configuration.level] = configuration
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL configuration: {error}")
        return 1
    if sorted(configurations) != sorted(LEVELS):
        print(f"FAIL configuration: levels {', '.join(sorted(configurations))}, the hand-off holds {', '.join(LEVELS)}")
        return 1

    try:
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    check_sdc(args.handoff, configurations[level], level, mode, corner)
        for corner in CORNERS:
            check_liberty(args.handoff, configurations[UNIT], corner)
    except ValueError as error:
        report(False, "configuration", str(error))

    checked = len(LEVELS) * len(MODES) * len(CORNERS) + len(CORNERS)
    print(f"{args.handoff}: {failures} of {checked} views off the configured periods")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

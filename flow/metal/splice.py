#!/usr/bin/env python3
"""Splices the changed nets' new wires from the scratch DEF into the patched DEF, and compares the
result with the reference layout: every section but the nets must be equal, and only the changed
nets may differ among the nets."""

import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return match


def entries(body):
    """Net entries of a NETS section by name, each as its text."""
    nets = {}
    for chunk in re.split(r"\n(?=    - )", "\n" + body):
        chunk = chunk.strip("\n")
        if not chunk:
            continue
        name = re.match(r"\s*- (\S+)", chunk)
        if not name:
            sys.exit(f"unparsed line in NETS: {chunk[:80]}")
        nets[name.group(1)] = chunk
    return nets


def connections(entry):
    return entry.split("+ ROUTED")[0].split("+ USE")[0].split()


def def_name(name):
    """A database net name as DEF writes it."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the routed layout that the change starts from")
    parser.add_argument("--patched", required=True, help="the changed design with its changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="the scratch session's DEF with the changed nets routed")
    parser.add_argument("--changed", required=True, help="the changed nets, one name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    reference = open(args.reference).read()
    patched = open(args.patched).read()
    scratch = open(args.scratch).read()
    changed = [def_name(line.strip()) for line in open(args.changed) if line.strip()]

    scratch_nets = entries(section(scratch, "NETS").group(1))
    patched_match = section(patched, "NETS")
    patched_nets = entries(patched_match.group(1))
    for name in changed:
        if name not in patched_nets or name not in scratch_nets:
            sys.exit(f"changed net {name} is missing from the patched or the scratch DEF")
        if connections(patched_nets[name]) != connections(scratch_nets[name]):
            sys.exit(f"changed net {name} has other connections in the scratch DEF")
        patched_nets[name] = scratch_nets[name]
    body = "\n".join(patched_nets.values()) + "\n"
    result = patched[:patched_match.start(1)] + body + patched[patched_match.end(1):]
    with open(args.out, "w") as handle:
        handle.write(result)

    # Against the reference: everything outside the nets is the same text, comments aside
    lines = []
    failed = False

    # The NETS header holds the count, which an added net changes
    def outside_nets(text):
        match = section(text, "NETS")
        kept = text[:match.start(0)] + text[match.end(0):]
        return [line for line in kept.splitlines() if not line.startswith("#")]

    if outside_nets(reference) != outside_nets(result):
        failed = True
        lines.append("FAIL the text outside the NETS section differs from the reference")
    for name in SECTIONS:
        if name == "NETS":
            continue
        before = section(reference, name)
        after = section(result, name)
        before = before.group(0) if before else ""
        after = after.group(0) if after else ""
        if before != after:
            failed = True
            lines.append(f"FAIL section {name} differs from the reference")
        elif before:
            lines.append(f"same section {name}")
    before_nets = entries(section(reference, "NETS").group(1))
    after_nets = entries(section(result, "NETS").group(1))
    differ = sorted(name for name in set(before_nets) | set(after_nets) if before_nets.get(name) != after_nets.get(name))
    for name in differ:
        state = "added" if name not in before_nets else "removed" if name not in after_nets else "rewired"
        if name in changed:
            routed = "+ ROUTED" in after_nets.get(name, "")
            lines.append(f"changed net {name}: {state}, {'routed' if routed else 'no wires'}")
        else:
            failed = True
            lines.append(f"FAIL net {name} differs from the reference but is not a changed net")
    lines.append(f"nets whose wires or pins differ from the reference: {len(differ)} of {len(after_nets)}, "
                 f"changed nets {len(changed)}")
    lines.append("FAIL splice" if failed else "PASS splice: cells, pins, supplies and every other net as in the reference")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

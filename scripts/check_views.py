"""Pins of a block's LEF, Liberty and netlist against each other, and its clock-to-output by corner."""

import argparse
import os
import re
import sys

BIT = re.compile(r"^(.+)\[(\d+)\]$")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
        return None
    with open(path) as handle:
        return handle.read()


# Pins of a view: {bit name: direction} and {bus: (from, to)}; buses of a LEF have only the bits
# that it lists
def buses_of_bits(pins):
    indices = {}
    for name in pins:
        match = BIT.match(name)
        if match:
            indices.setdefault(match.group(1), []).append(int(match.group(2)))
    return {bus: (max(values), min(values)) for bus, values in indices.items()}


def netlist_pins(path, module):
    text = read_text(path)
    if text is None:
        return None
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in {path}")
        return None
    pins, buses = {}, {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for direction, first, last, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if first:
                buses[name] = (int(first), int(last))
                for index in range(min(int(first), int(last)), max(int(first), int(last)) + 1):
                    pins[f"{name}[{index}]"] = direction
            else:
                pins[name] = direction
    return pins, buses


def lef_pins(path, macro):
    text = read_text(path)
    if text is None:
        return None
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no macro {macro} in {path}")
        return None
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        pins[name] = direction.group(1).lower() if direction else "none"
    return pins, buses_of_bits(pins)


# Liberty as nested groups: {"kind", "args", "attributes", "groups"}
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            end = tokens.index(";", position)
            stack[-1]["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
        elif position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            args = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"kind": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attributes"].setdefault(name, args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        elif position < len(tokens) and tokens[position] == ";":
            position += 1
    return root


def liberty_cell(path, cell_name):
    text = read_text(path)
    if text is None:
        return None, None
    libraries = [group for group in parse_liberty(text)["groups"] if group["kind"] == "library"]
    for library in libraries:
        for group in library["groups"]:
            if group["kind"] == "cell" and group["args"] == [cell_name]:
                return library, group
    fail(f"no cell {cell_name} in {path}")
    return None, None


def liberty_pins(path, cell_name):
    library, cell = liberty_cell(path, cell_name)
    if cell is None:
        return None
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            types[group["args"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins, buses = {}, {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["args"][0]] = group["attributes"].get("direction", "none")
        elif group["kind"] == "bus":
            name = group["args"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                fail(f"{os.path.basename(path)}: bus {name} has no type")
                continue
            buses[name] = types[bus_type]
            first, last = types[bus_type]
            for index in range(min(first, last), max(first, last) + 1):
                pins[f"{name}[{index}]"] = group["attributes"].get("direction", "none")
            for member in group["groups"]:
                if member["kind"] == "pin" and "direction" in member["attributes"]:
                    pins[member["args"][0]] = member["attributes"]["direction"]
    return pins, buses


def compare(label, view, reference):
    if view is None:
        return
    pins, buses = view
    reference_pins, reference_buses = reference
    findings = []
    for name in sorted(set(reference_pins) - set(pins)):
        findings.append(f"missing {name} ({reference_pins[name]})")
    for name in sorted(set(pins) - set(reference_pins)):
        findings.append(f"extra {name} ({pins[name]})")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] != reference_pins[name]:
            findings.append(f"{name} is {pins[name]}, the netlist's {reference_pins[name]}")
    for name in sorted(set(buses) & set(reference_buses)):
        if buses[name] != reference_buses[name]:
            findings.append(f"bus {name} [{buses[name][0]}:{buses[name][1]}], the netlist's "
                            f"[{reference_buses[name][0]}:{reference_buses[name][1]}]")
    for name in sorted(set(buses) ^ set(reference_buses)):
        findings.append(f"bus {name} stands in one of the two only")
    if findings:
        fail(f"pins {label}: {len(findings)} differences from the netlist, {'; '.join(findings[:8])}")
    else:
        print(f"PASS pins {label}: {len(pins)} pins, {len(buses)} buses, names, widths and directions as in the netlist")


# First entry of each clock-to-output table, by output pin, clock edge and early or late group
def clock_to_output(path, cell_name):
    _, cell = liberty_cell(path, cell_name)
    if cell is None:
        return None
    delays = {}
    outputs = [group for group in cell["groups"] if group["kind"] == "pin"]
    for bus in (group for group in cell["groups"] if group["kind"] == "bus"):
        outputs += [member for member in bus["groups"] if member["kind"] == "pin"]
    for pin in outputs:
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing["attributes"] else "late"
            for table in (group for group in timing["groups"] if group["kind"] == "cell_rise"):
                values = table["attributes"].get("values")
                if values:
                    key = (pin["args"][0], timing["attributes"].get("related_pin", ""), kind, side)
                    delays[key] = float(values[0].split(",")[0])
    return delays


def check_corner_order(paths, cell_name):
    tables = [clock_to_output(path, cell_name) for path in paths]
    if any(table is None for table in tables):
        return
    keys = sorted(set.intersection(*(set(table) for table in tables)))
    if not keys:
        fail(f"clock_to_output: no clock-to-output arc stands in every view of {cell_name}")
        return
    labels = [os.path.basename(path) for path in paths]
    out_of_order = [key for key in keys if not all(a[key] > b[key] for a, b in zip(tables, tables[1:]))]
    example = out_of_order[0] if out_of_order else next((key for key in keys if key[3] == "late"), keys[0])
    values = ", ".join(f"{label} {table[example]:.1f}" for label, table in zip(labels, tables))
    detail = f"{example[0]} from {example[1]} ({example[3]}): {values} ps"
    if out_of_order:
        fail(f"clock_to_output: {len(out_of_order)} of {len(keys)} arcs do not fall from view to view, such as {detail}")
    else:
        print(f"PASS clock_to_output: {len(keys)} arcs fall from view to view, such as {detail}")


# The merged layout: its top cell, and each block as a cell with its own layout, placed once for
# every instance in the netlist
def check_layout(path, module, netlist, blocks):
    if not os.path.isfile(path):
        fail(f"missing {path}")
        return
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.cell(module)
    if top is None:
        fail(f"layout: no cell {module} in {path}")
        return
    with open(netlist) as handle:
        text = handle.read()
    for block in blocks:
        cell = layout.cell(block)
        wanted = len(re.findall(rf"^\s*{re.escape(block)}\s+\S+\s*\(", text, re.M))
        if cell is None:
            fail(f"layout: no cell {block} in {path}")
            continue
        shapes = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
        children = sum(instance.cell_inst.size() for instance in cell.each_inst())
        placed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if shapes == 0 or children == 0 or placed != wanted:
            fail(f"layout: {block} has {children} instances and shapes on {shapes} layers, placed {placed} times "
                 f"in {module}, {wanted} in the netlist")
        else:
            print(f"PASS layout {os.path.basename(path)}: {block} holds {children} instances and shapes on {shapes} "
                  f"layers, placed {placed} times in {module} as in the netlist")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--gds", help="the merged layout, whose blocks must carry their own layout")
parser.add_argument("--block", nargs="*", default=[], help="cells of hardened blocks in the layout")
parser.add_argument("--slow-to-fast", action="store_true",
                    help="the Liberty views are given from the slowest corner on; clock-to-output must fall along them")
args = parser.parse_args()

reference = netlist_pins(args.netlist, args.module)
if reference is not None:
    print(f"netlist {args.netlist}: module {args.module}, {len(reference[0])} pins, {len(reference[1])} buses")
    if not args.lef and not args.liberty and not args.gds:
        fail("no view to compare")
    for path in args.lef:
        compare(os.path.basename(path), lef_pins(path, args.module), reference)
    for path in args.liberty:
        compare(os.path.basename(path), liberty_pins(path, args.module), reference)
if args.gds:
    check_layout(args.gds, args.module, args.netlist, args.block)
if args.slow_to_fast:
    if len(args.liberty) < 2:
        fail("clock_to_output: fewer than two Liberty views")
    else:
        check_corner_order(args.liberty, args.module)

sys.exit(1 if failures else 0)

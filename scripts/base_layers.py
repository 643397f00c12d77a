#!/usr/bin/env python3
"""Digests of a level's placed cells and of its wires and vias on each layer, written from its
routed DEF, and the check of a rebuilt DEF against them."""

import argparse
import base64
import hashlib
import re
import sys
from collections import defaultdict

import def_text

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
HASHES = 3
CELL_SLOTS = 126
WIRE_SLOTS = 96
EXAMPLES = 8


def digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in sorted(lines)).encode()).hexdigest()


def layer_key(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (0, match.group(1), int(match.group(2))) if match else (1, layer, 0)


# Difference table: an invertible Bloom lookup table of lines. Each line is added to three slots as
# a count, a key and its bytes, all summed by exclusive or. Subtracting the DEF's table from the
# record's leaves the lines that differ, which can be peeled off one by one while few differ.
class Table:
    def __init__(self, slots, width):
        self.slots = slots
        self.width = width
        self.count = [0] * slots
        self.key = [0] * slots
        self.value = [0] * slots

    def places(self, data):
        hashed = hashlib.sha256(data).digest()
        part = self.slots // HASHES
        places = [index * part + int.from_bytes(hashed[8 + 4 * index:12 + 4 * index], "big") % part
                  for index in range(HASHES)]
        return int.from_bytes(hashed[:8], "big"), places

    def add(self, line, sign=1):
        self.add_bytes(line.encode()[:self.width].ljust(self.width, b"\0"), sign)

    def add_bytes(self, data, sign):
        key, places = self.places(data)
        value = int.from_bytes(data, "big")
        for place in places:
            self.count[place] += sign
            self.key[place] ^= key
            self.value[place] ^= value

    def lines(self):
        for place in range(self.slots):
            data = base64.b64encode(self.value[place].to_bytes(self.width, "big")).decode()
            yield f"{place} {self.count[place]} {self.key[place]:016x} {data}"

    def read(self, words):
        place = int(words[0])
        self.count[place] = int(words[1])
        self.key[place] = int(words[2], 16)
        self.value[place] = int.from_bytes(base64.b64decode(words[3]), "big")

    def peel(self, other):
        """Lines only in this table and lines only in the other, and whether every one was found."""
        difference = Table(self.slots, self.width)
        difference.count = [a - b for a, b in zip(self.count, other.count)]
        difference.key = [a ^ b for a, b in zip(self.key, other.key)]
        difference.value = [a ^ b for a, b in zip(self.value, other.value)]
        mine, theirs = [], []
        found = True
        while found:
            found = False
            for place in range(self.slots):
                if difference.count[place] not in (1, -1):
                    continue
                data = difference.value[place].to_bytes(self.width, "big")
                key, places = difference.places(data)
                if key != difference.key[place] or place not in places:
                    continue
                (mine if difference.count[place] == 1 else theirs).append(data.rstrip(b"\0").decode(errors="replace"))
                difference.add_bytes(data, -difference.count[place])
                found = True
        complete = not any(difference.count) and not any(difference.key) and not any(difference.value)
        return sorted(mine), sorted(theirs), complete


# Cells, via definitions and routes of the DEF
def read_layout(path):
    cells = []
    definitions = []
    via_layers = {}
    routes = defaultdict(list)

    def component(tokens):
        status, place, orient = "UNPLACED", "- -", "-"
        for at in range(3, len(tokens) - 1):
            if tokens[at] == "+" and tokens[at + 1] in ("PLACED", "FIXED", "COVER"):
                status = tokens[at + 1]
                place = f"{tokens[at + 3]} {tokens[at + 4]}"
                orient = tokens[at + 6]
        cells.append(f"{tokens[1]} {tokens[2]} {place} {orient} {status}")

    def via(tokens):
        definitions.append(" ".join(tokens))
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            via_layers[tokens[1]] = (tokens[at + 2], (tokens[at + 1], tokens[at + 3]))
        else:
            layers = sorted({tokens[at + 1] for at, token in enumerate(tokens[:-1]) if token in ("RECT", "POLYGON")}, key=layer_key)
            cuts = [layer for layer in layers if re.fullmatch(r"V\d+", layer)]
            metals = tuple(layer for layer in layers if layer not in cuts)
            via_layers[tokens[1]] = (cuts[0] if len(cuts) == 1 else f"via {tokens[1]}", metals)

    def cut_of(name):
        if name not in via_layers:
            match = re.fullmatch(r"VIA(\d)(\d)", name)
            via_layers[name] = (f"V{match.group(1)}", (f"M{match.group(1)}", f"M{match.group(2)}")) if match \
                else (f"via {name}", ())
        return via_layers[name]

    def net(section, special):
        def statement(tokens):
            name = tokens[1]
            at = 2
            routing = False
            while at < len(tokens):
                token = tokens[at]
                if token == "+" and at + 1 < len(tokens):
                    keyword = tokens[at + 1]
                    routing = keyword in ROUTE_STARTS
                    if routing:
                        at = route(section, special, name, tokens, at + 2)
                    elif special and keyword in ("RECT", "POLYGON"):
                        layer = tokens[at + 2]
                        at += 3
                        points = []
                        while at < len(tokens) and tokens[at] == "(":
                            xy, _, at = def_text.point(tokens, at, points[-1] if points else (0, 0))
                            points.append(xy)
                        shape = " ".join(f"{x} {y}" for x, y in points)
                        routes[(section, layer)].append(f"{name} {keyword.lower()} {shape}")
                    else:
                        at += 2
                elif token == "NEW" and routing:
                    at = route(section, special, name, tokens, at + 1)
                else:
                    at += 1
        return statement

    def route(section, special, name, tokens, at):
        layer = tokens[at]
        at += 1
        style = ""
        if special and at < len(tokens) and tokens[at].isdigit():
            style = f" w{tokens[at]}"
            at += 1
        previous = None
        virtual = False
        while at < len(tokens):
            token = tokens[at]
            if token == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
                style += f" {tokens[at + 2]}" if tokens[at + 1] == "SHAPE" else ""
                at += 3
            elif token in ("+", "NEW"):
                break
            elif token in ("TAPER",):
                at += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif token == "VIRTUAL":
                virtual = True
                at += 1
            elif token == "(":
                xy, extension, at = def_text.point(tokens, at, previous or (0, 0))
                if previous is not None and not virtual:
                    ends = sorted([previous, xy])
                    extra = f" ext {' '.join(extension)}" if extension else ""
                    routes[(section, layer)].append(f"{name} {ends[0][0]} {ends[0][1]} {ends[1][0]} {ends[1][1]}{style}{extra}")
                previous, virtual = xy, False
            elif token == "RECT":
                _, _, end = def_text.point(tokens, at + 1, (0, 0))
                routes[(section, layer)].append(f"{name} rect {previous[0]} {previous[1]} {' '.join(tokens[at + 2:end - 1])}")
                at = end
            else:
                cut, metals = cut_of(token)
                array = ""
                if at + 1 < len(tokens) and tokens[at + 1] == "DO":
                    array = " " + " ".join(tokens[at + 1:at + 8])
                    at += 7
                routes[(section, cut)].append(f"{name} {token} {previous[0]} {previous[1]}{array}")
                if layer in metals:
                    layer = next((metal for metal in metals if metal != layer), layer)
                at += 1
        return at

    header = def_text.read(path, {"COMPONENTS": component, "VIAS": via,
                                  "NETS": net("nets", False), "SPECIALNETS": net("specialnets", True)})
    return header, cells, definitions, routes


def width_of(lines):
    return (max((len(line.encode()) for line in lines), default=0) + 16 + 7) // 8 * 8


def wire_lines(routes):
    return [f"{section} {layer} {element}" for (section, layer), elements in routes.items() for element in elements]


# Cells by the y of their place, unplaced ones under "-"
def rows(cells):
    groups = defaultdict(list)
    for line in cells:
        groups[line.split()[3]].append(line)
    return groups


def row_order(y):
    return (y == "-", int(y) if y != "-" else 0)


def write(path, commit, release, revision):
    header, cells, definitions, routes = read_layout(path)
    wires = wire_lines(routes)
    release_text = f" (release {release})" if release else ""
    revision_text = f" of the {revision} revision" if revision else ""
    print(f"# Generated by scripts/base_layers.py from the routed {header['design']}{revision_text} at commit {commit}{release_text}; "
          "rewrite it with make base-layers-record, never by hand")
    print(f"design {header['design']}")
    print(f"units {header['units']}")
    print(f"cells {len(cells)} {digest(cells)}")
    print(f"viadefs {len(definitions)} {digest(definitions)}")
    for section, layer in sorted(routes, key=lambda key: (key[0], layer_key(key[1]))):
        print(f"{section} {layer} {len(routes[(section, layer)])} {digest(routes[(section, layer)])}")

    # Cells by row, and the difference tables
    groups = rows(cells)
    for y in sorted(groups, key=row_order):
        print(f"row {y} {len(groups[y])} {digest(groups[y])[:16]}")
    for name, lines, slots in (("cells", cells, CELL_SLOTS), ("wires", wires, WIRE_SLOTS)):
        table = Table(slots, width_of(lines))
        for line in lines:
            table.add(line)
        print(f"table {name} {slots} {table.width}")
        for line in table.lines():
            print(f"slot {name} {line}")


def read_record(path):
    record = {"digests": {}, "rows": {}, "tables": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind in ("design", "units"):
                record[kind] = words[1]
            elif kind in ("cells", "viadefs"):
                record["digests"][(kind, "")] = (int(words[1]), words[2])
            elif kind in ("nets", "specialnets"):
                record["digests"][(kind, words[1])] = (int(words[2]), words[3])
            elif kind == "row":
                record["rows"][words[1]] = (int(words[2]), words[3])
            elif kind == "table":
                record["tables"][words[1]] = Table(int(words[2]), int(words[3]))
            elif kind == "slot":
                record["tables"][words[1]].read(words[2:])
    if ("cells", "") not in record["digests"]:
        raise ValueError("no cells line")
    return record


def describe_cell(line):
    name, master, x, y, orient, status = line.split()
    return name, f"{master} ( {x} {y} ) {orient} {status}"


def check(record_path, def_path):
    record = read_record(record_path)
    header, cells, definitions, routes = read_layout(def_path)
    failures = []
    design = header["design"]
    for item in ("design", "units"):
        if record.get(item) != str(header[item]):
            failures.append(f"FAIL {item}: {header[item]} in the DEF, {record.get(item)} in the record")

    found = {("cells", ""): cells, ("viadefs", ""): definitions}
    found.update(routes)
    for key in sorted(set(record["digests"]) | set(found), key=lambda key: (key[0] != "cells", key[0], layer_key(key[1]))):
        count, expected = record["digests"].get(key, (0, "-"))
        lines = found.get(key, [])
        if expected != (digest(lines) if key in found else "-"):
            label = " ".join(part for part in key if part)
            failures.append(f"FAIL {label}: {len(lines)} in the DEF, {count} in the record, digests differ")

    # Cells: the rows that differ and, when few lines differ, the cells themselves
    if digest(cells) != record["digests"][("cells", "")][1]:
        groups = rows(cells)
        changed = [y for y in sorted(set(groups) | set(record["rows"]), key=row_order)
                   if record["rows"].get(y, (0, "-"))[1] != (digest(groups[y])[:16] if y in groups else "-")]
        for y in changed[:EXAMPLES]:
            failures.append(f"FAIL cells row y={y}: {len(groups.get(y, []))} cells in the DEF, "
                            f"{record['rows'].get(y, (0, ''))[0]} in the record, digests differ")
        if len(changed) > EXAMPLES:
            failures.append(f"FAIL cells: {len(changed) - EXAMPLES} more rows differ")
        failures += named_differences("cells", record["tables"].get("cells"), cells)

    wires = wire_lines(routes)
    if any(failure.startswith(("FAIL nets", "FAIL specialnets")) for failure in failures):
        failures += named_differences("wires", record["tables"].get("wires"), wires)
    return design, len(cells), len(wires), failures


def named_differences(name, recorded, lines):
    if recorded is None:
        return [f"FAIL {name}: the record holds no difference table"]
    table = Table(recorded.slots, recorded.width)
    for line in lines:
        table.add(line)
    only_record, only_def, complete = recorded.peel(table)

    failures = []
    if name == "cells":
        record_cells = dict(describe_cell(line) for line in only_record)
        def_cells = dict(describe_cell(line) for line in only_def)
        for cell in sorted(set(record_cells) | set(def_cells)):
            found = f"{def_cells[cell]} in the DEF" if cell in def_cells else "not in the DEF"
            expected = f"{record_cells[cell]} in the record" if cell in record_cells else "not in the record"
            failures.append(f"FAIL cells {cell}: {found}, {expected}")
    else:
        for lines_of, where in ((only_record, "in the record, not in the DEF"), (only_def, "in the DEF, not in the record")):
            for line in lines_of:
                section, layer, net, shape = line.split(" ", 3)
                failures.append(f"FAIL {section} {layer} {net}: {shape} {where}")

    shown = failures[:EXAMPLES]
    if len(failures) > EXAMPLES:
        shown.append(f"FAIL {name}: {len(failures) - EXAMPLES} more differences")
    if not complete:
        shown.append(f"FAIL {name}: too many lines differ to name them all")
    return shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="print the record of a routed DEF")
    writer.add_argument("def_file")
    writer.add_argument("--commit", required=True, help="commit that the DEF was built from")
    writer.add_argument("--release", help="release name of that commit")
    writer.add_argument("--revision", help="revision of the design, when not the base")
    checker = commands.add_parser("check", help="compare a routed DEF with a record")
    checker.add_argument("record")
    checker.add_argument("def_file")
    args = parser.parse_args()

    if args.command == "write":
        try:
            write(args.def_file, args.commit, args.release, args.revision)
        except (def_text.DefError, ValueError, IndexError) as error:
            sys.exit(f"{args.def_file} cannot be read: {error}")
        return 0

    try:
        design, cell_count, wire_count, failures = check(args.record, args.def_file)
    except OSError as error:
        print(f"FAIL base_layers: {error.filename} cannot be read: {error.strerror}")
        return 1
    except def_text.DefError as error:
        print(f"FAIL base_layers: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL base_layers: {args.record} or {args.def_file} is damaged: {error}")
        return 1
    source = f"{args.def_file} against {args.record}"
    if failures:
        print("\n".join(failures))
        print(f"FAIL base_layers {design}: the DEF differs from the record [{source}]")
        return 1
    print(f"PASS base_layers {design}: {cell_count} cells and {wire_count} wires and vias as recorded [{source}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Record of a level's outline and pins, written from its DEF, and the check of a DEF against it."""

import argparse
import sys
from collections import defaultdict

import def_text

EDGES = ("S", "E", "N", "W")


# Pins of the DEF
def read_pins(path):
    pins = {}

    def statement(tokens):
        pin = {"direction": "-", "use": "-", "ports": []}
        pins[tokens[1]] = pin
        port = None
        at = 2
        while at < len(tokens):
            if tokens[at] != "+":
                at += 1
                continue
            keyword = tokens[at + 1]
            at += 2
            if keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[at]
            elif keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
                port = {"shapes": [], "status": "-", "origin": (0, 0), "orient": "N"}
                pin["ports"].append(port)
            if keyword in ("LAYER", "POLYGON"):
                layer = tokens[at]
                at += 1
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                coordinates = []
                while at < len(tokens) and tokens[at] == "(":
                    xy, _, at = def_text.point(tokens, at, (0, 0))
                    coordinates.extend(xy)
                port["shapes"].append((layer, "rect" if keyword == "LAYER" else "polygon", tuple(coordinates)))
            elif keyword == "VIA":
                name = tokens[at]
                xy, _, at = def_text.point(tokens, at + 1, (0, 0))
                port["shapes"].append((name, "via", xy))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port["status"] = keyword
                port["origin"], _, at = def_text.point(tokens, at, (0, 0))
                port["orient"] = tokens[at]

    header = def_text.read(path, {"PINS": statement})
    return header, pins


def placed(shape, port):
    layer, kind, coordinates = shape
    if kind == "rect":
        return def_text.place_rect(coordinates, port["orient"], port["origin"])
    points = []
    for x, y in zip(coordinates[0::2], coordinates[1::2]):
        px, py = def_text.transform(port["orient"], x, y)
        points.extend((px + port["origin"][0], py + port["origin"][1]))
    return tuple(points)


def bounding_box(coordinates):
    xs, ys = coordinates[0::2], coordinates[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# Edge of a pin: the die edge that its shapes touch, "-" for a pin inside the die (the supply straps)
def edge_of(box, die):
    touching = [edge for edge, touches in zip(EDGES, (box[1] <= die[1], box[2] >= die[2], box[3] >= die[3], box[0] <= die[0]))
                if touches]
    return touching[0] if len(touching) == 1 else "-" if not touching else "+".join(touching)


# The record's lines, from a DEF
def record_lines(path):
    header, pins = read_pins(path)
    die = bounding_box([value for xy in header["die"] for value in xy])
    core = def_text.core(header["rows"])
    lines = [
        f"design {header['design']}",
        f"units {header['units']}",
        "die " + " ".join(f"{x} {y}" for x, y in header["die"]),
        "core " + (" ".join(map(str, core)) if core else "-") + f" rows {len(header['rows'])}",
    ]

    edges = {}
    along = {}
    for name, pin in pins.items():
        boxes = [bounding_box(placed(shape, port)) for port in pin["ports"] for shape in port["shapes"]]
        if not boxes:
            edges[name] = "-"
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        edges[name] = edge_of(box, die)
        along[name] = (box[0] + box[2]) if edges[name] in ("S", "N") else (box[1] + box[3])
    orders = {}
    for edge in EDGES:
        names = sorted((name for name in pins if edges[name] == edge), key=lambda name: (along[name], name))
        orders.update({name: index + 1 for index, name in enumerate(names)})

    for name in sorted(pins):
        pin = pins[name]
        place = f"edge {edges[name]} {orders.get(name, '-')}"
        for number, port in enumerate(pin["ports"], 1):
            origin = port["origin"]
            for shape in port["shapes"]:
                layer, kind, coordinates = shape
                absolute = placed(shape, port)
                lines.append(f"pin {name} {pin['direction']} {pin['use']} port {number} {port['status']} "
                             f"{origin[0]} {origin[1]} {port['orient']} {layer} {kind} {' '.join(map(str, coordinates))} "
                             f"placed {' '.join(map(str, absolute))} {place}")
    return header["design"], len(pins), lines


# Pins of a record's lines: per pin its attributes, placements, shapes and edge
def parse(lines):
    outline = {}
    pins = {}
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "pin":
            outline[words[0]] = " ".join(words[1:])
            continue
        name = words[1]
        pin = pins.setdefault(name, {"attributes": (words[2], words[3]), "places": [], "shapes": [], "placed": []})
        placed_at = words.index("placed")
        pin["places"].append(" ".join(words[4:10]))
        pin["shapes"].append(f"port {words[5]} " + " ".join(words[10:placed_at]))
        pin["placed"].append(" ".join(words[placed_at + 1:-3]))
        pin["edge"] = words[-2]
        pin["order"] = words[-1]
    for pin in pins.values():
        pin["places"] = sorted(set(pin["places"]))
    return outline, pins


def compare(recorded, found):
    failures = []
    outline_r, pins_r = recorded
    outline_f, pins_f = found
    for item in ("design", "units", "die", "core"):
        if outline_r.get(item) != outline_f.get(item):
            failures.append(f"FAIL {item}: {outline_f.get(item)} in the DEF, {outline_r.get(item)} in the record")

    for name in sorted(set(pins_r) - set(pins_f)):
        failures.append(f"FAIL pin_missing {name}: {pins_r[name]['places'][0]} on edge {pins_r[name]['edge']} in the record, not in the DEF")
    for name in sorted(set(pins_f) - set(pins_r)):
        failures.append(f"FAIL pin_extra {name}: {pins_f[name]['places'][0]} on edge {pins_f[name]['edge']} in the DEF, not in the record")

    for name in sorted(set(pins_r) & set(pins_f)):
        pin_r, pin_f = pins_r[name], pins_f[name]
        if pin_r["attributes"] != pin_f["attributes"]:
            failures.append(f"FAIL pin_changed {name}: {' '.join(pin_f['attributes'])} in the DEF, "
                            f"{' '.join(pin_r['attributes'])} in the record")
        if pin_r["places"] != pin_f["places"] or pin_r["edge"] != pin_f["edge"]:
            failures.append(f"FAIL pin_moved {name}: {'; '.join(pin_f['places'])} on edge {pin_f['edge']} in the DEF, "
                            f"{'; '.join(pin_r['places'])} on edge {pin_r['edge']} in the record")
        if sorted(pin_r["shapes"]) != sorted(pin_f["shapes"]):
            layers_r = sorted({shape.split()[2] for shape in pin_r["shapes"]})
            layers_f = sorted({shape.split()[2] for shape in pin_f["shapes"]})
            kind = "pin_layer" if layers_r != layers_f else "pin_resized"
            failures.append(f"FAIL {kind} {name}: {'; '.join(sorted(pin_f['shapes']))} in the DEF, "
                            f"{'; '.join(sorted(pin_r['shapes']))} in the record")
        elif pin_r["places"] == pin_f["places"] and sorted(pin_r["placed"]) != sorted(pin_f["placed"]):
            failures.append(f"FAIL pin_resized {name}: placed shapes {'; '.join(sorted(pin_f['placed']))} in the DEF, "
                            f"{'; '.join(sorted(pin_r['placed']))} in the record")

    # Order along each edge, of the pins that lie on it in both
    for edge in EDGES:
        common = [name for name in pins_r if name in pins_f and pins_r[name]["edge"] == edge == pins_f[name]["edge"]]
        order_r = sorted(common, key=lambda name: int(pins_r[name]["order"]))
        order_f = sorted(common, key=lambda name: int(pins_f[name]["order"]))
        swapped = [(index, a, b) for index, (a, b) in enumerate(zip(order_r, order_f), 1) if a != b]
        if swapped:
            examples = ", ".join(f"place {index} holds {b} in the DEF, {a} in the record" for index, a, b in swapped[:4])
            failures.append(f"FAIL pin_order {edge}: {len(swapped)} of {len(common)} places differ ({examples})")
    return failures


def summary(pins):
    counts = defaultdict(int)
    for pin in pins.values():
        counts[pin["edge"]] += 1
    labels = [f"{counts[edge]} on {edge}" for edge in EDGES if counts[edge]]
    return ", ".join(labels + ([f"{counts['-']} inside"] if counts["-"] else []))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="print the record of a DEF")
    write.add_argument("def_file")
    write.add_argument("--commit", required=True, help="commit that the DEF was built from")
    write.add_argument("--release", help="release name of that commit")
    check = commands.add_parser("check", help="compare a DEF with a record")
    check.add_argument("record")
    check.add_argument("def_file")
    args = parser.parse_args()

    try:
        design, count, lines = record_lines(args.def_file)
    except (def_text.DefError, ValueError, IndexError) as error:
        print(f"FAIL pins: {error}" if isinstance(error, def_text.DefError) else f"FAIL pins: {args.def_file} is damaged: {error}")
        return 1

    if args.command == "write":
        release = f" (release {args.release})" if args.release else ""
        print(f"# Generated by scripts/pin_record.py from the routed {design} at commit {args.commit}{release}; "
              "rewrite it with make pins-record, never by hand")
        print("# pin name direction use port n status x y orient layer kind shape placed shape edge order")
        print("\n".join(lines))
        return 0

    try:
        with open(args.record) as handle:
            recorded = parse(handle)
    except OSError as error:
        print(f"FAIL pins: record {args.record} cannot be read: {error.strerror}")
        return 1
    except (ValueError, IndexError):
        print(f"FAIL pins: record {args.record} is damaged")
        return 1
    if not recorded[1]:
        print(f"FAIL pins: record {args.record} holds no pins")
        return 1

    found = parse(lines)
    failures = compare(recorded, found)
    source = f"{args.def_file} against {args.record}"
    if failures:
        print("\n".join(failures))
        print(f"FAIL pins {design}: {len(failures)} difference{'s' if len(failures) > 1 else ''}, {source}")
        return 1
    print(f"PASS pins {design}: {count} pins ({summary(found[1])}), die {found[0]['die']}, "
          f"core {found[0]['core']}, as recorded [{source}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())

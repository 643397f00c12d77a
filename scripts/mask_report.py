#!/usr/bin/env python3
"""Mask layers that differ between a level's GDS and its reference, and whether routing explains them."""

import argparse
import glob
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
TEXT_EXAMPLES = 4

# Routing layers and the purposes that the GDS merge writes on them. V0 is left out: only the
# library cells hold V0 shapes, never the levels' own wires or via cells, so a V0 difference means
# that a cell moved or changed. M1 is kept although signals are routed from M2 up, because the power
# grid's rails and the router's VIA12 pads are drawn on it.
ROUTING_NAME = re.compile(r"[MV]([1-9]\d*)")
ROUTING_PURPOSES = ("drawing", "pin", "label")


class ReportError(Exception):
    pass


# Layer map of the kit
def find_technology(platform):
    found = sorted(glob.glob(os.path.join(platform, "**", "*.lyt"), recursive=True))
    if len(found) != 1:
        raise ReportError(f"expected one KLayout technology file (*.lyt) under {platform}, found {len(found)}")
    return found[0]


def read_layer_map(technology):
    """Name and purpose of each layer/datatype, from the layer properties that the technology
    names, and for layers those leave out, from its LEF/DEF layer map."""
    root = ElementTree.parse(technology).getroot()
    folder = os.path.dirname(technology)
    properties = root.findtext("layer-properties_file") or ""
    properties_path = os.path.join(folder, properties) if properties else ""
    if not os.path.isfile(properties_path):
        candidates = glob.glob(os.path.join(folder, "*.lyp"))
        if len(candidates) != 1:
            raise ReportError(f"{technology} names no readable layer properties file")
        properties_path = candidates[0]

    layers = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
        name = " ".join(words[:-1] if purpose else words) or source.group(0).strip()
        layers[(int(source.group(1)), int(source.group(2)))] = (name, purpose)

    for mapping in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ""):
            key = (int(layer), int(datatype))
            if key not in layers:
                base, _, suffix = name.partition(".")
                layers[key] = (base, suffix.lower() if suffix.lower() in PURPOSES else "")
    if not layers:
        raise ReportError(f"{properties_path} holds no layer")
    return layers, [technology, properties_path]


def routing_layers(layer_map):
    return {key for key, (name, purpose) in layer_map.items()
            if ROUTING_NAME.fullmatch(name) and (purpose or "drawing") in ROUTING_PURPOSES}


def label(layer_map, key):
    name, purpose = layer_map.get(key, ("unnamed", ""))
    return f"{name}.{purpose}" if purpose and purpose != "drawing" else name


def layer_span(layer_map, keys):
    """Allowed layers in a short form, such as M1-M9 drawing/label/pin."""
    groups = {}
    for key in keys:
        name, purpose = layer_map[key]
        groups.setdefault((name[0], purpose or "drawing"), []).append(int(name[1:]))
    parts = []
    for (letter, purpose), numbers in sorted(groups.items()):
        numbers.sort()
        run = f"{letter}{numbers[0]}-{letter}{numbers[-1]}" if numbers == list(range(numbers[0], numbers[-1] + 1)) \
            else ",".join(f"{letter}{number}" for number in numbers)
        parts.append(f"{run} {purpose}")
    return ", ".join(parts) if parts else "none"


# The two layouts are read before the workers start, so that every worker shares them
LAYOUTS = {}


def read_layout(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReportError(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReportError(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_shapes(layout, key):
    index = layout.find_layer(key[0], key[1])
    return None if index is None else layout.top_cell().begin_shapes_rec(index)


def has_texts(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def text_marks(layout, key, store):
    """Texts of a layer as 2 dbu squares that carry their string, so that a plain boolean with a
    property constraint finds texts that moved or were renamed."""
    shapes = layer_shapes(layout, key)
    if shapes is None:
        return db.Region()
    return db.Texts(shapes, store).polygons(1, "text")


def listed_texts(region):
    return sorted((str(polygon.properties().get("text", "")), polygon.bbox().center().x, polygon.bbox().center().y)
                  for polygon in region.each())


def open_store():
    LAYOUTS["store"] = db.DeepShapeStore()


def compare_layer(key):
    """XOR area, polygon count and differing texts of one layer. Deep regions keep the hierarchy of
    both files, so a few moved shapes cost little even on the top."""
    reference, changed, store = LAYOUTS["reference"], LAYOUTS["changed"], LAYOUTS["store"]
    regions = []
    for layout in (reference, changed):
        shapes = layer_shapes(layout, key)
        regions.append(db.Region(shapes, store) if shapes is not None else db.Region())
    difference = regions[0] ^ regions[1]
    area = count = 0
    if not difference.is_empty():
        merged = difference.merged()
        area = merged.area()
        count = merged.count()

    removed, added = [], []
    if key in LAYOUTS["text_layers"]:
        before, after = text_marks(reference, key, store), text_marks(changed, key, store)
        removed = listed_texts(before.not_(after, db.Region.SamePropertiesConstraint))
        added = listed_texts(after.not_(before, db.Region.SamePropertiesConstraint))
    return key, (area, count, removed, added)


# Each worker keeps one store for all its layers, because the first boolean of a store maps the
# hierarchy of both files and takes several seconds on the top. Layers with texts go first, as
# they take longest.
def compare(keys, threads):
    LAYOUTS["text_layers"] = {key for key in keys
                              if has_texts(LAYOUTS["reference"], key) or has_texts(LAYOUTS["changed"], key)}
    ordered = sorted(keys, key=lambda key: key not in LAYOUTS["text_layers"])
    if threads == 1:
        open_store()
        return dict(compare_layer(key) for key in ordered)
    with multiprocessing.get_context("fork").Pool(threads, initializer=open_store) as pool:
        return dict(pool.imap_unordered(compare_layer, ordered, chunksize=1))


def report(args):
    lines = []
    started = time.time()
    layer_map, map_files = read_layer_map(args.technology or find_technology(args.platform))
    routing = routing_layers(layer_map)
    allowed = routing if args.allow == "routing" else set()

    LAYOUTS["reference"] = read_layout(args.reference)
    LAYOUTS["changed"] = read_layout(args.changed)
    reference, changed = LAYOUTS["reference"], LAYOUTS["changed"]
    if abs(reference.dbu - changed.dbu) > 1e-12:
        raise ReportError(f"database units differ ({reference.dbu} and {changed.dbu} um)")
    dbu = reference.dbu

    lines.append(f"reference {args.reference} (top {reference.top_cell().name})")
    lines.append(f"changed   {args.changed} (top {changed.top_cell().name})")
    lines.append(f"layer map {' and '.join(map_files)}")
    lines.append(f"allowed   {layer_span(layer_map, allowed)} ({len(allowed)} layer/datatypes, --allow {args.allow})")

    keys = sorted({(info.layer, info.datatype) for layout in (reference, changed)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        raise ReportError("neither file holds a layer")
    read_time = time.time() - started
    results = compare(keys, args.threads)

    # Differing layers
    differing, refused = [], []
    for key in keys:
        area, count, removed, added = results[key]
        if not (area or count or removed or added):
            continue
        name = label(layer_map, key)
        where = f"{name:<12} {key[0]}/{key[1]}"
        kind = "routing" if key in routing else "base"
        if area or count:
            lines.append(f"differs {where:<20} {area * dbu * dbu:12.4f} um2 {count:7d} polygons  {kind}")
        if removed or added:
            lines.append(f"differs {where:<20} texts: {len(removed)} only in the reference, "
                         f"{len(added)} only in the changed  {kind}")
            for string, x, y in (removed[:TEXT_EXAMPLES] + added[:TEXT_EXAMPLES]):
                side = "reference" if (string, x, y) in removed else "changed"
                lines.append(f"        text '{string}' at ({x * dbu:.3f}, {y * dbu:.3f}) only in the {side}")
        differing.append(key)
        if key not in allowed:
            refused.append(key)
            if args.allow == "none":
                why = "no layer may differ (--allow none)"
            elif key in layer_map:
                why = "a base layer of the kit's layer map, not a routing layer"
            else:
                why = "not in the kit's layer map, so taken as a base layer"
            lines.append(f"FAIL {name} {key[0]}/{key[1]}: differs, and {why}")

    lines.append(f"compared {len(keys)} layers in {time.time() - started:.1f} s "
                 f"({read_time:.1f} s reading, {args.threads} workers)")
    if refused:
        names = ", ".join(label(layer_map, key) for key in refused)
        kind = "base " if args.allow == "routing" else ""
        noun, verb = ("layers", "differ") if len(refused) > 1 else ("layer", "differs")
        lines.append(f"mask report: FAIL, {kind}{noun} {names} {verb} ({len(differing)} of {len(keys)} layers differ)")
        return lines, 1
    if differing:
        lines.append(f"mask report: PASS, {len(differing)} of {len(keys)} layers differ, all routing")
    else:
        lines.append(f"mask report: PASS, 0 of {len(keys)} layers differ")
    return lines, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="GDS of the earlier release")
    parser.add_argument("--changed", required=True, help="GDS to compare with it")
    parser.add_argument("--allow", choices=("routing", "none"), default="routing",
                        help="layers that may differ: routing metals and vias, or none")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="platform folder searched for the KLayout technology file")
    parser.add_argument("--technology", help="KLayout technology file, instead of searching the platform")
    parser.add_argument("--threads", type=int, default=4, help="layers compared in parallel")
    parser.add_argument("--out", help="report file, written as well as printed")
    args = parser.parse_args()
    args.threads = max(1, args.threads)

    try:
        lines, status = report(args)
    except (ReportError, OSError, RuntimeError, ElementTree.ParseError) as error:
        lines, status = [f"mask report: FAIL, cannot compare: {error}"], 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# view_pins.py    Abstract, layout pins and pin order against each other
# ==============================================================================

import argparse
import re
import sys

from lef_abstract import read_macro

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("VIEW PINS FAIL: the klayout module is missing, run with $PYTHON_EXE")

DESIGN = "skagway_opd"
PARTNERS = [(r"casc_in\[(\d+)\]", "casc_out[{}]"),
            (r"ring_in_data\[(\d+)\]", "ring_out_data[{}]"),
            (r"ring_in_valid", "ring_out_valid")]
TOLERANCE_UM = 0.0005


def fail(message):
    sys.exit(f"VIEW PINS FAIL: {message}")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(path):
    """Macro size, and layer and box of each signal pin's shapes, in um."""
    size, pins, supplies = read_macro(path, DESIGN)
    if size is None or not pins:
        fail(f"{path} has no macro {DESIGN} with signal pins")
    for pin in pins.values():
        pin["direction"] = (pin["direction"] or "").lower() or None
    return size, pins, supplies


def read_pin_order(path):
    rows = {}
    with open(path) as order:
        for number, line in enumerate(order, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                fail(f"{path} line {number} is not 'port dir edge layer offset': {line.strip()}")
            name, direction, edge, layer, offset = words
            if name in rows:
                fail(f"{path} lists {name} twice")
            rows[name] = {"direction": direction, "edge": edge, "layer": layer, "offset": float(offset)}
    return rows


def pin_layers(tech):
    """Pin and label datatypes of each metal, from the KLayout technology."""
    with open(tech) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.PIN : (\d+)/(\d+)'", text):
        label = re.search(rf"'{name}\.LABEL : {layer}/(\d+)'", text)
        if label:
            layers[name] = (int(layer), int(datatype), int(label.group(1)))
    if not layers:
        fail(f"{tech} maps no pin layers")
    return layers


def read_gds(path, tech):
    """Layer and box of the pin shapes under each top-level label, in um."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        fail(f"{path} has no cell {DESIGN}")
    unit = layout.dbu

    shapes = {}
    for name, (layer, pin_datatype, label_datatype) in pin_layers(tech).items():
        pins = layout.find_layer(layer, pin_datatype)
        labels = layout.find_layer(layer, label_datatype)
        if pins is None or labels is None:
            continue
        boxes = [shape.bbox() for shape in top.shapes(pins).each() if not shape.is_text()]
        for label in top.shapes(labels).each():
            if not label.is_text():
                continue
            found = shapes.setdefault(label.text_string, set())
            for box in boxes:
                if box.contains(label.text_pos):
                    found.add((name, box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))
    return shapes


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def same_box(first, second):
    return first[0] == second[0] and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first[1:], second[1:]))


def edge_of(box, size):
    layer, x0, y0, x1, y1 = box
    width, height = size
    if abs(x0) <= TOLERANCE_UM:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) <= TOLERANCE_UM:
        return "east", (y0 + y1) / 2
    if abs(y0) <= TOLERANCE_UM:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) <= TOLERANCE_UM:
        return "north", (x0 + x1) / 2
    return "inside", None


def main():
    parser = argparse.ArgumentParser(description="Abstract, layout pins and pin order against each other")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    args = parser.parse_args()

    size, lef, supplies = read_lef(args.lef)
    order = read_pin_order(args.pins)
    try:
        gds = read_gds(args.gds, args.tech)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    failures = []

    # Names
    for name in sorted(set(lef) | set(order)):
        if name not in lef:
            failures.append(f"{name}: in the pin order, not in the abstract")
        elif name not in order:
            failures.append(f"{name}: in the abstract, not in the pin order")
    for name in sorted(set(gds) - set(lef) - supplies):
        failures.append(f"{name}: labelled in the layout, not a pin of the abstract")

    # Layer and position
    for name, pin in sorted(lef.items()):
        if len(pin["shapes"]) != 1:
            failures.append(f"{name}: {len(pin['shapes'])} shapes in the abstract, the pin order expects one")
            continue
        box = pin["shapes"][0]
        layout_boxes = gds.get(name, set())
        if not any(same_box(box, other) for other in layout_boxes):
            found = ", ".join(f"{b[0]} ({b[1]:.3f} {b[2]:.3f}) ({b[3]:.3f} {b[4]:.3f})" for b in sorted(layout_boxes))
            failures.append(f"{name}: {box[0]} ({box[1]:.3f} {box[2]:.3f}) ({box[3]:.3f} {box[4]:.3f}) "
                            f"in the abstract, {found or 'no pin shape'} in the layout")
        row = order.get(name)
        if row is None:
            continue
        edge, offset = edge_of(box, size)
        if (row["edge"], row["layer"], row["direction"]) != (edge, box[0], pin["direction"]):
            failures.append(f"{name}: {row['direction']} {row['edge']} {row['layer']} in the pin order, "
                            f"{pin['direction']} {edge} {box[0]} in the abstract")
        elif abs(row["offset"] - offset) > 0.001:
            failures.append(f"{name}: offset {row['offset']:.3f} um in the pin order, {offset:.3f} um in the abstract")

    # East pins against their west partners
    pairs = 0
    for name in sorted(lef):
        for pattern, template in PARTNERS:
            match = re.fullmatch(pattern, name)
            if match:
                break
        else:
            continue
        partner = template.format(*match.groups())
        if partner not in lef or len(lef[name]["shapes"]) != 1 or len(lef[partner]["shapes"]) != 1:
            failures.append(f"{name}: no single-shape partner {partner}")
            continue
        west, east = lef[name]["shapes"][0], lef[partner]["shapes"][0]
        west_edge, west_offset = edge_of(west, size)
        east_edge, east_offset = edge_of(east, size)
        pairs += 1
        if (west_edge, east_edge) != ("west", "east") or west[0] != east[0] \
                or abs(west[2] - east[2]) > TOLERANCE_UM or abs(west[4] - east[4]) > TOLERANCE_UM:
            failures.append(f"{partner}: {east[0]} {east_edge} {east[2]:.3f}-{east[4]:.3f} um, "
                            f"{name}: {west[0]} {west_edge} {west[2]:.3f}-{west[4]:.3f} um")

    print(f"{args.lef}, {args.gds}, {args.pins}: {len(lef)} signal pins, {pairs} west and east pairs")
    for line in failures[:40]:
        print(f"  {line}")
    if failures or pairs == 0:
        print(f"VIEW PINS FAIL: {len(failures)} mismatch(es)")
        sys.exit(1)
    print("VIEW PINS PASS")


if __name__ == "__main__":
    main()

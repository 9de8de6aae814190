#!/usr/bin/env python3
"""The block's LEF abstract, as abstract_shapes.tcl dumps it, against its GDS."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def layer_map(path):
    """Names such as Metal4.pin to (layer, datatype), from the kit's layer properties."""
    text = open(path).read()
    found = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            found[name.group(1)] = (int(source.group(1)), int(source.group(2)))
    return found


def key(box):
    return tuple(round(value, 3) for value in box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True, help="dump of the LEF abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's .lyp file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--routed", nargs="+", required=True, help="layers that the obstructions must cover")
    parser.add_argument("--supplies", nargs="+", required=True, help="NET:USE for each supply pin")
    parser.add_argument("--taps", type=int, required=True, help="shapes of each supply pin on each of north and south")
    parser.add_argument("--tap-layer", required=True)
    options = parser.parse_args()
    errors = []

    size = origin = None
    lef_pins = defaultdict(list)
    uses = {}
    obstructions = defaultdict(list)
    for line in open(options.shapes):
        field = line.rstrip("\n").split("\t")
        if field[0] == "size":
            size = (float(field[1]), float(field[2]))
        elif field[0] == "origin":
            origin = (float(field[1]), float(field[2]))
        elif field[0] == "pin":
            name, use, _, layer = field[1:5]
            lef_pins[(name, layer)].append(key(float(value) for value in field[5:9]))
            uses[name] = use
        elif field[0] == "obstruction":
            obstructions[field[1]].append([float(value) for value in field[2:6]])
        else:
            sys.exit(f"{options.shapes}: cannot read line: {line.strip()}")
    if size is None or origin is None or not lef_pins:
        sys.exit(f"{options.shapes}: no size, origin or pins")
    die = (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])

    names = layer_map(options.layers)
    layout = db.Layout()
    layout.read(options.gds)
    cell = layout.cell(options.top)
    if cell is None:
        sys.exit(f"{options.gds}: no cell {options.top}")
    dbu = layout.dbu

    def index(name):
        if name not in names:
            sys.exit(f"{options.layers}: no layer {name}")
        return layout.find_layer(*names[name])

    # outline
    boundary = index("prBoundary.boundary")
    boxes = [] if boundary is None else [shape.dbbox() for shape in cell.shapes(boundary).each()]
    if len(boxes) != 1:
        errors.append(f"outline: {len(boxes)} shapes on prBoundary.boundary in the GDS, one expected")
    else:
        gds_die = key((boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top))
        if gds_die != key(die):
            errors.append(f"outline: LEF {key(die)}, GDS {gds_die}")
    extent = cell.dbbox()
    if key((extent.left, extent.bottom, extent.right, extent.top)) != key(die):
        errors.append(f"outline: the GDS cell spans {extent}, the LEF {key(die)}")

    # pins: every pin shape of the GDS carries the label of its pin
    gds_pins = defaultdict(list)
    layers = sorted({layer for _, layer in lef_pins} | set(options.routed))
    for layer in layers:
        pin_index = index(f"{layer}.pin")
        text_index = index(f"{layer}.text")
        shapes = [] if pin_index is None else [shape.dbbox() for shape in cell.shapes(pin_index).each()]
        labels = [] if text_index is None else [shape for shape in cell.shapes(text_index).each() if shape.is_text()]
        for box in shapes:
            inside = {label.text_string for label in labels if box.contains(label.text_dpos)}
            if len(inside) != 1:
                errors.append(f"GDS pin shape {box} on {layer} has labels {sorted(inside)}")
                continue
            gds_pins[(inside.pop(), layer)].append(key((box.left, box.bottom, box.right, box.top)))

    for pin in sorted(set(lef_pins) | set(gds_pins)):
        name, layer = pin
        lef = sorted(lef_pins.get(pin, []))
        gds = sorted(gds_pins.get(pin, []))
        if lef == gds:
            continue
        elsewhere = sorted(other for other in set(gds_pins) | set(lef_pins) if other[0] == name and other != pin)
        detail = f", also on {', '.join(other[1] for other in elsewhere)}" if elsewhere else ""
        errors.append(f"pin {name} on {layer}: LEF {lef or 'none'}, GDS {gds or 'none'}{detail}")

    # signal pins on the edge, supplies only at the taps
    supplies = dict(item.split(":") for item in options.supplies)
    for (name, layer), boxes in sorted(lef_pins.items()):
        use = uses[name]
        if use in ("POWER", "GROUND"):
            if supplies.get(name) != use:
                errors.append(f"supply pin {name} ({use}) is not one of {options.supplies}")
            if layer != options.tap_layer:
                errors.append(f"supply pin {name} has shapes on {layer}")
            continue
        for box in boxes:
            if not (box[0] == die[0] or box[1] == die[1] or box[2] == die[2] or box[3] == die[3]):
                errors.append(f"pin {name} on {layer} at {box} is not on the outline")
    for name, use in supplies.items():
        if uses.get(name) != use:
            errors.append(f"supply pin {name} is missing or not {use}")
        boxes = lef_pins.get((name, options.tap_layer), [])
        south = sum(1 for box in boxes if box[1] == round(die[1], 3))
        north = sum(1 for box in boxes if box[3] == round(die[3], 3))
        if south != options.taps or north != options.taps or len(boxes) != 2 * options.taps:
            errors.append(f"supply pin {name}: {south} taps south and {north} north of {len(boxes)}, "
                          f"{options.taps} on each edge expected")

    # the obstructions and pins cover the router's wires in the top cell
    scale = 1 / dbu
    for layer in options.routed:
        covered = db.Region()
        for box in obstructions.get(layer, []):
            covered.insert(db.Box(*(round(value * scale) for value in box)))
        for (name, pin_layer), boxes in lef_pins.items():
            if pin_layer == layer:
                for box in boxes:
                    covered.insert(db.Box(*(round(value * scale) for value in box)))
        drawing = index(f"{layer}.drawing")
        routed = db.Region(cell.shapes(drawing)) if drawing is not None else db.Region()
        if routed.is_empty():
            errors.append(f"{layer}: no drawn shapes in the GDS")
            continue
        outside = routed - covered
        if not outside.is_empty():
            errors.append(f"{layer}: {outside.count()} routed shapes outside the obstructions, "
                          f"first at {outside.bbox().to_dtype(dbu)}")

    count = sum(len(boxes) for boxes in lef_pins.values())
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        print(f"abstract: {len(errors)} differences between {options.shapes} and {options.gds}")
        sys.exit(1)
    print(f"abstract: outline {key(die)}, {len(uses)} pins with {count} shapes on {len(layers)} layers agree "
          f"with the GDS, {len(supplies)} supply pins of {2 * options.taps} taps, "
          f"obstructions cover {' '.join(options.routed)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Supply current density of the grid currents against the technology LEF's DC limits."""
import argparse
import collections
import csv
import math
import os
import re
import sys

BIN = 20.0
SAMPLES = 8
TOLERANCE = 0.005


def read_lef(path):
    """Layers in stack order with their type and DC current density."""
    layers = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            start = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if start and current is None:
                current = {"name": start.group(1), "type": None, "density": None}
            elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
                layers.append(current)
                current = None
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1].rstrip(";")
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) >= 3 and words[1] == "AVERAGE" and re.match(r"^[0-9.eE+-]+$", words[2]):
                    current["density"] = float(words[2])
                else:
                    raise ValueError(f"DCCURRENTDENSITY of {current['name']} not understood: {line.strip()}")
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


class Shapes:
    """Rectangles by net, layer and a coarse grid of bins."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, key, rect):
        for bx in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
            for by in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                self.bins[(key, bx, by)].append(rect)

    def around(self, key, x, y):
        return self.bins.get((key, int(x // BIN), int(y // BIN)), [])


def inside(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def read_shapes(path):
    wires = Shapes()
    vias = Shapes()
    pins = Shapes()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: not a shape line")
            kind, net, layer = fields[:3]
            rect = tuple(float(value) for value in fields[3:])
            if kind == "wire":
                wires.add((net, layer), rect)
            elif kind == "pin":
                pins.add((net, layer), rect)
            elif kind.startswith("via"):
                vias.add((net, layer), rect + (int(kind[3:]),))
            else:
                raise ValueError(f"{path}:{number}: unknown shape kind {kind}")
    return wires, vias, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on the currents")
    parser.add_argument("--share", type=float, required=True, help="share of the LEF density allowed")
    parser.add_argument("--worst", type=int, default=0, help="number of worst wires and of worst vias listed for each net")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files")
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS: " if ok else "FAIL: ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    missing = [path for path in arguments.currents if not os.path.isfile(path)]
    for path in missing:
        item(False, f"no grid currents at {path}")
    try:
        layers = read_lef(arguments.lef)
        wires, vias, pins = read_shapes(arguments.shapes)
    except (OSError, ValueError) as error:
        item(False, f"inputs not read: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1

    # limits in mA per um of width or per cut, and the cut layer between
    # each pair of routing layers
    limits = {}
    for layer in layers:
        if layer["density"] is None:
            continue
        limits[layer["name"]] = arguments.share * layer["density"]
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA a cut"
        print(f"limit {layer['name']}: {arguments.share:g} x {layer['density']:g} = {limits[layer['name']]:.3g} {unit}")
    between = {}
    for lower, cut, upper in zip(layers, layers[1:], layers[2:]):
        if lower["type"] == "ROUTING" and cut["type"] == "CUT" and upper["type"] == "ROUTING":
            between[frozenset((lower["name"], upper["name"]))] = cut["name"]

    for path in arguments.currents:
        if path in missing:
            continue
        net = os.path.basename(path).split(".")[0]
        worst = {}
        over = collections.defaultdict(list)
        via_current = collections.defaultdict(float)
        wire_worst = {}
        unread = []
        unmatched = collections.Counter()
        rows = 0
        cell_rows = 0
        cell_worst = (0.0, "")
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or header[-1].strip() != "Current":
                item(False, f"{net}: {path} has no header ending in Current")
                continue
            for number, row in enumerate(reader, 2):
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
                    if len(row) != 7 or not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                        raise ValueError
                except (ValueError, IndexError):
                    unread.append(number)
                    continue
                rows += 1
                milliamps = 1000.0 * abs(amperes) * arguments.scale

                if layer0 == layer1:
                    if layer0 not in limits:
                        unmatched[f"{layer0} (no limit)"] += 1
                        continue
                    horizontal = abs(y1 - y0) < TOLERANCE
                    vertical = abs(x1 - x0) < TOLERANCE
                    # the narrowest conductor along the segment, where one
                    # shape ends and the next begins included
                    def narrowest(sets):
                        width = math.inf
                        shape = None
                        for step in range(SAMPLES + 1):
                            x = x0 + (x1 - x0) * step / SAMPLES
                            y = y0 + (y1 - y0) * step / SAMPLES
                            here = 0.0
                            here_shape = None
                            for shapes in sets:
                                for rect in shapes.around((net, layer0), x, y):
                                    if inside(rect, x, y):
                                        if horizontal and not vertical:
                                            across = rect[3] - rect[1]
                                        elif vertical and not horizontal:
                                            across = rect[2] - rect[0]
                                        else:
                                            across = min(rect[2] - rect[0], rect[3] - rect[1])
                                        if across > here:
                                            here = across
                                            here_shape = rect
                            if here < width:
                                width = here
                                shape = here_shape
                        return width, shape

                    width, shape = narrowest((wires,))
                    if width <= 0.0:
                        # A segment that leaves the grid's wires for a standard
                        # cell's own supply pin lies in the library's metal. It
                        # is counted and its worst density reported, not judged.
                        width, _ = narrowest((wires, pins))
                        if width > 0.0:
                            ratio = milliamps / (limits[layer0] * width)
                            cell_rows += 1
                            if ratio > cell_worst[0]:
                                cell_worst = (ratio, f"{milliamps:.3f} mA in {width:g} um at ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                            continue
                        unmatched[layer0] += 1
                        if unmatched[layer0] <= 3:
                            print(f"  no {layer0} shape of {net} holds ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                        continue
                    ratio = milliamps / (limits[layer0] * width)
                    where = f"{milliamps:.3f} mA in {width:g} um at ({x0:g}, {y0:g})-({x1:g}, {y1:g})"
                    name = layer0
                    # each wire shape is listed once, at its worst segment
                    if ratio > wire_worst.get((layer0, shape), (0.0, ""))[0]:
                        wire_worst[(layer0, shape)] = (ratio, where)
                else:
                    cut = between.get(frozenset((layer0, layer1)))
                    if cut is None or cut not in limits:
                        unmatched[f"{layer0}-{layer1} (no cut layer)"] += 1
                        continue
                    found = None
                    for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                        for rect in vias.around((net, cut), x, y):
                            grown = (rect[0] - 1.0, rect[1] - 1.0, rect[2] + 1.0, rect[3] + 1.0)
                            if inside(grown, x, y):
                                found = rect
                                break
                        if found:
                            break
                    if found is None:
                        unmatched[cut] += 1
                        continue
                    via_current[(cut, found)] += milliamps
                    continue

                if ratio > worst.get(name, (0.0, ""))[0]:
                    worst[name] = (ratio, where)
                if ratio > 1.0:
                    over[name].append((ratio, where))

        # a via's resistors are summed and shared over its cuts
        for (cut, rect), milliamps in via_current.items():
            per_cut = milliamps / rect[4]
            ratio = per_cut / limits[cut]
            where = f"{per_cut:.3f} mA a cut over {rect[4]} cuts at ({(rect[0] + rect[2]) / 2:g}, {(rect[1] + rect[3]) / 2:g})"
            if ratio > worst.get(cut, (0.0, ""))[0]:
                worst[cut] = (ratio, where)
            if ratio > 1.0:
                over[cut].append((ratio, where))

        item(not unread, f"{net}: {rows} rows read, {len(unread)} not understood"
             + (f" (lines {', '.join(map(str, unread[:5]))})" if unread else ""))
        item(not unmatched, f"{net}: every row matched to a wire or via of the layout"
             + (f", except {dict(unmatched)}" if unmatched else ""))
        if cell_rows:
            print(f"  not judged: {cell_rows} rows in standard cells' own supply pins, "
                  f"worst {100 * cell_worst[0]:.1f}% of the wire limit, {cell_worst[1]}")
        for name in [layer["name"] for layer in layers if layer["name"] in worst]:
            ratio, where = worst[name]
            item(not over[name], f"{net} {name}: worst {100 * ratio:.1f}% of the limit, {where}"
                 + (f", {len(over[name])} over" if over[name] else ""))
            for ratio, where in sorted(over[name], reverse=True)[:3]:
                print(f"  over: {100 * ratio:.1f}%, {where}")

        if arguments.worst:
            vias_listed = [(milliamps / rect[4] / limits[cut], cut,
                     f"{milliamps / rect[4]:.3f} mA a cut over {rect[4]} cuts at ({(rect[0] + rect[2]) / 2:g}, {(rect[1] + rect[3]) / 2:g})")
                    for (cut, rect), milliamps in via_current.items()]
            wires_listed = sorted(((ratio, layer, where) for (layer, _), (ratio, where) in wire_worst.items()), reverse=True)
            print(f"{net}: worst {arguments.worst} wires")
            for rank, (ratio, layer, where) in enumerate(wires_listed[:arguments.worst], 1):
                print(f"  {rank:2d} {layer:<10} {100 * ratio:5.1f}%  {where}")
            print(f"{net}: worst {arguments.worst} vias")
            for rank, (ratio, cut, where) in enumerate(sorted(vias_listed, reverse=True)[:arguments.worst], 1):
                print(f"  {rank:2d} {cut:<10} {100 * ratio:5.1f}%  {where}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

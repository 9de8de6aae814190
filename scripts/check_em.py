#!/usr/bin/env python3
"""Supply current density of the grid currents against the technology LEF's DC limits."""
import argparse
import bisect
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


def touching(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE
            and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def segment_box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def probes(rect):
    return ((rect[0], rect[1]), (rect[2], rect[3]), (rect[0], rect[3]), (rect[2], rect[1]),
            ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))


class Rails:
    """Grid rails of one net and layer, each with the cell pins on or beside it."""

    def __init__(self, shapes):
        self.index = Shapes()
        self.axis = {}
        self.spans = collections.defaultdict(list)
        self.sorted_spans = {}
        self.longest = {}

        rails = [(rect, 0 if rect[2] - rect[0] > rect[3] - rect[1] else 1)
                 for kind, rect, _ in shapes if kind == "wire" and rect[2] - rect[0] != rect[3] - rect[1]]
        parent = list(range(len(rails)))

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        near = Shapes()
        for number, (rect, axis) in enumerate(rails):
            for x, y in probes(rect):
                for other in near.around(axis, x, y):
                    if touching(rect, other) and rails[other[4]][1] == axis:
                        parent[root(other[4])] = root(number)
            near.add(axis, rect + (number,))
        for number, (rect, axis) in enumerate(rails):
            self.attach(root(number), axis, "rail", rect)

        # every shape of one cell pin joins the rail that one of them touches
        cells = collections.defaultdict(list)
        for kind, rect, owner in shapes:
            if kind == "pin":
                cells[owner or rect].append(rect)
        for owner, rects in cells.items():
            rail = None
            for rect in rects:
                for x, y in probes(rect):
                    for held in self.index.around("rail", x, y):
                        if touching(rect, held):
                            rail = held[4]
                            break
                    if rail is not None:
                        break
                if rail is not None:
                    break
            if rail is None:
                continue
            for rect in rects:
                self.attach(rail, self.axis[rail], "pin", rect)

    def attach(self, rail, axis, kind, rect):
        self.axis[rail] = axis
        self.index.add(kind, rect + (rail,))
        along = (rect[axis], rect[axis + 2])
        across = (rect[1 - axis], rect[3 - axis])
        # A shape that runs along the rail widens it. A pin finger that only
        # crosses the rail adds no width, as its length along the rail is
        # shorter than its own width.
        if along[1] - along[0] >= across[1] - across[0]:
            self.spans[rail].append((along, across))

    def width_at(self, rail, along):
        """Width of the rail and the pin shapes that run along it, at one point along it."""
        if rail not in self.sorted_spans:
            self.sorted_spans[rail] = sorted(self.spans[rail])
            self.longest[rail] = max(span[0][1] - span[0][0] for span in self.spans[rail])
        spans = self.sorted_spans[rail]
        first = bisect.bisect_left(spans, ((along - self.longest[rail] - TOLERANCE,),))
        last = bisect.bisect_right(spans, ((along + TOLERANCE, math.inf),))
        merged = 0.0
        low = high = None
        for across in sorted(span[1] for span in spans[first:last] if span[0][1] >= along - TOLERANCE):
            if high is None or across[0] > high + TOLERANCE:
                if high is not None:
                    merged += high - low
                low, high = across
            else:
                high = max(high, across[1])
        if high is not None:
            merged += high - low
        return merged

    def find(self, points):
        for kind in ("rail", "pin"):
            for x, y in points:
                for rect in self.index.around(kind, x, y):
                    if inside(rect, x, y):
                        return rect[4]
        return None

    def judge(self, rail, rows):
        """Worst summed current over width along each (start, end, current) row of a rail."""
        points = sorted({value for start, end, _ in rows for value in (start, end)}
                        | {value for along, _ in self.spans[rail] for value in along})
        position = {value: number for number, value in enumerate(points)}
        summed = [0.0] * len(points)
        for start, end, current in rows:
            summed[position[start]] += current
            summed[position[end]] -= current
        for number in range(1, len(points)):
            summed[number] += summed[number - 1]

        starts = collections.defaultdict(list)
        for along, across in self.spans[rail]:
            starts[position[along[0]]].append((along, across))
        active = []
        width = [0.0] * len(points)
        for number in range(len(points) - 1):
            active = [span for span in active if span[0][1] > points[number] + TOLERANCE] + starts.get(number, [])
            merged = 0.0
            low = high = None
            for across in sorted(span[1] for span in active if span[0][1] >= points[number + 1] - TOLERANCE):
                if high is None or across[0] > high + TOLERANCE:
                    if high is not None:
                        merged += high - low
                    low, high = across
                else:
                    high = max(high, across[1])
            if high is not None:
                merged += high - low
            width[number] = merged

        judged = []
        for start, end, _ in rows:
            best = (-1.0, None)
            for number in range(position[start], position[end]):
                if width[number] > 0.0 and summed[number] / width[number] > best[0]:
                    best = (summed[number] / width[number], number)
            if best[1] is None:
                judged.append(None)
            else:
                number = best[1]
                judged.append((summed[number], width[number], points[number], points[number + 1]))
        return judged


def read_shapes(path):
    wires = Shapes()
    vias = Shapes()
    pins = Shapes()
    plain = collections.defaultdict(list)
    macros = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (7, 9):
                raise ValueError(f"{path}:{number}: not a shape line")
            kind, net, layer = fields[:3]
            rect = tuple(float(value) for value in fields[3:7])
            owner = tuple(fields[7:])
            if kind == "wire":
                wires.add((net, layer), rect)
                plain[(net, layer)].append((kind, rect, owner))
            elif kind == "pin":
                pins.add((net, layer), rect + owner)
                plain[(net, layer)].append((kind, rect, owner))
            elif kind.startswith("via"):
                vias.add((net, layer), rect + (int(kind[3:]),))
            elif kind == "macro":
                macros.append((rect, owner[0] if owner else ""))
            else:
                raise ValueError(f"{path}:{number}: unknown shape kind {kind}")
    return wires, vias, pins, plain, macros


def macro_columns(macros, halo):
    """Macros whose x spans overlap form a column, and its region is their outline grown by the halo."""
    columns = []
    for rect, name in sorted(macros):
        if columns and rect[0] < columns[-1]["box"][2] - TOLERANCE:
            box = columns[-1]["box"]
            columns[-1]["box"] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
            columns[-1]["names"].append(name)
        else:
            columns.append({"box": rect, "names": [name]})
    for column in columns:
        box = column["box"]
        column["region"] = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    return columns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on the currents")
    parser.add_argument("--share", type=float, required=True, help="share of the LEF density allowed")
    parser.add_argument("--worst", type=int, default=0, help="number of worst wires and of worst vias listed for each net")
    parser.add_argument("--columns", type=float, help="also give the worst over each macro column grown by this many um")
    parser.add_argument("--aim", type=float, default=1.0, help="share of the limit aimed at over the macro columns")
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
        wires, vias, pins, plain, macros = read_shapes(arguments.shapes)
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
    columns = []
    if arguments.columns is not None:
        columns = macro_columns(macros, arguments.columns)
        item(bool(columns), f"{len(macros)} macros in {len(columns)} columns of {arguments.shapes}")
        for column in columns:
            x0, y0, x1, y1 = column["box"]
            column["label"] = f"x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um"
            print(f"column of {len(column['names'])} macros ({', '.join(column['names'][:2])}"
                  f"{', ...' if len(column['names']) > 2 else ''}) at {column['label']}, judged {arguments.columns:g} um around")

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
        rails = {}
        rail_rows = collections.defaultdict(list)
        kinds = collections.Counter()
        away = []
        across_worst = (0.0, "", "")
        column_worst = [{} for _ in columns]

        def in_columns(name, ratio, where, box):
            for number, column in enumerate(columns):
                if touching(box, column["region"]) and ratio > column_worst[number].get(name, (0.0, ""))[0]:
                    column_worst[number][name] = (ratio, where)

        def record(name, key, ratio, where, box):
            in_columns(name, ratio, where, box)
            # each wire shape or rail is listed once, at its worst segment
            if ratio > wire_worst.get((name, key), (0.0, ""))[0]:
                wire_worst[(name, key)] = (ratio, where)
            if ratio > worst.get(name, (0.0, ""))[0]:
                worst[name] = (ratio, where)
            if ratio > 1.0:
                over[name].append((ratio, where))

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

                    # A rail and the cell pins on or beside it are one
                    # conductor. Rows along it are summed over their union
                    # later, and a row across it is judged at its own shape.
                    if (net, layer0) not in rails:
                        shapes = plain.get((net, layer0), [])
                        rails[(net, layer0)] = Rails(shapes) if any(kind == "pin" for kind, _, _ in shapes) else None
                    rail = None
                    if rails[(net, layer0)] is not None:
                        rail = rails[(net, layer0)].find((((x0 + x1) / 2, (y0 + y1) / 2), (x0, y0), (x1, y1)))
                    if rail is not None:
                        axis = rails[(net, layer0)].axis[rail]
                        start, end = sorted(((x0, y0)[axis], (x1, y1)[axis]))
                        if end - start > TOLERANCE:
                            rail_rows[(layer0, rail)].append((start, end, milliamps, (x0, y0, x1, y1)))
                            continue
                        # A row across the rail runs from a finger of a cell's
                        # pin into the rail or on into a finger on its other
                        # side. The solver joins every node of a pin to the
                        # cell's terminal, so such a row carries rail current
                        # that turns through the pin there, far above what
                        # the cell draws. It is judged as rail current over
                        # the rail's width at that point, and its figure in
                        # the finger's own width is printed.
                        width = rails[(net, layer0)].width_at(rail, start)
                        finger, shape = narrowest((wires, pins))
                        if width > 0.0 and finger > 0.0:
                            kinds["across"] += 1
                            record(layer0, ("across", shape[:4]), milliamps / (limits[layer0] * width),
                                   f"{milliamps:.3f} mA in {width:g} um across a rail at ({x0:g}, {y0:g})-({x1:g}, {y1:g})",
                                   segment_box(x0, y0, x1, y1))
                            ratio = milliamps / (limits[layer0] * finger)
                            if ratio > across_worst[0]:
                                across_worst = (ratio, f"{milliamps:.3f} mA in {finger:g} um at ({x0:g}, {y0:g})-({x1:g}, {y1:g})",
                                                " ".join(shape[4:]) or "an unnamed cell")
                            continue

                    width, shape = narrowest((wires,))
                    if width > 0.0:
                        record(layer0, shape, milliamps / (limits[layer0] * width),
                               f"{milliamps:.3f} mA in {width:g} um at ({x0:g}, {y0:g})-({x1:g}, {y1:g})",
                               segment_box(x0, y0, x1, y1))
                        continue

                    # A row in a cell's own supply pin away from every rail
                    # carries the cell's own current in the library's metal,
                    # so it is reported with its cell, not judged.
                    width, shape = narrowest((wires, pins))
                    if width > 0.0:
                        away.append((milliamps / (limits[layer0] * width),
                                     f"{milliamps:.3f} mA in {width:g} um at ({x0:g}, {y0:g})-({x1:g}, {y1:g})",
                                     " ".join(shape[4:]) or "an unnamed cell"))
                        continue
                    unmatched[layer0] += 1
                    if unmatched[layer0] <= 3:
                        print(f"  no {layer0} shape of {net} holds ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                    continue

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

        # summed current along each rail and its pins, over their union's width
        for (layer, rail), members in rail_rows.items():
            conductor = rails[(net, layer)]
            for (start, end, milliamps, segment), result in zip(
                    members, conductor.judge(rail, [(start, end, milliamps) for start, end, milliamps, _ in members])):
                x0, y0, x1, y1 = segment
                if result is None:
                    # no shape runs along the rail here: the row alone in its narrowest shape
                    width = min((rect[3] - rect[1] if conductor.axis[rail] == 0 else rect[2] - rect[0]
                                 for x, y in ((x0, y0), (x1, y1)) for holder in (wires, pins)
                                 for rect in holder.around((net, layer), x, y) if inside(rect, x, y)), default=0.0)
                    if width <= 0.0:
                        unmatched[layer] += 1
                        continue
                    result = (milliamps, width, start, end)
                summed, width, low, high = result
                kinds["along"] += 1
                record(layer, ("rail", rail), summed / (limits[layer] * width),
                       f"{summed:.3f} mA in {width:g} um along ({x0:g}, {y0:g})-({x1:g}, {y1:g}), "
                       f"summed over {low:g} to {high:g}", segment_box(x0, y0, x1, y1))

        # a via's resistors are summed and shared over its cuts
        for (cut, rect), milliamps in via_current.items():
            per_cut = milliamps / rect[4]
            ratio = per_cut / limits[cut]
            where = f"{per_cut:.3f} mA a cut over {rect[4]} cuts at ({(rect[0] + rect[2]) / 2:g}, {(rect[1] + rect[3]) / 2:g})"
            in_columns(cut, ratio, where, rect[:4])
            if ratio > worst.get(cut, (0.0, ""))[0]:
                worst[cut] = (ratio, where)
            if ratio > 1.0:
                over[cut].append((ratio, where))

        item(not unread, f"{net}: {rows} rows read, {len(unread)} not understood"
             + (f" (lines {', '.join(map(str, unread[:5]))})" if unread else ""))
        item(not unmatched, f"{net}: every row matched to a wire or via of the layout"
             + (f", except {dict(unmatched)}" if unmatched else ""))
        if kinds:
            print(f"  {net}: {kinds['along']} rows along a rail and its cell pins judged summed, "
                  f"{kinds['across']} rows across a rail judged over its width")
        if across_worst[1]:
            print(f"  not judged, rows across a rail in the width of a cell's finger: worst {100 * across_worst[0]:.1f}% "
                  f"of the wire limit, {across_worst[1]} in {across_worst[2]}")
        if away:
            away.sort(reverse=True)
            cells = {}
            for ratio, where, cell in away:
                cells.setdefault(cell, (ratio, where))
            print(f"  not judged, rows in cell supply pins away from any rail: {len(away)} in {len(cells)} cells, "
                  f"worst {100 * away[0][0]:.1f}% of the wire limit")
            for cell, (ratio, where) in list(cells.items())[:5]:
                print(f"    {100 * ratio:5.1f}%  {where} in {cell}")
        for name in [layer["name"] for layer in layers if layer["name"] in worst]:
            ratio, where = worst[name]
            item(not over[name], f"{net} {name}: worst {100 * ratio:.1f}% of the limit, {where}"
                 + (f", {len(over[name])} over" if over[name] else ""))
            for ratio, where in sorted(over[name], reverse=True)[:3]:
                print(f"  over: {100 * ratio:.1f}%, {where}")

        for column, found in zip(columns, column_worst):
            if not found:
                item(False, f"{net}: no judged wire or via over the column at {column['label']}")
                continue
            name = max(found, key=lambda layer: found[layer][0])
            ratio, where = found[name]
            note = f", above the aim of {100 * arguments.aim:g}%" if ratio > arguments.aim else ""
            item(ratio <= 1.0, f"{net} over the column at {column['label']}: worst {100 * ratio:.1f}% of the limit "
                 f"({100 * ratio / arguments.scale:.1f}% at the currents solved), {name}, {where}{note}")
            for layer in [layer["name"] for layer in layers if layer["name"] in found]:
                print(f"  {layer:<10} {100 * found[layer][0]:5.1f}%  {found[layer][1]}")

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

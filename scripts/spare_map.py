#!/usr/bin/env python3
"""Spare-cell map of a routed DEF, and the check that the spares are intact.

The map lists every spare_* instance with its cell and place. The check
fails unless every group holds the same cells, every spare is fixed, no
output of a spare is on a net, every input is on one of its own group's tie
nets (a flop's clock on a clock net), and, given the placed DEF, every spare
keeps its cell, place and orientation from placement to the end. The
spares that a metal-only change uses are named in a list (--used). Their
pins may be on any net, and each must have left its tie nets.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
GROUP = re.compile(r"^(spare_g\d+)_([a-z]+)\d+$")


def lef_cells(paths):
    sizes = {}
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("INPUT"):
                inputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs, inputs


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            pending += line
            if ";" not in line:
                continue
            found = COMPONENT.match(pending)
            pending = ""
            if not found:
                continue
            place = PLACED.search(found.group(3))
            components[found.group(1).replace("\\", "")] = (
                found.group(2), place.group(1) if place else "UNPLACED",
                (int(place.group(2)), int(place.group(3))) if place else None,
                place.group(4) if place else None)
        elif section == "nets":
            if line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                nets[name] = []
                current = name
                pending = line
            else:
                pending += line
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if inst != "PIN" and not re.match(r"^-?\d+$", inst) and inst != "*":
                    nets[current].append((inst.replace("\\", ""), pin))
                elif inst == "PIN":
                    nets[current].append(("PIN", pin))
    if units is None or not components:
        sys.exit(f"spare_map: {path} has no units or components")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed", help="placed DEF whose spares the final DEF must keep")
    parser.add_argument("--map", help="CSV map to write")
    parser.add_argument("--source", default="")
    parser.add_argument("--used", help="list of the spares that a metal-only change uses, one a line")
    args = parser.parse_args()

    sizes, outputs, inputs = lef_cells(args.lef)
    units, components, nets = read_def(args.def_file)
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    if not spares:
        sys.exit("spare_map: no spare_* instance in the DEF")
    faults = []

    used = set()
    if args.used:
        for line in open(args.used):
            name = line.split("#")[0].strip()
            if name:
                used.add(name)
        if not used:
            faults.append(f"{args.used}: names no spare")
        for name in sorted(used - set(spares)):
            faults.append(f"{name}: listed as used, but no such spare")

    # every group holds the same cells
    groups = defaultdict(Counter)
    for name, (cell, status, _, _) in spares.items():
        found = GROUP.match(name)
        if not found:
            faults.append(f"{name}: not named spare_gNN_KINDN")
            continue
        groups[found.group(1)][cell] += 1
        if status != "FIXED":
            faults.append(f"{name}: {status}, not FIXED")
    contents = Counter(tuple(sorted(content.items())) for content in groups.values())
    usual = contents.most_common(1)[0][0]
    for group, content in sorted(groups.items()):
        if tuple(sorted(content.items())) != usual:
            faults.append(f"{group}: holds {dict(content)}, not {dict(usual)}")

    # connections: outputs open, inputs on the group's own tie nets
    connected = set()
    rewired = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst not in spares:
                continue
            connected.add((inst, pin))
            cell = spares[inst][0]
            group = GROUP.match(inst).group(1) if GROUP.match(inst) else inst
            if inst in used:
                if pin != "CLK" and not net.startswith(group + "_low"):
                    rewired.add(inst)
                continue
            if pin in outputs.get(cell, ()):
                if not (cell.startswith("sg13g2_tie") and net.startswith(group + "_low")):
                    faults.append(f"{inst}/{pin}: output on net {net}")
            elif pin == "CLK":
                if not any(other == "PIN" and name.startswith("clk_") for other, name in pins) \
                        and not any(components.get(other, ("",))[0].startswith(("sg13g2_buf", "sg13g2_inv"))
                                    for other, _ in pins if other != inst):
                    faults.append(f"{inst}/CLK: on {net}, not a clock net")
            elif not net.startswith(group + "_low"):
                faults.append(f"{inst}/{pin}: on net {net}, not a tie net of {group}")
            elif any(other != "PIN" and not other.startswith(group + "_") for other, _ in pins):
                faults.append(f"{net}: reaches cells outside {group}")

    for name, (cell, _, _, _) in sorted(spares.items()):
        for pin in sorted(inputs.get(cell, ())):
            if (name, pin) not in connected:
                faults.append(f"{name}/{pin}: input on no net")
    for name in sorted(used & set(spares) - rewired):
        faults.append(f"{name}: listed as used, but still on its tie nets")

    # unchanged since placement
    if args.placed:
        _, placed, _ = read_def(args.placed)
        before = {name: value for name, value in placed.items() if name.startswith("spare_")}
        for name in sorted(set(before) | set(spares)):
            if name not in spares:
                faults.append(f"{name}: removed after placement")
            elif name not in before:
                faults.append(f"{name}: added after placement")
            elif before[name][0] != spares[name][0]:
                faults.append(f"{name}: {before[name][0]} at placement, {spares[name][0]} now")
            elif before[name][2:] != spares[name][2:]:
                faults.append(f"{name}: moved from {before[name][2:]} to {spares[name][2:]}")

    # group boxes, and the distance from each standard cell to the nearest one
    boxes = {}
    for name, (cell, _, place, _) in spares.items():
        found = GROUP.match(name)
        if not found or place is None or cell not in sizes:
            continue
        x0, y0 = place[0] / units, place[1] / units
        x1, y1 = x0 + sizes[cell][0], y0 + sizes[cell][1]
        box = boxes.get(found.group(1), (x0, y0, x1, y1))
        boxes[found.group(1)] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    centres = []
    logic_area = 0.0
    spare_area = 0.0
    for name, (cell, _, place, _) in components.items():
        if place is None or cell not in sizes or cell.startswith("RM_"):
            continue
        if re.match(r"sg13g2_(fill|decap|antenna)", cell):
            continue
        area = sizes[cell][0] * sizes[cell][1]
        if name.startswith("spare_"):
            spare_area += area
            continue
        logic_area += area
        centres.append((place[0] / units + sizes[cell][0] / 2, place[1] / units + sizes[cell][1] / 2))
    points = numpy.array(centres)
    box = numpy.array(list(boxes.values()))
    dx = numpy.maximum(numpy.maximum(box[None, :, 0] - points[:, None, 0], points[:, None, 0] - box[None, :, 2]), 0)
    dy = numpy.maximum(numpy.maximum(box[None, :, 1] - points[:, None, 1], points[:, None, 1] - box[None, :, 3]), 0)
    nearest = (dx + dy).min(axis=1)
    farthest = int(nearest.argmax())

    print(f"spare groups {len(groups)}, cells {len(spares)}, {dict(usual)} each")
    print(f"spare cell area {spare_area:.0f} um2, {100 * spare_area / logic_area:.2f}% of the other "
          f"standard cells' {logic_area:.0f} um2")
    print(f"distance from a standard cell to the nearest group (Manhattan, to the group's box): "
          f"median {numpy.median(nearest):.0f} um, 99th percentile {numpy.percentile(nearest, 99):.0f} um, "
          f"largest {nearest[farthest]:.0f} um at ({points[farthest][0]:.0f}, {points[farthest][1]:.0f})")

    if args.map:
        with open(args.map, "w") as out:
            out.write(f"# Generated by scripts/spare_map.py from {args.source or args.def_file}: do not edit.\n")
            out.write("instance,cell,x_um,y_um,orientation,used\n")
            for name in sorted(spares):
                cell, _, place, orient = spares[name]
                out.write(f"{name},{cell},{place[0] / units:.2f},{place[1] / units:.2f},{orient},"
                          f"{'yes' if name in used else 'no'}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"spare_map: {len(faults)} faults")
    if used:
        print(f"PASS spare cells intact but for the {len(used)} that {args.used} lists as used: "
              f"{', '.join(sorted(used))}")
    else:
        print("PASS spare cells intact")


if __name__ == "__main__":
    main()

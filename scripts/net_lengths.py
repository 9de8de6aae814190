#!/usr/bin/env python3
"""Routed wire length of named nets in a DEF, by layer, with the via count,
and the same nets' length in an earlier DEF where they exist there."""
import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routes(path, wanted):
    found = {}
    units = None
    section = False
    current = None
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            if current in wanted:
                found[current] = " ".join(text)
            section = False
        elif section:
            stripped = line.strip()
            if stripped.startswith("- "):
                if current in wanted:
                    found[current] = " ".join(text)
                current = stripped.split()[1].replace("\\", "")
                text = [stripped]
            else:
                text.append(stripped)
    return units, found


def measure(text, units):
    lengths = Counter()
    vias = 0
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        words = part.split()
        layer = words[0]
        points = POINT.findall(part.split(" RECT ")[0])
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        vias += len(re.findall(r"\)\s+(?!RECT)([A-Za-z]\w*)", part))
    return {layer: value / units for layer, value in lengths.items()}, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--before", help="earlier DEF of the same block")
    args = parser.parse_args()

    wanted = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    units, found = routes(args.def_file, set(wanted))
    missing = [name for name in wanted if name not in found]
    if units is None or missing:
        print(f"FAIL: {args.def_file} lacks units or nets {missing}")
        return 1
    before = {}
    if args.before:
        before_units, earlier = routes(args.before, set(wanted))
        before = {name: sum(measure(text, before_units)[0].values()) for name, text in earlier.items()}
    print("net\tlength_um\tvias\tby_layer_um\tbefore_um")
    for name in wanted:
        lengths, vias = measure(found[name], units)
        layers = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()))
        earlier = f"{before[name]:.1f}" if name in before else "new"
        print(f"{name}\t{sum(lengths.values()):.1f}\t{vias}\t{layers}\t{earlier if args.before else '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

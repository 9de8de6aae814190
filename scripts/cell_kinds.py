#!/usr/bin/env python3
"""Placed cells of a routed DEF by the step that made them, with their area."""
import argparse
import re
import sys

KINDS = [
    ("filler and decap", re.compile(r"^FILLER_")),
    ("tap", re.compile(r"^TAP_")),
    ("spare", re.compile(r"^spare_")),
    ("antenna diode", re.compile(r"^ANTENNA")),
    ("clock tree buffer", re.compile(r"^(clkbuf|clkload|macro_clock)")),
    ("hold buffer", re.compile(r"^hold\d")),
    ("setup repair, rebuffer", re.compile(r"^rebuffer\d")),
    ("setup repair, remapped cone", re.compile(r"^remap\d")),
    ("slew, capacitance and fanout repair", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire|split)\d")),
    ("port buffer", re.compile(r"^((input|output)\d|test_s[io]_\d+_buffer)")),
]
OTHER = "synthesized"


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    areas = lef_areas(arguments.lef)
    counts = {}
    missing = set()
    in_components = False
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not in_components or words[:1] != ["-"]:
                continue
            name, master = words[1], words[2]
            kind = next((label for label, pattern in KINDS if pattern.match(name)), OTHER)
            if master.startswith("RM_IHPSG13"):
                kind = "SRAM macro"
            if master not in areas:
                missing.add(master)
            count, area = counts.get(kind, (0, 0.0))
            counts[kind] = (count + 1, area + areas.get(master, 0.0))
    if not counts:
        print(f"no components read from {arguments.def_file}")
        return 1
    if missing:
        print(f"no LEF size for {len(missing)} masters: {', '.join(sorted(missing)[:5])}")
        return 1
    order = [label for label, _ in KINDS] + [OTHER, "SRAM macro"]
    print(f"{'kind':40} {'cells':>8} {'area um2':>12}")
    for label in order:
        if label in counts:
            count, area = counts[label]
            print(f"{label:40} {count:8d} {area:12.1f}")
    physical = {"filler and decap", "tap", "SRAM macro"}
    count = sum(value[0] for label, value in counts.items() if label not in physical)
    area = sum(value[1] for label, value in counts.items() if label not in physical)
    print(f"{'standard cells but fillers and taps':40} {count:8d} {area:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cell families in the control logic's fan-in cones of a synthesized netlist.

The control registers are those whose names start with one of the given
prefixes and hold none of the --exclude words (datapath registers inside a
control unit). Each register's inputs are traced back through combinational cells
to other registers, ports and macros, and every cell met on the way is
counted once, by family.
"""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")

# families a spare group offers; the order is the table's
FAMILIES = [
    ("flop", r"s?dfrbp"),
    ("nand2", r"nand2b?_"),
    ("nor2", r"nor2b?_"),
    ("aoi", r"a\d+oi_"),
    ("oai", r"o\d+ai_"),
    ("mux2", r"mux2_"),
    ("xor", r"xn?or2_"),
    ("inv", r"inv_"),
    ("buf", r"buf_"),
    ("and/or", r"(and|or)\d_|a21o_"),
    ("nand/nor3-4", r"n(and|or)[34]"),
]


def family(cell):
    name = cell[len("sg13g2_"):]
    for label, pattern in FAMILIES:
        if re.match(pattern, name):
            return label
    return "other"


def liberty_outputs(path):
    outputs = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def read_netlist(path, outputs):
    cells = {}
    current = None
    for line in open(path):
        found = INSTANCE.match(line)
        if found:
            current = (found.group(1), found.group(2).lstrip("\\"))
            cells[current[1]] = (current[0], {}, {})
            continue
        if current is None:
            continue
        found = PIN.match(line)
        if found:
            master, ins, outs = cells[current[1]]
            net = found.group(2).strip().lstrip("\\").strip()
            if master not in outputs:
                sys.exit(f"spare_mix: no Liberty cell {master}")
            (outs if found.group(1) in outputs[master] else ins)[found.group(1)] = net
        elif line.strip() == ");":
            current = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("prefixes", nargs="+")
    parser.add_argument("--exclude", action="append", default=[])
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    cells = read_netlist(args.netlist, outputs)
    if not cells:
        sys.exit("spare_mix: no cells read")
    driver = {}
    for name, (master, ins, outs) in cells.items():
        for net in outs.values():
            driver[net] = name

    def sequential(master):
        return family(master) == "flop" or "lgcp" in master

    registers = [name for name, (master, _, _) in cells.items()
                 if sequential(master) and name.startswith(tuple(args.prefixes))
                 and not any(word in name for word in args.exclude)]
    if not registers:
        sys.exit("spare_mix: no register matches the prefixes")
    unmatched = [p for p in args.prefixes if not any(r.startswith(p) for r in registers)]
    if unmatched:
        sys.exit(f"spare_mix: no register under {' '.join(unmatched)}")

    seen = set()
    stack = [net for name in registers for net in cells[name][1].values()]
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        master, ins, _ = cells[name]
        if sequential(master) or master.startswith("sg13g2_tie"):
            continue
        seen.add(name)
        stack.extend(ins.values())

    counts = Counter(family(cells[name][0]) for name in seen)
    counts["flop"] = sum(1 for name in registers if family(cells[name][0]) == "flop")
    total = sum(counts.values())
    print(f"control registers {counts['flop']}, cells in their cones {total - counts['flop']}")
    print(f"{'family':14s} {'cells':>7s} {'share':>7s}")
    for label in [f for f, _ in FAMILIES] + ["other"]:
        if counts[label]:
            print(f"{label:14s} {counts[label]:7d} {100.0 * counts[label] / total:6.1f}%")


if __name__ == "__main__":
    main()

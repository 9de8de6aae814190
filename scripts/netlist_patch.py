#!/usr/bin/env python3
"""Applies a list of new cells and moved pins to a flat Verilog netlist."""
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = []
    moves = []
    for number, line in enumerate(open(args.changes), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if "=" in words[1]:
            moves.append((number, words[0], [word.split("=", 1) for word in words[1:]]))
        else:
            cells.append((number, words[0], words[1], [word.split("=", 1) for word in words[2:]]))

    # moved pins of old cells
    for number, instance, pins in moves:
        found = re.search(r"\n  \w+ " + re.escape(escaped(instance)) + r" \((.*?)\n  \);", text, re.S)
        if not found:
            sys.exit(f"netlist_patch: line {number}: no instance {instance}")
        body = found.group(1)
        for pin, net in pins:
            body, count = re.subn(r"(\.%s\()[^)]*(\))" % re.escape(pin), r"\g<1>%s\g<2>" % escaped(net).replace("\\", "\\\\"), body)
            if count != 1:
                sys.exit(f"netlist_patch: line {number}: {instance} has no pin {pin}")
        text = text[:found.start(1)] + body + text[found.end(1):]

    # new nets and cells, before the end of the module
    known = set(re.findall(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
    nets = []
    for _, _, _, pins in cells:
        for _, net in pins:
            if escaped(net).strip() not in known and net not in nets:
                nets.append(net)
    first_wire = re.search(r"^  wire ", text, re.M)
    if not first_wire:
        sys.exit("netlist_patch: no wire declaration")
    declared = "".join(f"  wire {escaped(net)};\n" for net in nets)
    text = text[:first_wire.start()] + declared + text[first_wire.start():]
    added = ""
    for _, cell, instance, pins in cells:
        connections = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in pins)
        added += f"  {cell} {escaped(instance)} (\n{connections}\n  );\n"
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("netlist_patch: no endmodule")
    text = text[:end] + added + text[end:]
    open(args.output, "w").write(text)
    print(f"netlist_patch: {len(cells)} cells added, {sum(len(p) for _, _, p in moves)} pins moved, {len(nets)} nets added")


if __name__ == "__main__":
    main()

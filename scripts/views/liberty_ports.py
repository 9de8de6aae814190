#!/usr/bin/env python3
"""Ports of a block's Liberty model with the clock and kind of each arc, and a top module around the model for sta."""

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(items, at=0):
    """Groups as (name, arguments, attributes, children), up to the closing brace."""
    groups = []
    attributes = {}
    while at < len(items):
        word = items[at]
        if word == "}":
            return groups, attributes, at + 1
        if at + 1 < len(items) and items[at + 1] == ":":
            end = at + 2
            while items[end] != ";":
                end += 1
            attributes.setdefault(word, []).append(" ".join(items[at + 2:end]).strip('"'))
            at = end + 1
            continue
        if at + 1 < len(items) and items[at + 1] == "(":
            end = at + 2
            while items[end] != ")":
                end += 1
            arguments = [item.strip('"') for item in items[at + 2:end] if item != ","]
            at = end + 1
            if at < len(items) and items[at] == "{":
                children, inner, at = parse(items, at + 1)
                groups.append((word, arguments, inner, children))
            elif at < len(items) and items[at] == ";":
                at += 1
            continue
        raise ValueError(f"unexpected token {word!r} at {at}")
    return groups, attributes, at


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--wrapper", required=True)
    options = parser.parse_args()

    with open(options.liberty) as handle:
        groups, _, _ = parse(tokens(handle.read()))
    if len(groups) != 1 or groups[0][0] != "library":
        sys.exit(f"{options.liberty}: no library group")
    library = groups[0][3]
    widths = {}
    for name, arguments, attributes, _ in library:
        if name == "type":
            widths[arguments[0]] = (int(attributes["bit_from"][0]), int(attributes["bit_to"][0]))
    cells = [group for group in library if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{options.liberty}: expected one cell, found {len(cells)}")
    cell = cells[0][1][0]

    rows = []
    buses = {}
    singles = {}

    def pin(name, attributes, children, direction):
        arcs = {}
        for group, _, timing, _ in children:
            if group != "timing":
                continue
            kind = timing.get("timing_type", ["combinational"])[0]
            for related in timing.get("related_pin", ["-"]):
                arcs.setdefault(related, set()).add(kind)
        for related, kinds in sorted(arcs.items()):
            rows.append((name, direction, related, ",".join(sorted(kinds))))
        if not arcs:
            rows.append((name, direction, "-", "-"))

    for group, arguments, attributes, children in cells[0][3]:
        if group == "pin":
            direction = attributes["direction"][0]
            singles[arguments[0]] = direction
            pin(arguments[0], attributes, children, direction)
        elif group == "bus":
            bus = arguments[0]
            direction = attributes["direction"][0]
            buses[bus] = (widths[attributes["bus_type"][0]], direction)
            for inner, bit, bit_attributes, bit_children in children:
                if inner == "pin":
                    pin(bit[0], bit_attributes, bit_children, bit_attributes.get("direction", [direction])[0])

    with open(options.ports, "w") as handle:
        handle.write("port\tdirection\tclock\tarcs\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    names = list(singles) + list(buses)
    lines = [f"module views_top ({', '.join(names)});"]
    for name, direction in singles.items():
        lines.append(f"  {direction} {name};")
    for name, ((high, low), direction) in buses.items():
        lines.append(f"  {direction} [{high}:{low}] {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(options.wrapper, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{options.liberty}: cell {cell}, {len(singles)} pins and {len(buses)} buses, {len(rows)} port rows")


if __name__ == "__main__":
    main()

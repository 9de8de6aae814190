#!/usr/bin/env python3
"""Width of every routed segment of a clock trunk, the net from the port to the first buffer tier."""
import argparse
import re
import sys


def lef_widths(path):
    widths = {}
    layer = None
    routing = False
    with open(path) as stream:
        for line in stream:
            start = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if start and layer is None:
                layer = start.group(1)
                routing = False
                continue
            if layer is None:
                continue
            words = line.split()
            if words[:2] == ["END", layer]:
                layer = None
            elif words[:1] == ["TYPE"]:
                routing = words[1].rstrip(";") == "ROUTING"
            elif routing and words[:1] == ["WIDTH"] and len(words) >= 2 and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
    return widths


def def_sections(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
        return match.group(1) if match else ""

    return int(units.group(1)), section("NONDEFAULTRULES"), section("NETS")


def rules(text, scale):
    found = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                layers[words[index + 1]] = int(words[index + 3]) / scale
        found[words[1]] = layers
    return found


def segments(statement):
    """(layer, rule or None for tapered, start, end) of every routed segment."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    result = []
    index = 0
    layer = None
    tapered = False
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1] if index + 1 < len(tokens) else None
            tapered = False
            point = None
            index += 2
            continue
        if token == "+":
            layer = None
            index += 1
            continue
        if layer is None:
            index += 1
            continue
        if token in ("TAPER", "TAPERRULE"):
            tapered = True
            index += 2 if token == "TAPERRULE" else 1
            continue
        if token in ("STYLE", "MASK"):
            index += 2
            continue
        if token == "RECT" or token == "VIRTUAL":
            # a patch or a virtual jump is no wire of the path
            depth = 0
            index += 1
            while index < len(tokens) and (depth > 0 or tokens[index] == "("):
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
            point = None
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            if point is not None and (x, y) != point:
                result.append((layer, tapered, point, (x, y)))
            point = (x, y)
            index = close + 1
            continue
        # a via name: the path goes on from the same point
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS: " if ok else "FAIL: ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        minimum = lef_widths(arguments.lef)
        scale, rule_text, nets = def_sections(arguments.def_file)
    except (OSError, ValueError) as error:
        item(False, f"inputs not read: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    rule_widths = rules(rule_text, scale)

    trunk = [statement for statement in nets.split(";")
             if re.search(rf"\(\s*PIN\s+{re.escape(arguments.port)}\s*\)", statement)]
    if len(trunk) != 1:
        item(False, f"{len(trunk)} nets on PIN {arguments.port} in {arguments.def_file}, one expected")
        print(f"{passed} passed, {failed} failed")
        return 1
    statement = trunk[0]
    name = statement.split()[1]
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    rule = rule.group(1) if rule else None
    loads = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    print(f"trunk net {name}: {', '.join(f'{a} {b}' for a, b in loads)}; rule {rule or 'default'}")

    wires = segments(statement)
    if not wires:
        item(False, f"{name} has no routed segment in {arguments.def_file}")
        print(f"{passed} passed, {failed} failed")
        return 1

    by_layer = {}
    for layer, tapered, start, end in wires:
        if layer not in minimum:
            item(False, f"{name}: layer {layer} has no minimum width in the LEF")
            continue
        if tapered or rule is None:
            width = minimum[layer]
        elif layer in rule_widths.get(rule, {}):
            width = rule_widths[rule][layer]
        else:
            item(False, f"{name}: rule {rule} has no width on {layer}")
            continue
        length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / scale
        entry = by_layer.setdefault(layer, {"count": 0, "length": 0.0, "narrow": [], "width": []})
        entry["count"] += 1
        entry["length"] += length
        entry["width"].append(width)
        if width < arguments.factor * minimum[layer] - 1e-6:
            entry["narrow"].append((width, start, end, tapered))

    for layer, entry in by_layer.items():
        needed = arguments.factor * minimum[layer]
        narrow = entry["narrow"]
        text = (f"{name} on {layer}: {entry['count']} segments, {entry['length']:.1f} um, "
                f"narrowest {min(entry['width']):g} um, {needed:g} um needed "
                f"({arguments.factor:g} x {minimum[layer]:g})")
        if narrow:
            width, start, end, _ = narrow[0]
            tapers = sum(1 for segment in narrow if segment[3])
            text += (f", {len(narrow)} narrower ({tapers} tapered), first at ({start[0] / scale:g}, {start[1] / scale:g})"
                     f"-({end[0] / scale:g}, {end[1] / scale:g})")
        item(not narrow, text)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

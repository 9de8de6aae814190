#!/usr/bin/env python3
"""Pin activity of a flat netlist from the net activity of a SAIF file."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
NET_LINE = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Header lines and the activity of each net of the scope, by plain name."""
    header = []
    activity = {}
    path_now = []
    section = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if line.startswith("(INSTANCE "):
                path_now.append(unescape(line.split(None, 1)[1]))
                section = None
            elif line in ("(NET", "(PORT"):
                section = line[1:]
            elif line == ")":
                if section:
                    section = None
                elif path_now:
                    path_now.pop()
            elif section:
                match = NET_LINE.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: activity line not understood: {line}")
                if path_now == scope:
                    activity[unescape(match.group(1))] = match.group(2)
            elif not path_now and line.startswith(("(SAIFVERSION", "(DIRECTION", "(DIVIDER", "(TIMESCALE", "(DURATION")):
                header.append(line)
    if not activity:
        raise ValueError(f"{path}: no nets under {'/'.join(scope)}")
    return header, activity


def net_reference(tokens, at):
    """A net name, with its bit select, starting at tokens[at]."""
    name = tokens[at]
    if name.startswith("\\"):
        return name[1:], at + 1
    if at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
        if not tokens[at + 2].isdigit():
            raise ValueError(f"part select {name}[{tokens[at + 2]}...] not handled")
        return f"{name}[{tokens[at + 2]}]", at + 4
    return name, at + 1


def read_netlist(path, top):
    """Port bits of the top module, and its cell instances with the net on each pin bit."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    statements = match.group(1).split(";")[1:]
    ports = []
    cells = {}
    for statement in statements:
        tokens = TOKEN.findall(statement)
        if tokens and tokens[0] in ("input", "output", "inout"):
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                for name in tokens[6:]:
                    if name != ",":
                        ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports += [name for name in tokens[1:] if name != ","]
            continue
        if not tokens or tokens[0] in ("wire", "assign"):
            continue
        if len(tokens) < 4 or tokens[2] != "(":
            raise ValueError(f"{path}: statement not understood: {' '.join(tokens[:8])}")
        instance = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        at = 3
        while tokens[at] != ")":
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] != "." or tokens[at + 2] != "(":
                raise ValueError(f"{path}: connection of {instance} not understood near {tokens[at:at + 4]}")
            pin = tokens[at + 1]
            at += 3
            if tokens[at] == "{":
                bits = []
                at += 1
                while tokens[at] != "}":
                    if tokens[at] == ",":
                        at += 1
                        continue
                    net, at = net_reference(tokens, at)
                    bits.append(net)
                at += 1
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            elif tokens[at] != ")":
                net, at = net_reference(tokens, at)
                pins[pin] = net
            if tokens[at] != ")":
                raise ValueError(f"{path}: connection {pin} of {instance} not closed")
            at += 1
        cells[instance] = pins
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="path of the top's instance in the input, such as tb/dut")
    parser.add_argument("--min-share", type=float, default=0.99, help="share of the netlist's nets that must have activity")
    parser.add_argument("nets", help="SAIF file with net activity")
    parser.add_argument("pins", help="SAIF file written with pin activity")
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    try:
        header, activity = read_saif(arguments.nets, scope)
        ports, cells = read_netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # names that the timer's SAIF reader cannot take
    awkward = [name for name in list(cells) + list(activity) if re.search(r"[\s()/\\]", name)]
    if awkward:
        print(f"FAIL: {len(awkward)} names with white space, parentheses or slashes, such as {awkward[0]}")
        return 1

    netlist_nets = {net for pins in cells.values() for net in pins.values()}
    missing = sorted(netlist_nets - activity.keys())
    pins_written = 0
    with open(arguments.pins, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        out.write(f'(DESIGN "{arguments.top}")\n')
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for port in sorted(ports):
            if port in activity:
                out.write(f"({port} {activity[port]})\n")
        out.write(")\n")
        for instance, pins in sorted(cells.items()):
            known = [(pin, activity[net]) for pin, net in sorted(pins.items()) if net in activity]
            if not known:
                continue
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, text in known:
                out.write(f"({pin} {text})\n")
                pins_written += 1
            out.write(")\n)\n")
        out.write(")\n" * len(scope) + ")\n")

    share = 1.0 - len(missing) / len(netlist_nets)
    print(f"{len(activity)} nets with activity in {arguments.nets}")
    print(f"{len(netlist_nets) - len(missing)} of {len(netlist_nets)} nets of the netlist's {len(cells)} cells "
          f"annotated ({100 * share:.2f}%), {pins_written} pins written to {arguments.pins}")
    if missing:
        print(f"without activity: {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
    ok = share >= arguments.min_share
    print(("PASS" if ok else "FAIL") + f": at least {100 * arguments.min_share:g}% of the nets annotated")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

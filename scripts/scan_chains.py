#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from test_si[i] to test_so[i]."""
import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$|^sg13g2_dlygate\w+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = {}
    loads = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.strip() and not net.strip().startswith("{"):
                connections[pin] = net_name(net)
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    # an assigned output port takes the loads of its source net
    for port, source in aliases.items():
        loads.setdefault(source, []).append((None, port))
    return cells, loads


def next_stops(net, cells, loads, scan_out):
    """Scan inputs and the scan output reached from a net through repeaters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            stops.append((None, inversions))
        for name, pin in loads.get(current, []):
            if name is None:
                if pin == scan_out:
                    stops.append((None, inversions))
                continue
            master, connections = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append((name, inversions))
            elif REPEATER.match(master):
                output = connections.get("X", connections.get("Y"))
                if output is not None:
                    pending.append((output, inversions + (1 if "_inv_" in master else 0)))
    return stops


def trace(chain, cells, loads):
    net = f"test_si[{chain}]"
    scan_out = f"test_so[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    while True:
        stops = next_stops(net, cells, loads, scan_out)
        if len(stops) != 1:
            where = f"after {length} flops" if length else "at its scan input"
            raise ValueError(f"{len(stops)} continuations {where} (net {net})")
        name, extra = stops[0]
        inversions += extra
        if name is None:
            return length, inversions % 2, visited
        if name in visited:
            raise ValueError(f"loops back to {name}")
        visited.add(name)
        length += 1
        net = cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"{name} has no Q net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs")
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        cells, loads = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL: netlist {arguments.netlist} not read: {error}")
        print("DONE")
        return 1

    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    plain = sorted(name for name, (master, _) in cells.items() if re.match(r"^sg13g2_(df|sdf|dl[hl])", master)
                   and name not in flops)
    chained = set()
    plusargs = []
    for chain in range(CHAINS):
        try:
            length, inverted, members = trace(chain, cells, loads)
        except ValueError as error:
            print(f"FAIL: chain {chain}: {error}")
            failed += 1
            continue
        print(f"PASS: chain {chain} traced from test_si[{chain}] to test_so[{chain}], {length} flops"
              + (", inverting" if inverted else ""))
        passed += 1
        chained |= members
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]

    # Spare flops stay off the chains with their scan inputs tied low, so that
    # a metal-only fix can use one without breaking a chain.
    spares = sorted(name for name in flops - chained if name.startswith("spare_"))
    for name in spares:
        print(f"note: {name} is a spare flop off the chains, its scan data and enable tied low")
    missing = sorted(flops - chained - set(spares))
    flops -= set(spares)
    if missing or plain:
        print(f"FAIL: {len(missing)} of {len(flops)} scan flops on no chain ({', '.join(missing[:3])}),"
              f" {len(plain)} flops or latches without scan ({', '.join(plain[:3])})")
        failed += 1
    else:
        print(f"PASS: all {len(flops)} scan flops on a chain, no other flop or latch")
        passed += 1

    with open(arguments.plusargs, "w") as stream:
        stream.write("\n".join(plusargs) + "\n")
    print("DONE")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

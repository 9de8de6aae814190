#!/usr/bin/env python3
"""List the clk_axi flops with an asynchronous reset whose output reaches a clk_core flop."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = defaultdict(list)
        for pin, nets in PIN.findall(body):
            pins[pin] = net_names(nets)
        cells[name.strip()] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    options = parser.parse_args()
    cells = read_netlist(options.netlist)
    if not cells:
        print("FAIL netlist: no cell read")
        print("0 passed, 1 failed")
        return 1

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    tied_high = {net for net, name in drivers.items() if cells[name][0].startswith("sg13g2_tiehi")}

    def clock_of(name):
        net = cells[name][1]["CLK"][0]
        for _ in range(100):
            if net in ("clk_core", "clk_axi", "clk_fab"):
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            master, pins = cells[driver]
            net = (pins.get("CLK") or pins.get("A") or [None])[0]
        return None

    flops = {name for name, (master, _) in cells.items() if re.match(r"sg13g2_s?dfrbp", master)}
    domain = {name: clock_of(name) for name in flops}
    unknown = sorted(name for name in flops if domain[name] is None)

    # forward through logic from each clk_axi flop with a live reset pin
    found = []
    for name in sorted(flops):
        if domain[name] != "clk_axi" or cells[name][1]["RESET_B"][0] in tied_high:
            continue
        frontier = list(cells[name][1].get("Q", [])) + list(cells[name][1].get("Q_N", []))
        seen = set(frontier)
        reached = None
        while frontier and reached is None:
            net = frontier.pop()
            for load, pin in loads.get(net, ()):
                if load in flops:
                    if domain[load] == "clk_core" and pin in ("D", "SCD", "RESET_B"):
                        reached = load
                        break
                    continue
                if cells[load][0].startswith("RM_"):
                    continue
                for out in OUTPUTS:
                    for next_net in cells[load][1].get(out, ()):
                        if next_net not in seen:
                            seen.add(next_net)
                            frontier.append(next_net)
        if reached:
            found.append((name, reached))

    passed = failed = 0
    if unknown:
        print(f"FAIL clock domains: {len(unknown)} flops traced to no clock port, such as {unknown[:3]}")
        failed += 1
    else:
        print(f"PASS clock domains: {len(flops)} flops traced to their clock ports")
        passed += 1
    if found:
        for flop, load in found[:10]:
            print(f"  {flop} reaches {load}")
        print(f"FAIL axi resets: {len(found)} clk_axi flops with an asynchronous reset feed the core")
        failed += 1
    else:
        print("PASS axi resets: no clk_axi flop with an asynchronous reset feeds the core")
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

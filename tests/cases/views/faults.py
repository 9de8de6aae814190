#!/usr/bin/env python3
"""A copy of a view with one fault, for the failing cases of the view checks."""

import argparse
import re
import sys


def move_pin(text, name):
    """The first shape of the pin, 0.48 um (one track) further along x."""
    pin = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not pin:
        sys.exit(f"no pin {name}")
    rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = pin.group(0).replace(rect.group(0), f"RECT  {x0 + 0.48:.3f} {y0:.3f} {x1 + 0.48:.3f} {y1:.3f} ;", 1)
    return text.replace(pin.group(0), moved, 1)


def shift_setup(text, name):
    """Every setup value of the pin 50 ps later."""
    start = text.index(f'pin("{name}")')
    end = text.index("\n    pin(", start + 1)
    block = text[start:end]
    setup = block.index("timing_type : setup_rising")
    close = block.index("\n      }\n", setup)

    def later(match):
        return ",".join(f"{float(value) + 0.05:.5f}" for value in match.group(1).split(","))

    changed = block[:setup] + re.sub(r'(?<=")([-\d.,]+)(?=")', later, block[setup:close]) + block[close:]
    return text[:start] + changed + text[end:]


def drop_cell(text, name):
    """The first instance of the cell left out."""
    instance = re.search(rf"^ *{re.escape(name)} \S+ \(.*?\);\n", text, re.S | re.M)
    if not instance:
        sys.exit(f"no instance of {name}")
    return text.replace(instance.group(0), "", 1)


def drop_net(text, name):
    """The parasitics of the net left out."""
    index = re.search(rf"^\*(\d+) {re.escape(name)}$", text, re.M)
    if not index:
        sys.exit(f"no net {name} in the name map")
    net = re.search(rf"^\*D_NET \*{index.group(1)} .*?^\*END\n\n?", text, re.S | re.M)
    return text.replace(net.group(0), "", 1)


def rename_port(text, name):
    """Every constraint on the port given to a name that the design lacks."""
    return text.replace(f"[get_ports {{{name}}}]", f"[get_ports {{{name}_x}}]")


FAULTS = {"move_pin": move_pin, "shift_setup": shift_setup, "drop_cell": drop_cell,
          "drop_net": drop_net, "rename_port": rename_port}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("name", help="the pin, cell, net or port")
    parser.add_argument("view")
    parser.add_argument("copy")
    options = parser.parse_args()
    text = open(options.view).read()
    changed = FAULTS[options.fault](text, options.name)
    if changed == text:
        sys.exit(f"{options.fault} {options.name} changed nothing in {options.view}")
    with open(options.copy, "w") as handle:
        handle.write(changed)
    print(f"{options.copy}: {options.view} with {options.fault} {options.name}")


if __name__ == "__main__":
    main()

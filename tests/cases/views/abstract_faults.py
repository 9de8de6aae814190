#!/usr/bin/env python3
"""A copy of a LEF abstract with one fault, for the failing cases of the abstract comparison."""

import argparse
import re
import sys


def pin_block(text, name):
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"no pin {name}")
    return block


def swap_pins(text, name):
    """The pin and the one after it in the file swapped."""
    first = pin_block(text, name)
    following = re.match(r"  PIN (\S+)\n", text[first.end():])
    if not following:
        sys.exit(f"no pin after {name}")
    second = pin_block(text, following.group(1))
    return text[:first.start()] + second.group(0) + first.group(0) + text[second.end():]


def drop_obstruction(text, layer):
    """The obstruction of the layer left out."""
    obstruction = re.search(rf"^    LAYER {re.escape(layer)} ;\n(?:^     RECT .*\n)+", text, re.M)
    if not obstruction:
        sys.exit(f"no obstruction on {layer}")
    return text.replace(obstruction.group(0), "", 1)


def add_property(text, name):
    """A PROPERTY statement in the pin, which the comparison does not read."""
    block = pin_block(text, name)
    changed = block.group(0).replace("\n", "\n    PROPERTY spare 1 ;\n", 1)
    return text.replace(block.group(0), changed, 1)


FAULTS = {"swap_pins": swap_pins, "drop_obstruction": drop_obstruction, "add_property": add_property}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("name", help="the pin or layer")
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

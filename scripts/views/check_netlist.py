#!/usr/bin/env python3
"""Cell counts of the netlist views, as yosys reads them, against the components of the routed DEF."""

import argparse
import fnmatch
import re
import sys


def stat_cells(path):
    """The cell count of yosys's stat report of one module."""
    counts = [int(match.group(1)) for match in re.finditer(r"^\s+(\d+)\s+cells$", open(path).read(), re.M)]
    if len(counts) != 1:
        sys.exit(f"{path}: expected one cell count, found {len(counts)}")
    return counts[0]


def def_components(path, physical):
    total = declared = removed = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                total += 1
                master = line.split()[2]
                if any(fnmatch.fnmatch(master, pattern) for pattern in physical):
                    removed += 1
    if not inside or total != declared:
        sys.exit(f"{path}: COMPONENTS declares {declared}, {total} read")
    return total, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--physical", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="yosys stat of the netlist")
    parser.add_argument("--pg-netlist", required=True, help="yosys stat of the netlist with supplies")
    options = parser.parse_args()

    total, physical = def_components(options.layout, options.physical)
    netlist = stat_cells(options.netlist)
    supplied = stat_cells(options.pg_netlist)
    errors = []
    if netlist != total - physical:
        errors.append(f"netlist: {netlist} cells, the DEF {total} less {physical} fill and decap cells")
    if supplied != total:
        errors.append(f"netlist with supplies: {supplied} cells, the DEF {total}")
    for error in errors:
        print(f"FAIL: {error}")
    print(f"netlists: {netlist} cells without supplies, {supplied} with supplies; {options.layout}: "
          f"{total} components, {physical} of them fill and decap")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Port timing of the block's Liberty model against the block's own timing of the same ports."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# the bit that binds: the latest setup and late arrival, the largest hold and
# the earliest early arrival
WORST = {"setup": max, "hold": max, "late": max, "early": min, "latency_max": max, "latency_min": min}


def load(path):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            figures[(row["port"], row["figure"])] = (row["clock"], row["ns"])
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--unchecked", nargs="*", default=[])
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    block = load(options.block)
    model = load(options.model)
    errors = []
    for missing in sorted(set(block) ^ set(model)):
        errors.append(f"{missing[0]} {missing[1]}: only in {'the block' if missing in block else 'the model'}")

    groups = defaultdict(list)
    for figure in sorted(set(block) & set(model)):
        port, kind = figure
        clock, block_ns = block[figure]
        model_ns = model[figure][1]
        if "none" in (block_ns, model_ns):
            errors.append(f"{port} {kind}: no path in the {'block' if block_ns == 'none' else 'model'}")
            continue
        difference = float(model_ns) - float(block_ns)
        if abs(difference) > options.tolerance:
            errors.append(f"{port} {kind}: model {float(model_ns):.4f} ns, block {float(block_ns):.4f} ns, "
                          f"{difference:+.4f} ns")
        bus = re.sub(r"\[\d+\]$", "", port)
        groups[(bus, kind)].append((float(block_ns), float(model_ns), port, clock))

    order = {"setup": 0, "hold": 1, "late": 2, "early": 3, "latency_min": 4, "latency_max": 5}
    with open(options.table, "w") as handle:
        handle.write("corner\tport\tbits\tclock\tfigure\tworst bit\tblock_ns\tmodel_ns\tdifference_ns\tlargest_difference_ns\n")
        for (bus, kind), rows in sorted(groups.items(), key=lambda item: (order[item[0][1]], item[0][0])):
            block_ns, model_ns, port, clock = WORST[kind](rows, key=lambda row: row[0])
            largest = max((row[1] - row[0] for row in rows), key=abs)
            handle.write(f"{options.corner}\t{bus}\t{len(rows)}\t{clock}\t{kind}\t{port}\t{block_ns:.4f}\t"
                         f"{model_ns:.4f}\t{model_ns - block_ns:+.4f}\t{largest:+.4f}\n")
        for port in options.unchecked:
            handle.write(f"{options.corner}\t{port}\t1\t-\tnot compared\t-\t-\t-\t-\t-\n")

    compared = sum(len(rows) for rows in groups.values())
    for error in errors:
        print(f"FAIL: {error}")
    largest = max((abs(row[1] - row[0]) for rows in groups.values() for row in rows), default=0.0)
    print(f"{options.corner}: {compared} figures compared, largest difference {largest:.4f} ns, "
          f"tolerance {options.tolerance} ns, {len(errors)} failed, not compared: {' '.join(options.unchecked) or 'none'}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

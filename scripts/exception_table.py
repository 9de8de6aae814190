#!/usr/bin/env python3
"""The table of endpoints under each timing exception, from the files of exception_endpoints.tcl."""

import argparse
import sys
from collections import Counter, defaultdict

LISTED = 12


def read(paths):
    """Exceptions in file order, and the endpoints of each start point."""
    exceptions = []
    starts = defaultdict(list)
    endpoints = defaultdict(set)
    errors = []
    for path in paths:
        ended = False
        for number, line in enumerate(open(path), start=1):
            field = line.rstrip("\n").split("\t")
            if field[0] == "exception" and len(field) == 6:
                _, mode, index, command, options, count = field
                exceptions.append({"mode": mode, "index": index, "command": command,
                                   "options": options, "count": int(count)})
            elif field[0] == "from" and len(field) == 5:
                _, mode, index, start, count = field
                starts[(mode, index)].append((start, int(count)))
            elif field[0] == "endpoint" and len(field) == 5:
                _, mode, index, start, pin = field
                endpoints[(mode, index, start)].add(pin)
            elif field[0] == "end" and len(field) == 3:
                ended = True
            else:
                errors.append(f"{path}:{number}: cannot read the line: {line.strip()}")
        if not ended:
            errors.append(f"{path}: no end line, so the session that wrote it did not finish")
    for (mode, index), rows in starts.items():
        for start, count in rows:
            if len(endpoints[(mode, index, start)]) != count:
                errors.append(f"{mode} exception {index} from {start}: {count} endpoints counted, "
                              f"{len(endpoints[(mode, index, start)])} listed")
    return exceptions, starts, endpoints, errors


def summary(pins):
    """The pins themselves where they are few, else a count of each pin name."""
    if len(pins) <= LISTED:
        return ", ".join(f"``{pin}``" for pin in sorted(pins))
    kinds = Counter(pin.rsplit("/", 1)[-1] for pin in pins)
    return ", ".join(f"{count:,} {kind}" for kind, count in kinds.most_common())


def key(exception, start):
    return (exception["mode"], exception["command"], exception["options"], start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="one file of exception_endpoints.tcl for each mode")
    parser.add_argument("--rst", help="the table as a reStructuredText list table")
    parser.add_argument("--baseline", nargs="+", help="the same files of another run, to list what changed")
    options = parser.parse_args()

    exceptions, starts, endpoints, errors = read(options.files)
    if not exceptions:
        errors.append("no exception in any file")
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)

    rows = []
    for exception in exceptions:
        for start, count in starts[(exception["mode"], exception["index"])]:
            pins = endpoints[(exception["mode"], exception["index"], start)]
            rows.append((exception, start, pins))
    total = sum(exception["count"] for exception in exceptions)

    for exception, start, pins in rows:
        print(f"{exception['mode']}\t{exception['command']} {exception['options']}\t{start}\t{len(pins)}\t{summary(pins)}")
    for exception in exceptions:
        print(f"{exception['mode']}\t{exception['command']} {exception['options']}\tall\t{exception['count']}")
    print(f"total\t{len(exceptions)} exceptions\t{total} endpoints")

    if options.rst:
        lines = [".. list-table::", "   :header-rows: 1", "",
                 "   * - mode", "     - exception", "     - from", "     - endpoints", "     - endpoint pins"]
        for exception, start, pins in rows:
            lines += [f"   * - ``{exception['mode']}``",
                      f"     - ``{exception['command']} {exception['options']}``",
                      f"     - ``{start}``",
                      f"     - {len(pins):,}",
                      f"     - {summary(pins)}"]
        with open(options.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if options.baseline:
        old_exceptions, old_starts, old_endpoints, old_errors = read(options.baseline)
        for error in old_errors:
            print(f"FAIL: baseline: {error}")
        if old_errors:
            sys.exit(1)
        old = {}
        for exception in old_exceptions:
            for start, _ in old_starts[(exception["mode"], exception["index"])]:
                old[key(exception, start)] = old_endpoints[(exception["mode"], exception["index"], start)]
        new = {key(exception, start): pins for exception, start, pins in rows}
        changes = 0
        for name in sorted(set(old) | set(new)):
            added = sorted(new.get(name, set()) - old.get(name, set()))
            removed = sorted(old.get(name, set()) - new.get(name, set()))
            label = f"{name[0]} {name[1]} {name[2]} from {name[3]}"
            for pin in added:
                print(f"added\t{label}\t{pin}")
            for pin in removed:
                print(f"removed\t{label}\t{pin}")
            changes += len(added) + len(removed)
        old_total = sum(exception["count"] for exception in old_exceptions)
        print(f"against the baseline: {old_total} endpoints then, {total} now, {changes} endpoint rows changed")


if __name__ == "__main__":
    main()

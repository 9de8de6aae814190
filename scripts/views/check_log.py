#!/usr/bin/env python3
"""Verdicts on sta's read-back of the SPEF and the SDC views, from its log."""

import argparse
import fnmatch
import re
import sys


def section(lines, start, end):
    """Lines between the marker that starts with start and the one with end."""
    first = next((at for at, line in enumerate(lines) if line.startswith(start)), None)
    last = next((at for at, line in enumerate(lines) if line.startswith(end)), None)
    if first is None or last is None or last < first:
        return None
    return lines[first + 1:last]


def messages(lines):
    return [line for line in lines if re.match(r"(Warning|Error)\b", line)]


def spef(path):
    lines = open(path).read().splitlines()
    errors = []
    reading = section(lines, "=== read_spef", "=== annotation")
    annotation = section(lines, "=== annotation", "=== end")
    if reading is None or annotation is None:
        return [f"{path}: the read-back did not finish"], ""
    errors += [f"reading: {line}" for line in messages(reading + annotation)]
    found = [re.match(r"Found (\d+) (partially )?unannotated drivers\.", line) for line in annotation]
    found = [match for match in found if match]
    if len(found) != 2:
        return errors + [f"{path}: no annotation report"], ""
    unannotated = int(found[0].group(1))
    partial = int(found[1].group(1))
    listed = [re.match(r"unannotated (\S+) loads (\S+)$", line) for line in annotation if line.startswith("unannotated")]
    if partial:
        errors.append(f"{partial} drivers are partially annotated")
    if len(listed) != unannotated + partial or None in listed:
        errors.append(f"{unannotated} unannotated drivers reported, {len(listed)} listed")
    loaded = [match.group(1) for match in listed if match and match.group(2) != "0"]
    for name in loaded:
        errors.append(f"{name} drives loads and has no parasitics")
    summary = (f"{unannotated} drivers without parasitics, each on a net with no load (listed in {path}), "
               f"{partial} partially annotated")
    return errors, summary


def sdc(path, accepted, bounded):
    lines = open(path).read().splitlines()
    errors = []
    reading = section(lines, "=== read_sdc", "=== check_setup")
    checking = section(lines, "=== check_setup", "=== end")
    if reading is None or checking is None:
        return [f"{path}: the read-back did not finish"], ""
    errors += [f"reading: {line}" for line in messages(reading)]
    clocks = [line for line in reading if line.startswith("=== clocks")]
    if not clocks or len(clocks[0].split()) < 3:
        errors.append("the SDC defines no clock")
    listed = []
    at = 0
    while at < len(checking):
        line = checking[at]
        at += 1
        if not re.match(r"(Warning|Error)\b", line):
            continue
        names = []
        while at < len(checking) and checking[at].startswith(" "):
            names.append(checking[at].strip())
            at += 1
        if "input ports missing set_input_delay" in line and names and set(names) <= set(accepted):
            listed.append(f"{line.split(': ', 1)[-1]} ({' '.join(names)}, bounded by set_max_delay)")
        elif "unconstrained endpoint" in line and names and \
                all(any(fnmatch.fnmatchcase(name, pattern) for pattern in bounded) for name in names):
            listed.append(f"{line.split(': ', 1)[-1]} ({' '.join(names)}, bounded by set_max_delay)")
        else:
            errors.append(f"check_setup: {line} {' '.join(names)}")
    summary = f"{clocks[0][4:] if clocks else 'no clocks'}; check_setup: " + ("; ".join(listed) or "clean")
    return errors, summary


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--spef")
    group.add_argument("--sdc")
    parser.add_argument("--accepted", nargs="*", default=[], help="ports that may lack an input delay")
    parser.add_argument("--bounded", nargs="*", default=[], help="endpoints under set_max_delay alone")
    options = parser.parse_args()
    if options.spef:
        errors, summary = spef(options.spef)
        path = options.spef
    else:
        errors, summary = sdc(options.sdc, options.accepted, options.bounded)
        path = options.sdc
    for error in errors:
        print(f"FAIL: {error}")
    print(f"{path}: {'FAIL' if errors else 'PASS'}: {summary}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Table of the worst setup and hold slack through each pin of the nets
that a metal-only change joins, over every mode and corner, with release
1.1's figure for the pins that it has."""
import argparse
import csv
import sys
from pathlib import Path


def read(folder, modes, corners):
    found = {}
    for mode in modes:
        for corner in corners:
            path = Path(folder) / f"{mode}-{corner}.tsv"
            with open(path) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    for side in ("setup", "hold"):
                        value = row[f"{side}_ns"]
                        if value == "absent":
                            continue
                        key = (row["pin"], side)
                        slack = None if value == "none" else float(value)
                        entry = (slack, mode, corner, row[f"{side}_end"])
                        old = found.get(key)
                        if old is None or (slack is not None and (old[0] is None or slack < old[0])):
                            found[key] = entry
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--base", help="folder of the same report on release 1.1")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        new = read(args.folder, args.modes, args.corners)
        old = read(args.base, args.modes, args.corners) if args.base else {}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: report not read: {error}")
        return 1
    if not new:
        print("FAIL: no pin timed")
        return 1

    pins = sorted({pin for pin, _ in new})
    worst = {}
    with open(args.table, "w") as stream:
        stream.write("pin\tsetup_ns\tsetup_mode_corner\tsetup_1_1_ns\thold_ns\thold_mode_corner\thold_1_1_ns\n")
        for pin in pins:
            row = [pin]
            for side in ("setup", "hold"):
                slack, mode, corner, _ = new.get((pin, side), (None, "-", "-", "-"))
                before = old.get((pin, side), (None,))[0]
                row += ["untimed" if slack is None else f"{slack:.3f}", f"{mode} {corner}",
                        "-" if before is None else f"{before:.3f}"]
                if slack is not None and (side not in worst or slack < worst[side][0]):
                    worst[side] = (slack, pin, mode, corner)
            stream.write("\t".join(row) + "\n")

    print(f"{len(pins)} pins on the changed nets, {len(args.modes)} modes, corners {' '.join(args.corners)}")
    for mode in args.modes:
        for corner in args.corners:
            parts = []
            for side in ("setup", "hold"):
                one = read(args.folder, [mode], [corner])
                slack = min((entry[0] for (_, kind), entry in one.items() if kind == side and entry[0] is not None),
                            default=None)
                text = f"{side} {slack:.3f} ns" if slack is not None else f"{side} untimed"
                if args.base:
                    before = read(args.base, [mode], [corner])
                    slack = min((entry[0] for (_, kind), entry in before.items()
                                 if kind == side and entry[0] is not None), default=None)
                    text += f" (release 1.1 {slack:.3f})" if slack is not None else ""
                parts.append(text)
            print(f"{mode} {corner}: worst {', '.join(parts)}")
    status = 0
    for side in ("setup", "hold"):
        if side not in worst:
            print(f"FAIL: no {side} path through the changed nets")
            status = 1
            continue
        slack, pin, mode, corner = worst[side]
        verdict = "PASS" if slack >= 0 else "FAIL"
        print(f"{verdict}: worst {side} slack {slack:.3f} ns through {pin} ({mode}, {corner})")
        if slack < 0:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

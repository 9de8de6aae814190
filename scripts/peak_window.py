#!/usr/bin/env python3
"""Peak window of the workload run, and its rejection and pass-through stimulus."""
import argparse
import re
import sys

SHARE = re.compile(r"^workload: (\d+) of (\d+) pixels of the peak window \(([\d.]+)%, (\d+) valid\) reject in both refit passes$")
HELD = re.compile(r"^workload: pt_in unchanged in (\d+) of (\d+) fabric cycles of the peak window, (\d+) of (\d+) bits changed")
FIGURE = re.compile(r"^FIGURE (peak_start_ns|peak_end_ns) ([\d.]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min-share", type=float, required=True, help="least share of pixels that reject in both passes")
    parser.add_argument("--window", help="file written with the window's start and end in ps")
    parser.add_argument("log")
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS: " if ok else "FAIL: ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        lines = [line.rstrip("\n") for line in open(arguments.log)]
    except OSError as error:
        item(False, f"no workload log: {error}")
        lines = []

    errors = [line for line in lines if line.startswith("ERROR")]
    finished = [line for line in lines if line.startswith("BENCH ")]
    item(finished == ["BENCH PASS"] and not errors,
         f"workload run: {finished[-1] if finished else 'no verdict'}, {len(errors)} errors")

    share = [SHARE.match(line) for line in lines if SHARE.match(line)]
    if share:
        both, pixels, valid = (int(share[0].group(index)) for index in (1, 2, 4))
        item(pixels > 0 and both >= arguments.min_share * pixels,
             f"{both} of {pixels} pixels ({valid} valid) reject in both refit passes, "
             f"{100 * both / max(pixels, 1):.1f}% against at least {100 * arguments.min_share:g}%")
    else:
        item(False, "no line on the pixels that reject in both passes")

    held = [HELD.match(line) for line in lines if HELD.match(line)]
    if held:
        unchanged, cycles, changed, width = (int(held[0].group(index)) for index in (1, 2, 3, 4))
        item(cycles > 0 and unchanged == 0 and changed == width,
             f"pt_in unchanged in {unchanged} of {cycles} fabric cycles, {changed} of {width} bits changed")
    else:
        item(False, "no line on the pass-through stimulus")

    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) == 2 and figures["peak_end_ns"] > figures["peak_start_ns"]:
        start = round(1000 * figures["peak_start_ns"])
        end = round(1000 * figures["peak_end_ns"])
        item(True, f"peak window {figures['peak_start_ns']} to {figures['peak_end_ns']} ns")
        if arguments.window:
            with open(arguments.window, "w") as out:
                out.write(f"{start} {end}\n")
    else:
        item(False, f"peak window not printed: {figures}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

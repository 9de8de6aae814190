#!/usr/bin/env python3
"""PASS and FAIL lines of a check's logs, where a missing log or one without DONE fails."""
import os
import sys


def main():
    passed = failed = 0
    for path in sys.argv[1:]:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            with open(path, errors="replace") as stream:
                lines = stream.read().splitlines()
        except OSError:
            print(f"FAIL: {name}: no log at {path}")
            failed += 1
            continue
        for line in lines:
            if line.startswith("PASS: "):
                passed += 1
                print(f"PASS: {name}: {line[6:]}")
            elif line.startswith("FAIL: "):
                failed += 1
                print(f"FAIL: {name}: {line[6:]}")
            elif line.startswith("note: "):
                print(f"  {name}: {line[6:]}")
        if "DONE" not in lines:
            failed += 1
            print(f"FAIL: {name}: the run did not finish, see {path}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

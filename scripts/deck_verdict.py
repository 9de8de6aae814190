#!/usr/bin/env python3
"""Verdict of the whole DRC deck: every item passes but the rules that need the chip's fill."""
import json
import sys


def main():
    report, listed = sys.argv[1:]
    try:
        drc = json.load(open(report))["checks"]["drc"]
        items = drc["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: no drc result in {report}: {error}")
        return 1
    fill = {}
    for line in open(listed):
        if line.strip():
            rule, reason = line.split(None, 1)
            fill[f"rule/{rule}"] = reason.strip()
    failed = 0
    for item in items:
        if item["status"] == "pass":
            print(f"PASS: {item['name']}")
        elif item["name"] in fill:
            print(f"chip fill: {item['name']}: {item.get('text', '')} ({fill[item['name']]})")
        else:
            print(f"FAIL: {item['name']}: {item.get('text', '')}")
            failed += 1
    if not items:
        print("FAIL: the drc check has no items")
        failed += 1
    print(f"drc-deck: {sum(i['status'] == 'pass' for i in items)} passed, "
          f"{sum(i['name'] in fill and i['status'] != 'pass' for i in items)} left to the chip's fill, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

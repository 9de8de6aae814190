#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def last_values(path):
    # the flow's metrics files repeat a key once per router call, and the last one stands
    pairs = json.loads(path.read_text(), object_pairs_hook=lambda items: items)
    return {key: value for key, value in pairs}


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    parser = argparse.ArgumentParser(description="router violations and final slack of a flow run")
    parser.add_argument("--work", default="build/flow", help="the flow's work folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="tarnow_pse")
    args = parser.parse_args()

    work = Path(args.work)
    failures = []
    keys = pending_keys(Path(args.pending))

    # router
    route_metrics = work / "logs" / "5_2_route.json"
    drc_report = work / "reports" / "5_route_drc.rpt"
    if not route_metrics.exists() or not drc_report.exists():
        failures.append(f"no router result ({route_metrics}, {drc_report})")
    else:
        metrics = last_values(route_metrics)
        in_report = len(re.findall(r"^violation type:", drc_report.read_text(), re.M))
        for key in ("detailedroute__route__drc_errors", "detailedroute__antenna__violating__nets"):
            if key not in metrics:
                failures.append(f"{route_metrics} has no {key}")
        drc = metrics.get("detailedroute__route__drc_errors")
        antenna = metrics.get("detailedroute__antenna__violating__nets")
        print(f"router: {drc} violations after the last route, {in_report} in {drc_report.name}, "
              f"{antenna} nets with antenna violations")
        if drc or in_report or antenna:
            failures.append("the router left violations")

    # slack of the flow's final report
    report_metrics = work / "logs" / "6_report.json"
    if not report_metrics.exists():
        failures.append(f"no final report ({report_metrics})")
    else:
        metrics = last_values(report_metrics)
        for kind in ("setup", "hold"):
            key = f"finish__timing__{kind}__ws"
            if key not in metrics:
                failures.append(f"{report_metrics} has no {key}")
                continue
            slack = float(metrics[key])
            tns = metrics.get(f"finish__timing__{kind}__tns")
            note = ""
            if slack < 0:
                if listed(keys, f"{args.name}:slack") or listed(keys, f"{args.name}:slack:{kind}*"):
                    note = ", listed in " + args.pending
                else:
                    failures.append(f"{kind} slack {slack} ns is negative and not listed in {args.pending}")
            print(f"final report: worst {kind} slack {slack:.3f} ns, total {tns}{note}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: no router violation, and no negative slack that is not listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

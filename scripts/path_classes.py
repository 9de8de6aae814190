#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SKEW_NS = 0.3
SETUP_NS = 0.5
WIRE_SHARE = 0.25
REACH_UM = 500.0
WEAK_LOAD_FF = 100.0
DEPTH = 20
FANOUT = 8

HEADER_LINES = [
    re.compile(r"^Startpoint: (?P<start>\S+)"),
    re.compile(r"^Endpoint: (?P<end>\S+)"),
    re.compile(r"^\s+\(.*\)$"),
    re.compile(r"^Path Group: \S+$"),
    re.compile(r"^Path Type: max$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^-+$"),
]
POINT = re.compile(r"^(?P<numbers>[\s\d.\-]+?)\s+(?P<edge>[\^v])\s+(?P<name>\S+)(?:\s+\((?P<cell>[^)]+)\))?$")
STEP = re.compile(r"^\s+(?P<increment>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?P<what>clock \S+ \((?:rise|fall) edge\)|clock source latency"
                  r"|clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism|library setup time|input external delay"
                  r"|output external delay|clock network delay \(propagated\))$")
TOTAL = re.compile(r"^\s+(?P<time>-?[\d.]+)\s+(?P<what>data arrival time|data required time)$")
SLACK = re.compile(r"^\s+(?P<slack>-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$")


class ParseError(Exception):
    pass


def read_endpoints(path):
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["slack_ns", "endpoint", "startpoint", "start_unit", "end_unit"]:
        raise ParseError(f"{path}:1: not an endpoint table")
    classes = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5:
            raise ParseError(f"{path}:{number}: {len(row)} fields, 5 expected")
        try:
            slack = float(row[0])
        except ValueError:
            raise ParseError(f"{path}:{number}: slack {row[0]!r} is not a number")
        entry = classes.setdefault((row[3], row[4]), {"endpoints": 0, "worst": slack})
        entry["endpoints"] += 1
        entry["worst"] = min(entry["worst"], slack)
    return classes


def new_path(start_unit, end_unit, slack):
    return {"start_unit": start_unit, "end_unit": end_unit, "class_slack": slack, "start": None, "end": None,
            "launch": [], "capture": [], "steps": {}, "section": "launch", "slack": None, "stages": {}, "first_stage": None}


def parse_report(path):
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    paths = []
    current = None
    declared = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{number}"
        if declared is not None:
            raise ParseError(f"{where}: text after the closing line")
        fields = line.split("\t")
        if fields[0] == "class":
            if len(fields) != 4:
                raise ParseError(f"{where}: class line with {len(fields)} fields")
            current = new_path(fields[1], fields[2], float(fields[3]))
            paths.append(current)
            continue
        if fields[0] == "end":
            match = re.fullmatch(r"(\d+) classes", fields[1] if len(fields) == 2 else "")
            if not match:
                raise ParseError(f"{where}: closing line not understood")
            declared = int(match.group(1))
            continue
        if current is None:
            raise ParseError(f"{where}: text before the first class")
        if fields[0] == "stage":
            if len(fields) != 10:
                raise ParseError(f"{where}: stage line with {len(fields)} fields")
            stage = {"cell": fields[2], "x": float(fields[3]), "y": float(fields[4]), "net": fields[5],
                     "loads": int(fields[6]), "reach": float(fields[7]), "source": fields[8], "flags": fields[9]}
            current["stages"][fields[1]] = stage
            if current["first_stage"] is None:
                current["first_stage"] = fields[1]
            continue
        if not line.strip():
            continue
        header = next((pattern.match(line) for pattern in HEADER_LINES if pattern.match(line)), None)
        if header:
            if "start" in header.groupdict():
                current["start"] = header.group("start")
            if "end" in header.groupdict():
                current["end"] = header.group("end")
            continue
        match = STEP.match(line)
        if match:
            what = match.group("what")
            key = "edge" if what.endswith("edge)") else what
            if key == "edge" and "edge" in current["steps"].get("launch", {}):
                current["section"] = "capture"
            current["steps"].setdefault(current["section"], {})[key] = (float(match.group("increment")), float(match.group("time")))
            continue
        match = TOTAL.match(line)
        if match:
            current[match.group("what")] = float(match.group("time"))
            continue
        match = SLACK.match(line)
        if match:
            if current["slack"] is not None:
                raise ParseError(f"{where}: a second slack line in one class")
            current["slack"] = float(match.group("slack"))
            continue
        match = POINT.match(line)
        if match:
            numbers = match.group("numbers").split()
            if len(numbers) not in (3, 5):
                raise ParseError(f"{where}: {len(numbers)} figures on a path point")
            values = [float(value) for value in numbers]
            point = {"name": match.group("name"), "cell": match.group("cell") or "", "output": len(values) == 5}
            if point["output"]:
                point.update(fanout=int(values[0]), cap=values[1], slew=values[2], delay=values[3], time=values[4])
            else:
                point.update(fanout=0, cap=0.0, slew=values[0], delay=values[1], time=values[2])
            current[current["section"]].append(point)
            continue
        raise ParseError(f"{where}: line not understood: {line.strip()[:80]}")
    if declared is None:
        raise ParseError(f"{path}: no closing line, the report is cut short")
    if declared != len(paths):
        raise ParseError(f"{path}: {len(paths)} classes, the closing line says {declared}")
    for entry in paths:
        name = f"{path}: class {entry['start_unit']} to {entry['end_unit']}"
        for key in ("start", "end", "slack", "data arrival time", "data required time"):
            if entry.get(key) is None:
                raise ParseError(f"{name}: no {key}")
        if not entry["stages"]:
            raise ParseError(f"{name}: no stage lines")
        if abs(entry["slack"] - entry["class_slack"]) > 0.0006:
            raise ParseError(f"{name}: reported slack {entry['slack']} against {entry['class_slack']} found")
    return paths


def figures(entry):
    launch = entry["launch"]
    start_prefix = entry["start"] + "/"
    first = next((index for index, point in enumerate(launch) if point["name"].startswith(start_prefix)), None)
    if first is None:
        raise ParseError(f"class {entry['start_unit']} to {entry['end_unit']}: startpoint {entry['start']} not on the path")
    launch_edge = entry["steps"]["launch"]["edge"][1]
    if launch[first]["output"]:
        launch_latency = 0.0
        data = launch[first:]
    else:
        launch_latency = launch[first]["time"] - launch_edge
        data = launch[first + 1:]
    capture = entry["capture"]
    if not capture:
        raise ParseError(f"class {entry['start_unit']} to {entry['end_unit']}: no capture clock path")
    capture_latency = capture[-1]["time"] - entry["steps"]["capture"]["edge"][1]
    setup = -entry["steps"]["capture"].get("library setup time", (0.0, 0.0))[0]
    outputs = [point for point in data if point["output"]]
    wire = sum(point["delay"] for point in data if not point["output"])
    cells = sum(point["delay"] for point in outputs)
    worst = max(outputs, key=lambda point: point["delay"])
    weak = [point for point in outputs if re.search(r"_1$", point["cell"]) and point["cap"] >= WEAK_LOAD_FF]
    reach = max(stage["reach"] for stage in entry["stages"].values())
    register = entry["stages"][entry["first_stage"]]
    result = {
        "data": wire + cells, "wire": wire, "depth": len(outputs) - 1, "fanout": max(point["fanout"] for point in outputs),
        "worst": worst, "weak": len(weak), "reach": reach, "launch_latency": launch_latency,
        "capture_latency": capture_latency, "setup": setup, "register": register,
    }
    causes = []
    if launch_latency - capture_latency >= SKEW_NS:
        causes.append(f"capture clock {launch_latency - capture_latency:.2f} ns ahead")
    if setup >= SETUP_NS:
        causes.append(f"setup time {setup:.2f} ns")
    if wire >= WIRE_SHARE * result["data"] or reach >= REACH_UM:
        causes.append(f"wire ({wire:.2f} ns, {reach:.0f} um reach)")
    if weak:
        causes.append(f"{len(weak)} size-1 drivers on {WEAK_LOAD_FF:.0f} fF or more")
    if result["depth"] >= DEPTH:
        causes.append(f"depth {result['depth']}")
    if result["fanout"] >= FANOUT:
        causes.append(f"fanout {result['fanout']}")
    result["cause"] = ", ".join(causes) if causes else "none over the thresholds"
    return result


def table(mode, classes, paths):
    by_key = {(entry["start_unit"], entry["end_unit"]): entry for entry in paths}
    if set(by_key) != set(classes):
        missing = sorted(set(classes) - set(by_key))
        extra = sorted(set(by_key) - set(classes))
        raise ParseError(f"{mode}: report and endpoint table disagree (no report for {missing}, no endpoints for {extra})")
    rows = []
    for key in sorted(classes, key=lambda key: classes[key]["worst"]):
        entry = by_key[key]
        result = figures(entry)
        worst = result["worst"]
        register = result["register"]
        rows.append([
            f"{key[0]} to {key[1]}", str(classes[key]["endpoints"]), f"{classes[key]['worst']:+.3f}",
            f"{result['data']:.2f}", f"{result['wire']:.2f}", str(result["depth"]),
            f"{worst['name'].rsplit('/', 1)[0]} ({worst['cell']}, {worst['cap']:.0f} fF, {worst['slew']:.2f} ns slew, {worst['delay']:.2f} ns)",
            f"{result['launch_latency']:.2f} / {result['capture_latency']:.2f}", f"{result['setup']:+.2f}",
            f"({register['x']:.0f}, {register['y']:.0f})", result["cause"],
        ])
    return rows


COLUMNS = ["class", "endpoints", "worst slack (ns)", "data path (ns)", "wire (ns)", "depth", "slowest stage",
           "launch / capture latency (ns)", "setup (ns)", "launching cell at (um)", "cause"]


def write_rst(handle, mode, corner, limit, rows):
    handle.write(f".. list-table:: setup endpoints under {limit:+.3f} ns, {mode}, {corner}\n   :header-rows: 1\n\n")
    for row in [COLUMNS] + rows:
        handle.write("\n".join(("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)) + "\n")
    handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description="setup path classes from the reports of path_classes.tcl")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--table", type=Path)
    arguments = parser.parse_args()

    try:
        results = []
        for mode in arguments.modes:
            classes = read_endpoints(arguments.folder / f"endpoints_{mode}.tsv")
            paths = parse_report(arguments.folder / f"paths_{mode}.rpt")
            results.append((mode, classes, table(mode, classes, paths)))
    except (ParseError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    output = open(arguments.table, "w") if arguments.table else None
    for mode, classes, rows in results:
        endpoints = sum(entry["endpoints"] for entry in classes.values())
        print(f"{mode} {arguments.corner}: {endpoints} setup endpoints under {arguments.limit:+.3f} ns in {len(rows)} classes")
        for row in rows:
            print("  " + " | ".join(row))
        if output:
            write_rst(output, mode, arguments.corner, arguments.limit, rows)
    if output:
        output.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())

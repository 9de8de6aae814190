#!/usr/bin/env python3
"""Power of a sign-off run's instance table by unit and by kind of cell."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import KINDS  # noqa: E402

MACRO_GROUPS = [
    ("table copy 0", re.compile(r"^u_table0_\d")),
    ("table copy 1", re.compile(r"^u_table1_\d")),
    ("table copy 2", re.compile(r"^g_copy2\.")),
    ("sample banks", re.compile(r"^u_sbank\d")),
    ("gradient banks", re.compile(r"^u_gbank\d")),
]
PIPE_PARTS = re.compile(r"^u_pixel_pipe\.(g_fit_pass\[\d+\]|g_select_pass\[\d+\]|u_normalize)\.")
SYNCHRONIZERS = re.compile(r"^u_(core_reset|axi_reset|fab_reset|mbist_sync)\.")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = "sg13g2_slgcp_1"
REPAIR_UNIT = {
    "clock tree buffer": "clock tree",
    "spare": "spare cells",
    "filler and decap": "physical cells (fill, tap, antenna)",
    "tap": "physical cells (fill, tap, antenna)",
    "antenna diode": "physical cells (fill, tap, antenna)",
    "port buffer": "port buffers",
}
ANONYMOUS = re.compile(r"^_\d+_(_\d+)?$")
COLUMNS = ("internal", "switching", "leakage", "total")


def layout_kind(name):
    return next((label for label, pattern in KINDS if pattern.match(name)), None)


def named_unit(name):
    """Unit of an instance by its name, or None for a synthesized cell without one."""
    kind = layout_kind(name)
    if kind:
        return REPAIR_UNIT.get(kind, "repair cells")
    if ANONYMOUS.match(name):
        return None
    for group, pattern in MACRO_GROUPS:
        if pattern.match(name):
            return group
    match = PIPE_PARTS.match(name)
    if match:
        return f"u_pixel_pipe.{match.group(1)}"
    if name.startswith("u_pixel_pipe."):
        return "u_pixel_pipe, delay lines and stage registers"
    if SYNCHRONIZERS.match(name):
        return "reset and BIST request synchronizers"
    return name.split(".")[0]


def cell_kind(name, master):
    if master.startswith("RM_IHPSG13"):
        group = next(group for group, pattern in MACRO_GROUPS if pattern.match(name))
        return f"SRAM macros, {group}"
    kind = layout_kind(name)
    if kind:
        return kind
    if master == CLOCK_GATE:
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    return "other logic"


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["PIN"]:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    directions[(macro, pin)] = words[1].rstrip(";").lower()
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return directions


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for token in re.findall(r"\\\S+|[^,\s]+", text):
        if re.match(r"^\d+'[bh]", token):
            continue
        names.append(token.lstrip("\\"))
    return names


def read_netlist(path, directions):
    """Drivers and loads of every net, by instance, with the top-level ports as 'port:NAME'."""
    with open(path) as stream:
        text = stream.read()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(2)
    drivers = {}
    loads = defaultdict(list)
    masters = {}
    unknown = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declaration = re.match(r"^(input|output|inout)\s*(\[\d+:\d+\])?\s*(.*)$", statement, re.S)
            for port in re.split(r"\s*,\s*", declaration.group(3).strip()):
                port = port.lstrip("\\").strip()
                bits = [port]
                if declaration.group(2):
                    low, high = sorted(map(int, declaration.group(2)[1:-1].split(":")))
                    bits = [f"{port}[{bit}]" for bit in range(low, high + 1)]
                for bit in bits:
                    if declaration.group(1) == "input":
                        drivers[bit] = f"port:{bit}"
                    else:
                        loads[bit].append(f"port:{bit}")
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                source = net_names(right)
                for net in net_names(left):
                    if source:
                        loads[source[0]].append(f"assign:{net}")
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: statement not understood: {statement[:80]!r}")
        master, instance, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        masters[instance] = master
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            direction = directions.get((master, pin))
            if direction is None:
                unknown.add((master, pin))
                continue
            for net in net_names(connection):
                if direction == "output":
                    drivers[net] = instance
                elif direction == "input":
                    loads[net].append(instance)
    # a net joined to another by an assign passes its loads on
    for net in list(loads):
        for index, load in enumerate(loads[net]):
            if load.startswith("assign:"):
                loads[net][index] = None
                loads[net].extend(loads.get(load[len("assign:"):], []))
        loads[net] = [load for load in loads[net] if load]
    if unknown:
        missing = [f"{master}/{pin}" for master, pin in sorted(unknown) if not pin.startswith(("VDD", "VSS"))]
        if missing:
            raise ValueError(f"no LEF direction for {len(missing)} pins, such as {', '.join(missing[:4])}")
    outputs = defaultdict(list)
    for net, driver in drivers.items():
        outputs[driver].append(net)
    return masters, outputs, loads


def attribute(instances, outputs, loads):
    """Share of each unnamed cell in the units that its outputs reach, weighted by load pins."""
    shares = {}
    visiting = set()

    def load_units(instance):
        units = []
        for net in outputs.get(instance, []):
            for load in loads.get(net, []):
                if load.startswith("port:"):
                    units.append({"top-level outputs": 1.0})
                elif load not in instances:
                    continue
                elif instances[load]["unit"] in (None, "repair cells", "port buffers", "clock tree"):
                    units.append(shares.get(load, {}))
                else:
                    units.append({instances[load]["unit"]: 1.0})
        return units

    for start in instances:
        if instances[start]["unit"] is not None or start in shares:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in shares:
                continue
            if expanded:
                visiting.discard(instance)
                total = defaultdict(float)
                units = [unit for unit in load_units(instance) if unit]
                for unit in units:
                    for name, weight in unit.items():
                        total[name] += weight / len(units)
                shares[instance] = dict(total)
                continue
            if instance in visiting:
                continue
            visiting.add(instance)
            stack.append((instance, True))
            for net in outputs.get(instance, []):
                for load in loads.get(net, []):
                    if load in instances and load not in shares and load not in visiting and \
                            instances[load]["unit"] in (None, "repair cells", "port buffers", "clock tree"):
                        stack.append((load, False))
    return shares


def table(title, rows, total, out):
    out(title)
    out(f"{'':46} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9} {'share':>6}")
    for label, row in rows:
        out(f"{label:46} {row['cells']:7.0f} {row['internal'] * 1e3:9.3f} {row['switching'] * 1e3:9.3f} "
            f"{row['leakage'] * 1e3:8.4f} {row['total'] * 1e3:9.3f} {100 * row['total'] / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="output folder of the sign-off run")
    parser.add_argument("--netlist", help="netlist of the layout, by default the run's own")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    arguments = parser.parse_args()
    instances_path = os.path.join(arguments.signoff_dir, "power", "instances.tsv")
    netlist_path = arguments.netlist or os.path.join(arguments.signoff_dir, "layout", "final.v")
    summary_path = os.path.join(arguments.signoff_dir, "report.json")

    def fail(message):
        print(f"FAIL: {message}")
        return 1

    try:
        with open(summary_path) as stream:
            figures = json.load(stream)["figures"]
        reported_mw = float(figures["power_mw"])
        instances = {}
        with open(instances_path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                return fail(f"{instances_path}: header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    return fail(f"{instances_path}: line {number} has {len(fields)} fields")
                name, master = fields[0], fields[1]
                values = dict(zip(COLUMNS, map(float, fields[2:])))
                if abs(values["internal"] + values["switching"] + values["leakage"] - values["total"]) > 1e-9:
                    return fail(f"{instances_path}: line {number}: the parts do not add up to the total")
                if name in instances:
                    return fail(f"{instances_path}: {name} is listed twice")
                instances[name] = {"master": master, "unit": named_unit(name), "kind": cell_kind(name, master), **values}
        directions = read_directions(arguments.lef)
        masters, outputs, loads = read_netlist(netlist_path, directions)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        return fail(str(error))

    unnamed = [name for name, row in instances.items() if row["unit"] is None]
    absent = [name for name in unnamed if name not in masters]
    if absent:
        return fail(f"{len(absent)} unnamed cells of the power table are not in {netlist_path}: {', '.join(absent[:3])}")
    shares = attribute(instances, outputs, loads)

    units = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(lambda: defaultdict(float))
    by_connection = 0.0
    for name, row in instances.items():
        if row["unit"] is not None:
            split = {row["unit"]: 1.0}
        else:
            split = shares.get(name) or {"no load, not attributed": 1.0}
            by_connection += row["total"]
        for unit, weight in split.items():
            units[unit]["cells"] += weight
            for column in COLUMNS:
                units[unit][column] += weight * row[column]
        kinds[row["kind"]]["cells"] += 1
        for column in COLUMNS:
            kinds[row["kind"]][column] += row[column]

    total_w = sum(row["total"] for row in instances.values())
    sums = {
        "units": sum(row["total"] for row in units.values()),
        "kinds": sum(row["total"] for row in kinds.values()),
    }
    report = []
    out = report.append
    out(f"{len(instances)} instances of {instances_path}, {total_w * 1e3:.4f} mW, against {reported_mw:.4f} mW "
        f"in {summary_path}")
    out(f"{len(unnamed)} synthesized cells without a unit in their name, {by_connection * 1e3:.3f} mW, are shared "
        f"among the units that their outputs reach, in proportion of the load pins, through other such cells, "
        f"repair and port buffers and clock tree cells ({netlist_path})")
    out("")
    order = sorted(units, key=lambda unit: -units[unit]["total"])
    table("by unit (mW)", [(unit, units[unit]) for unit in order], total_w, out)
    out(f"{'total':46} {sum(units[unit]['cells'] for unit in order):7.0f} "
        f"{sum(units[unit]['internal'] for unit in order) * 1e3:9.3f} "
        f"{sum(units[unit]['switching'] for unit in order) * 1e3:9.3f} "
        f"{sum(units[unit]['leakage'] for unit in order) * 1e3:8.4f} {sums['units'] * 1e3:9.3f}")
    out("")
    kind_order = ["flops", "clock tree buffer", "clock gates"] + \
        [f"SRAM macros, {group}" for group, _ in MACRO_GROUPS] + \
        [label for label, _ in KINDS if label != "clock tree buffer"] + ["other logic"]
    table("by kind (mW)", [(kind, kinds[kind]) for kind in kind_order if kind in kinds], total_w, out)
    out(f"{'total':46} {len(instances):7d} {sum(row['internal'] for row in kinds.values()) * 1e3:9.3f} "
        f"{sum(row['switching'] for row in kinds.values()) * 1e3:9.3f} "
        f"{sum(row['leakage'] for row in kinds.values()) * 1e3:8.4f} {sums['kinds'] * 1e3:9.3f}")
    out("")
    out("The instance table holds one internal figure a cell, so the part of a flop's internal power spent at its "
        "clock pin cannot be taken from it. The clock nets' switching power lies with the clock tree buffers and "
        "clock gates that drive them.")
    groups = ("sequential", "combinational", "clock", "macro")
    out("the run's own groups (mW): " + ", ".join(f"{group} {float(figures[group + '_power_mw']):.3f}" for group in groups))
    status = 0
    for label, value in [("instance table", total_w)] + [(f"table by {key}", value) for key, value in sums.items()]:
        if abs(value * 1e3 - reported_mw) > 0.005:
            out(f"FAIL: the {label} sums to {value * 1e3:.4f} mW against the run's {reported_mw:.4f} mW")
            status = 1
    if status == 0:
        out(f"PASS: the instance table and both tables sum to the run's {reported_mw:.3f} mW within 0.005 mW")
    text = "\n".join(report)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())

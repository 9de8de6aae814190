#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"

# floorplan targets, as the Floorplan chapter derives them
UTILIZATION = (0.60, 0.64)
ASPECT = 1.5
MAX_OUTLINE_MM2 = 7.0
CHANNEL_UM = 80.0
GAP_UM = 10.0
GRID_UM = 0.005
TAP_WIDTH_UM = 20.0
TAP_SHIFT_UM = 30.0
SCAN_FANOUT = 8
EDGES = [
    ("north", r"smp_.*|clk_core|clk_fab|rst_core_n|rst_fab_n"),
    ("south", r"na_.*|ct_.*|test_.*"),
    ("east", r"s_axil_.*|clk_axi|rst_axi_n|pt_out\[\d+\]"),
    ("west", r"pt_in\[\d+\]"),
]
OVER_BANKS = r"pt_in\[\d+\]|pt_out\[\d+\]|s_axil_.*|clk_axi|rst_axi_n"
COLUMNS = {
    "west": r"u_sbank[0-3]|u_table0_\d|u_table2_[01]",
    "east": r"u_sbank[4-7]|u_table1_\d|u_table2_[23]",
}
SPILL = r"u_table2_\d"
CHAINS = ["clk_core"] * 14 + ["clk_axi", "clk_fab"]
ASYNCHRONOUS_INPUTS = {"rst_core_n", "rst_axi_n", "rst_fab_n", "test_mbist_en"}
FLIP = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": defaultdict(list), "outputs": set()}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[name]["outputs"].add(pin)
            elif name and pin and words[0] == "RECT":
                masters[name]["pins"][pin].append(tuple(float(word) for word in words[1:5]))
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [item.split() for item in match.group(1).split(";") if item.strip()] if match else []


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": defaultdict(list), "nets": {}, "blockages": [], "rows": []}
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (float(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + columns * step_x) / scale))
    for words in statements(text, "COMPONENTS"):
        status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")), "UNPLACED")
        place = None
        if status != "UNPLACED":
            at = words.index(status)
            place = (float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5])
        design["components"][words[1]] = (words[2], place)
    design["outputs"] = set()
    for words in statements(text, "PINS"):
        name, net = words[1], words[words.index("NET") + 1]
        if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "OUTPUT":
            design["outputs"].add(name)
        layer = shape = None
        for at, word in enumerate(words):
            if word == "LAYER":
                layer = words[at + 1]
                shape = [float(words[at + index]) / scale for index in (3, 4, 7, 8)]
            elif word in ("FIXED", "PLACED") and shape:
                x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                flip_x, flip_y = FLIP.get(words[at + 5], (1, 1))
                xs = sorted((x + flip_x * shape[0], x + flip_x * shape[2]))
                ys = sorted((y + flip_y * shape[1], y + flip_y * shape[3]))
                design["pins"][name].append((layer, xs[0], ys[0], xs[1], ys[1], net))
    for words in statements(text, "NETS"):
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]))
    for words in statements(text, "BLOCKAGES"):
        if words[1] == "PLACEMENT":
            at = words.index("RECT")
            rect = [float(words[at + index]) / scale for index in (2, 3, 6, 7)]
            design["blockages"].append(("SOFT" in words, rect))
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", special.group(0))) if special else set()
    return design


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box(design, masters, name):
    master, (x, y, orient) = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def wrapper(name):
    match = re.search(r"(?:^|[\\./])(u_\w+?)[\\./]+u_mem$", name)
    return match.group(1) if match else None


def on_grid(value):
    return abs(value / GRID_UM - round(value / GRID_UM)) < 1e-3


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default=str(ROOT / "build/layout/placed.def"))
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--lef", nargs="*", default=sorted(glob.glob(str(KIT_LEF / "*.lef"))))
    options = parser.parse_args()
    check = Check()
    for path in [options.def_file, options.config] + options.lef[:1]:
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            print("0 passed, 1 failed")
            return 1
    settings = read_config(options.config)
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    components = design["components"]
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    check("masters", not unknown, f"{len(masters)} masters read" + (f", none for {unknown[:3]}" if unknown else ""))
    unplaced = [name for name, (_, place) in components.items() if place is None]
    placed = not unplaced and not unknown

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check("outline", abs(width / height - ASPECT) < 1e-3 and width * height / 1e6 < MAX_OUTLINE_MM2,
          f"{width:.2f} x {height:.2f} um, {width / height:.4f}:1, {width * height / 1e6:.3f} mm2")
    core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    rows = design["rows"]
    row_box = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows)) if rows else (0, 0, 0)
    check("core", rows and abs(row_box[0] - core[0]) < 0.01 and abs(row_box[1] - core[1]) < 0.01
          and abs(row_box[2] - core[2]) < 0.01, f"CORE_AREA {core}, rows from ({row_box[0]}, {row_box[1]}) to x {row_box[2]}")

    # macros
    srams = {wrapper(name): name for name, (master, _) in components.items()
             if masters.get(master, {}).get("class", "").startswith("BLOCK")}
    boxes = {key: box(design, masters, name) for key, name in srams.items() if components[name][1]}
    bad = [key for key, name in srams.items()
           if key is None or components[name][1] is None or components[name][1][2] not in ("N", "FS")]
    check("macro orientation", len(srams) == 22 and not bad, f"{len(srams)} SRAMs, R0 or MX" + (f", not {bad}" if bad else ""))
    bad = [key for key, (a, b, c, d) in boxes.items()
           if not all(on_grid(value) for value in (a, b)) or a < core[0] - 1e-6 or b < core[1] - 1e-6
           or c > core[2] + 1e-6 or d > core[3] + 1e-6]
    keys = sorted(boxes)
    overlaps = [(p, q) for i, p in enumerate(keys) for q in keys[i + 1:]
                if boxes[p][0] < boxes[q][2] and boxes[q][0] < boxes[p][2] and boxes[p][1] < boxes[q][3] and boxes[q][1] < boxes[p][3]]
    check("macro placement", not bad and not overlaps, "on the manufacturing grid, inside the core, apart"
          + (f"; off: {bad}" if bad else "") + (f"; overlapping: {overlaps}" if overlaps else ""))
    misplaced = []
    for key, (a, b, c, d) in boxes.items():
        side = "west" if abs(a - core[0]) < 1e-3 else "east" if abs(c - core[2]) < 1e-3 else "datapath"
        allowed = [column for column, pattern in COLUMNS.items() if re.fullmatch(pattern, key)]
        if side not in allowed and not (side == "datapath" and (re.fullmatch(SPILL, key) or key.startswith("u_gbank"))):
            misplaced.append(f"{key} in {side}")
    check("macro columns", not misplaced, "sample set A, copies 0 and 2 west, set B, copies 1 and 2 east, gradient banks between"
          + (f"; {misplaced}" if misplaced else ""))

    # channels and keep-outs
    pairs, gaps, problems = [], [], []
    for key, (a, b, c, d) in boxes.items():
        below = [(other, box_) for other, box_ in boxes.items() if abs(box_[0] - a) < 1e-3 and box_[3] <= b + 1e-6]
        if not below:
            continue
        other, (oa, ob, oc, od) = max(below, key=lambda item: item[1][3])
        orient, other_orient = components[srams[key]][1][2], components[srams[other]][1][2]
        if orient == "N" and other_orient == "FS":
            pairs.append((key, other, (a, od, c, b)))
            if abs(b - od - CHANNEL_UM) > 0.01:
                problems.append(f"{key}/{other} {b - od:.2f} um apart")
        elif orient == "FS" and other_orient == "N":
            gaps.append((key, other, (a, od, c, b)))
            if b - od < GAP_UM - 0.01:
                problems.append(f"{key}/{other} back to back {b - od:.2f} um apart")
        else:
            problems.append(f"{key} over {other}: pin edge faces a far edge")
    unpaired = [key for key in boxes if not any(key in pair[:2] for pair in pairs)]
    check("channels", not problems and not unpaired, f"{len(pairs)} facing pairs {CHANNEL_UM:g} um apart, {len(gaps)} back to back"
          + (f"; {problems}" if problems else "") + (f"; unpaired {unpaired}" if unpaired else ""))
    missing = []
    soft_regions = []
    for upper, lower, (a, b, c, d) in pairs:
        found = [rect for soft, rect in design["blockages"] if soft and abs(rect[0] - a) < 1e-3 and abs(rect[2] - c) < 1e-3
                 and rect[1] > b + 1e-3 and rect[3] < d - 1e-3]
        soft_regions += found
        if not found:
            missing.append(f"{upper}/{lower}")
    for upper, lower, (a, b, c, d) in gaps:
        if not any(not soft and rect[0] <= a + 1e-3 and rect[2] >= c - 1e-3 and rect[1] <= b + 1e-3 and rect[3] >= d - 1e-3
                   for soft, rect in design["blockages"]):
            missing.append(f"{upper}/{lower} gap")
    inside = 0
    if placed:
        for name, (master, (x, y, orient)) in components.items():
            if masters[master]["class"] != "CORE":
                continue
            cx, cy = x + masters[master]["size"][0] / 2, y + masters[master]["size"][1] / 2
            inside += any(rect[0] < cx < rect[2] and rect[1] < cy < rect[3] for rect in soft_regions)
    check("keep-outs", not missing, f"soft blockage over the middle of every channel, hard over every gap, "
          f"{inside} cells placed in the soft-blocked parts" + (f"; missing: {missing}" if missing else ""))

    # utilization as the specification defines it
    cell_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master, _ in components.values()
                    if masters.get(master, {}).get("class") in ("CORE", "CORE ANTENNACELL"))
    macro_area = sum((c - a) * (d - b) for a, b, c, d in boxes.values())
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free if free > 0 else 0
    check("utilization", placed and UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{cell_area / 1e6:.4f} mm2 of cells over {free / 1e6:.4f} mm2 = {100 * utilization:.1f}%, "
          f"target {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%" + ("" if placed else " (not placed)"))

    # pins
    pins = design["pins"]
    wrong = []
    for name, shapes in pins.items():
        if shapes[0][5] in ("VDD", "VSS"):
            continue
        layer, a, b, c, d, _ = shapes[0]
        side = "west" if a <= x0 + 1e-3 else "east" if c >= x1 - 1e-3 else "south" if b <= y0 + 1e-3 else "north" if d >= y1 - 1e-3 else "inside"
        wanted = next((edge for edge, pattern in EDGES if re.fullmatch(pattern, name)), None)
        if side != wanted:
            wrong.append(f"{name} {side}")
    check("pin sides", pins and not wrong, f"{len(pins)} ports on their edges" + (f"; wrong: {wrong[:6]}" if wrong else ""))
    level = [f"pt_in[{index}]" for index in range(144)
             if f"pt_in[{index}]" not in pins or f"pt_out[{index}]" not in pins
             or abs((pins[f"pt_in[{index}]"][0][2] + pins[f"pt_in[{index}]"][0][4]) - (pins[f"pt_out[{index}]"][0][2] + pins[f"pt_out[{index}]"][0][4])) > 1e-3]
    check("pass-through heights", not level, "pt_out[i] level with pt_in[i]" + (f"; not {level[:4]}" if level else ""))
    windows = []
    for key, (a, b, c, d) in boxes.items():
        if key.startswith("u_sbank"):
            near = max(rect[3] for rect in masters[components[srams[key]][0]]["pins"]["VDD!"] if rect[3] < d - b - 1)
            windows.append((b + near, d) if components[srams[key]][1][2] == "N" else (b, d - near))
    away = [name for name, shapes in pins.items() if re.fullmatch(OVER_BANKS, name)
            and (shapes[0][0] != "Metal5" or not any(low < (shapes[0][2] + shapes[0][4]) / 2 < high for low, high in windows))]
    check("buses over sample banks", windows and not away,
          "pass-through and AXI4-Lite on Metal5 over the far part of a sample bank" + (f"; not {away[:4]}" if away else ""))

    # supply taps
    taps = defaultdict(list)
    for name, shapes in pins.items():
        for layer, a, b, c, d, net in shapes:
            if net in ("VDD", "VSS"):
                taps[net].append((layer, a, b, c, d))
    problems = []
    for net, shift in (("VDD", -TAP_SHIFT_UM), ("VSS", TAP_SHIFT_UM)):
        expected = sorted((round((2 * k + 1) * width / 10 + shift, 3), edge) for k in range(5) for edge in ("north", "south"))
        found = sorted((round((a + c) / 2, 3), "south" if b <= y0 + 1e-3 else "north" if d >= y1 - 1e-3 else "inside")
                       for layer, a, b, c, d in taps[net] if layer == "TopMetal1" and abs(c - a - TAP_WIDTH_UM) < 1e-3)
        if found != expected or len(taps[net]) != 10:
            problems.append(f"{net}: {len(taps[net])} pins")
    check("supply taps", not problems, "five 20 um TopMetal1 taps a rail on the north and south edges"
          + (f"; {problems}" if problems else ""))
    middle = sorted((a + c) / 2 for layer, a, b, c, d in taps["VDD"] + taps["VSS"] if d >= y1 - 1e-3)
    centre = width / 2
    low = max((value for value in middle if value < centre), default=centre) + TAP_WIDTH_UM / 2
    high = min((value for value in middle if value > centre), default=centre) - TAP_WIDTH_UM / 2
    outside = [name for name in ("clk_core", "clk_fab") if name not in pins or not low < (pins[name][0][1] + pins[name][0][3]) / 2 < high]
    check("core clock entry", not outside, f"clk_core and clk_fab between the middle taps ({low:.1f} to {high:.1f} um)")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    above = sorted(layer for layer in design["special_layers"] | {shape[0] for shapes in pins.values() for shape in shapes}
                   if layer in ("TopMetal2",))
    check("routing layers", top == "TopMetal1" and settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2") and not above,
          f"{settings.get('MIN_ROUTING_LAYER')} to {top}" + (f"; shapes on {above}" if above else ""))

    # scan
    flops = {name for name, (master, _) in components.items() if re.match(r"sg13g2_s?dfr", master)}
    plain = sorted(name for name in flops if not components[name][0].startswith("sg13g2_sdfrbp"))
    check("scan flops", flops and not plain, f"{len(flops)} flops, all sg13g2_sdfrbp" + (f"; plain: {plain[:3]}" if plain else ""))
    if not placed:
        print("note: chains and the scan enable are judged on a placed layout only")
    else:
        # spare flops stay off the chains, their scan data and enable tied low
        spares = {name for name in flops if name.startswith("spare_")}
        if spares:
            print(f"note: {len(spares)} spare flops are off the chains by design")
        check_chains(check, design, masters, flops - spares)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def check_chains(check, design, masters, flops):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if pin in design["outputs"]:
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
            elif pin in masters.get(components.get(inst, ("",))[0], {}).get("outputs", ()):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def repeater(inst):
        master = components.get(inst, ("",))[0]
        return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master)

    def source(inst, pin):
        net = pin_net.get((inst, pin))
        while net in drivers:
            driver, out = drivers[net]
            if driver == "PIN":
                return ("port", out)
            if repeater(driver):
                net = pin_net.get((driver, "A"))
                continue
            if components[driver][0].startswith("sg13g2_slgcp"):
                net = pin_net.get((driver, "CLK"))
                continue
            return ("tie" if "tie" in components[driver][0] else "flop" if driver in flops else "logic", driver)
        return ("none", None)

    domain = {flop: source(flop, "CLK")[1] for flop in flops}

    def successors(net, seen=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
            elif pin == "SCD" and inst in flops:
                found.append(("flop", inst))
            elif repeater(inst) and seen < 50:
                out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                found += successors(out, seen + 1)
        return found

    visited = set()
    problems = []
    lengths = []
    for index, clock in enumerate(CHAINS):
        starts = successors(pin_net.get(("PIN", f"test_si[{index}]")))
        chain = []
        while len(starts) == 1 and starts[0][0] == "flop" and starts[0][1] not in visited:
            flop = starts[0][1]
            visited.add(flop)
            chain.append(flop)
            starts = [item for item in successors(pin_net.get((flop, "Q"))) if item[0] == "flop" or item[1] == f"test_so[{index}]"]
        lengths.append(len(chain))
        if starts != [("port", f"test_so[{index}]")]:
            problems.append(f"chain {index} breaks after {len(chain)} flops")
        clocks = {domain[flop] for flop in chain}
        if clocks != {clock}:
            problems.append(f"chain {index} on {sorted(clocks, key=str)}, not {clock}")
        if chain:
            kind, origin = source(chain[-1], "D")
            # a reset synchronizer's first stage has its data tied and its reset on the port
            reset_kind, reset_origin = source(chain[-1], "RESET_B")
            first_reset_stage = kind == "tie" and reset_kind == "port" and reset_origin in ASYNCHRONOUS_INPUTS
            if first_reset_stage or (kind == "port" and origin in ASYNCHRONOUS_INPUTS) or (kind == "flop" and domain.get(origin) != clock):
                problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    missing = len(flops) - len(visited)
    check("scan chains", not problems and not missing,
          f"16 chains of {min(lengths)} to {max(lengths)} flops, 14 on clk_core, then clk_axi and clk_fab"
          + (f"; {problems[:4]}" if problems else "") + (f"; {missing} flops on no chain" if missing else ""))

    tree, worst, scan_enable_pins = [pin_net.get(("PIN", "test_se"))], 0, 0
    seen = set()
    while tree:
        net = tree.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        worst = max(worst, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if repeater(inst):
                tree.append(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")))
            elif pin == "SCE":
                scan_enable_pins += 1
    check("scan enable", scan_enable_pins >= len(flops) and worst <= SCAN_FANOUT,
          f"test_se reaches {scan_enable_pins} SCE pins through {len(seen)} nets of at most {worst} loads")


if __name__ == "__main__":
    sys.exit(main())

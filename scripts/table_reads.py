#!/usr/bin/env python3
"""Accesses of the 22 SRAM macros in the peak window, and the macro power they give."""
import argparse
import math
import re
import sys

GROUPS = [
    ("table copy 0", [f"u_table0_{index}" for index in range(4)]),
    ("table copy 1", [f"u_table1_{index}" for index in range(4)]),
    ("table copy 2", [f"g_copy2.u_table2_{index}" for index in range(4)]),
    ("sample banks", [f"u_sbank{index}" for index in range(8)]),
    ("gradient banks", [f"u_gbank{index}" for index in range(2)]),
]
TABLE_GROUPS = ["table copy 0", "table copy 1", "table copy 2"]
MASTERS = {"table": "RM_IHPSG13_1P_256x64_c2_bm_bist", "bank": "RM_IHPSG13_1P_512x64_c2_bm_bist"}
STROBES = ["A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
PINS = ["A_CLK"] + STROBES + ["A_ADDR"]
ADDRESS_WIDTH = {"table": 8, "bank": 9}
CONDITIONS = [(enable, write, read) for enable in (0, 1) for write in (0, 1) for read in (0, 1)]

PIXELS = re.compile(r"^workload: (\d+) of (\d+) pixels of the peak window \(([\d.]+)%, (\d+) valid\)")
FIGURE = re.compile(r"^FIGURE (peak_start_ns|peak_end_ns) ([\d.]+)$")


def macro_kind(group):
    return "table" if group.startswith("table") else "bank"


def macros():
    for group, instances in GROUPS:
        for instance in instances:
            yield group, instance


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# probe

def write_probe(arguments):
    lines = ["`timescale 1ns/1ps", "", "module macro_pins_probe;", "",
             "  real from_ns;", "  real to_ns;", "",
             "  initial begin",
             '    if (!$value$plusargs("macro_pins_from_ns=%f", from_ns)) $fatal(1, "no +macro_pins_from_ns");',
             '    if (!$value$plusargs("macro_pins_to_ns=%f", to_ns)) $fatal(1, "no +macro_pins_to_ns");',
             f'    $dumpfile("{arguments.dump}");']
    for group, instance in macros():
        name = f"\\{instance}.u_mem " if arguments.escaped else f"{instance}.u_mem"
        signals = ", ".join(f"{arguments.scope}.{name}.{pin}" for pin in PINS)
        lines.append(f"    $dumpvars(0, {signals});")
    lines += ["    $dumpoff;", "    #(from_ns);", "    $dumpon;", "    #(to_ns - from_ns);", "    $dumpoff;",
              "  end", "", "endmodule", ""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    return 0


# Liberty energies

def liberty_groups(text):
    """Yields the head and body of every group, nested ones included."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    for match in re.finditer(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|\}", text):
        if match.group(0) == "}":
            if not stack:
                raise ValueError("unbalanced braces")
            head, start = stack.pop()
            yield head, text[start:match.start()]
        else:
            stack.append(((match.group(1), match.group(2).strip().strip('"')), match.end()))


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def condition_of(expression, pins):
    """The (enable, write, read) states for which a when expression over three pins holds."""
    terms = [term.strip() for term in expression.replace("(", "").replace(")", "").split("&")]
    required = {}
    for term in terms:
        negated = term.startswith("!")
        pin = term.lstrip("!").strip()
        if pin not in pins:
            raise ValueError(f"when term {term!r} is not one of {pins}")
        required[pin] = 0 if negated else 1
    if len(required) != 3:
        raise ValueError(f"when {expression!r} does not name all of {pins}")
    return tuple(required[pin] for pin in pins)


def read_liberty(path, master):
    with open(path) as stream:
        text = stream.read()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"([\d.]+)V\"", text)
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"([\d.]+)(\w+)\"", text)
    if not (capacitance and voltage and leakage_unit):
        raise ValueError(f"{path}: units not found")
    farad = {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    energy_unit = float(capacitance.group(1)) * farad * float(voltage.group(1)) ** 2
    watt = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[leakage_unit.group(2)]
    leakage = None
    clocks = {"A_CLK": {}, "A_BIST_CLK": {}}
    strobes = {"A_CLK": ("A_MEN", "A_WEN", "A_REN"), "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}
    groups = list(liberty_groups(text))
    for (kind, name), body in groups:
        if kind == "cell" and name == master:
            value = attribute(body, "cell_leakage_power")
            leakage = float(value) * float(leakage_unit.group(1)) * watt if value else None
    # energies of the two clock pins by the state of their strobes
    for (kind, name), body in groups:
        if kind != "pin" or name not in clocks:
            continue
        for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
            start = match.end()
            level = 1
            index = start
            while level:
                level += {"{": 1, "}": -1}.get(body[index], 0)
                index += 1
            block = body[start:index - 1]
            when = attribute(block, "when")
            rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)\"?\s*\)", block)
            fall = re.search(r"fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)\"?\s*\)", block)
            if when is None or not rise or not fall:
                raise ValueError(f"{path}: an internal_power group of {name} without when or scalar values")
            state = condition_of(when, strobes[name])
            if state in clocks[name]:
                raise ValueError(f"{path}: {name} has two groups for {when}")
            clocks[name][state] = (when, (float(rise.group(1)) + float(fall.group(1))) * energy_unit)
    for name, table in clocks.items():
        missing = [state for state in CONDITIONS if state not in table]
        if missing:
            raise ValueError(f"{path}: {name} has no energy for states {missing}")
    if leakage is None:
        raise ValueError(f"{path}: no cell_leakage_power for {master}")
    return {"clock": clocks["A_CLK"], "bist_clock": clocks["A_BIST_CLK"], "leakage": leakage}


# dump

class Dump:
    """Value-change dump of the probe, reduced to the rising edges of each macro's A_CLK."""

    def __init__(self, path):
        self.path = path
        self.signals = {}

    def parse(self, handle_edge):
        scopes = []
        values = {}
        pending = []
        time = None
        in_header = True
        dumping = True
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if in_header:
                    if words[0] == "$scope":
                        scopes.append(words[2])
                    elif words[0] == "$upscope":
                        scopes.pop()
                    elif words[0] == "$var":
                        width, code, name = int(words[2]), words[3], words[4]
                        path = ".".join(scopes)
                        self.signals.setdefault(code, []).append((path, name, width))
                    elif words[0] == "$enddefinitions":
                        in_header = False
                    elif words[0] in ("$date", "$version", "$timescale", "$comment") or words[0] == "$end":
                        if words[0] == "$timescale" and words[1:3] != ["1", "ps"]:
                            raise ValueError(f"line {number}: timescale {' '.join(words[1:3])}, 1 ps expected")
                    elif not words[0].startswith("$") and words[-1] == "$end":
                        pass
                    else:
                        raise ValueError(f"line {number}: {line.strip()!r} not understood in the header")
                    continue
                head = words[0]
                if head.startswith("#"):
                    self._step(time, pending, values, handle_edge)
                    pending = []
                    time = int(head[1:])
                elif head in ("$dumpvars", "$end", "$dumpall"):
                    continue
                elif head == "$dumpoff":
                    dumping = False
                elif head == "$dumpon":
                    dumping = True
                elif head[0] in "01xzXZ" and len(words) == 1:
                    self._change(pending, head[1:], head[0], dumping, number, line)
                elif head[0] in "bB" and len(words) == 2:
                    self._change(pending, words[1], head[1:], dumping, number, line)
                else:
                    raise ValueError(f"line {number}: {line.strip()!r} not understood")
            self._step(time, pending, values, handle_edge)

    def _change(self, pending, code, value, dumping, number, line):
        if code not in self.signals:
            raise ValueError(f"line {number}: {line.strip()!r} names no declared signal")
        pending.append((code, value.lower() if dumping else None))

    def _step(self, time, pending, values, handle_edge):
        if time is None:
            return
        live = [(code, value) for code, value in pending if value is not None]
        rising = [code for code, value in live if values.get(code) == "0" and value == "1"]
        for code in rising:
            handle_edge(time, code, values)
        for code, value in pending:
            if value is None:
                values.pop(code, None)
            else:
                values[code] = value


def count(arguments):
    lines = open(arguments.log).read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if errors or verdicts != ["BENCH PASS"]:
        fail(f"workload run: {verdicts[-1] if verdicts else 'no verdict'}, {len(errors)} errors")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2 or figures["peak_end_ns"] <= figures["peak_start_ns"]:
        fail(f"no peak window in {arguments.log}: {figures}")
    start_ns, end_ns = figures["peak_start_ns"], figures["peak_end_ns"]
    if (start_ns, end_ns) != (arguments.from_ns, arguments.to_ns):
        fail(f"the dumped window {arguments.from_ns} to {arguments.to_ns} ns is not the run's {start_ns} to {end_ns} ns")
    pixels = [PIXELS.match(line) for line in lines if PIXELS.match(line)]
    if len(pixels) != 1:
        fail("no line on the pixels of the peak window")
    window_pixels, valid_pixels = int(pixels[0].group(2)), int(pixels[0].group(4))

    energies = {kind: read_liberty(path, MASTERS[kind]) for kind, path in
                (("table", arguments.table_liberty), ("bank", arguments.bank_liberty))}

    # signal codes of each macro pin
    names = {}
    for group, instance in macros():
        names[f"{arguments.scope}.{instance}.u_mem"] = (group, instance)
    dump = Dump(arguments.dump)
    pin_codes = {}

    def header_ready():
        for code, declarations in dump.signals.items():
            for path, name, width in declarations:
                key = path.replace("\\", "").rstrip()
                if key in names:
                    pin_codes[(names[key][1], name)] = (code, width)
        missing = [f"{instance}.{pin}" for _, instance in macros()
                   for pin in PINS if (instance, pin) not in pin_codes]
        if missing:
            fail(f"{len(missing)} macro pins missing from {arguments.dump}: {', '.join(missing[:6])}")
        for _, instance in macros():
            width = pin_codes[(instance, "A_ADDR")][1]
            kind = "table" if "table" in instance else "bank"
            if width != ADDRESS_WIDTH[kind]:
                fail(f"{instance}.A_ADDR is {width} bits wide, {ADDRESS_WIDTH[kind]} expected")

    copy_edges = {}
    counters = {instance: {"group": group, "edges": 0, "states": dict.fromkeys(CONDITIONS, 0),
                           "bist_states": dict.fromkeys(CONDITIONS, 0), "bist": 0,
                           "repeats": 0, "last_read": None, "high": {"A_MEN": 0, "A_WEN": 0, "A_REN": 0},
                           "first": None, "last": None}
                for group, instance in macros()}
    clock_owner = {}
    start_ps, end_ps = round(start_ns * 1000), round(end_ns * 1000)

    def handle_edge(time, code, values):
        if not clock_owner:
            header_ready()
            for (instance, pin), (pin_code, _) in pin_codes.items():
                if pin == "A_CLK":
                    clock_owner.setdefault(pin_code, []).append(instance)
        if not (start_ps < time < end_ps):
            return
        for instance in clock_owner.get(code, []):
            state = {}
            for pin in PINS:
                value = values.get(pin_codes[(instance, pin)][0])
                if value is None:
                    fail(f"{instance}.{pin} has no value at the clock edge at {time} ps")
                state[pin] = value
            bits = {}
            for pin in STROBES:
                if state[pin] not in ("0", "1"):
                    fail(f"{instance}.{pin} is {state[pin]} at the clock edge at {time} ps")
                bits[pin] = int(state[pin])
            counter = counters[instance]
            counter["edges"] += 1
            counter["first"] = time if counter["first"] is None else counter["first"]
            counter["last"] = time
            for pin in ("A_MEN", "A_WEN", "A_REN"):
                counter["high"][pin] += bits[pin]
            functional = (bits["A_MEN"], bits["A_WEN"], bits["A_REN"])
            counter["states"][functional] += 1
            counter["bist_states"][(bits["A_BIST_MEN"], bits["A_BIST_WEN"], bits["A_BIST_REN"])] += 1
            if counter["group"] in TABLE_GROUPS:
                access = (functional, state["A_ADDR"] if functional[0] else None)
                copy_edges.setdefault((counter["group"], time), set()).add(access)
            if bits["A_BIST_EN"]:
                counter["bist"] += 1
                continue
            if bits["A_MEN"] and bits["A_REN"] and not bits["A_WEN"]:
                if re.search(r"[^01]", state["A_ADDR"]):
                    fail(f"{instance}.A_ADDR is {state['A_ADDR']} at a read at {time} ps")
                address = int(state["A_ADDR"], 2)
                if address == counter["last_read"]:
                    counter["repeats"] += 1
                counter["last_read"] = address

    try:
        dump.parse(handle_edge)
    except ValueError as error:
        fail(f"{arguments.dump}: {error}")
    if not clock_owner:
        fail(f"no clock edge in {arguments.dump}")
    window_s = (end_ns - start_ns) * 1e-9
    edges = {counter["edges"] for counter in counters.values()}
    if edges == {0}:
        fail(f"no clock edge inside the window {start_ns} to {end_ns} ns")
    if len(edges) != 1:
        fail(f"the macros saw different numbers of clock edges in the window: {sorted(edges)}")
    cycles = edges.pop()
    spans = {(counter["first"], counter["last"]) for counter in counters.values()}
    first_ps, last_ps = spans.pop()
    period_ns = (last_ps - first_ps) / 1000 / (cycles - 1) if cycles > 1 else math.nan

    # energy of each macro over the window
    results = {}
    for group, instance in macros():
        counter = counters[instance]
        library = energies[macro_kind(group)]
        states = counter["states"]
        energy = sum(states[state] * library["clock"][state][1] for state in CONDITIONS)
        energy += sum(counter["bist_states"][state] * library["bist_clock"][state][1] for state in CONDITIONS)
        leakage_w = library["leakage"]
        reads = states[(1, 0, 1)]
        writes = states[(1, 1, 0)]
        # the timer's way: each strobe high with its own probability, independent of the others
        probability = {pin: counter["high"][pin] / cycles for pin in counter["high"]}
        product = 0.0
        for state in CONDITIONS:
            weight = 1.0
            for pin, level in zip(("A_MEN", "A_WEN", "A_REN"), state):
                weight *= probability[pin] if level else 1 - probability[pin]
            product += weight * cycles * library["clock"][state][1]
        # every valid pixel read: the reads that are not made are charged as reads instead of their idle state
        all_reads = energy
        if group in TABLE_GROUPS and reads < valid_pixels:
            idle = [state for state in CONDITIONS if state[0] == 0 and states[state]]
            idle_edges = sum(states[state] for state in idle)
            idle_energy = sum(states[state] * library["clock"][state][1] for state in idle) / max(idle_edges, 1)
            all_reads += (valid_pixels - reads) * (library["clock"][(1, 0, 1)][1] - idle_energy)
        results[instance] = {
            "group": group, "reads": reads, "writes": writes, "both": states[(1, 1, 1)],
            "enabled": states[(1, 0, 0)], "idle": sum(states[state] for state in CONDITIONS if state[0] == 0),
            "bist": counter["bist"], "repeats": counter["repeats"],
            "counted_w": energy / window_s + leakage_w, "all_reads_w": all_reads / window_s + leakage_w,
            "product_w": product / window_s + leakage_w, "leakage_w": leakage_w,
        }

    report = []
    out = report.append
    out(f"peak window: {start_ns} to {end_ns} ns ({end_ns - start_ns:.1f} ns) of the run {arguments.log}")
    out(f"clock edges in the window: {cycles}, the first at {first_ps / 1000:.3f} ns and the last at "
        f"{last_ps / 1000:.3f} ns, {period_ns:.4f} ns apart on average (bench period {arguments.period_ns} ns)")
    out(f"pixels of the window: {window_pixels}, of which {valid_pixels} valid")
    apart = sum(1 for accesses in copy_edges.values() if len(accesses) > 1)
    out(f"edges at which the four macros of a table copy differ in strobes or enabled address: {apart} "
        f"of {len(copy_edges)}")
    busy_idle = sum(counter["states"][state] for counter in counters.values() for state in CONDITIONS
                    if state[0] == 0 and state != (0, 0, 0))
    out(f"idle edges with A_WEN or A_REN high: {busy_idle}")
    out("")
    out("accesses by macro (clock edges of the window; a repeat is a read at the address of the macro's read before it)")
    out(f"{'macro':24} {'read':>6} {'write':>6} {'r+w':>5} {'no op':>6} {'idle':>6} {'BIST':>5} {'repeat':>7} {'repeat %':>9}")
    for group, instance in macros():
        row = results[instance]
        share = f"{100 * row['repeats'] / row['reads']:.1f}" if row["reads"] else "-"
        out(f"{instance:24} {row['reads']:6d} {row['writes']:6d} {row['both']:5d} {row['enabled']:6d} "
            f"{row['idle']:6d} {row['bist']:5d} {row['repeats']:7d} {share:>9}")
    out("")
    out("accesses by group, summed over its macros")
    out(f"{'group':16} {'macros':>6} {'read':>7} {'write':>7} {'idle':>7} {'repeat':>7} {'repeat %':>9} "
        f"{'read/cycle':>10} {'write/cycle':>11}")
    for group, instances in GROUPS:
        rows = [results[instance] for instance in instances]
        reads = sum(row["reads"] for row in rows)
        repeats = sum(row["repeats"] for row in rows)
        share = f"{100 * repeats / reads:.1f}" if reads else "-"
        out(f"{group:16} {len(rows):6d} {reads:7d} {sum(row['writes'] for row in rows):7d} "
            f"{sum(row['idle'] for row in rows):7d} {repeats:7d} {share:>9} {reads / cycles:10.3f} "
            f"{sum(row['writes'] for row in rows) / cycles:11.3f}")
    out("")
    out("Liberty energies (typical corner), by the when condition of the clock pins, A_CLK and A_BIST_CLK alike")
    for kind, path in (("table", arguments.table_liberty), ("bank", arguments.bank_liberty)):
        out(f"  {MASTERS[kind]} ({path})")
        for state in CONDITIONS:
            when, joules = energies[kind]["clock"][state]
            out(f"    A_CLK when {when:28} {joules * 1e12:9.4f} pJ")
        out(f"    cell_leakage_power {energies[kind]['leakage'] * 1e9:.4f} nW")
    out("")
    out("macro power over the window (mW): counted accesses, every valid pixel read in each table copy, and the")
    out("product of the strobes' probabilities that a timer takes for independent signals")
    out(f"{'group':16} {'counted':>9} {'all reads':>10} {'product':>9} {'leakage':>9}")
    totals = [0.0, 0.0, 0.0, 0.0]
    for group, _ in GROUPS:
        rows = [row for row in results.values() if row["group"] == group]
        values = [sum(row[key] for row in rows) * 1e3 for key in ("counted_w", "all_reads_w", "product_w", "leakage_w")]
        totals = [total + value for total, value in zip(totals, values)]
        out(f"{group:16} {values[0]:9.2f} {values[1]:10.2f} {values[2]:9.2f} {values[3]:9.5f}")
    tables = [row for row in results.values() if row["group"] in TABLE_GROUPS]
    values = [sum(row[key] for row in tables) * 1e3 for key in ("counted_w", "all_reads_w", "product_w", "leakage_w")]
    out(f"{'12 table macros':16} {values[0]:9.2f} {values[1]:10.2f} {values[2]:9.2f} {values[3]:9.5f}")
    out(f"{'all 22 macros':16} {totals[0]:9.2f} {totals[1]:10.2f} {totals[2]:9.2f} {totals[3]:9.5f}")
    text = "\n".join(report)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text + "\n")
    if arguments.counts:
        with open(arguments.counts, "w") as stream:
            stream.write("macro\tgroup\tread\twrite\tidle\tbist\trepeat\tcounted_w\tall_reads_w\n")
            for group, instance in macros():
                row = results[instance]
                stream.write(f"{instance}\t{group}\t{row['reads']}\t{row['writes']}\t{row['idle']}\t{row['bist']}\t"
                             f"{row['repeats']}\t{row['counted_w']:.6e}\t{row['all_reads_w']:.6e}\n")
    return 0


def check(arguments):
    rows = {}
    with open(arguments.counts) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[row["macro"]] = row
    copy = dict(GROUPS)[arguments.group]
    missing = [instance for instance in copy if instance not in rows]
    if missing:
        fail(f"{arguments.counts} has no row for {', '.join(missing)}")
    worst = max(copy, key=lambda instance: int(rows[instance]["repeat"]))
    repeats = int(rows[worst]["repeat"])
    reads = int(rows[worst]["read"])
    if reads == 0:
        fail(f"{arguments.group} made no read in the window")
    text = (f"{arguments.group}: {repeats} of {reads} reads of {worst} ({100 * repeats / reads:.1f}%) at the address "
            f"of its read before, limit {arguments.limit}")
    if repeats > arguments.limit:
        fail(text)
    print(f"PASS: {text}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the module that dumps the macro pins")
    probe.add_argument("--scope", required=True, help="hierarchical name of the design under the bench")
    probe.add_argument("--escaped", action="store_true", help="macro names of a flat netlist, as escaped identifiers")
    probe.add_argument("--dump", required=True)
    probe.add_argument("--out", required=True)
    counting = commands.add_parser("count", help="count the accesses of the window and their power")
    counting.add_argument("--log", required=True, help="log of the run that made the dump")
    counting.add_argument("--dump", required=True)
    counting.add_argument("--scope", required=True)
    counting.add_argument("--from-ns", type=float, required=True)
    counting.add_argument("--to-ns", type=float, required=True)
    counting.add_argument("--period-ns", type=float, required=True)
    counting.add_argument("--table-liberty", required=True)
    counting.add_argument("--bank-liberty", required=True)
    counting.add_argument("--report")
    counting.add_argument("--counts")
    checking = commands.add_parser("check", help="fail when a table copy reads its previous address too often")
    checking.add_argument("counts")
    checking.add_argument("--group", default="table copy 0", choices=TABLE_GROUPS)
    checking.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()
    try:
        return {"probe": write_probe, "count": count, "check": check}[arguments.command](arguments)
    except (OSError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    sys.exit(main())

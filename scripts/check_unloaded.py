#!/usr/bin/env python3
"""Cells of a routed DEF with an output that drives nothing, by the LEF's pin directions."""
import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def lef_masters(paths):
    """Class and output pins of every macro of the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"class": "", "outputs": set()}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                    if words[1].rstrip(";") == "OUTPUT":
                        master["outputs"].add(pin)
                elif pin is not None and words[:2] == ["END", pin]:
                    pin = None
    return masters


def def_connections(path):
    """Master of every component and the connections of every signal net."""
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = None
    collecting = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    components[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-" and len(words) >= 2:
                    statement = []
                    nets[words[1]] = statement
                    collecting = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif collecting:
                    text = line
                else:
                    continue
                head = re.split(r"[+;]", text, maxsplit=1)
                statement.extend(CONNECTION.findall(head[0]))
                if len(head) > 1:
                    collecting = False
    if section is not None:
        raise ValueError(f"section {section} has no END")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise ValueError(f"no {name} section")
        if declared[name] != len(found):
            raise ValueError(f"{name} declares {declared[name]} and holds {len(found)}")
    return components, nets


def set_aside(name, master):
    if name.startswith("spare_"):
        return "spare"
    kind = master["class"].split()
    if kind[:1] == ["CORE"] and kind[1:2] and kind[1] in ("SPACER", "ANTENNACELL", "WELLTAP"):
        return kind[1].lower()
    if kind[:1] == ["ENDCAP"]:
        return "endcap"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="a LEF file, once each")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", type=int, default=20, help="findings printed in full")
    arguments = parser.parse_args()

    try:
        masters = lef_masters(arguments.lef)
        components, nets = def_connections(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: inputs not read: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"read {len(masters)} LEF macros from {len(arguments.lef)} files, "
          f"{len(components)} components and {len(nets)} nets from {arguments.def_file}")

    # the net on each instance pin, and the number of other pins on it
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    unknown = sorted({master for master in components.values() if master not in masters})
    findings = []
    skipped = {}
    outputs = 0
    for name, master_name in components.items():
        master = masters.get(master_name)
        if master is None:
            continue
        reason = set_aside(name, master)
        if reason:
            skipped[reason] = skipped.get(reason, 0) + 1
            continue
        open_pins = []
        for pin in sorted(master["outputs"]):
            outputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                open_pins.append((pin, "on no net"))
            elif len(nets[net]) < 2:
                open_pins.append((pin, f"alone on net {net}"))
        if not open_pins:
            continue
        loaded = master["outputs"] - {pin for pin, _ in open_pins}
        # an open complement output is normal where the true output drives
        if {"Q", "Q_N"} <= master["outputs"] and "Q" in loaded:
            open_pins = [item for item in open_pins if item[0] != "Q_N"]
        if open_pins:
            findings.append((name, master_name, open_pins, bool(loaded)))

    for master_name in unknown:
        print(f"FAIL: master {master_name} of the DEF is in no LEF given")
    print(f"{outputs} output pins checked; set aside: "
          + (", ".join(f"{count} {reason}" for reason, count in sorted(skipped.items())) or "none"))
    for name, master_name, open_pins, partly in findings[:arguments.list]:
        text = ", ".join(f"{pin} {where}" for pin, where in open_pins)
        print(f"FAIL: {name} ({master_name}): {text}" + ("" if partly else ", drives nothing"))
    if len(findings) > arguments.list:
        print(f"FAIL: {len(findings) - arguments.list} more cells with an open output")
    failed = len(findings) + len(unknown)
    if failed == 0:
        print("PASS: every output of a cell drives a pin")
    dead = sum(1 for finding in findings if not finding[3])
    print(f"{len(findings)} cells with an open output, {dead} of them driving nothing")
    print(f"{0 if failed else 1} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

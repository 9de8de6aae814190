#!/usr/bin/env python3
"""A built LEF abstract against the reference abstract that the chip was planned with."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
HEADER = re.compile(r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|NAMESCASESENSITIVE \S+) ;")
ANTENNA = re.compile(rf"ANTENNA[A-Z]+ (?:{NUMBER}(?: LAYER \S+)?|OXIDE\d) ;")


class Abstract:
    def __init__(self):
        self.macro = None
        self.fields = {}
        self.pins = {}
        self.order = []
        self.obstructions = Counter()
        self.antenna_lines = 0


def number(text):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        raise ValueError(f"not a number: {text}")


def rectangle(values):
    x0, y0, x1, y1 = (number(value) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def polygon(values):
    points = [number(value) for value in values]
    if len(points) < 6 or len(points) % 2:
        raise ValueError("a polygon needs three points or more")
    return tuple(points)


def shape_of(statement):
    """('RECT', box) or ('POLYGON', points) from one RECT or POLYGON statement."""
    match = re.fullmatch(rf"RECT\s+((?:{NUMBER}\s+){{3}}{NUMBER})\s*;", statement)
    if match:
        return ("RECT", rectangle(match.group(1).split()))
    match = re.fullmatch(rf"POLYGON\s+((?:{NUMBER}\s+)+{NUMBER})\s*;", statement)
    if match:
        return ("POLYGON", polygon(match.group(1).split()))
    return None


def read(path):
    """Every line of the file is read, or the file is refused."""
    abstract = Abstract()
    errors = []
    state = "top"
    pin = None
    layer = None

    for number_of_line, raw in enumerate(open(path), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        line = re.sub(r"\s+", " ", line)

        def refuse(reason="cannot read the line"):
            errors.append(f"{path}:{number_of_line}: {reason}: {raw.strip()}")

        try:
            if state == "top":
                if HEADER.fullmatch(line):
                    continue
                if line == "UNITS":
                    state = "units"
                elif line == "END LIBRARY":
                    state = "done"
                elif re.fullmatch(r"MACRO \S+", line):
                    if abstract.macro is not None:
                        refuse("a second macro")
                    abstract.macro = line.split()[1]
                    state = "macro"
                else:
                    refuse()
            elif state == "units":
                if re.fullmatch(rf"DATABASE MICRONS {NUMBER} ;", line):
                    abstract.fields["DATABASE MICRONS"] = number(line.split()[2])
                elif line == "END UNITS":
                    state = "top"
                else:
                    refuse()
            elif state == "macro":
                words = line.rstrip(" ;").split()
                if re.fullmatch(r"(CLASS|SYMMETRY|SITE) .+ ;", line):
                    abstract.fields[words[0]] = " ".join(words[1:])
                elif re.fullmatch(rf"FOREIGN \S+(?: {NUMBER} {NUMBER}(?: \S+)?)? ;", line):
                    abstract.fields["FOREIGN"] = " ".join(words[1:])
                elif re.fullmatch(rf"ORIGIN {NUMBER} {NUMBER} ;", line):
                    abstract.fields["ORIGIN"] = (number(words[1]), number(words[2]))
                elif re.fullmatch(rf"SIZE {NUMBER} BY {NUMBER} ;", line):
                    abstract.fields["SIZE"] = (number(words[1]), number(words[3]))
                elif re.fullmatch(r"PIN \S+", line):
                    name = words[1]
                    if name in abstract.pins:
                        refuse(f"pin {name} a second time")
                    pin = {"name": name, "DIRECTION": None, "USE": "SIGNAL", "shapes": Counter()}
                    abstract.pins[name] = pin
                    abstract.order.append(name)
                    state = "pin"
                elif line == "OBS":
                    layer = None
                    state = "obstruction"
                elif line == f"END {abstract.macro}":
                    state = "top"
                else:
                    refuse()
            elif state == "pin":
                if re.fullmatch(r"DIRECTION (INPUT|OUTPUT|OUTPUT TRISTATE|INOUT|FEEDTHRU) ;", line):
                    pin["DIRECTION"] = line[len("DIRECTION "):-2]
                elif re.fullmatch(r"USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;", line):
                    pin["USE"] = line.split()[1]
                elif re.fullmatch(r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;", line):
                    pin["SHAPE"] = line.split()[1]
                elif ANTENNA.fullmatch(line):
                    abstract.antenna_lines += 1
                elif line == "PORT":
                    layer = None
                    state = "port"
                elif line == f"END {pin['name']}":
                    state = "macro"
                else:
                    refuse()
            elif state in ("port", "obstruction"):
                shape = shape_of(line)
                if re.fullmatch(r"LAYER \S+ ;", line):
                    layer = line.split()[1]
                elif shape is not None:
                    if layer is None:
                        refuse("a shape before any LAYER")
                    elif state == "port":
                        pin["shapes"][(layer, *shape)] += 1
                    else:
                        abstract.obstructions[(layer, *shape)] += 1
                elif line == "END":
                    state = "pin" if state == "port" else "macro"
                else:
                    refuse()
            else:
                refuse("text after END LIBRARY")
        except ValueError as error:
            refuse(str(error))

    if state != "done":
        errors.append(f"{path}: ends inside {state}, without END LIBRARY")
    if abstract.macro is None:
        errors.append(f"{path}: no MACRO")
    for pin in abstract.pins.values():
        if pin["DIRECTION"] is None:
            errors.append(f"{path}: pin {pin['name']} has no DIRECTION")
        if not pin["shapes"]:
            errors.append(f"{path}: pin {pin['name']} has no shape")
    return abstract, errors


def plain(values):
    return " ".join(format(value, "f") for value in values)


def text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} ({plain(values)})"


def compare_shapes(what, built, reference):
    """One line for each shape in one file and not the other, by layer."""
    found = []
    for shape in sorted((reference - built).keys()):
        found.append(f"{what}: {text(shape)} of the reference is missing")
    for shape in sorted((built - reference).keys()):
        found.append(f"{what}: {text(shape)} is not in the reference")
    return found


def compare(built, reference):
    found = []

    if built.macro != reference.macro:
        found.append(f"macro: {built.macro}, reference {reference.macro}")
    # LEF puts the origin at 0 0 where the file gives none
    defaults = {"ORIGIN": (Decimal(0), Decimal(0))}
    for field in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "ORIGIN", "SIZE"):
        ours = built.fields.get(field, defaults.get(field))
        theirs = reference.fields.get(field, defaults.get(field))
        if field in ("ORIGIN", "SIZE") and (ours is None or theirs is None):
            found.append(f"{field}: missing from {'the built abstract' if ours is None else 'the reference'}")
        elif ours != theirs:
            show = (lambda value: plain(value) if isinstance(value, tuple) else value)
            found.append(f"{field}: {show(ours)}, reference {show(theirs)}")

    for name in reference.order:
        if name not in built.pins:
            found.append(f"pin {name}: in the reference, missing from the built abstract")
    for name in built.order:
        if name not in reference.pins:
            found.append(f"pin {name}: not in the reference")

    for name in reference.order:
        if name not in built.pins:
            continue
        ours, theirs = built.pins[name], reference.pins[name]
        kind = "supply pin" if theirs["USE"] in ("POWER", "GROUND") else "pin"
        for field in ("DIRECTION", "USE", "SHAPE"):
            if ours.get(field) != theirs.get(field):
                found.append(f"{kind} {name}: {field} {ours.get(field)}, reference {theirs.get(field)}")
        found.extend(compare_shapes(f"{kind} {name}", ours["shapes"], theirs["shapes"]))

    common = [name for name in reference.order if name in built.pins]
    ours = [name for name in built.order if name in reference.pins]
    for position, (mine, theirs) in enumerate(zip(ours, common)):
        if mine != theirs:
            found.append(f"pin order: pin {mine} stands at place {position + 1}, where the reference has {theirs}")
            break

    found.extend(compare_shapes("obstruction", built.obstructions, reference.obstructions))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("built", help="the LEF abstract of this build")
    parser.add_argument("reference", help="the reference LEF abstract")
    options = parser.parse_args()

    built, errors = read(options.built)
    reference, reference_errors = read(options.reference)
    errors += reference_errors
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        print(f"compare-abstract: {len(errors)} faults in reading the files, nothing compared")
        sys.exit(1)

    found = compare(built, reference)
    for difference in found:
        print(f"FAIL: {difference}")
    if found:
        print(f"compare-abstract: {len(found)} differences between {options.built} and {options.reference}")
        sys.exit(1)

    pins = [pin for pin in reference.pins.values() if pin["USE"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in reference.pins.values() if pin["USE"] in ("POWER", "GROUND")]
    size = " x ".join(format(value, "f") for value in reference.fields["SIZE"])
    print(f"compare-abstract: {options.built} equals {options.reference} in size {size} um, "
          f"{len(pins)} signal pins with {sum(sum(pin['shapes'].values()) for pin in pins)} shapes in the same order, "
          f"{len(supplies)} supply pins with {sum(sum(pin['shapes'].values()) for pin in supplies)} shapes and "
          f"{sum(reference.obstructions.values())} obstructions on "
          f"{len({shape[0] for shape in reference.obstructions})} layers")
    print(f"compare-abstract: antenna figures read and not compared ({built.antenna_lines} lines built, "
          f"{reference.antenna_lines} in the reference)")


if __name__ == "__main__":
    main()

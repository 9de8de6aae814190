#!/usr/bin/env python3
"""Worst static IR drop of each rail, and a picture of the drop over the die."""
import argparse
import csv
import re
import struct
import sys
import zlib

SCALE_UM = 6.0
MARGIN = 12
BAR = 14

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110",
}

RAMP = [(0.0, (20, 30, 110)), (0.25, (0, 140, 200)), (0.5, (40, 180, 70)), (0.75, (240, 210, 30)), (1.0, (220, 30, 20))]
EMPTY = (45, 45, 45)
TAP = (255, 255, 255)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(start, end))
    return RAMP[-1][1]


def die_area(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA")


def read_voltages(path):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: not a voltage line")
            rows.append((row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
    if not rows:
        raise ValueError(f"{path}: no voltages")
    return rows


def read_taps(path):
    taps = []
    with open(path) as stream:
        for line in stream:
            x, y, size, _ = (float(value) for value in line.split(","))
            taps.append((x, y, size))
    return taps


def solver_report(path, net):
    """Figures of the grid solver's own report of one net."""
    figures = {}
    block = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("########## IR report"):
                block = {}
            elif block is not None and ":" in line:
                key, value = (part.strip() for part in line.split(":", 1))
                block[key] = value
            elif block is not None and line.startswith("######"):
                if block.get("Net") == net:
                    figures = block
                block = None
    return figures


def text(canvas, x, y, string, size=2):
    for character in string:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            canvas.put(x + column * size + dx, y + row * size + dy, (255, 255, 255))
        x += 6 * size


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\x00\x00\x00" * width * height)

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--log", required=True, help="log of the grid analysis")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts")
    parser.add_argument("--limit", type=float, required=True, help="largest drop allowed, percent of the supply")
    parser.add_argument("--scale", type=float, required=True, help="factor on the solved drops")
    parser.add_argument("--picture", help="PNG written with the drop of both rails")
    parser.add_argument("--drawn", type=float, help="power in watts drawn, where the solver's total differs")
    parser.add_argument("--solver-total", type=float, help="power in watts that the solver's total must read")
    parser.add_argument("rails", nargs="+", help="NET=VOLTAGES.csv,SOURCES.vsrc")
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, line):
        nonlocal passed, failed
        print(("PASS: " if ok else "FAIL: ") + line)
        if ok:
            passed += 1
        else:
            failed += 1

    drops = {}
    taps = {}
    try:
        x0, y0, x1, y1 = die_area(arguments.def_path)
        for rail in arguments.rails:
            net, files = rail.split("=", 1)
            voltages, sources = files.split(",")
            rows = read_voltages(voltages)
            taps[net] = read_taps(sources)
            reference = arguments.supply if net == "VDD" else 0.0
            drops[net] = [(arguments.scale * abs(reference - volts), name, terminal, layer, x, y)
                          for name, terminal, layer, x, y, volts in rows]
    except (OSError, ValueError) as error:
        item(False, f"inputs not read: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1

    for net, points in drops.items():
        worst = max(points)
        average = sum(point[0] for point in points) / len(points)
        solver = solver_report(arguments.log, net)
        if not solver:
            item(False, f"{net}: no report of the grid solver in {arguments.log}")
            continue
        solver_drop = arguments.scale * float(solver["Worstcase IR drop"].split()[0])
        drop = max(worst[0], solver_drop)
        drawn = solver["Total power"] if arguments.drawn is None else f"{arguments.drawn:.4g} W"
        print(f"{net}: {drawn} drawn, drops times {arguments.scale:g}, "
              f"{len(taps[net])} taps, {len(points)} terminals")
        if arguments.solver_total is not None:
            # the solver prints three digits, so half a unit of the last one is allowed
            mantissa, exponent = solver["Total power"].split()[0].split("e")
            digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
            tolerance = 0.5 * 10 ** (int(exponent) - digits) * 1.001
            total = float(solver["Total power"].split()[0])
            item(abs(total - arguments.solver_total) <= tolerance,
                 f"{net}: the solver's total {total:g} W, {arguments.solver_total:.4g} W expected")
        print(f"{net}: worst terminal {1000 * worst[0]:.2f} mV at ({worst[4]:.1f}, {worst[5]:.1f}) um on {worst[3]}, "
              f"{worst[1]} {worst[2]}; solver's worst node {1000 * solver_drop:.2f} mV; mean {1000 * average:.2f} mV")
        percent = 100 * drop / arguments.supply
        item(percent <= arguments.limit, f"{net}: worst drop {1000 * drop:.2f} mV, {percent:.3f}% of {arguments.supply:g} V "
             f"against {arguments.limit:g}%")

    if arguments.picture:
        width = round((x1 - x0) / SCALE_UM)
        height = round((y1 - y0) / SCALE_UM)
        largest = max(point[0] for points in drops.values() for point in points) or 1.0
        panels = len(drops)
        canvas = Canvas(width + 2 * MARGIN, panels * (height + 3 * MARGIN) + 4 * MARGIN + BAR)
        for index, (net, points) in enumerate(drops.items()):
            top = index * (height + 3 * MARGIN) + 2 * MARGIN
            text(canvas, MARGIN, top - 2 * MARGIN + 4, net)
            grid = {}
            for drop, _, _, _, x, y in points:
                key = (int((x - x0) / SCALE_UM), int((y1 - y) / SCALE_UM))
                grid[key] = max(grid.get(key, 0.0), drop)
            # a pixel row that falls between two cell rows takes the worse of its neighbours
            for column, row in [(c, r) for c in range(width) for r in range(1, height - 1) if (c, r) not in grid]:
                above = grid.get((column, row - 1))
                below = grid.get((column, row + 1))
                if above is not None and below is not None:
                    grid[(column, row)] = max(above, below)
            for row in range(height):
                for column in range(width):
                    value = grid.get((column, row))
                    canvas.put(MARGIN + column, top + row, EMPTY if value is None else colour(value / largest))
            for x, y, size in taps[net]:
                half = max(1, round(size / SCALE_UM / 2))
                column = int((x - x0) / SCALE_UM)
                row = int((y1 - y) / SCALE_UM)
                for dy in range(-half, half + 1):
                    for dx in range(-half, half + 1):
                        canvas.put(MARGIN + column + dx, top + row + dy, TAP)
        bar_top = panels * (height + 3 * MARGIN) + MARGIN
        for column in range(width):
            for row in range(BAR):
                canvas.put(MARGIN + column, bar_top + row, colour(column / (width - 1)))
        label = f"{1000 * largest:.1f} mV"
        text(canvas, MARGIN, bar_top + BAR + 4, "0")
        text(canvas, MARGIN + width - 12 * len(label), bar_top + BAR + 4, label)
        canvas.png(arguments.picture)
        print(f"picture of the drop, 0 to {1000 * largest:.2f} mV, written to {arguments.picture}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import re
import sys

source, target, registers = sys.argv[1], sys.argv[2], "\\" + sys.argv[3]
text = open(source).read()

instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
duals = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2"}

drivers = {}
flops = {}
for match in instance.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = dict((pin, net.strip()) for pin, net in connection.findall(body))
    for pin in ("X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = (match, pins)
    if re.fullmatch(r"sg13g2_s?dfrbp_\d+", master) and name.startswith(registers):
        flops[name] = pins["D"]

# nearest two-input and, or, nand or nor gate in the data cone of the first
# register of the group, by name
found = None
for flop in sorted(flops):
    nets = [flops[flop]]
    seen = set()
    while nets and not found:
        net = nets.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        match, pins = drivers[net]
        kind = re.fullmatch(r"sg13g2_(\w+?)_\d+", match.group(1)).group(1)
        if kind in duals:
            found = match
        else:
            nets += [other for pin, other in pins.items() if pin not in ("X", "Y")]
    if found:
        break
if not found:
    sys.exit(f"no and2, or2, nand2 or nor2 before a register {registers}* in {source}")

master = found.group(1)
kind = re.fullmatch(r"sg13g2_(\w+?)_\d+", master).group(1)
swapped = master.replace(kind, duals[kind], 1)
start, end = found.span(1)
open(target, "w").write(text[:start] + swapped + text[end:])
print(f"{found.group(2).strip()} {master} -> {swapped}, before {flop}")

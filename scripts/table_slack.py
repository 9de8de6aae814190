#!/usr/bin/env python3
"""Setup slack at the enable and address pins of each table copy, and the most that a skip enable could have."""
import argparse
import re
import sys
from collections import defaultdict

COPIES = [("table copy 0", re.compile(r"^u_table0_\d\.u_mem$")),
          ("table copy 1", re.compile(r"^u_table1_\d\.u_mem$")),
          ("table copy 2", re.compile(r"^g_copy2\.u_table2_\d\.u_mem$"))]
CLASSES = ("A_MEN", "A_REN", "A_ADDR")


def copy_of(macro):
    return next((name for name, pattern in COPIES if pattern.match(macro)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", required=True, help="sign-off's timing facts of the mode and corner")
    parser.add_argument("--session", required=True, help="table of the timing session on the same layout")
    parser.add_argument("--margin", type=float, required=True, help="setup margin to hold, ns")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    def fail(message):
        print(f"FAIL: {message}")
        return 1

    signoff = defaultdict(lambda: (float("inf"), ""))
    with open(arguments.sta) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            macro, _, pin = fields[5].partition("/")
            copy = copy_of(macro)
            kind = re.sub(r"\[\d+\]$", "", pin)
            if copy and kind in CLASSES:
                slack = float(fields[4])
                if slack < signoff[(copy, kind)][0]:
                    signoff[(copy, kind)] = (slack, f"{fields[5]} from {fields[6]}")
    missing = [f"{copy} {kind}" for copy, _ in COPIES for kind in CLASSES if (copy, kind) not in signoff]
    if missing:
        return fail(f"{arguments.sta} has no setup slack for {', '.join(missing)}")

    session = defaultdict(list)
    with open(arguments.session) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            copy = copy_of(row["macro"])
            if copy is None:
                return fail(f"{arguments.session}: {row['macro']} is in no table copy")
            kind = re.sub(r"\[\d+\]$", "", row["pin"])
            for key in ("arrival", "required", "slack"):
                row[key] = float(row[key])
            session[(copy, kind)].append(row)
    report = []
    out = report.append
    status = 0
    for copy, _ in COPIES:
        for kind in CLASSES:
            rows = session.get((copy, kind))
            if not rows:
                return fail(f"{arguments.session} has no {kind} rows of {copy}")
            worst = min(row["slack"] for row in rows)
            if abs(worst - signoff[(copy, kind)][0]) > 0.001:
                out(f"FAIL: {copy} {kind}: the session gives {worst:+.3f} ns against sign-off's "
                    f"{signoff[(copy, kind)][0]:+.3f} ns, so it does not time the layout as sign-off did")
                status = 1

    out("setup slack at the slow corner, func mode (ns), and the bound for a same-cycle skip enable: the required")
    out("time at A_MEN less the arrival of the latest A_ADDR bit of the copy, as for a compare of no delay, and the")
    out("same with each macro's own address bits (the worst macro)")
    out(f"{'copy':14} {'A_MEN':>8} {'A_REN':>8} {'A_ADDR':>8} {'bound':>8} {'own bits':>10} "
        f"{'MEN setup - ADDR setup':>24}  margin {arguments.margin:+.3f}")
    for copy, _ in COPIES:
        enable = session[(copy, "A_MEN")]
        address = session[(copy, "A_ADDR")]
        required = min(row["required"] for row in enable)
        latest = max(address, key=lambda row: row["arrival"])
        bound = required - latest["arrival"]
        extra = []
        own_bounds = []
        for macro in sorted({row["macro"] for row in enable}):
            own_enable = min(row["required"] for row in enable if row["macro"] == macro)
            own_address = [row for row in address if row["macro"] == macro]
            extra.append(min(row["required"] for row in own_address) - own_enable)
            own_bounds.append(own_enable - max(row["arrival"] for row in own_address))
        verdict = "above" if bound >= arguments.margin else "below"
        out(f"{copy:14} {signoff[(copy, 'A_MEN')][0]:+8.3f} {signoff[(copy, 'A_REN')][0]:+8.3f} "
            f"{signoff[(copy, 'A_ADDR')][0]:+8.3f} {bound:+8.3f} {min(own_bounds):+10.3f} "
            f"{min(extra):11.3f} to {max(extra):.3f}  {verdict}")
    out("")
    out("worst paths in sign-off's facts")
    for copy, _ in COPIES:
        for kind in CLASSES:
            slack, path = signoff[(copy, kind)]
            out(f"  {copy} {kind:6} {slack:+.3f} ns  {path}")
    out("latest address bit of each copy in the session")
    for copy, _ in COPIES:
        latest = max(session[(copy, "A_ADDR")], key=lambda row: row["arrival"])
        required = min(session[(copy, "A_MEN")], key=lambda row: row["required"])
        out(f"  {copy}: {latest['macro']}/{latest['pin']} ({latest['edge']}) at {latest['arrival']:.3f} ns from "
            f"{latest['startpoint']}; A_MEN required at {required['required']:.3f} ns on {required['macro']} "
            f"({required['edge']})")
    text = "\n".join(report)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())

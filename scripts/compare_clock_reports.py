#!/usr/bin/env python3
import re
import sys

GROUPS = [
    ("all sinks", "core_clk"),
    ("link inputs", "core_clk"),
    ("trigger outputs", "core_clk"),
    ("scan chain ends", "core_clk"),
    ("read registers", "core_clk"),
    ("other core registers", "core_clk"),
    ("other registers, ungated", "core_clk"),
    ("other registers, gated", "core_clk"),
    ("bank clock pins", "core_clk"),
    ("balanced group", "core_clk"),
    ("all sinks", "axi_clk"),
    ("AXI ports", "axi_clk"),
]
ROW = re.compile(r"^(.+?)\s+(core_clk|axi_clk)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")


def read(path):
    rows = {}
    with open(path) as f:
        for line in f:
            match = ROW.match(line.rstrip())
            if match:
                label, clock, sinks, least, mean, most, skew = match.groups()
                rows.setdefault((label.strip(), clock), (int(sinks), float(least), float(mean), float(most)))
    other = rows.get(("other core registers", "core_clk"))
    banks = rows.get(("bank clock pins", "core_clk"))
    if other and banks:
        sinks = other[0] + banks[0]
        rows[("balanced group", "core_clk")] = (sinks, min(other[1], banks[1]),
                                                (other[0] * other[2] + banks[0] * banks[2]) / sinks, max(other[3], banks[3]))
    return rows


def main():
    args = sys.argv[1:]
    release = "release 1.0"
    tolerance = None
    while args and args[0].startswith("--"):
        option = args.pop(0)
        if option == "--release" and args:
            release = args.pop(0)
        elif option == "--unchanged" and args:
            tolerance = float(args.pop(0))
        else:
            args = []
    if len(args) != 3:
        print("usage: compare_clock_reports.py [--release NAME] [--unchanged NS] CORNER RELEASE_REPORT REPORT")
        return 1
    corner, old_path, new_path = args
    old, new = read(old_path), read(new_path)
    missing = [f"{label} ({clock})" for label, clock in GROUPS if (label, clock) not in old or (label, clock) not in new]
    if missing:
        print(f"FAIL groups missing from a report: {', '.join(missing)}")
        return 1
    print(f"{corner} corner, {release} against this layout (sinks, mean insertion and skew in ns)")
    print(f"{'group':34} {'clock':9} {'sinks':>11} {'mean':>15} {'skew':>15}")
    faults = []
    for key in GROUPS:
        a, b = old[key], new[key]
        print(f"{key[0]:34} {key[1]:9} {a[0]:5d} {b[0]:5d} {a[2]:7.3f} {b[2]:7.3f} {a[3] - a[1]:7.3f} {b[3] - b[1]:7.3f}")
        if tolerance is None:
            continue
        if a[0] != b[0]:
            faults.append(f"{key[0]} ({key[1]}) has {b[0]} sinks, {a[0]} in {release}")
        for what, before, after in (("mean insertion", a[2], b[2]), ("skew", a[3] - a[1], b[3] - b[1])):
            if abs(after - before) > tolerance:
                faults.append(f"{key[0]} ({key[1]}) {what} is {after:.3f} ns, {before:.3f} ns in {release}")
    for fault in faults:
        print(f"FAIL {fault}")
    if tolerance is not None and not faults:
        print(f"every group as in {release}, within {tolerance:.3f} ns")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys


def read(path):
    rows = {}
    with open(path) as f:
        cells = []
        for line in f:
            match = re.match(r"^   ([* ]) - (.*)$", line.rstrip("\n"))
            if not match:
                continue
            if match.group(1) == "*":
                cells = [match.group(2)]
            else:
                cells.append(match.group(2))
            if len(cells) == 4:
                group = cells[0].strip("`")
                try:
                    rows[group] = (int(cells[1]), float(cells[2]), cells[3].strip("`"))
                except ValueError:
                    pass
    return rows


def main():
    parser = argparse.ArgumentParser(description="compare the worst slack of each group between two stage tables")
    parser.add_argument("release", help="stage table of the release that the layout starts from")
    parser.add_argument("layout", help="stage table of this layout")
    parser.add_argument("--reached", nargs="*", default=[], help="groups that the change reaches, shown but not held")
    parser.add_argument("--limit", type=float, default=0.020, help="largest change in ns of a group not reached")
    args = parser.parse_args()

    old, new = read(args.release), read(args.layout)
    if not old or not new:
        print(f"FAIL no slack rows in {args.release if not old else args.layout}")
        return 1
    faults = []
    print(f"{'group':24} {'endpoints':>15} {'worst slack (ns)':>19} {'change':>8}")
    for group in old:
        if group not in new:
            faults.append(f"{group} is missing from {args.layout}")
            continue
        (count_old, slack_old, _), (count_new, slack_new, endpoint) = old[group], new[group]
        change = slack_new - slack_old
        reached = group in args.reached
        print(f"{group:24} {count_old:7d} {count_new:7d} {slack_old:9.3f} {slack_new:9.3f} {change:+8.3f}"
              f"{'  reached by the change' if reached else ''}")
        if not reached and abs(change) > args.limit + 1e-9:
            faults.append(f"{group} moved {change:+.3f} ns, beyond {args.limit:.3f} ns ({endpoint})")
    for group in new:
        if group not in old:
            faults.append(f"{group} is new in {args.layout}")
    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"every group that the change does not reach is within {args.limit:.3f} ns")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

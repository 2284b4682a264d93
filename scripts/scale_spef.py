#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by one factor.

usage: scale_spef.py FACTOR IN.spef OUT.spef

Ground and coupling capacitances in the *CAP sections and the total of each *D_NET are scaled; resistances stay.
The sign-off command extracts the slow corner with 1.12 times the nominal capacitance of the platform's rules.
"""

import sys


def main():
    factor = float(sys.argv[1])
    source, target = sys.argv[2:4]
    nets = 0
    caps = 0
    section = None
    with open(source) as spef, open(target, 'w') as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0].startswith('*'):
                if fields[0] == '*D_NET':
                    if len(fields) != 3:
                        sys.exit(f"unparsed *D_NET line: {line.strip()}")
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    nets += 1
                section = fields[0] if fields[0] in ('*CAP', '*RES', '*CONN', '*END') else section
            elif section == '*CAP' and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"unparsed capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = ' '.join(fields) + '\n'
                caps += 1
            out.write(line)
    if not nets or not caps:
        sys.exit(f"{source}: {nets} nets and {caps} capacitances found, nothing scaled")
    print(f"scaled {caps} capacitances of {nets} nets by {factor} into {target}")


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by a factor.

usage: scale_spef.py IN.spef OUT.spef FACTOR
"""

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
with open(source) as lines, open(target, 'w') as out:
    for line in lines:
        if line.startswith('*D_NET'):
            fields = line.split()
            fields[2] = '%.6g' % (float(fields[2]) * factor)
            line = ' '.join(fields) + '\n'
            section = None
        elif line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith(('*RES', '*END', '*CONN')):
            section = None
        elif section == 'cap' and line.strip():
            fields = line.split()
            fields[-1] = '%.6g' % (float(fields[-1]) * factor)
            line = ' '.join(fields) + '\n'
        out.write(line)

#!/usr/bin/env python3
"""copy a VCD with its real and parameter variables left out, which the timing tool's reader cannot parse"""
import sys

source, target = sys.argv[1], sys.argv[2]
dropped = set()
kept = 0
with open(source) as vcd, open(target, "w") as out:
    for line in vcd:
        if line.startswith("$var "):
            fields = line.split()
            if fields[1] in ("real", "parameter"):
                dropped.add(fields[3])
                continue
            kept += 1
        elif line[0] in "rb" and line.split()[-1] in dropped:
            continue
        elif line[0] not in "#$" and line[0] in "01xzXZ" and line[1:].strip() in dropped:
            continue
        out.write(line)
if not kept:
    sys.exit(f"no variable left in {source}")
print(f"{target}: {kept} variables kept, {len(dropped)} real or parameter variables left out")

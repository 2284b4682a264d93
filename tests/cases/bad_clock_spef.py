#!/usr/bin/env python3
# a copy of a SPEF with one net changed: its resistances multiplied, its section dropped, or its last instance pin
# taken off the connection list
import sys

fault, net, source, target = sys.argv[1:5]
factor = float(sys.argv[5]) if len(sys.argv) > 5 else 1.0

with open(source) as f:
    lines = f.readlines()

names = {}
for line in lines:
    fields = line.split()
    if line.startswith("*D_NET"):
        break
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
        names[fields[1].replace("\\", "")] = fields[0]
key = names.get(net, net)

start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["*D_NET", key]), None)
if start is None:
    sys.exit(f"no net {net} in {source}")
end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))
section = lines[start:end + 1]

if fault == "resistance":
    changed = []
    resistors = False
    for line in section:
        fields = line.split()
        if line.startswith("*RES"):
            resistors = True
        elif resistors and len(fields) == 4:
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}\n"
        changed.append(line)
    if not resistors:
        sys.exit(f"net {net} has no resistors in {source}")
    section = changed
elif fault == "missing":
    section = []
elif fault == "unlisted":
    pins = [index for index, line in enumerate(section) if line.startswith("*I ")]
    if len(pins) < 2:
        sys.exit(f"net {net} has fewer than two instance pins in {source}")
    del section[pins[-1]]
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as f:
    f.writelines(lines[:start] + section + lines[end + 1:])
print(f"{fault}: net {net} ({key}) changed in {target}")

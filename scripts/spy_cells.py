#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

NAMED = re.compile(r"(g_spy\\?\[|g_read\\?\[|\.spy_|bist_spy|bist_read_enable)")
REGISTER = re.compile(r"^sg13g2_s?df")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components):
        cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for match in re.finditer(r"\n\s*- (\S+)\s(.*?);", nets_text, re.S):
        net = match.group(1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if inst == "PIN" or inst not in cells:
                continue
            if pin in ("X", "Y", "Q", "GCLK"):
                drivers[net] = inst
            else:
                loads[net].append(inst)
                inputs[inst].append((pin, net))
    banks = {name: cell for name, cell in cells.items() if cell[0].startswith("RM_IHPSG13")}
    return cells, drivers, loads, inputs, banks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    cells, drivers, loads, inputs, banks = read_def(args.def_file)
    if len(banks) != 8:
        sys.exit(f"FAIL {args.def_file}: {len(banks)} banks, not 8")

    spy = {name for name in cells if NAMED.search(name) and not cells[name][0].startswith("sg13g2_fill")}
    if not any("u_read_join" in name for name in spy) or not any("u_spy_join" in name for name in spy):
        sys.exit(f"FAIL {args.def_file}: no kit rows of the spy")

    # gates whose every load is a spy cell, walked back from the rows; shared logic such as the read registers and
    # the read data multiplexer stays out
    changed = True
    while changed:
        changed = False
        for inst in list(spy):
            for pin, net in inputs.get(inst, []):
                if "u_read_join" in inst and pin == "A":
                    continue
                driver = drivers.get(net)
                if driver is None or driver in spy or REGISTER.match(cells[driver][0]):
                    continue
                if all(load in spy for load in loads[net]):
                    spy.add(driver)
                    changed = True

    # regions from the bank stack
    def bank(name):
        return next(cell for inst, cell in banks.items() if inst.startswith(name + "."))

    column_end = max(cell[1] for cell in banks.values()) + 685.49
    x_low = bank("u_bank2")[2] + 219.77
    x_high = bank("u_bank0")[2]
    y_low = bank("u_bank6")[2] + 219.77
    y_high = bank("u_bank4")[2]

    def region(x, y):
        if x >= column_end:
            return "logic column"
        if x_low <= y <= x_high:
            return "X channel"
        if y_low <= y <= y_high:
            return "Y channel"
        return "elsewhere"

    count = defaultdict(int)
    area = defaultdict(float)
    registers = defaultdict(int)
    for inst in spy:
        master, x, y = cells[inst]
        if master not in sizes:
            sys.exit(f"FAIL {inst}: no size for {master}")
        where = region(x, y)
        count[where] += 1
        area[where] += sizes[master]
        if REGISTER.match(master):
            registers[where] += 1

    print(f"{'Region':<14} {'Cells':>6} {'Registers':>10} {'Area (um2)':>11}")
    for where in ("X channel", "Y channel", "logic column", "elsewhere"):
        print(f"{where:<14} {count[where]:>6} {registers[where]:>10} {area[where]:>11.0f}")
    print(f"{'total':<14} {sum(count.values()):>6} {sum(registers.values()):>10} {sum(area.values()):>11.0f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class ViewError(Exception):
    pass


# liberty groups and attributes
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokenize(text):
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ViewError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_statements(tokens, index, group):
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            value = []
            index += 1
            while tokens[index] != ";":
                value.append(unquote(tokens[index]))
                index += 1
            group.attributes[name] = " ".join(value)
            index += 1
        elif tokens[index] == "(":
            args = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                child = Group(name, args)
                index = parse_statements(tokens, index + 1, child)
                if tokens[index] != "}":
                    raise ViewError(f"group {name} is not closed")
                index += 1
                group.children.append(child)
            else:
                group.attributes[name] = args
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ViewError(f"unexpected '{tokens[index]}' after {name}")
    return index


def read_liberty(path):
    try:
        tokens = tokenize(path.read_text())
        top = Group("file", [])
        index = parse_statements(tokens, 0, top)
    except IndexError:
        raise ViewError(f"{path}: file ends inside a group")
    except ViewError as error:
        raise ViewError(f"{path}: {error}")
    if index != len(tokens):
        raise ViewError(f"{path}: stray '}}' at token {index}")
    cells = [cell for library in top.find("library") for cell in library.find("cell") if cell.args == ["pzr"]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no single cell pzr")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    return pins


def first_point(path, pin_name, arc, table_kind):
    tables = arc.find(table_kind)
    if len(tables) != 1 or "values" not in tables[0].attributes:
        raise ViewError(f"{path}: {pin_name} {arc.attributes.get('timing_type')} has no {table_kind} table")
    try:
        return float(tables[0].attributes["values"][0].split(",")[0])
    except (ValueError, IndexError):
        raise ViewError(f"{path}: {pin_name} {arc.attributes.get('timing_type')} {table_kind} is not a number")


# first points of one arc type over a group of pins, both edges, early and late groups alike
# Inputs that reach no register (the unused address, data and strobe bits of the AXI port) have no arc at all and
# are left out; a pin with other arcs but not this one is a fault of the view.
def arc_points(path, pins, pattern, timing_type, tables):
    names = [name for name in pins if re.fullmatch(pattern, name) and pins[name].find("timing")]
    if not names:
        raise ViewError(f"{path}: no pin with arcs matches {pattern}")
    points = []
    for name in names:
        arcs = [arc for arc in pins[name].find("timing") if arc.attributes.get("timing_type") == timing_type]
        if not arcs:
            raise ViewError(f"{path}: {name} has no {timing_type} arc")
        for arc in arcs:
            points += [first_point(path, name, arc, table) for table in tables]
    return points


CONSTRAINT = ("rise_constraint", "fall_constraint")
DELAY = ("cell_rise", "cell_fall")
LINK_INPUTS = r"link\d_data\[\d+\]|link_start"
AXI_INPUTS = r"s_axi_(arvalid|awvalid|wvalid|bready|rready|araddr\[\d\]|awaddr\[\d\]|wdata\[\d+\]|wstrb\[\d\])"
AXI_OUTPUTS = r"s_axi_(arready|awready|wready|bvalid|bresp\[\d\]|rvalid|rresp\[\d\]|rdata\[\d+\])"

# figure, pins, arc, tables, reduction (range, worst)
FIGURES = [
    ("core_clk insertion, least", r"core_clk", "min_clock_tree_path", DELAY, min),
    ("core_clk insertion, most", r"core_clk", "max_clock_tree_path", DELAY, max),
    ("axi_clk insertion, least", r"axi_clk", "min_clock_tree_path", DELAY, min),
    ("axi_clk insertion, most", r"axi_clk", "max_clock_tree_path", DELAY, max),
    ("core_clk minimum period", r"core_clk", "minimum_period", CONSTRAINT, max),
    ("axi_clk minimum period", r"axi_clk", "minimum_period", CONSTRAINT, max),
    ("trig_word, clock-to-Q", r"trig_word\[\d+\]", "rising_edge", DELAY, "range"),
    ("trig_valid, clock-to-Q", r"trig_valid", "rising_edge", DELAY, "range"),
    ("s_axi_* outputs, clock-to-Q", AXI_OUTPUTS, "rising_edge", DELAY, "range"),
    ("scan_out, clock-to-Q", r"scan_out\[\d\]", "rising_edge", DELAY, "range"),
    ("link inputs and link_start, setup", LINK_INPUTS, "setup_rising", CONSTRAINT, max),
    ("link inputs and link_start, hold", LINK_INPUTS, "hold_rising", CONSTRAINT, max),
    ("s_axi_* inputs, setup", AXI_INPUTS, "setup_rising", CONSTRAINT, max),
    ("s_axi_* inputs, hold", AXI_INPUTS, "hold_rising", CONSTRAINT, max),
    ("core_rst_n, setup", r"core_rst_n", "setup_rising", CONSTRAINT, max),
    ("core_rst_n, hold", r"core_rst_n", "hold_rising", CONSTRAINT, max),
    ("axi_rst_n, setup", r"axi_rst_n", "setup_rising", CONSTRAINT, max),
    ("axi_rst_n, hold", r"axi_rst_n", "hold_rising", CONSTRAINT, max),
    ("scan_in, setup", r"scan_in\[\d\]", "setup_rising", CONSTRAINT, max),
    ("scan_in, hold", r"scan_in\[\d\]", "hold_rising", CONSTRAINT, max),
    ("scan_en, setup", r"scan_en", "setup_rising", CONSTRAINT, max),
    ("scan_en, hold", r"scan_en", "hold_rising", CONSTRAINT, max),
]


# input pin capacitance in fF, largest of each group
CAPACITANCE = [
    ("core_clk", r"core_clk"),
    ("axi_clk", r"axi_clk"),
    ("scan_en", r"scan_en"),
    ("link inputs and link_start", LINK_INPUTS),
    ("s_axi_* inputs", AXI_INPUTS),
    ("core_rst_n, axi_rst_n", r"core_rst_n|axi_rst_n"),
    ("scan_in", r"scan_in\[\d\]"),
]


def capacitance(path, pins, pattern):
    names = [name for name in pins if re.fullmatch(pattern, name)]
    if not names:
        raise ViewError(f"{path}: no input matches {pattern}")
    try:
        return max(float(pins[name].attributes["capacitance"]) for name in names) * 1000
    except (KeyError, ValueError):
        raise ViewError(f"{path}: an input of {pattern} has no capacitance")


def timing_figures(folder, corner):
    path = folder / f"pzr_{corner}.lib"
    if not path.is_file():
        raise ViewError(f"{path}: view missing")
    pins = read_liberty(path)
    figures = {"inputs without arcs": [name for name, pin in pins.items() if not pin.find("timing")]}
    for label, pattern, timing_type, tables, reduction in FIGURES:
        points = arc_points(path, pins, pattern, timing_type, tables)
        if reduction == "range":
            figures[label] = (min(points), max(points))
        else:
            figures[label] = (reduction(points),)
    for label, pattern in CAPACITANCE:
        figures[f"capacitance {label}"] = capacitance(path, pins, pattern)
    return figures


# abstract: outline, pin shapes and antenna figures
def read_lef(path):
    if not path.is_file():
        raise ViewError(f"{path}: view missing")
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"antenna": [], "shapes": [], "direction": None}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = (layer, tuple(float(word) for word in words[1:5]))
            if pin is not None:
                pin["shapes"].append(shape)
            elif in_obstruction:
                obstructions.append(shape)
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
            try:
                value = float(words[1])
            except (IndexError, ValueError):
                raise ViewError(f"{path}: {words[0]} of a pin is not a number")
            pin["antenna"].append((words[0], value, words[3] if len(words) > 3 else ""))
    if size is None or not pins:
        raise ViewError(f"{path}: no macro outline or no pins")
    return size, pins, obstructions


ANTENNA_KEYS = ["ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA",
                "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"]


def largest(pins, key):
    best = (0.0, "-", "")
    for name, pin in pins.items():
        for keyword, value, layer in pin["antenna"]:
            if keyword == key and value > best[0]:
                best = (value, name, layer)
    return best


def format_figure(values):
    return " to ".join(f"{value:.3f}" for value in values)


def format_change(reference, release):
    return ", ".join(f"{(new - old) * 1000:+.0f}" for old, new in zip(reference, release))


def main():
    parser = argparse.ArgumentParser(
        description="compare the timing views and abstract of two hand-off folders, arcs at the first table point")
    parser.add_argument("reference", type=Path, help="hand-off folder of the earlier release")
    parser.add_argument("release", type=Path, help="hand-off folder of the release")
    parser.add_argument("--new-outline", action="store_true",
                        help="the release has an outline of its own: pin shapes and the outline may differ, names not")
    arguments = parser.parse_args()

    try:
        timing = {(folder, corner): timing_figures(folder, corner)
                  for folder in (arguments.reference, arguments.release) for corner in CORNERS}
        reference_lef = read_lef(arguments.reference / "pzr.lef")
        release_lef = read_lef(arguments.release / "pzr.lef")
    except ViewError as error:
        print(f"FAIL {error}")
        return 1

    print(f"reference {arguments.reference}")
    print(f"release   {arguments.release}")
    print()
    print(f"{'Liberty arc, first table point, ns':40s}  {'corner':6s}  {'reference':15s}  {'release':15s}  change, ps")
    for label, *_ in FIGURES:
        for corner in CORNERS:
            old = timing[(arguments.reference, corner)][label]
            new = timing[(arguments.release, corner)][label]
            print(f"{label:40s}  {corner:6s}  {format_figure(old):15s}  {format_figure(new):15s}  "
                  f"{format_change(old, new)}")

    print()
    print(f"{'input capacitance, largest, fF':40s}  {'corner':6s}  {'reference':15s}  {'release':15s}  change, fF")
    for label, _ in CAPACITANCE:
        for corner in CORNERS:
            old = timing[(arguments.reference, corner)][f"capacitance {label}"]
            new = timing[(arguments.release, corner)][f"capacitance {label}"]
            print(f"{label:40s}  {corner:6s}  {old:<15.1f}  {new:<15.1f}  {new - old:+.1f}")

    print()
    for corner in CORNERS:
        old = timing[(arguments.reference, corner)]["inputs without arcs"]
        new = timing[(arguments.release, corner)]["inputs without arcs"]
        print(f"{'pins without arcs':40s}  {corner:6s}  {len(old):<15d}  {len(new):<15d}  "
              f"{'same pins' if old == new else 'other pins'}")

    reference_size, reference_pins, reference_obstructions = reference_lef
    release_size, release_pins, release_obstructions = release_lef
    common = sorted(set(reference_pins) & set(release_pins))
    moved = [name for name in common
             if sorted(reference_pins[name]["shapes"]) != sorted(release_pins[name]["shapes"])]
    changed = [name for name in common
               if sorted(reference_pins[name]["antenna"]) != sorted(release_pins[name]["antenna"])]
    print()
    print(f"abstract outline          {reference_size[0]} x {reference_size[1]}  {release_size[0]} x {release_size[1]}")
    print(f"abstract pins             {len(reference_pins)}  {len(release_pins)}, "
          f"{len(set(reference_pins) ^ set(release_pins))} in one abstract only")
    print(f"pins with other shapes    {len(moved)}")
    same_obstructions = sorted(reference_obstructions) == sorted(release_obstructions)
    print(f"obstructions              {'same' if same_obstructions else 'changed'}")
    print(f"pins with other antenna figures  {len(changed)} of {len(common)}")
    print()
    print(f"{'largest antenna figure':24s}  {'reference':40s}  release")
    for key in ANTENNA_KEYS:
        old = largest(reference_pins, key)
        new = largest(release_pins, key)
        print(f"{key:24s}  {old[0]:10.4f} {old[1] + ' ' + old[2]:29s}  {new[0]:10.4f} {new[1]} {new[2]}")

    if set(reference_pins) ^ set(release_pins):
        print("FAIL the abstracts differ in their pins")
        return 1
    if not arguments.new_outline and (reference_size != release_size or moved):
        print("FAIL the abstracts differ in their outline or pin shapes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

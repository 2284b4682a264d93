import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

gds_file, lef_file = sys.argv[1:3]
top_name = "pzr"
keepout_side = 200.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# kit layers
# The merge writes its layers through the kit's LEF/DEF layer map, so labels, pins and the outline are looked up
# there and named after the kit's layer properties.
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
layer_names = {}
for entry in ElementTree.parse(os.path.join(tech, "sg13g2.lyp")).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    if re.fullmatch(r"\d+/\d+", source):
        layer_names[tuple(int(number) for number in source.split("/"))] = entry.findtext("name")

label_layers = {}
outline_layer = None
with open(os.path.join(tech, "sg13g2.map")) as map_file:
    for line in map_file:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purpose, number, datatype = fields
        layer = (int(number), int(datatype))
        if name == "NAME" and purpose.endswith("/PIN"):
            label_layers[purpose[: -len("/PIN")]] = layer
        elif name == "DIEAREA":
            outline_layer = layer
if not label_layers or outline_layer is None:
    sys.exit("check_gds: the kit's layer map gives no pin label or outline layer")
unknown = [layer for layer in [outline_layer, *label_layers.values()] if layer not in layer_names]
if unknown:
    sys.exit(f"check_gds: the kit's layer properties do not name {unknown}")


def describe(layer):
    return f"{layer_names.get(layer, 'unnamed')} {layer[0]}/{layer[1]}"


# abstract
def read_abstract(path):
    macros = {}
    macro = pin = section = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "origin": (0.0, 0.0), "foreign": None, "size": None,
                         "pins": {}, "obstructions": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "FOREIGN":
                offset = [float(word) for word in words[2:4]] or [0.0, 0.0]
                macro["foreign"] = (words[1], *offset)
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif key in ("PORT", "OBS"):
                section = key
            elif key == "LAYER" and section:
                layer = words[1]
            elif key == "RECT" and section:
                numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                shape = (layer, *(float(number) for number in numbers))
                if section == "PORT":
                    macro["pins"][pin].append(shape)
                else:
                    macro["obstructions"].append(shape)
            elif key in ("POLYGON", "VIA") and section:
                sys.exit(f"check_gds: {path} holds a {key} in {pin or 'OBS'}, which this check cannot read")
            elif key == "END":
                if section:
                    section = None
                elif pin and words[1:] == [pin]:
                    pin = None
                elif words[1:] == [macro["name"]]:
                    macro = None
    return macros


macros = read_abstract(lef_file)
if top_name not in macros or macros[top_name]["size"] is None:
    sys.exit(f"check_gds: {lef_file} holds no macro {top_name} with a size")
abstract = macros[top_name]

# layout
layout = db.Layout()
layout.read(gds_file)
dbu = layout.dbu

top_cells = layout.top_cells()
if len(top_cells) != 1 or top_cells[0].name != top_name:
    fail(f"top cell: found {', '.join(cell.name for cell in top_cells) or 'none'}, expected {top_name} alone")
top = layout.cell(top_name) or top_cells[0]

# A GDS point lies at itself plus the FOREIGN offset in the abstract.
foreign = abstract["foreign"] or (top_name, 0.0, 0.0)
if foreign[0] != top_name:
    fail(f"top cell: the abstract takes its layout from {foreign[0]}, not {top_name}")


def to_layout(x0, y0, x1, y1):
    return db.Box(round((x0 - foreign[1]) / dbu), round((y0 - foreign[2]) / dbu),
                  round((x1 - foreign[1]) / dbu), round((y1 - foreign[2]) / dbu))


def microns(box):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f})"


def near(box, other):
    return all(abs(a - b) <= 1 for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                   (other.left, other.bottom, other.right, other.top)))


# outline
width, height = abstract["size"]
origin_x, origin_y = abstract["origin"]
outline = to_layout(-origin_x, -origin_y, width - origin_x, height - origin_y)
outline_index = layout.find_layer(*outline_layer)
boundary = [] if outline_index is None else [shape.bbox() for shape in top.shapes(outline_index).each()]
if boundary:
    source = describe(outline_layer)
    if len(boundary) != 1:
        fail(f"outline: {len(boundary)} shapes on {source}, expected one")
    drawn = boundary[0]
else:
    source = "the bounding box of the top cell"
    drawn = top.bbox()
if not near(drawn, outline):
    fail(f"outline: {microns(drawn)} on {source}, the abstract gives {microns(outline)}")
extent = db.Box()
for index in layout.layer_indexes():
    if index != outline_index:
        extent += top.bbox_per_layer(index)
if not outline.contains(extent.p1) or not outline.contains(extent.p2):
    fail(f"outline: the layout spans {microns(extent)}, beyond the abstract's outline")
print(f"gds: top cell {top.name}, outline {microns(drawn)} on {source}")

# pin labels
# Only labels of the top cell are pins of the block. Those inside the kit's cells name the cells' own pins.
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, []).append(((info.layer, info.datatype), shape.text_pos))

placed = set()
for name, shapes in sorted(abstract["pins"].items()):
    if not shapes:
        fail(f"label: pin {name} has no shape in the abstract")
        continue
    if name not in labels:
        fail(f"label: pin {name} has no label")
        continue
    for layer, position in labels[name]:
        inside = [lef_layer for lef_layer, *box in shapes
                  if label_layers.get(lef_layer) == layer and to_layout(*box).contains(position)]
        where = f"({position.x * dbu:.3f} {position.y * dbu:.3f}) on {describe(layer)}"
        if inside:
            placed.add((name, layer))
        else:
            pin_layers = sorted({lef_layer for lef_layer, *box in shapes})
            fail(f"label: {name} at {where} lies outside its pin on {', '.join(pin_layers)}")
for name in sorted(set(labels) - set(abstract["pins"])):
    for layer, position in labels[name]:
        fail(f"label: {name} at ({position.x * dbu:.3f} {position.y * dbu:.3f}) on {describe(layer)} "
             "has no pin in the abstract")
layers_used = sorted({layer for name, layer in placed})
print(f"gds: {len({name for name, layer in placed})} of {len(abstract['pins'])} pins labelled inside their shapes, "
      f"on {', '.join(describe(layer) for layer in layers_used)}")

# keep-out
# The square is taken from the abstract's TopMetal2 obstruction, which must be the specification's keep-out.
corner = to_layout(width - origin_x - keepout_side, height - origin_y - keepout_side, width - origin_x, height - origin_y)
blocked = [to_layout(*box) for layer, *box in abstract["obstructions"] if layer == "TopMetal2"]
if len(blocked) == 1 and near(blocked[0], corner):
    keepout = blocked[0]
else:
    fail(f"keep-out: the abstract's TopMetal2 obstruction {', '.join(microns(box) for box in blocked) or 'is missing'}, "
         f"the specification's keep-out is {microns(corner)}")
    keepout = corner
clear = 0
for index in layout.layer_indexes():
    if index == outline_index:
        continue
    info = layout.get_info(index)
    inside = db.Region(top.begin_shapes_rec_overlapping(index, keepout)) & db.Region(keepout)
    if inside.is_empty():
        clear += 1
        continue
    count = inside.count()
    fail(f"keep-out: {count} polygon{'s' if count > 1 else ''} of {describe((info.layer, info.datatype))} inside, "
         f"within {microns(inside.bbox())}")
print(f"gds: keep-out {microns(keepout)} from the abstract's TopMetal2 obstruction, {clear} layers clear")

if failures:
    sys.exit(f"gds read-back: {len(failures)} faults in {gds_file}")
print("gds read-back PASS")

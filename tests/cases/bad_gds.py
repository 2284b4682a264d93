import os
import sys

import klayout.db as db

good_file, out_dir = sys.argv[1:3]

# Metal3 drawing and the outline, from the kit's EDI stream layer mapping table for SG13
metal3 = (30, 0)
outline = (189, 4)


def damaged(name, change):
    layout = db.Layout()
    layout.read(good_file)
    change(layout, layout.top_cell())
    layout.write(os.path.join(out_dir, name + ".gds"))
    print(f"{name}.gds written")


def find_label(layout, top, pin):
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if shape.text_string == pin:
                return shape
    sys.exit(f"bad_gds: no label {pin} in {good_file}")


def rename_top(layout, top):
    top.name = "pzr_core"


def drop_label(layout, top):
    find_label(layout, top, "trig_valid").delete()


# two tracks along the south edge, off the 0.2 um pin
def move_label(layout, top):
    label = find_label(layout, top, "core_clk")
    label.text_pos = label.text_pos + db.Vector(960, 0)


def keepout_centre(top):
    return db.Point(top.bbox().right - 100000, top.bbox().top - 100000)


def add_wire(layout, top):
    centre = keepout_centre(top)
    top.shapes(layout.layer(*metal3)).insert(db.Box(centre.x - 5000, centre.y, centre.x + 5000, centre.y + 200))


def add_cell(layout, top):
    filler = layout.cell("sg13g2_fill_2")
    if filler is None:
        sys.exit(f"bad_gds: no sg13g2_fill_2 in {good_file}")
    top.insert(db.CellInstArray(filler.cell_index(), db.Trans(keepout_centre(top) - db.Point())))


def widen_outline(layout, top):
    shapes = top.shapes(layout.layer(*outline))
    boxes = list(shapes.each())
    if len(boxes) != 1:
        sys.exit(f"bad_gds: {len(boxes)} outline shapes in {good_file}")
    boxes[0].box = boxes[0].box.enlarged(db.Vector(480, 0)).moved(db.Vector(480, 0))


os.makedirs(out_dir, exist_ok=True)
damaged("top_cell", rename_top)
damaged("missing_label", drop_label)
damaged("moved_label", move_label)
damaged("keepout_wire", add_wire)
damaged("keepout_cell", add_cell)
damaged("outline", widen_outline)

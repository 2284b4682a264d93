import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# the routed DEF, with every cell and bank taken from the kit's own GDS
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", sram_master + ".lef"),
]
lefdef.macro_layout_files = [
    os.path.join(stdcell, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram, "gds", sram_master + ".gds"),
]
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# every placed master must have come from the kit's GDS
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).is_empty()})
if empty:
    sys.exit(f"gds: no layout for {len(empty)} masters, such as {empty[:5]}")

for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = top.shapes(index).size()
    if count:
        print(f"gds: {info} {count} shapes in the top cell")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")

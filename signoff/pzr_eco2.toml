include = "signoff/pzr.limits.toml"
name = "pzr-eco2"
design = "build/eco2/design.json"

# release 2.1: ECO 2 (needs_core) made from the spare cells of release 2.0, on its metal and via layers alone, built
# by make from the patches in eco/ and the scripts flow/eco2_*.tcl
[vars]
layout = "eco2/pnr"

[files]
synth = "build/eco2/synth/pzr.v"
def = "build/$layout/10_final.def"
gds = "build/$layout/pzr.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# functional mode holds scan_en low; shift mode runs every port at the tester's 25 MHz with scan_en free
[[mode]]
name = "func"
sdc = ["constraints/pzr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pzr_shift.sdc"]

# the flow swaps every flop for its scan twin and stitches the chains after global placement; the spare flip-flops
# that ECO 2 uses keep their places in those chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow; the RTL ties scan_out low"

# the address bits below the word and the data bits above every register field are not used
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are decoded by address bits 7:2, and no register field lies above bit 15"

[power]
workload = "+test=workload +cases=build/eco2/src/tests/cases/"

# the routed database of release 2.0, whose cells, fill, clock tree, pins and upper layers ECO 2 keeps
[frozen]
start = "build/pnr/10_final.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is made from spare cells on the metal and via layers below Via4 alone"

# goals from the patch (runs/eco2.rst): no cell of release 2.0 is added, removed, moved or resized; the cut touches 64
# nets (spare inputs off their tie nets, the spare outputs, the joined signals and the flag's and read bit's old data
# nets), the routing stage releases none beside new pins, and a margin of 8 covers nets released there in a rebuild
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 72

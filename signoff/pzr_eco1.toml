include = "signoff/pzr.limits.toml"
name = "pzr-eco1"
design = "build/eco1/design.json"

# release 1.2: ECO 1 (link mask) as a netlist patch at its cut points on the routed database of release 1.0, built by
# make from the patches in eco/ and the scripts flow/eco_*.tcl
[vars]
layout = "eco1/pnr"

[files]
synth = "build/eco1/synth/pzr.v"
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

# the flow swaps every flop for its scan twin and stitches the chains after global placement, and the ECO splices
# its new flops into those chains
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
workload = "+test=workload +cases=build/eco1/src/tests/cases/"

# the routed database of release 1.0, of which ECO 1 keeps every cell, port, pin and place
[frozen]
start = "build/pnr/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds cells and moves pins between nets on the routed release 1.0 database, and removes, moves or resizes no cell of it"

# bounds from the patch (runs/eco1.rst): the cut script adds 442 cells, placement one leaf clock buffer for each
# of the three new register groups, and repair and antenna diodes at most 100 more; the steps touch 811 (cut),
# 1,205 (placement, with the nets released beside new pins), 283 and 21 (the two repair rounds) and 0 (antennas)
# nets, 2,320 in all, with a margin of 120 for a rebuild whose repair touches a few more
[[goal]]
figure = "cells_added"
max = 545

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
max = 2440

include = "signoff/pzr.limits.toml"
design = "design.json"

# the layout folder can be switched for trial layouts: -D layout=pnr_trial
[vars]
layout = "pnr"

[files]
synth = "build/synth/pzr.v"
def = "build/$layout/10_final.def"
gds = "build/$layout/pzr.gds"

# the bank model plants the testbench's faults and checks the bank pins
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/pzr_bank_model.v"]

# functional mode holds scan_en low; shift mode runs every port at the tester's 25 MHz with scan_en free
[[mode]]
name = "func"
sdc = ["constraints/pzr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pzr_shift.sdc"]

# the flow swaps every flop for its scan twin and stitches the chains after global placement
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
workload = "test=workload"

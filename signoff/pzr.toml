include = "signoff/pzr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pzr.v"
def = "build/pnr/10_final.def"
gds = "build/pnr/pzr.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# functional mode holds scan_en low; shift mode runs every port at the tester's 25 MHz with scan_en free
[[mode]]
name = "func"
sdc = ["constraints/pzr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pzr_shift.sdc"]

# the flow swaps every flop for its scan twin and stitches the chains after global placement
# the locked link_* entry reaches link_start alone, so the link data ports get the same budget here
[[timing.port]]
name = "link*_data"
modes = ["func"]
input_ns = [0.0, 3.7]

# scan ports keep the tester's budget in functional mode too, on their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow; the RTL ties scan_out low"

[power]
workload = "test=workload"

include = "signoff/pzr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pzr.v"
def = "build/pnr/10_final.def"
gds = "build/pnr/pzr.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# functional mode holds scan_en low; shift mode holds it high at the tester's 25 MHz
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

[power]
workload = "test=workload"

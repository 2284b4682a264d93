source [file join [file dirname [info script]] pzr_func.sdc]

# scan enable free, so that layout repairs hold on the shift paths
unset_case_analysis [get_ports scan_en]

# Paths from scan_en get four core periods. The enable changes only while the tester runs the clocks at 25 MHz,
# and no tree meets one period here: the scan ports' functional budget leaves about 1.2 ns after the core tree's mean
# arrival, and the axi_clk sinks are clocked about 1 ns before it. Four periods less this budget are shorter than
# the tester's 40 ns less its own, and the hold check stays on the launching edge, so a tree that meets these paths
# meets the shift mode, which times every one of them in full at sign-off.
set_multicycle_path -setup -start 4 -from [get_ports scan_en]
set_multicycle_path -hold -start 3 -from [get_ports scan_en]

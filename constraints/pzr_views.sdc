# Timing views of the routed block, one corner a session. Drivers, loads, uncertainty and port delays stay out,
# because the top supplies its own and a driving cell here would enter every arc of the view. scan_en stays free,
# so that its setup and hold reach the top's shift mode; the other arcs match those with scan_en held low.

# clocks, through the built trees
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
create_clock -name axi_clk -period 16.6334 [get_ports axi_clk]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

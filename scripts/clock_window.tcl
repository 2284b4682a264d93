# how far axi_clk may reach its pin before or after core_clk: the worst hold slack of the paths from each domain into
# the other at the fast corner, from the hand-off netlist, the functional constraints and the fast SPEF
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_verilog $::env(WINDOW_NETLIST)
link_design pzr
read_sdc $::env(WINDOW_SDC)
read_spef $::env(WINDOW_SPEF)

# an early axi_clk eats the hold of paths it launches into core_clk, a late one that of paths it captures
foreach {side from to} {before axi_clk core_clk after core_clk axi_clk} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -sort_by_slack \
        -group_path_count 1] 0]
    if {$path eq ""} { error "no hold path from $from to $to" }
    puts [format "clock window: axi_clk up to %.3f ns %s core_clk, set by %s to %s" [get_property $path slack] $side \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

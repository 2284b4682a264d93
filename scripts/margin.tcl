# worst setup slack of each clock at the slow corner, from the hand-off netlist, one mode's constraints and a SPEF
# the platform's copy of the cell library, which sign-off reads, unless MARGIN_CELLS names another
set cells [expr {[info exists ::env(MARGIN_CELLS)] ? $::env(MARGIN_CELLS) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"}]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set label $::env(MARGIN_LABEL)

read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(MARGIN_NETLIST)
link_design pzr
read_sdc $::env(MARGIN_SDC)
if {[llength [all_clocks]] != 2} { error "[file tail $::env(MARGIN_SDC)] gave [llength [all_clocks]] clocks, not core_clk and axi_clk" }
read_spef $::env(MARGIN_SPEF)

foreach clock {core_clk axi_clk} {
    set path [lindex [find_timing_paths -path_delay max -path_group $clock -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "no setup path of $clock" }
    puts [format "%s %s slack %.3f ns at %s from %s" $label $clock [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# the pairing's paths into the classifier
set ends [get_pins -quiet -hierarchical u_classifier.s13_*/D]
if {![llength $ends]} { error "no classifier register of stage 13" }
set path [lindex [find_timing_paths -to $ends -path_delay max -sort_by_slack] 0]
puts [format "%s pairing slack %.3f ns at %s from %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]

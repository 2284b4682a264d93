source [file dirname [info script]]/setup.tcl

read_corners
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_layer_rc
set_dont_use $dont_use

# signals on Metal2 to Metal5, pins on Metal1
# Crowding Metal2 slows the detailed router most, so it keeps the largest share of its tracks free. Metal3 carries
# the channels' horizontal wiring, and at half its tracks the selection in the channels' east thirds overflowed.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file dirname [info script]]/clock_routing.tcl
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $build/8_grt.congestion.rpt

# core tree balanced on its global routes, which the first detailed route follows to within about 35 ps
source [file dirname [info script]]/bank_clocks.tcl
source [file dirname [info script]]/clock_balance.tcl
source $::env(PNR_TREE_HOOK)
for {set round 0} {$round < 5} {incr round} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    set changed [balance_leaves 0.03]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/8_grt.congestion.rpt
    if {!$changed} break
}

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
# margins for the detour that detailed routing adds, with the scan enable's nets free as in shift mode
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
source [file dirname [info script]]/port_padding.tcl
pad_ports
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
# The router keeps the congestion markers of earlier routes and writes them again into a later route's report, so
# they are cleared first, and the markers left afterwards are those of the last route.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
global_route -end_incremental -congestion_report_file $build/8_grt.congestion.rpt
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
set over [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

# The incremental route after the repairs left one gcell edge a track over its capacity in two of three placement
# draws, with the clock nets routed first. A full route clears it, and the tree is checked on its routes below.
if {$over} {
    odb::dbMarkerCategory_destroy $markers
    global_route -congestion_report_file $build/8_grt.congestion.rpt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    puts "global route: $over gcell edges over their adjusted capacity after the repairs, [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}] after a full route"
}

# the core tree checked again after the repairs, whose placement and routes can move its leaves
for {set round 0} {$round < 3} {incr round} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    set changed [balance_leaves 0.03]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/8_grt.congestion.rpt
    if {!$changed} break
}
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
set over [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

# antennas, diodes beside the gates
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
global_connect

save_stage 8_grt

# reports
estimate_parasitics -global_routing
set report [open $build/8_grt.timing.rpt w]
foreach scene {slow fast} {
    foreach side {max min} {
        foreach clock {core_clk axi_clk} {
            set worst [find_timing_paths -path_delay $side -path_group $clock -scene $scene -sort_by_slack -group_path_count 1]
            set line [format "%s %s %s wns %.3f" $scene [expr {$side eq "max" ? "setup" : "hold"}] $clock \
                [get_property [lindex $worst 0] slack]]
            puts $report $line
            puts "global route: $line"
        }
    }
}
puts $report "antenna violations on global routes: [check_antennas]"
puts $report "gcell edges over their adjusted capacity after the last global route: $over"
puts "global route: gcell edges over their adjusted capacity after the last global route: $over"
close $report

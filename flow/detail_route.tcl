source [file dirname [info script]]/setup.tcl

read_corners
read_db $build/8_grt.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_layer_rc
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
source [file dirname [info script]]/clock_routing.tcl

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/9_route.drc.rpt -verbose 1

# one round of repair on extracted wires
# Data paths came out about 6% slower extracted than on the global routes' estimate, and read registers up to 90 ps
# earlier against their banks, so both are repaired once more. The nets whose pins changed or moved lose their wires
# and are routed again. The setup margin covers the nets routed anew, which this round can only estimate.
source [file dirname [info script]]/net_pins.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.first.spef
read_spef $build/9_route.first.spef
set before [net_pins]
global_route -start_incremental
source [file dirname [info script]]/bank_clocks.tcl
puts "route: [delay_read_clocks 0.08] delay cells placed or enlarged ahead of read registers"
# sign-off extracts the slow corner with 12% more capacitance than these nominal rules, and judges the scan
# enable's nets, which the functional constraints hold constant, in both modes
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
source [file dirname [info script]]/port_padding.tcl
pad_ports
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "route: $touched nets rerouted after repair"
global_route -end_incremental
route_clock_nets
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/9_route.drc.rpt -verbose 1
global_connect

save_stage 9_route

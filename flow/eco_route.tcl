source [file dirname [info script]]/setup.tcl

read_corners
read_db $build/e2_placed.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set touched [split [string trim [read [set channel [open $build/e2_placed.touched]]]] \n]
close $channel

# the global router's settings of the release layout
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# changed nets only
# The router starts from the guides of the release layout. Every net that the import or the placement step
# touched loses its wire and is routed again, and so is every net that now has a pin without one.
global_route -start_incremental
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {$net ni $touched} { lappend touched [$net getName] }
}
global_route -end_incremental -congestion_report_file $build/e3_routed.congestion.rpt
puts "route: $rerouted nets of the change lose their wires"

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/e3_routed.drc.rpt -verbose 1
global_connect

set channel [open $build/e3_routed.touched w]
puts $channel [join [lsort -unique $touched] \n]
close $channel
save_stage e3_routed

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl
set scripts [file dirname [info script]]

read_corners
read_db $build/e3_routed.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set block [ord::get_db_block]
set touched [split [string trim [read [set channel [open $build/e3_routed.touched]]]] \n]
close $channel

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

# repair reaches the changed nets and the new cells alone
# Every other net is held and every cell of the release layout is locked, so the repairs cannot rework or move
# what met timing as it stands. They size and buffer the new cells and the changed nets.
set changed_nets {}
foreach name $touched { dict set changed_nets $name 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
source $build/patch.tcl
set new_cells {}
foreach item $eco_added { dict set new_cells [db_name [lindex $item 0]] 1 }
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name] || [string match eco1_* $name] || [string match clkbuf_eco1_* $name]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
}
puts "repair: [llength $held_nets] nets and [llength $held_cells] cells held"

# two rounds on extracted wires
# Each round extracts the routed wires, repairs, legalises the repair cells among the locked ones and routes again
# every net whose pins changed. The wire capacitance is taken 12% higher at the slow corner and 12% lower at the
# fast one, as sign-off takes it, because the mask copy's long nets made its paths lose 0.37 ns to that alone.
# The setup margin of 0.25 ns on those wires leaves the mask copy's paths about as much slack as the release's
# worst path keeps under the same scaling. The second round sees the wires of the first round's buffers, which the first could
# only estimate: with one round the mask copy's paths lost up to 0.6 ns between repair and the final extraction.
proc repair_round {round} {
    global block build platform touched changed_nets
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/e4_round$round.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        exec python3 $::scripts/scale_spef.py $build/e4_round$round.spef \
            $build/e4_round${round}_$corner.spef $factor
        read_spef -corner $corner $build/e4_round${round}_$corner.spef
    }
    set before [net_pins]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.25
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.1
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_placement -verbose

    set rerouted 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {![dict exists $changed_nets $name]} {
            lappend touched $name
            dict set changed_nets $name 1
        }
        incr rerouted
    }
    puts "repair: round $round, $rerouted nets rerouted"
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/9_route.drc.rpt -verbose 1
}

repair_round 1
repair_round 2

# antennas of the rerouted nets, diodes beside their gates
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/9_route.drc.rpt -verbose 1
global_connect
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setPlacementStatus PLACED }

set channel [open $build/9_route.touched w]
puts $channel [join [lsort -unique $touched] \n]
close $channel

# the release's finish script fills, extracts and reports from here
save_stage 9_route

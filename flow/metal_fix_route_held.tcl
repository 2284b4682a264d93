source [file dirname [info script]]/setup.tcl

set work $::env(ROUTE_DIR)
read_libraries
read_def $work/base.def
set block [ord::get_db_block]
set routed {}
foreach name [split [string trim [read [set channel [open $work/routed.txt]]]] \n] { dict set routed $name 1 }
close $channel

# held nets as special wires
# The router moves the wires of regular nets to make way, whatever their wire type or dont_touch, so every net
# that keeps its wires becomes special here, with each segment as a box and each via at its origin. Timing is left
# out of this session, since special nets drop out of the timing graph.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set clear [$block getDbUnitsPerMicron]
set keepouts {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$net getSigType] eq "CLOCK" && ![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal4"} {
            lappend keepouts [odb::dbObstruction_create $block [$shape getTechLayer] [expr {[$shape xMin] - $clear}] \
                [expr {[$shape yMin] - $clear}] [expr {[$shape xMax] + $clear}] [expr {[$shape yMax] + $clear}]]
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $special
}
puts "route: [llength $held] nets held as special wires, [dict size $routed] to route"

# clock wires on Metal4 keep 1 um clear of new wires
# The trunks of both trees run on Metal4 and Metal5. New wires beside a trunk added up to 50 fF to it in release 1.2
# and made the whole core tree 0.05 to 0.1 ns later. New wires stay below Metal5 here, so only Metal4 needs the
# keep-outs, which stay in this session.
puts "route: [llength $keepouts] keep-outs beside clock wires on Metal4"

# routed nets keep a free track beside them
# At the minimum spacing new wires filled the tracks beside held ones in release 1.2 and added up to half to their
# capacitance, which cost unchanged paths 0.19 ns. Twice the spacing leaves the neighbouring track empty, also beside
# the clock wires on Metal2 and Metal3, which have no keep-outs. The rule stays in this session, since the stage keeps
# the wires and not the rule.
create_ndr -name metal_fix_spaced -spacing {Metal2 *2 Metal3 *2 Metal4 *2}
set spaced [$block findNonDefaultRule metal_fix_spaced]
set count 0
dict for {name flag} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $spaced
    incr count
}
puts "route: $count routed nets at twice the spacing"

# routed nets on Metal2 to Metal4, with the flow's adjustments
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
global_route -congestion_report_file $work/congestion.rpt
write_guides $work/routed.guide

source $::env(PNR_ROUTE_HOOK)
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 {*}$route_options -output_drc $work/held.drc.rpt -verbose 1

# the routed nets alone go back
# DEF can not express some of the held boxes as special wires (ODB-0465), so they are dropped before writing.
foreach special $held { odb::dbSWire_destroy $special }
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
write_def $work/routed.def

# violations on routed nets go into the stage's report
# Held wires beside clock wires on Metal4 lie in the keep-outs and are reported against them, which is no fault of
# the routed nets.
set channel [open $work/held.drc.rpt]
set entries {}
foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} { lappend entries {} }
    if {[llength $entries]} { lset entries end [concat [lindex $entries end] [list $line]] }
}
close $channel
set report [open $build/$::env(STAGE_OUT).drc.rpt w]
set violations 0
foreach entry $entries {
    foreach {match name} [regexp -all -inline {net:(\S+)} [join $entry]] {
        if {[dict exists $routed $name]} {
            puts $report [join $entry \n]
            incr violations
            break
        }
    }
}
close $report
puts "route: $violations router violations left on routed nets, [expr {[llength $entries] - $violations}] between held wires and keep-outs"
if {$violations} { error "the router left $violations violations on routed nets, listed in $::env(STAGE_OUT).drc.rpt" }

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
set clear 1000
set trunk_layers {Metal4 Metal5}
set keepouts {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$net getSigType] eq "CLOCK" && ![$shape isVia] && [[$shape getTechLayer] getName] in $trunk_layers} {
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

# clock wires on Metal4 and Metal5 keep 1 um clear of new wires on their layer
# New wires that ran beside the core clock's trunks added up to 50 fF to a trunk, which made the whole tree 0.05 to
# 0.1 ns later and cost every path that starts at a port. The keep-outs stay in this session.
puts "route: [llength $keepouts] keep-outs beside clock wires on $trunk_layers"

# routed nets keep a free track beside them
# At the minimum spacing the new wires filled the tracks beside held ones and added up to half to their
# capacitance, which cost the unchanged s4_ paths 0.19 ns. Twice the spacing leaves the neighbouring track empty,
# and keeps the new wires as far from the clock trunks as the trunks' own rule asks. The rule stays in this
# session, since the stage keeps the wires and not the rule.
create_ndr -name eco_spaced -spacing {Metal2 *2 Metal3 *2 Metal4 *2 Metal5 *2}
set spaced [$block findNonDefaultRule eco_spaced]
set count 0
dict for {name flag} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $spaced
    incr count
}
puts "route: $count routed nets at twice the spacing"

# the release's router settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $work/congestion.rpt
write_guides $work/routed.guide

# A pin under held Metal2, or beside its line ends, has no access point (DRT-0073). The step that placed its cell
# must then destroy the wires over it too, so that they are routed here.
set report $build/$::env(STAGE_OUT).drc.rpt
# antennas are cured by diodes in a step of their own, whose cells this session could not hand back
source $::env(PNR_ROUTE_HOOK)
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$route_options -output_drc $report -verbose 1

# the routed nets alone go back
# DEF can not express some of the held boxes as special wires (ODB-0465), so they are dropped before writing.
foreach special $held { odb::dbSWire_destroy $special }
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
write_def $work/routed.def

# held wires that the keep-outs cover are reported against them, and are no fault of the routed nets
set channel [open $report]
set violations 0
set held_only 0
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set ours 0
    foreach {match name} $nets { if {[dict exists $routed $name]} { set ours 1 } }
    if {$ours} { incr violations } else { incr held_only }
}
close $channel
puts "route: $violations router violations left on routed nets, $held_only between held wires and keep-outs"
if {$violations} { error "the router left $violations violations on routed nets, listed in $report" }

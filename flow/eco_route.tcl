source [file dirname [info script]]/setup.tcl

set flow [file dirname [file normalize [info script]]]
set stage $::env(STAGE_OUT)
read_libraries
read_db $build/$::env(STAGE_IN).odb
set block [ord::get_db_block]

# nets to route, those without wires
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets [$net getName]
}
set nets [lsort $nets]
set channel [open $build/$stage.routed w]
puts -nonewline $channel [join [lmap name $nets {string cat $name \n}] ""]
close $channel
puts "route: [llength $nets] nets to route"
if {![llength $nets]} {
    save_stage $stage
    exit
}

# scratch folder for the routing session
set work $build/${stage}_route
file delete -force $work
file mkdir $work
set ::env(ROUTE_DIR) $work
file copy $build/$stage.routed $work/routed.txt
write_def $work/base.def

# what the DEF does not carry, for the session that reloads it
set channel [open $work/database.txt w]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { puts $channel [list status [$inst getName] [$inst getPlacementStatus]] }
    if {[$inst isDoNotTouch]} { puts $channel [list inst_dont_touch [$inst getName]] }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $channel [list net_dont_touch [$net getName]] }
}
foreach rule [$block getGlobalConnects] {
    set region [expr {[$rule getRegion] eq "NULL" ? "" : [[$rule getRegion] getName]}]
    puts $channel [list connect [[$rule getNet] getName] $region [$rule getInstPattern] [$rule getPinPattern]]
}
foreach property [odb::dbProperty_getProperties $block] {
    set type [lindex {String Bool Int Double} [$property getType]]
    puts $channel [list property [$property getName] $type [$property getValue]]
}
close $channel

# guides of the held nets, then those that the routing session writes
foreach name $nets { [$block findNet $name] clearGuides }
write_guides $work/held.guide

# route with every other net held, then splice the routed nets into the stage's DEF
set session [list [info nameofexecutable] -threads $::env(PNR_THREADS) -exit]
set start [clock seconds]
exec {*}$session $flow/eco_route_held.tcl >@ stdout 2>@ stderr
puts "route: routing session took [expr {[clock seconds] - $start}] s"
exec python3 $flow/def_splice.py splice $work/base.def $work/routed.def $work/routed.txt $work/spliced.def >@ stdout 2>@ stderr
set channel [open $work/all.guide w]
foreach file {held.guide routed.guide} {
    set guides [open $work/$file]
    fcopy $guides $channel
    close $guides
}
close $channel
exec {*}$session $flow/eco_route_load.tcl >@ stdout 2>@ stderr

# held nets against the stage's input
if {[catch {exec python3 $flow/def_splice.py compare $build/$::env(STAGE_IN).def $build/$stage.def $work/routed.txt} text]} {
    puts $text
    file delete $build/$stage.odb $build/$stage.def
    error "nets other than those routed changed between $::env(STAGE_IN).def and $stage.def"
}
puts $text

source [file dirname [info script]]/setup.tcl

set flow [file dirname [file normalize [info script]]]
set stage $::env(STAGE_OUT)
set input $::env(STAGE_IN)
set base_def $::env(METAL_FIX_BASE_DEF)
if {![file exists $base_def]} { error "no DEF of the base layout at $base_def" }
read_libraries
read_db $build/$input.odb
set block [ord::get_db_block]
source $::env(PNR_ROUTE_HOOK)

# nets to route, as the fix stage lists them
set channel [open $build/$input.touched]
set nets [lsort -unique [lsearch -all -inline -not [split [read $channel] \n] {}]]
close $channel
if {![llength $nets]} { error "$input.touched lists no net" }
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "$input.touched names $name, which is not a signal net of $input" }
    if {[$net getWire] ne "NULL"} { error "the touched net $name still has wires" }
}
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [lsearch -exact -sorted $nets [$net getName]] >= 0} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
}
if {[llength $open]} { error "[llength $open] nets without wires are not listed as touched, such as [lrange $open 0 4]" }
puts "route: [llength $nets] touched nets to route on Metal2 to Metal4"

# scratch folder for the routing session
set work $build/${stage}_route
file delete -force $work
file mkdir $work
set ::env(ROUTE_DIR) $work

# what the DEF does not carry, for the session that reloads it
set channel [open $work/database.txt w]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { puts $channel [list status [$inst getName] [$inst getPlacementStatus]] }
    if {[$inst isDoNotTouch]} { puts $channel [list inst_dont_touch [$inst getName]] }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $channel [list net_dont_touch [$net getName]] }
    if {![$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isSpecial]} { puts $channel [list regular_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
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

# held wires over a pin
# A pin that no net reached in the base layout, such as a spare's output, can lie under the Metal2 of a held net,
# where the router finds no way into it. Every held net whose Metal2 comes within 0.5 um of such a pin is then routed
# again as well, and the stage stops on one with wires on Via4 or above, since those must stay.
set frozen_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc shape_layers {shape} {
    if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lmap box [$via getBoxes] {[$box getTechLayer] getName}
}

proc nets_over_pins {pins} {
    global block nets shapes shape
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set boxes {}
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL"} { error "the router names a pin $pin that the design does not have" }
        set box [$iterm getBBox]
        dict set boxes $pin [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact -sorted $nets [$net getName]] >= 0} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {"Metal2" ni [shape_layers $shape]} continue
            dict for {pin box} $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    dict set found $net $pin 1
                }
            }
        }
    }
    return $found
}

proc frozen_shapes {net} {
    global shapes shape frozen_layers
    set count 0
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        foreach layer [shape_layers $shape] {
            if {$layer in $frozen_layers} {
                incr count
                break
            }
        }
    }
    return $count
}

# route with every other net held, and again with the nets over pins without access released
set session [list [info nameofexecutable] -threads $::env(PNR_THREADS) -exit]
set released {}
for {set round 1} {1} {incr round} {
    set channel [open $work/routed.txt w]
    puts -nonewline $channel [join [lmap name $nets {string cat $name \n}] ""]
    close $channel
    write_def $work/base.def
    set log $work/held_$round.log
    set start [clock seconds]
    set failed [catch {exec {*}$session $flow/metal_fix_route_held.tcl > $log 2>@1}]
    set channel [open $log]
    puts -nonewline [read $channel]
    close $channel
    puts "route: routing session $round took [expr {[clock seconds] - $start}] s"
    if {!$failed} break

    set pins [pins_without_access $log]
    if {![llength $pins] || $round == 3} { error "routing session $round failed, see $log" }
    set blocking [nets_over_pins $pins]
    if {![dict size $blocking]} { error "no held Metal2 lies near the pins without access: $pins" }
    set kept {}
    dict for {net near} $blocking {
        if {[frozen_shapes $net]} { lappend kept "[$net getName] (over [join [dict keys $near] {, }])" }
    }
    if {[llength $kept]} {
        error "held nets with wires on Via4 or above cover pins that the router finds no access to: [join $kept {; }]"
    }
    dict for {net near} $blocking {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
        lappend nets [$net getName]
        puts "route: [$net getName] released beside [join [dict keys $near] {, }]"
    }
    set nets [lsort $nets]
}
set channel [open $build/$stage.routed w]
puts -nonewline $channel [join [lmap name $nets {string cat $name \n}] ""]
close $channel
puts "route: [llength $nets] nets routed, [llength $released] of them released beside pins"

# guides of the held nets, then those of the routing session
foreach name $nets { [$block findNet $name] clearGuides }
write_guides $work/held.guide

# splice the routed nets into the stage's DEF
exec python3 $flow/def_splice.py splice $work/base.def $work/routed.def $work/routed.txt $work/spliced.def >@ stdout 2>@ stderr
set channel [open $work/all.guide w]
foreach file {held.guide routed.guide} {
    set guides [open $work/$file]
    fcopy $guides $channel
    close $guides
}
close $channel
exec {*}$session $flow/metal_fix_route_load.tcl >@ stdout 2>@ stderr

# held nets as in the stage's input, and the upper layers as in the base layout
proc compare_with {command message} {
    global build stage
    if {[catch {exec {*}$command} text]} {
        puts $text
        file delete $build/$stage.odb $build/$stage.def $build/$stage.v
        error $message
    }
    puts $text
}
compare_with [list python3 $flow/def_splice.py compare $build/$input.def $build/$stage.def $work/routed.txt] \
    "nets other than those routed changed between $input.def and $stage.def"
compare_with [list python3 [file dirname $flow]/scripts/layer_shapes.py --touched $work/routed.txt $base_def $build/$stage.def] \
    "$stage.def changes a frozen layer, or a net that was not routed, against [file tail $base_def]"

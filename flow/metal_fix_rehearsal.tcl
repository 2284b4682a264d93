source [file dirname [info script]]/setup.tcl
source [file dirname [file dirname [file normalize [info script]]]]/scripts/spare_procs.tcl

read_libraries
read_db $::env(METAL_FIX_BASE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage $::env(STAGE_OUT)
set wanted $::env(METAL_FIX_SPARES)

# pins of every signal net, before and after the reconnects
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
            [lmap term [$net getBTerms] {$term getName}]]]
    }
    return $pins
}
set before [net_pins]

# wires on Via4 and above, which the routing of touched nets on Metal2 to Metal4 would lose
proc upper_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2 Metal3 Metal4}} { incr count }
    }
    return $count
}

# tie nets of each cluster by kind, from their tie cells
set ties {}
set tie_kind {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_tie(lo|hi)_\d+$} [$inst getName] -> cluster kind]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        dict lappend ties $cluster,$kind [$iterm getNet]
        dict set tie_kind [[$iterm getNet] getName] $kind
    }
}

# one free gate a cluster, its first input on a tie net
# Flip-flops and clock gates are left alone, because a flip-flop's Q drives the next scan input of its chain and a
# clock gate sits in a clock tree. A gate's output has no load, so the level of its inputs changes no function. The
# net that gives up the pin keeps two loads at least, and the one that takes it stays within the tie rule of 8 pins.
set tie_fanout 8
lassign [spare_cells $block] spares unnamed
if {[llength $unnamed]} { error "rehearsal: spare cells off the naming scheme: [lrange $unnamed 0 4]" }
set candidates {}
foreach name [lsort [dict keys $spares]] {
    lassign [dict get $spares $name] inst cluster cell
    if {[dict exists $candidates $cluster]} continue
    if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    if {[llength [spare_use $inst $cluster]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set from [$iterm getNet]
        if {![dict exists $tie_kind [$from getName]]} break
        set kind [expr {[dict get $tie_kind [$from getName]] eq "lo" ? "hi" : "lo"}]
        if {![dict exists $ties $cluster,$kind] || [llength [$from getITerms]] < 3 || [upper_shapes $from]} break
        set targets [lmap net [dict get $ties $cluster,$kind] {
            expr {[llength [$net getITerms]] <= $tie_fanout && ![upper_shapes $net] ? $net : [continue]}
        }]
        if {![llength $targets]} break
        set by_pins {apply {{a b} {expr {[llength [$a getITerms]] - [llength [$b getITerms]]}}}}
        set to [lindex [lsort -command $by_pins $targets] 0]
        dict set candidates $cluster [list $inst $iterm $from $to]
        break
    }
}
set clusters [lsort [dict keys $candidates]]
if {$wanted < 1 || $wanted > [llength $clusters]} {
    error "rehearsal: $wanted spares asked for, but only [llength $clusters] clusters have a free gate to move"
}

# clusters spread evenly over the list
set chosen {}
for {set i 0} {$i < $wanted} {incr i} {
    lappend chosen [lindex $clusters [expr {($i * [llength $clusters]) / $wanted}]]
}

# reconnects
# Spare gates and tie nets are dont_touch from the spare stage, and the database refuses to connect or disconnect
# their pins, so the flag is cleared around each reconnect and set back as it was.
set moves {}
set expected {}
foreach cluster $chosen {
    lassign [dict get $candidates $cluster] inst iterm from to
    set flags [list [$inst isDoNotTouch] [$from isDoNotTouch] [$to isDoNotTouch]]
    $inst setDoNotTouch 0
    $from setDoNotTouch 0
    $to setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    foreach object [list $inst $from $to] flag $flags { $object setDoNotTouch $flag }
    lappend moves [list $cluster [$inst getName] [[$iterm getMTerm] getName] [$from getName] [$to getName]]
    lappend expected [$from getName] [$to getName]
    puts "rehearsal: [$inst getName]/[[$iterm getMTerm] getName] from [$from getName] to [$to getName]"
}

# touched nets lose their wires, and they must be exactly the tie nets of the moves
set touched {}
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend touched $name
}
set touched [lsort $touched]
if {$touched ne [lsort $expected]} { error "rehearsal: the pins of $touched changed, not those of [lsort $expected]" }
foreach name $touched {
    set net [$block findNet $name]
    if {[upper_shapes $net]} { error "rehearsal: the touched net $name has wires above Metal4" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set channel [open $build/$stage.touched w]
puts $channel [join $touched \n]
close $channel

set channel [open $build/$stage.report w]
foreach move $moves {
    lassign $move cluster name pin from to
    set box [[$block findInst $name] getBBox]
    puts $channel [format "%-4s %-26s %-4s %-16s %-16s %8.2f %8.2f" $cluster $name $pin $from $to \
        [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
puts $channel "touched nets [llength $touched]"
close $channel
puts "rehearsal: [llength $moves] spare inputs moved, [llength $touched] nets touched"

save_stage $stage

# names as the database keeps them, with the brackets of a flattened name escaped
proc db_name {name} {
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    return $name
}

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match eco1_* $name]} { error "the routed design has no net $name" }
    return [odb::dbNet_create $block [db_name $name]]
}

proc add_cell {master_name name} {
    global block db power ground
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} { error "$name is already in the routed design" }
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind eq "POWER"} { $iterm connect $power }
        if {$kind eq "GROUND"} { $iterm connect $ground }
        if {$kind in {POWER GROUND}} { $iterm setSpecial }
    }
    return $inst
}

proc output_of {inst} {
    lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

# clock trees, leaf by leaf
proc clock_leaves {net} {
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [string match clk* [$inst getName]]} {
            lappend leaves {*}[clock_leaves [[output_of $inst] getNet]]
        } else {
            lappend sinks $inst
        }
    }
    if {[llength $sinks]} { lappend leaves [list $net $sinks] }
    return $leaves
}

proc clock_net {root} {
    global block
    set term [$block findBTerm $root]
    if {$term ne "NULL"} { return [$term getNet] }
    set inst [$block findInst $root]
    if {$inst eq "NULL"} { error "no clock root $root" }
    return [[$inst findITerm GCLK] getNet]
}


# pins of every net with the cells' types and places, to find the nets that a step changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] {
                set inst [$iterm getInst]
                list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
            }] \
            [lmap term [$net getBTerms] {$term getName}]]]
    }
    return $pins
}

# what a step starts from: the pins of every net, and the type and place of every cell
proc step_start {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    list [net_pins] $cells
}

# nets whose pins changed since a step began lose their wires, to be routed again, and are listed as its touched nets
# So do the nets whose Metal2 passes within 0.5 um of a signal pin of a cell that the step placed, moved or resized,
# because the router holds those wires and would find no access to the pin.
proc release_wires {start stage} {
    global build
    lassign $start pins cells
    set block [ord::get_db_block]
    set touched {}
    dict for {name net_pins} [net_pins] {
        if {[dict exists $pins $name] && [dict get $pins $name] eq $net_pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set touched $name 1
    }

    set bin 50000
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {[dict exists $cells [$inst getName]] && [lrange [dict get $cells [$inst getName]] 0 2] eq [lrange $state 0 2]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set near [list [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]]
            dict lappend boxes [expr {[lindex $near 0] / $bin}],[expr {[lindex $near 1] / $bin}] $near
        }
    }
    set crowded 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set extent [$wire getBBox]
        set near {}
        dict for {key list} $boxes {
            lassign [split $key ,] bx by
            if {($bx + 1) * $bin < [$extent xMin] - $bin || $bx * $bin > [$extent xMax] + $bin} continue
            if {($by + 1) * $bin < [$extent yMin] - $bin || $by * $bin > [$extent yMax] + $bin} continue
            lappend near {*}$list
        }
        if {![llength $near]} continue
        set hit 0
        $shapes begin $wire
        while {!$hit && [$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
            foreach box $near {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            odb::dbWire_destroy $wire
            dict set touched [$net getName] 1
            incr crowded
        }
    }
    set touched [lsort [dict keys $touched]]
    set channel [open $build/$stage.touched w]
    puts $channel [join $touched \n]
    close $channel
    puts "$stage: [llength $touched] nets touched, $crowded of them beside the pins of placed cells"
    return $touched
}

# cells of the release layout, which every step keeps in place and at their size
proc hold_release_cells {} {
    global build
    set channel [open $build/e1_import.release_cells]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set block [ord::get_db_block]
    set held {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "the release cell $name is missing" }
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    return $held
}

proc free_release_cells {held} {
    foreach item $held {
        lassign $item inst status
        $inst setDoNotTouch 0
        $inst setPlacementStatus $status
    }
}

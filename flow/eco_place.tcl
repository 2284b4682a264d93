source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl

load_stage e1_import
set block [ord::get_db_block]
set db [ord::get_db]
set power [$block findNet VDD]
set ground [$block findNet VSS]
source $build/e1_import.eco.tcl
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set before [step_start]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# new cells move, every other cell is locked where it stands
set movable {}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend movable $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "place: [llength $movable] new cells, [llength $locked] locked"

# each new cell beside what it connects to
# Positions are averaged over the pins of every net of the cell, with locked cells and ports as anchors, and the
# averaging is repeated until cells that only meet other new cells have settled too. Nets of more than 24 pins (the
# scan enable and the clock leaves of other registers) would pull towards their centre, not a load, and are left out.
set index_of {}
set position {}
set count 0
foreach inst $movable {
    dict set index_of [$inst getName] $count
    incr count
}
set anchors {}
set neighbours {}
foreach inst $movable {
    set fixed {}
    set near {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $index_of [$other_inst getName]]} {
                lappend near [dict get $index_of [$other_inst getName]]
            } else {
                lappend fixed [centre $other_inst]
            }
        }
        foreach term [$net getBTerms] {
            set box [$term getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    lappend anchors $fixed
    lappend neighbours $near
}

set die [$block getDieArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
set position [lmap fixed $anchors {
    if {![llength $fixed]} { set middle } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 0}]] / [llength $fixed]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 1}]] / [llength $fixed]}]
    }
}]

# new registers stand beside a register of their field group, near the clock leaves that serve the group
# Placed by their loads, the mask copies drifted 600 um from the peak finder's configuration copies and their
# clock tree, towards the far channel.
set beside {}
foreach item $eco_beside {
    lassign $item name reference
    set i [dict get $index_of $name]
    lset position $i [centre [$block findInst $reference]]
    dict set beside $i 1
}
for {set round 0} {$round < 60} {incr round} {
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $beside $i]} continue
        set points [lindex $anchors $i]
        foreach j [lindex $neighbours $i] { lappend points [lindex $position $j] }
        if {![llength $points]} continue
        lset position $i [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
}
foreach inst $movable point $position {
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# legal rows, each new cell in the free site nearest its averaged place
detailed_placement
check_placement -verbose

# clocks after placement: a leaf with room near the new registers, else a new leaf buffer among them
# A leaf counts as near when its driver stands within 60 um of the registers' centre, so its wire stays as short
# as those that the tree builder made. Behind a clock gate the new leaf buffer takes the output of the gated tree's
# root buffer, whose load the gate's weak output does not feel. Hung on the peak finder's leaves with room, 150 um
# away, the mask copy was clocked 0.49 ns after the s2_ registers, whose paths through the whole peak test it
# shares, and its paths failed setup by 0.35 ns; from the root buffer it is clocked with the threshold copies.
set near_leaf 60.0
set by_root {}
foreach item $eco_clocks {
    lassign $item name pin root
    dict lappend by_root $root [list $name $pin]
}
set new_buffers {}
dict for {root members} $by_root {
    set net [clock_net $root]
    set insts [lmap member $members {$block findInst [lindex $member 0]}]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [centre $inst] 0}]] / [llength $insts]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [centre $inst] 1}]] / [llength $insts]}]
    set assigned {}
    set ranked {}
    set rest $members

    # A new clock gate hangs on a leaf like the release's gates. On the port's own net it made that net be routed
    # again, and the new wire beside the core clock's port net delayed the whole core tree by 0.05 ns.
    if {[lsearch -exact $eco_added $root] < 0} {
        foreach item [clock_leaves $net] {
            lassign $item leaf sinks
            set output [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {$output eq ""} continue
            set driver [$output getInst]
            lassign [centre $driver] leaf_x leaf_y
            lappend ranked [list $leaf [llength $sinks] [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}] $driver]
        }
        set ranked [lsort -real -index 2 $ranked]
        foreach item $ranked {
            lassign $item leaf sinks distance
            set room [expr {8 - $sinks}]
            if {$room <= 0 || $distance > $near_leaf || ![llength $rest]} continue
            dict set assigned $leaf [lrange $rest 0 [expr {$room - 1}]]
            set rest [lrange $rest $room end]
        }
    }

    # what no near leaf has room for, and every register of a new gate, goes on a new leaf buffer among them
    if {[llength $rest]} {
        set leaf [odb::dbNet_create $block clknet_eco1_[string map {. _} $root]]
        $leaf setSigType CLOCK
        if {[$block findInst $root] ne "NULL"} {
            set buffer [add_cell sg13g2_buf_4 clkbuf_eco1_[string map {. _} $root]]
            set source $net
            while {1} {
                set loads [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $loads] != 1} break
                set next [[lindex $loads 0] getInst]
                if {![string match clkbuf_* [$next getName]] || ![string match sg13g2_buf_* [[$next getMaster] getName]]} break
                set source [[output_of $next] getNet]
            }
        } else {
            set driver [lindex $ranked 0 3]
            set buffer [add_cell [[$driver getMaster] getName] clkbuf_eco1_[string map {. _} $root]]
            set source [[$driver findITerm A] getNet]
        }
        [$buffer findITerm A] connect $source
        [output_of $buffer] connect $leaf
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend new_buffers $buffer
        dict set assigned $leaf $rest
        puts "place: leaf buffer [$buffer getName] on [$source getName] for [llength $rest] sinks of $root"
    }
    dict for {leaf group} $assigned {
        foreach member $group {
            lassign $member name pin
            [[$block findInst $name] findITerm $pin] connect $leaf
        }
        puts "place: [llength $group] sinks of $root on [$leaf getName]"
    }
}
if {[llength $new_buffers]} {
    detailed_placement
    check_placement -verbose
}
lappend movable {*}$new_buffers
foreach inst $locked { $inst setPlacementStatus PLACED }

# new scan flops into the chain of the nearest register of their clock
# Each unit's new flops are spliced in ahead of the existing flop nearest to them, so the chain keeps its ends
# and its clock.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# a chain's first flop, whose scan data comes from a scan_in port through buffers and delay cells
proc chain_head {scan_data} {
    set net [$scan_data getNet]
    while {![llength [$net getBTerms]]} {
        set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set groups {}
foreach inst $movable {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL"} continue
    set unit [lindex [split [$inst getName] .] 0]
    dict lappend groups [list $unit [clock_port [$inst findITerm CLK]]] $inst
}
set spliced 0
dict for {key flops} $groups {
    lassign $key unit clock
    if {$clock eq ""} { error "no clock port found for [[lindex $flops 0] getName]" }
    set centroid [list [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [centre $inst] 0}]] / [llength $flops]}] \
        [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [centre $inst] 1}]] / [llength $flops]}]]
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
        if {$inst in $flops} continue
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL" || [chain_head $scan_data]} continue
        set d [distance [centre $inst] $centroid]
        if {$d < $best_distance && [clock_port [$inst findITerm CLK]] eq $clock} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "no chain of $clock to splice $unit into" }

    # nearest neighbour order, from the flop nearest the splice point
    set order {}
    set point [centre $best]
    set left $flops
    while {[llength $left]} {
        set next [lindex [lsort -real -index 1 [lmap inst $left {list $inst [distance [centre $inst] $point]}]] 0 0]
        lappend order $next
        set point [centre $next]
        set left [lsearch -all -inline -not -exact $left $next]
    }
    set scan_data [$best findITerm SCD]
    set previous [$scan_data getNet]
    $scan_data disconnect
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        }
    $scan_data connect $previous
    incr spliced [llength $order]
    puts "place: [llength $order] flops of $unit on $clock spliced in ahead of [$best getName]"
}

check_supplies
puts "place: [llength [release_wires $before e2_placed]] nets touched"
save_stage e2_placed

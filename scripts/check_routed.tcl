set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_master.lef
read_def $::env(CHECK_DEF)

# targets
set keepout 200.0
set halo 12.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {topic message} {
    global failures
    puts "FAIL $topic: $message"
    incr failures
}
proc pass {topic message} { puts "ok   $topic: $message" }
proc um {value} { expr {$value / $::dbu} }
proc overlaps {box region} {
    lassign $region x0 y0 x1 y1
    expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}
proc inside {box region} {
    lassign $region x0 y0 x1 y1
    expr {[um [$box xMin]] >= $x0 && [um [$box xMax]] <= $x1 && [um [$box yMin]] >= $y0 && [um [$box yMax]] <= $y1}
}
proc via_layers {via} {
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc summary {items} {
    set counts {}
    foreach item $items { dict incr counts $item }
    join [lrange [lmap {item count} $counts {expr {"$count x $item"}}] 0 4] ", "
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]

# banks: X north R0, X south MX, Y north R0, Y south MX, two columns
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    puts "FAIL macro: expected banks 0 to 7, found [lsort [dict keys $banks]]"
    exit 1
}
set rows [lsort -real -unique [lmap inst [dict values $banks] {um [[$inst getBBox] yMin]}]]
set columns [lsort -real -unique [lmap inst [dict values $banks] {um [[$inst getBBox] xMin]}]]
set expected {0 R0 3 0  1 R0 3 1  2 MX 2 0  3 MX 2 1  4 R0 1 0  5 R0 1 1  6 MX 0 0  7 MX 0 1}
set wrong {}
foreach {index orient row column} $expected {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    set where [list [lsearch -real $rows [um [$box yMin]]] [lsearch -real $columns [um [$box xMin]]]]
    if {[$inst getOrient] ne $orient || $where ne [list $row $column] || ![$inst isFixed]} {
        lappend wrong "bank $index [$inst getOrient] [$inst getPlacementStatus] in row $where"
    }
}
if {[llength $wrong]} {
    fail macro "[llength $wrong] banks off their place, orientation or status: [join $wrong {; }]"
} else {
    pass macro "banks 0 to 7 fixed, R0 in the north rows and MX in the south rows of each plane"
}
set bank_boxes [lmap inst [dict values $banks] {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set column_end [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]] + $halo}]
set bank_height [um [[[dict get $banks 0] getMaster] getHeight]]
set x_channel [list [expr {[lindex $rows 2] + $bank_height}] [lindex $rows 3]]
set y_channel [list [expr {[lindex $rows 0] + $bank_height}] [lindex $rows 1]]

# every routed shape once: {net supply layer-or-via box}
set shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend shapes [list [$net getName] $supply [list via {*}[via_layers $via]] $box]
            } else {
                lappend shapes [list [$net getName] $supply [[$box getTechLayer] getName] $box]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list [$net getName] $supply [list via {*}[via_layers $via]] [$shape getBox]]
            } else {
                lappend shapes [list [$net getName] $supply [[$shape getTechLayer] getName] [$shape getBox]]
            }
        }
    }
}
foreach fill [$block getFills] {
    set box [odb::Rect]
    $fill getRect $box
    lappend shapes [list fill 0 [[$fill getTechLayer] getName] $box]
}
if {![llength $shapes]} {
    fail routing "the design holds no wire"
    exit 1
}

# keep-out: no cell, pin, wire or via on any layer
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_box]} { lappend intruders "cell [[$inst getMaster] getName]" }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box $keepout_box]} { lappend intruders "pin [$term getName]" }
        }
    }
}
foreach shape $shapes {
    lassign $shape net supply layer box
    if {[overlaps $box $keepout_box]} { lappend intruders "[expr {$supply ? {supply} : {signal}}] [join $layer -]" }
}
if {[llength $intruders]} {
    fail keepout "[llength $intruders] objects in the northeast keep-out: [summary $intruders]"
} else {
    pass keepout "no cell, pin, wire or via in $keepout_box"
}

# pins: links west beside their channel, trigger word east below the keep-out, the rest south
set misplaced {}
set count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set in_x [expr {$y > [lindex $x_channel 0] && $y < [lindex $x_channel 1]}]
    set in_y [expr {$y > [lindex $y_channel 0] && $y < [lindex $y_channel 1]}]
    if {[regexp {^link([0-7])_data} $name -> link]} {
        set ok [expr {$x < 1 && ($link < 4 ? $in_x : $in_y)}]
    } elseif {$name eq "link_start"} {
        set ok [expr {$x < 1 && ($in_x || $in_y)}]
    } elseif {[string match trig_* $name]} {
        set ok [expr {$x > $die_width - 1 && $y > $die_height / 3 && $y < 2 * $die_height / 3}]
    } else {
        set ok [expr {$y < 1 && $x > $column_end}]
    }
    if {!$ok} { lappend misplaced [format "%s at (%.1f %.1f)" $name $x $y] }
    incr count
}
if {[llength $misplaced]} {
    fail pins "[llength $misplaced] off their edge, such as [lrange $misplaced 0 4]"
} else {
    pass pins "$count signal pins on their edges"
}

# layers
# Supply wires stay on the grid's own layers, with Metal4 only within the banks' supply pins. Via stacks of the grid
# land on every layer between, so vias are held only to TopMetal1 and below.
set signal_wrong {}
set supply_wrong {}
set top_wrong {}
foreach shape $shapes {
    lassign $shape net supply layer box
    if {"TopMetal2" in $layer} {
        lappend top_wrong "$net on [join $layer -]"
    } elseif {!$supply} {
        foreach one [lrange $layer [expr {[lindex $layer 0] eq "via"}] end] {
            if {$one ni $signal_layers} { lappend signal_wrong "[join $layer -]" }
        }
    } elseif {[lindex $layer 0] ne "via" && $layer ni $supply_layers} {
        set in_bank [expr {$layer eq "Metal4" && [llength [lmap bank $bank_boxes {expr {[inside $box $bank] ? 1 : [continue]}}]]}]
        if {!$in_bank} { lappend supply_wrong "$layer" }
    }
}
foreach term [$block getBTerms] {
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                lappend top_wrong "pin [$term getName]"
            } elseif {$supply ? $layer ne "TopMetal1" : $layer ni $signal_layers} {
                lappend [expr {$supply ? "supply_wrong" : "signal_wrong"}] "pin on $layer"
            }
        }
    }
}
if {[llength $signal_wrong]} {
    fail layers "[llength $signal_wrong] signal shapes off Metal1 to Metal5: [summary $signal_wrong]"
} else {
    pass layers "signals on Metal1 to Metal5"
}
if {[llength $supply_wrong]} {
    fail layers "[llength $supply_wrong] supply shapes off the grid's layers: [summary $supply_wrong]"
} else {
    pass layers "supply wires on Metal1, Metal5 and TopMetal1, Metal4 only within the banks, pins on TopMetal1"
}
if {[llength $top_wrong]} {
    fail layers "[llength $top_wrong] shapes on TopMetal2, such as [lrange $top_wrong 0 4]"
} else {
    pass layers "nothing on TopMetal2"
}

puts [format "routed check: %d shapes of %d nets" [llength $shapes] [llength [$block getNets]]]
if {$failures} {
    puts "routed check: $failures failures"
    exit 1
}
puts "routed check: passed"

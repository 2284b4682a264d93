set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_master.lef
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${sram_master}_slow_1p08V_125C.lib
read_def $::env(CHECK_DEF)
read_sdc $::env(PNR_SDC)

# targets
set keepout 200.0
set halo 12.0
set start_utilization 0.52
set start_tolerance 0.01
# after scan, buffers and repair the cells grow by about a third; 71% routed clean
set utilization_max 0.75
# the regions stay within ten points of each other (design-review finding R6)
set utilization_spread 0.10
set chain_end_max 250.0
# spare cells and their tie cells, counted apart from the function's cells
set spare_pattern {^spare_(\d+)_}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {topic message} {
    global failures
    puts "FAIL $topic: $message"
    incr failures
}
proc pass {topic message} { puts "ok   $topic: $message" }

# a miss listed in signoff/pending under the project's own key is reported and counted apart, and a listed key
# whose item passes is a failure, so that the row is removed once the target is met
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending_keys {}
if {[file exists $pending_file]} {
    set listing [open $pending_file]
    foreach line [split [read $listing] "\n"] {
        if {[regexp {^(\S+)\s+\S} $line -> key] && [string first : $key] < 0} { lappend pending_keys $key }
    }
    close $listing
}
set pending_seen {}
set pending_count 0
proc miss {topic key message} {
    global pending_keys pending_seen pending_count
    if {$key in $pending_keys} {
        puts "PENDING $topic: $message (signoff/pending: $key)"
        lappend pending_seen $key
        incr pending_count
    } else {
        fail $topic $message
    }
}
proc um {value} { expr {$value / $::dbu} }
proc box_layers {box} {
    if {![$box isVia]} { return [[$box getTechLayer] getName] }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}
proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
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
    fail macro "expected banks 0 to 7, found [lsort [dict keys $banks]]"
    exit 1
}
set expected {0 R0 3 0  1 R0 3 1  2 MX 2 0  3 MX 2 1  4 R0 1 0  5 R0 1 1  6 MX 0 0  7 MX 0 1}
set rows [lsort -real -unique [lmap inst [dict values $banks] {um [[$inst getBBox] yMin]}]]
set columns [lsort -real -unique [lmap inst [dict values $banks] {um [[$inst getBBox] xMin]}]]
if {[llength $rows] != 4 || [llength $columns] != 2} {
    fail macro "banks stand in [llength $rows] rows and [llength $columns] columns, not 4 and 2"
}
foreach {index orient row column} $expected {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    set where [list [lsearch -real $rows [um [$box yMin]]] [lsearch -real $columns [um [$box xMin]]]]
    if {[$inst getOrient] ne $orient} {
        fail macro "bank $index is [$inst getOrient], not $orient"
    } elseif {$where ne [list $row $column]} {
        fail macro "bank $index stands in row $where, not [list $row $column]"
    } elseif {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail macro "bank $index is not fixed"
    } else {
        pass macro "bank $index $orient in row $row column $column"
    }
}
set column_end [expr {[tcl::mathfunc::max {*}[lmap inst [dict values $banks] {um [[$inst getBBox] xMax]}]] + $halo}]
set rows_top [lmap row $rows {expr {$row + [um [[[dict get $banks 0] getMaster] getHeight]]}}]

# regions: the two channels and the logic column east of the banks
set regions [dict create \
    x_channel [list 0 [lindex $rows_top 2] $column_end [lindex $rows 3]] \
    y_channel [list 0 [lindex $rows_top 0] $column_end [lindex $rows 1]] \
    logic_column [list $column_end 0 $die_width $die_height] \
    overall [list 0 0 $die_width $die_height]]
proc inside {x y region} {
    lassign $region x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
proc clipped_area {box region} {
    lassign $region x0 y0 x1 y1
    set width [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
    set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}
set free {}
set used {}
set spare_used {}
dict for {name region} $regions {
    dict set free $name 0.0
    dict set used $name 0.0
    dict set spare_used $name 0.0
    foreach row [$block getRows] {
        dict set free $name [expr {[dict get $free $name] + [clipped_area [$row getBBox] $region]}]
    }
}
set spare_clusters {}
set spare_count {cells 0 ties 0}
set spare_area {cells 0.0 ties 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set spare [regexp $spare_pattern [$inst getName] -> cluster]
    dict for {name region} $regions {
        if {![inside $x $y $region]} continue
        dict set used $name [expr {[dict get $used $name] + $area}]
        if {$spare} { dict set spare_used $name [expr {[dict get $spare_used $name] + $area}] }
    }
    if {$spare} {
        dict set spare_clusters $cluster 1
        set kind [expr {[regexp {^sg13g2_tie} [$master getName]] ? "ties" : "cells"}]
        dict incr spare_count $kind
        dict set spare_area $kind [expr {[dict get $spare_area $kind] + $area}]
    }
}
set overall [expr {[dict get $used overall] / [dict get $free overall]}]

# starting utilization: synthesized cell area over the die less the banks with their halos and the keep-out
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach box $boxes {
                if {[inside $x $y $box]} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}
set blocked [lmap inst [dict values $banks] {
    set box [$inst getBBox]
    list [expr {max(0, [um [$box xMin]] - $halo)}] [expr {max(0, [um [$box yMin]] - $halo)}] \
        [expr {min($die_width, [um [$box xMax]] + $halo)}] [expr {min($die_height, [um [$box yMax]] + $halo)}]
}]
lappend blocked $keepout_box
set start_free [expr {$die_width * $die_height - [union_area $blocked]}]
set results [open $::env(CHECK_SYNTH_RESULTS)]
set text [read $results]
close $results
if {![regexp -line {^area (\S+)$} $text -> synth_area]} {
    fail utilization "no area in $::env(CHECK_SYNTH_RESULTS)"
} else {
    set bank_master [[lindex [dict values $banks] 0] getMaster]
    set cell_area [expr {$synth_area - 8 * [um [$bank_master getWidth]] * [um [$bank_master getHeight]]}]
    set ratio [expr {$cell_area / $start_free}]
    set text [format "start %.1f%% (synthesized cells %.0f of %.0f um2 free, die %.2f x %.2f um)" \
        [expr {100 * $ratio}] $cell_area $start_free $die_width $die_height]
    if {abs($ratio - $start_utilization) > $start_tolerance} {
        miss utilization floorplan-start-utilization "$text, not [expr {100 * $start_utilization}]%"
    } else {
        pass utilization $text
    }
}
dict for {name region} $regions {
    if {[dict get $free $name] <= 0} { fail utilization "$name has no rows"; continue }
    set ratio [expr {[dict get $used $name] / [dict get $free $name]}]
    set text [format "%s %.1f%% (%.0f of %.0f um2), %.1f%% without the %.0f um2 of spares" $name [expr {100 * $ratio}] \
        [dict get $used $name] [dict get $free $name] \
        [expr {100 * ([dict get $used $name] - [dict get $spare_used $name]) / [dict get $free $name]}] [dict get $spare_used $name]]
    if {$ratio > $utilization_max} {
        fail utilization "$text, above [expr {100 * $utilization_max}]%"
    } elseif {abs($ratio - $overall) > $utilization_spread} {
        fail utilization [format "%s, %.1f points from the overall figure" $text [expr {100 * abs($ratio - $overall)}]]
    } else {
        pass utilization $text
    }
}

pass spares [format "%d cells of %.0f um2 in %d clusters, with %d tie cells of %.0f um2, %.1f%% of the placed cell area" \
    [dict get $spare_count cells] [dict get $spare_area cells] [dict size $spare_clusters] \
    [dict get $spare_count ties] [dict get $spare_area ties] [expr {100 * [dict get $spare_used overall] / [dict get $used overall]}]]

# keep-out: no cell, pin, wire or via
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout_box]} { lappend intruders [$inst getName] }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box {*}$keepout_box]} { lappend intruders "pin [$term getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$keepout_box]} { lappend intruders "[$net getName] on [box_layers $box]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] {*}$keepout_box]} {
        lappend intruders "[$net getName] wiring"
    }
}
if {[llength $intruders]} {
    fail keepout "[llength $intruders] objects in the northeast keep-out, such as [lrange $intruders 0 4]"
} else {
    pass keepout "nothing in $keepout_box"
}

# pins: links west beside their channel, trigger word east below the keep-out, the rest south
set x_channel [dict get $regions x_channel]
set y_channel [dict get $regions y_channel]
set misplaced {}
set count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^link([0-7])_data} $name -> link]} {
        set channel [expr {$link < 4 ? $x_channel : $y_channel}]
        set ok [expr {$x < 1 && $y > [lindex $channel 1] && $y < [lindex $channel 3]}]
    } elseif {$name eq "link_start"} {
        set ok [expr {$x < 1 && (($y > [lindex $x_channel 1] && $y < [lindex $x_channel 3]) || ($y > [lindex $y_channel 1] && $y < [lindex $y_channel 3]))}]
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

# layers: signals on Metal1 to Metal5, supplies up to TopMetal1, nothing on TopMetal2
set wrong {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach layer [box_layers $box] {
                if {$layer eq "TopMetal2" || (!$supply && $layer ni $signal_layers)} { lappend wrong "[$net getName] on $layer" }
            }
        }
    }
}
foreach term [$block getBTerms] {
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply ? $layer ne "TopMetal1" : $layer ni $signal_layers} { lappend wrong "pin [$term getName] on $layer" }
        }
    }
}
foreach script [glob -nocomplain [file dirname [info script]]/../flow/*.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach {match range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
        foreach layer [split $range -] {
            if {$layer ni $signal_layers} { lappend wrong "[file tail $script] routes signals on $layer" }
        }
    }
}
if {[llength $wrong]} {
    fail layers "[llength $wrong] shapes or settings on the wrong layer, such as [lrange $wrong 0 4]"
} else {
    pass layers "signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2"
}

# supply grid: every Metal1 rail end within half a strap pitch of a TopMetal1 strap of its net, joined to the rail
# by a via stack, on the rail's side of the end
set grid_faults {}
set grid_ends 0
foreach name {VDD VSS} {
    set rails {}
    set straps {}
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set layers [box_layers $box]
            if {[$box isVia]} {
                if {[lindex $layers 0] eq "Metal1"} { lappend vias [centre $box] }
            } elseif {$layers eq "Metal1"} {
                lappend rails [list [um [$box xMin]] [um [$box xMax]] [lindex [centre $box] 1]]
            } elseif {$layers eq "TopMetal1"} {
                lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
    set centres [lsort -real -unique [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2}}]]
    set gaps {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
        dict incr gaps [format %.2f [expr {[lindex $centres $i] - [lindex $centres $i-1]}]]
    }
    if {![llength $rails] || ![dict size $gaps]} { fail grid "$name has [llength $rails] rails and [llength $straps] straps"; continue }
    set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $gaps] 0]
    dict set grid_pitch $name $pitch
    foreach rail $rails {
        lassign $rail x0 x1 y
        foreach end [list $x0 $x1] {
            set reach inf
            foreach strap $straps {
                lassign $strap sx0 sx1 sy0 sy1
                if {$sx0 < $x0 || $sx1 > $x1 || $y < $sy0 || $y > $sy1} continue
                set joined 0
                foreach via $vias {
                    lassign $via vx vy
                    if {$vx >= $sx0 && $vx <= $sx1 && abs($vy - $y) < 0.5} { set joined 1; break }
                }
                if {$joined} { set reach [expr {min($reach, abs(($sx0 + $sx1) / 2 - $end))}] }
            }
            incr grid_ends
            if {$reach > $pitch / 2} { lappend grid_faults [format "%s rail at y %.2f ends at x %.2f, %s um from a strap" $name $y $end $reach] }
        }
    }
}
if {[llength $grid_faults]} {
    fail grid "[llength $grid_faults] rail ends beyond half a strap pitch, such as [lrange $grid_faults 0 2]"
} else {
    pass grid "every one of $grid_ends rail ends within half a strap pitch ($grid_pitch) of a strap of its net"
}

# scan chains: follow each scan_in through buffers to scan_out
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend found $term }
        }
    }
    return $found
}
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }

set domain {}
foreach clock {core_clk axi_clk} {
    foreach cell [all_registers -clock $clock -cells] { dict set domain [[sta::sta_to_db_inst $cell] getName] $clock }
}
set scan_flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? [$inst getName] : [continue]}}]
set plain [lmap inst [$block getInsts] {expr {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
if {[llength $plain]} { fail scan "[llength $plain] flops without scan, such as [lrange $plain 0 4]" }

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "core_clk" : "axi_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail scan "chain $chain has no ports"
        continue
    }
    set order {}
    set net [$scan_in getNet]
    set end ""
    while {1} {
        set next [loads_through_buffers $net]
        set flops [lmap item $next {expr {[string match *dbInst* $item] ? $item : [continue]}}]
        if {[lsearch -exact $next $scan_out] >= 0} { set end $scan_out }
        if {[llength $flops] > 1} { fail scan "chain $chain forks after [llength $order] flops"; break }
        if {![llength $flops]} break
        set inst [lindex $flops 0]
        if {[lsearch -exact $order $inst] >= 0} { fail scan "chain $chain loops"; break }
        lappend order $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {$end eq "" || ![llength $order]} {
        fail scan "chain $chain does not reach scan_out\[$chain\] ([llength $order] flops)"
        continue
    }
    set mixed [lmap inst $order {
        expr {[dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] eq $clock ? [continue] : [$inst getName]}
    }]
    set head [distance [centre [[lindex $order 0] getBBox]] [centre [$scan_in getBBox]]]
    set tail [distance [centre [[lindex $order end] getBBox]] [centre [$scan_out getBBox]]]
    set text [format "chain %d on %s, %d flops, ends %.0f and %.0f um from its pins" $chain $clock [llength $order] $head $tail]
    if {[llength $mixed]} {
        fail scan "$text, [llength $mixed] not on $clock, such as [lrange $mixed 0 2]"
    } elseif {$head > $chain_end_max || $tail > $chain_end_max} {
        fail scan "$text, beyond $chain_end_max um"
    } else {
        pass scan $text
    }
    incr chained [llength $order]
}
if {$chained != [llength $scan_flops]} {
    fail scan "$chained of [llength $scan_flops] scan flops in the chains"
} else {
    pass scan "every one of $chained scan flops in a chain"
}

foreach key $pending_keys {
    if {[string match floorplan-* $key] && $key ni $pending_seen} {
        fail pending "signoff/pending lists $key, whose item passes"
    }
}
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts [expr {$pending_count ? "floorplan check: passed, with $pending_count listed miss" : "floorplan check: passed"}]

source [file dirname [info script]]/setup.tcl

load_stage 4_spares
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# chains by clock
set chains_of {core_clk {0 1 2 3 4 5 6} axi_clk {7}}
set band 30.0

proc centre {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc pin_centre {name} {
    global block dbu
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc nearest {flops point} {
    set best ""
    set best_distance inf
    foreach inst $flops {
        set d [distance [centre $inst] $point]
        if {$d < $best_distance} { set best $inst; set best_distance $d }
    }
    return $best
}

# outward in radius bands, snaking across each band
proc serpentine {flops pivot descending} {
    global band
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set dx [expr {$x - [lindex $pivot 0]}]
        set dy [expr {$y - [lindex $pivot 1]}]
        lappend keyed [list $inst [expr {int(hypot($dx, $dy) / $band)}] [expr {atan2($dy, $dx)}]]
    }
    set order {}
    set bands [lsort -integer -unique [lmap item $keyed {lindex $item 1}]]
    if {$descending} { set bands [lreverse $bands] }
    set flip 0
    foreach ring $bands {
        set members [lsearch -all -inline -index 1 -integer $keyed $ring]
        set members [lsort -real -index 2 {*}[expr {$flip ? "-decreasing" : ""}] $members]
        lappend order {*}[lmap item $members {lindex $item 0}]
        set flip [expr {!$flip}]
    }
    return $order
}

proc scan_q_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $q connect $net
    }
    return $net
}

proc drive_port {name net} {
    global block
    set term [$block findBTerm $name]
    set old [$term getNet]
    $term disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength [$old getITerms]] == [llength $drivers]} {
            foreach iterm $drivers {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

set stitched 0
dict for {clock chains} $chains_of {
    set flops [lmap cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}
    }]
    if {[llength $flops] < 2 * [llength $chains]} { error "too few scan flops on $clock: [llength $flops]" }

    # chains in pin order, east to west
    set chains [lmap chain $chains {list [lindex [pin_centre "scan_in\[$chain\]"] 0] $chain}]
    set chains [lmap item [lsort -real -decreasing -index 0 $chains] {lindex $item 1}]

    # each chain starts and ends at the flops nearest its own pins
    set ends {}
    foreach chain $chains {
        set head [nearest $flops [pin_centre "scan_in\[$chain\]"]]
        set flops [lsearch -all -inline -not -exact $flops $head]
        set tail [nearest $flops [pin_centre "scan_out\[$chain\]"]]
        set flops [lsearch -all -inline -not -exact $flops $tail]
        dict set ends $chain [list $head $tail]
    }

    # the rest in equal sectors around the pins, east first
    set pivot {0 0}
    foreach chain $chains {
        lassign [pin_centre "scan_in\[$chain\]"] x y
        set pivot [list [expr {[lindex $pivot 0] + $x / [llength $chains]}] [expr {[lindex $pivot 1] + $y / [llength $chains]}]]
    }
    set by_angle [lsort -real -index 1 [lmap inst $flops {
        lassign [centre $inst] x y
        list $inst [expr {atan2($y - [lindex $pivot 1], $x - [lindex $pivot 0])}]
    }]]
    set count [llength $by_angle]
    set index 0
    foreach chain $chains {
        set first [expr {$index * $count / [llength $chains]}]
        set last [expr {($index + 1) * $count / [llength $chains] - 1}]
        set sector [lmap item [lrange $by_angle $first $last] {lindex $item 0}]
        set middle [expr {[llength $sector] / 2}]
        lassign [dict get $ends $chain] head tail
        set order [list $head \
            {*}[serpentine [lrange $sector 0 [expr {$middle - 1}]] $pivot 0] \
            {*}[serpentine [lrange $sector $middle end] $pivot 1] \
            $tail]

        # scan_in to the head, Q to the next SCD, the tail to scan_out
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [scan_q_net $inst]
        }
        drive_port "scan_out\[$chain\]" $previous

        set length 0.0
        for {set i 1} {$i < [llength $order]} {incr i} {
            set length [expr {$length + [distance [centre [lindex $order $i-1]] [centre [lindex $order $i]]]}]
        }
        puts [format "scan: chain %d on %s, %d flops, head %.0f um and tail %.0f um from the pins, %.0f um" \
            $chain $clock [llength $order] \
            [distance [centre $head] [pin_centre "scan_in\[$chain\]"]] \
            [distance [centre $tail] [pin_centre "scan_out\[$chain\]"]] $length]
        incr stitched [llength $order]
        incr index
    }
}

set open [lmap inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    expr {$scd ne "NULL" && [$scd getNet] eq "NULL" ? [$inst getName] : [continue]}
}]
if {[llength $open]} { error "scan flops left out of every chain: [lrange $open 0 9]" }
puts "scan: $stitched flops in [llength [concat {*}[dict values $chains_of]]] chains"

save_stage 5_stitch

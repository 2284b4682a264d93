# spare gates back in reach
# The legalizers of the later stages push spare cells aside for new cells, by up to 15 um over the stages, and a type
# with one cell a cluster (buf_4) can drift out of reach of the logic cells at the die's west edge. Where a logic cell
# lies farther than the reach from every spare gate of a type, the nearest of them is moved towards it by the excess
# and a little more, and the ECO round's detailed placement legalizes it there. Flip-flops and clock gates stay, since
# they are leaves of the clock trees.
set spare_reach 150.0
set spare_pull_margin 6.0

proc cell_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pull_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gates {}
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set cell [$master getName]
        if {[regexp {^sg13g2_(tie(hi|lo)|fill|decap)} $cell]} continue
        if {[string match spare_* [$inst getName]]} {
            if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} continue
            dict lappend gates $cell $inst
        } else {
            lappend logic [cell_centre $inst]
        }
    }

    # logic cells on a 40 um grid, measured cell by cell only in bins whose bound passes the worst distance so far
    set bin_size 40.0
    set bins {}
    foreach point $logic {
        lassign $point x y
        dict lappend bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] $point
    }
    set half_diagonal [expr {$bin_size / sqrt(2)}]

    set moved {}
    dict for {cell insts} $gates {
        set places [lmap inst $insts {cell_centre $inst}]
        set bounds {}
        dict for {bin members} $bins {
            lassign $bin column row
            set cx [expr {($column + 0.5) * $bin_size}]
            set cy [expr {($row + 0.5) * $bin_size}]
            set best Inf
            foreach place $places {
                set best [expr {min($best, hypot($cx - [lindex $place 0], $cy - [lindex $place 1]))}]
            }
            lappend bounds [list [expr {$best + $half_diagonal}] $members]
        }
        set worst -1.0
        foreach bound [lsort -real -decreasing -index 0 $bounds] {
            lassign $bound limit members
            if {$limit <= $worst} break
            foreach point $members {
                lassign $point x y
                set best Inf
                foreach place $places inst $insts {
                    set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $inst
                    }
                }
                if {$best > $worst} {
                    set worst $best
                    set far [list $x $y $nearest]
                }
            }
        }
        if {$worst <= $::spare_reach} continue

        lassign $far x y inst
        lassign [cell_centre $inst] sx sy
        set step [expr {($worst - $::spare_reach + $::spare_pull_margin) / $worst}]
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {round($lx + $step * ($x - $sx) * $dbu)}] [expr {round($ly + $step * ($y - $sy) * $dbu)}]
        lappend moved [format "%s %.0f um from the logic cell at (%.0f %.0f), moved %.1f um towards it" \
            [$inst getName] $worst $x $y [expr {$step * $worst}]]
    }
    return $moved
}

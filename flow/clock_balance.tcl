# balance of the core tree on global routes
# The tree builder's placement estimates leave some leaves of the core tree 50 to 100 ps early or late once its wires
# are routed. Leaves of the balanced group (registers and bank clock pins, the read registers aside) whose registers
# lie more than the window from the median at the slow corner are moved towards it: a late leaf gets a larger driver,
# and an early one a buffer ahead of its driver, each of the size that brings the leaf nearest the centre, measured
# size by size. A smaller driver would give its clock pins a slower edge than sign-off's clock slew limit allows at
# the typical corner, which it did on 170 pins when it was tried, and a buffer of one size for all overshot by up to
# 0.17 ns ahead of large drivers. A late leaf whose driver is already the largest tries a larger buffer or inverter
# above it, up to the clock gate or the root, and keeps it if the leaf gains: the branches behind the clock gates are
# three or four levels deeper than the rest, and their leaves end up to 0.14 ns late with the largest inverters.
set clock_sizes {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

proc net_driver {net} {
    lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0
}

# mean slow insertion of the balanced sinks of each leaf driver
proc leaf_times {} {
    set ::leaf_pins {}
    foreach pin [balanced_sinks] {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq ""} continue
        dict lappend ::leaf_pins $driver $pin
    }
    dict map {driver pins} $::leaf_pins { driver_time $driver }
}

proc driver_time {driver} {
    set values [lmap pin [dict get $::leaf_pins $driver] {mid_arrival $pin slow}]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# the size of a cell that brings a leaf's registers nearest the centre, each size tried and measured
proc best_size {inst driver sizes centre} {
    set best [[$inst getMaster] getName]
    set best_error [expr {abs([driver_time $driver] - $centre)}]
    foreach size $sizes {
        if {$size eq [[$inst getMaster] getName]} continue
        replace_cell [get_cells [$inst getName]] $size
        set error [expr {abs([driver_time $driver] - $centre)}]
        if {$error < $best_error - 0.002} { set best $size; set best_error $error }
    }
    if {[[$inst getMaster] getName] ne $best} { replace_cell [get_cells [$inst getName]] $best }
    return $best_error
}

proc next_size {master step} {
    global clock_sizes
    foreach ladder $clock_sizes {
        set index [lsearch -exact $ladder $master]
        if {$index < 0} continue
        set next [expr {$index + $step}]
        return [expr {$next >= 0 && $next < [llength $ladder] ? [lindex $ladder $next] : ""}]
    }
    return ""
}

# the nearest buffer or inverter on the way to the root that can take a larger size
proc larger_above {driver} {
    set inst $driver
    for {set level 0} {$level < 6} {incr level} {
        set larger [next_size [[$inst getMaster] getName] 1]
        if {$larger ne ""} { return [list $inst $larger] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set inst [net_driver [$input getNet]]
        if {$inst eq "" || [next_size [[$inst getMaster] getName] 0] eq ""} break
    }
    return {}
}

# The leaves behind the clock gates can end more than a window late with the largest drivers, and growing them loads
# their parents, so the centre of the window lies no more than 60 ps below the latest leaf: the early leaves are
# brought up to the late ones rather than the late ones down to the median. The centre is set in the first round and
# kept, so that leaves delayed past it cannot pull it up round by round.
set late_reach 0.06

proc balance_leaves {window} {
    set times [leaf_times]
    set grown {}
    set sorted [lsort -real [dict values $times]]
    if {![info exists ::balance_centre]} {
        set ::balance_centre [lindex $sorted [expr {[llength $sorted] / 2}]]
        if {[lindex $sorted end] - $::balance_centre > $::late_reach} {
            set ::balance_centre [expr {[lindex $sorted end] - $::late_reach}]
        }
    }
    set centre $::balance_centre
    set resized 0
    set delayed 0
    dict for {driver time} $times {
        set master [[$driver getMaster] getName]
        if {$time > $centre + $window} {
            set ladder [lsearch -inline -all -exact -not [lindex $::clock_sizes [string match *inv* $master]] {}]
            set larger [lrange $ladder [expr {[lsearch -exact $ladder $master] + 1}] end]
            if {[llength $larger]} {
                best_size $driver $driver $larger $centre
                if {[[$driver getMaster] getName] ne $master} { incr resized }
            }
            if {[driver_time $driver] > $centre + $window} {
                set found [larger_above $driver]
                if {[llength $found]} {
                    lassign $found inst size
                    if {![dict exists $grown [$inst getName]]} {
                        set before [driver_time $driver]
                        set old [[$inst getMaster] getName]
                        replace_cell [get_cells [$inst getName]] $size
                        if {[driver_time $driver] < $before - 0.005} {
                            dict set grown [$inst getName] 1
                            incr resized
                        } else {
                            replace_cell [get_cells [$inst getName]] $old
                        }
                    }
                }
            }
        } elseif {$time < $centre - $window && [$driver findITerm A] ne "NULL"} {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$driver getName]/A] \
                -buffer_name clock_balance -net_name clock_balance
            set buffer [net_driver [[$driver findITerm A] getNet]]
            best_size $buffer $driver [lindex $::clock_sizes 0] $centre
            incr delayed
        }
    }
    puts [format "clock balance: centre %.3f ns, leaves from %.3f to %.3f ns, %d resized, %d delayed" \
        $centre [lindex $sorted 0] [lindex $sorted end] $resized $delayed]
    expr {$resized + $delayed}
}

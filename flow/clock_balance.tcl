# balance of the core tree on global routes
# The tree builder's placement estimates leave some leaves of the core tree 50 to 100 ps early or late once its wires
# are routed. Leaves of the balanced group (registers and bank clock pins, the read registers aside) whose registers
# lie more than the window from the median at the slow corner are moved towards it: a late leaf gets a larger driver,
# an early one a smaller driver or, where that is not enough or there is none, a buffer ahead of its driver. A late
# leaf whose driver is already the largest gets a larger buffer or inverter above it instead, up to the clock gate or
# the root: the branches behind the clock gates are three or four levels deeper than the rest, and their leaves end
# up to 0.14 ns late with the largest inverters.
set clock_sizes {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

proc net_driver {net} {
    lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0
}

# mean slow insertion of the balanced sinks of each leaf driver
proc leaf_times {} {
    set times {}
    foreach pin [balanced_sinks] {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq ""} continue
        dict lappend times $driver [mid_arrival $pin slow]
    }
    dict map {driver values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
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
# their parents, so the centre of the window never lies more than 60 ps below the latest leaf: the early leaves are
# brought up to the late ones rather than the late ones down to the median.
set late_reach 0.06

proc balance_leaves {window} {
    set times [leaf_times]
    set grown {}
    set sorted [lsort -real [dict values $times]]
    set centre [lindex $sorted [expr {[llength $sorted] / 2}]]
    if {[lindex $sorted end] - $centre > $::late_reach} { set centre [expr {[lindex $sorted end] - $::late_reach}] }
    set resized 0
    set delayed 0
    dict for {driver time} $times {
        set master [[$driver getMaster] getName]
        if {$time > $centre + $window} {
            set found [larger_above $driver]
            if {[llength $found]} {
                lassign $found inst larger
                if {![dict exists $grown [$inst getName]]} {
                    replace_cell [get_cells [$inst getName]] $larger
                    dict set grown [$inst getName] 1
                    incr resized
                }
            }
        } elseif {$time < $centre - $window} {
            set smaller [next_size $master -1]
            if {$smaller ne "" && $time > $centre - 2 * $window} {
                replace_cell [get_cells [$driver getName]] $smaller
                incr resized
            } elseif {[$driver findITerm A] ne "NULL"} {
                insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$driver getName]/A] \
                    -buffer_name clock_balance -net_name clock_balance
                incr delayed
            }
        }
    }
    puts [format "clock balance: centre %.3f ns, leaves from %.3f to %.3f ns, %d resized, %d delayed" \
        $centre [lindex $sorted 0] [lindex $sorted end] $resized $delayed]
    expr {$resized + $delayed}
}

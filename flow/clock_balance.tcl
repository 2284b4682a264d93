# balance of the core tree on global routes
# The tree builder's placement estimates leave some leaves of the core tree 50 to 100 ps early or late once its wires
# are routed. Leaves of the balanced group (registers and bank clock pins, the read registers aside) whose registers
# lie more than the window from the median at the slow corner are moved towards it: a late leaf gets a larger driver,
# an early one a smaller driver or, where that is not enough or there is none, a buffer ahead of its driver.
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

proc balance_leaves {window} {
    set times [leaf_times]
    set sorted [lsort -real [dict values $times]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set resized 0
    set delayed 0
    dict for {driver time} $times {
        set master [[$driver getMaster] getName]
        if {$time > $median + $window} {
            set larger [next_size $master 1]
            if {$larger ne ""} {
                replace_cell [get_cells [$driver getName]] $larger
                incr resized
            }
        } elseif {$time < $median - $window} {
            set smaller [next_size $master -1]
            if {$smaller ne "" && $time > $median - 2 * $window} {
                replace_cell [get_cells [$driver getName]] $smaller
                incr resized
            } elseif {[$driver findITerm A] ne "NULL"} {
                insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$driver getName]/A] \
                    -buffer_name clock_balance -net_name clock_balance
                incr delayed
            }
        }
    }
    puts [format "clock balance: median %.3f ns, leaves from %.3f to %.3f ns, %d resized, %d delayed" \
        $median [lindex $sorted 0] [lindex $sorted end] $resized $delayed]
    expr {$resized + $delayed}
}

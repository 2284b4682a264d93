source [file dirname [info script]]/setup.tcl

# ECO on the routed database: the last setup misses that the route stage's repair leaves, each fixed by the smallest
# change that its cause allows, and only the touched nets routed again
#   - a reset or scan output port whose buffer, or a delay cell between it and the register, a hold repair grew
#     beyond the port's hold margin: the cells step down the padding ladder as long as both corners keep the margin
#   - read registers clocked less than 0.05 ns after their bank: one more delay cell ahead of their clock pins, as
#     the route stage gives them
#   - reset and scan ports under their hold margin: padded as in the route stage, since the ports are timed from the
#     mean arrival of the core tree, which the read registers' delay cells move
#   - leaves of the core tree that detailed routing left late or early: the global-route stage balanced the tree on
#     estimated wires, and some leaf nets route up to 80 ps longer. A leaf more than 60 ps after the median that
#     hangs behind one of that stage's balancing buffers gets the buffer resized towards the median. Then a leaf more
#     than 120 ps before the latest gets a buffer ahead of its driver, sized to bring it 60 ps before the latest,
#     unless its registers launch a path that the delay would take below 50 ps of setup slack, because delaying
#     every early leaf took setup margin from the pairing's paths into the classifier.
#   - spare gates that the legalizers pushed out of reach of a logic cell: moved back towards it
read_corners
read_db $build/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_layer_rc
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
source [file dirname [info script]]/clock_routing.tcl
source [file dirname [info script]]/net_pins.tcl
source [file dirname [info script]]/port_padding.tcl
source [file dirname [info script]]/bank_clocks.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/spare_reach.tcl

proc launch_slack {driver} {
    set least 1e9
    foreach pin [dict get $::leaf_pins $driver] {
        set path [lindex [find_timing_paths -from $pin -path_delay max -scene slow -sort_by_slack] 0]
        if {$path ne ""} { set least [expr {min($least, [get_property $path slack])}] }
    }
    return $least
}

proc trim_late_leaves {window} {
    set times [leaf_times]
    set sorted [lsort -real [dict values $times]]
    set centre [lindex $sorted [expr {[llength $sorted] / 2}]]
    set trimmed 0
    dict for {driver time} $times {
        if {$time <= $centre + $window || [$driver findITerm A] eq "NULL"} continue
        set parent [net_driver [[$driver findITerm A] getNet]]
        if {$parent eq "" || ![string match clock_balance* [$parent getName]]} continue
        best_size $parent $driver [lindex $::clock_sizes 0] $centre
        incr trimmed
    }
    return $trimmed
}

proc raise_early_leaves {spread} {
    set times [leaf_times]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set centre [expr {$latest - $spread / 2}]
    set delayed 0
    set kept 0
    dict for {driver time} $times {
        if {$time >= $latest - $spread || [$driver findITerm A] eq "NULL"} continue
        if {[launch_slack $driver] < $centre - $time + 0.05} {
            incr kept
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$driver getName]/A] \
            -buffer_name clock_balance -net_name clock_balance
        best_size [net_driver [[$driver findITerm A] getNet]] $driver [lindex $::clock_sizes 0] $centre
        incr delayed
    }
    puts [format "core tree: leaves from %.3f to %.3f ns, %d delayed, %d kept for setup" \
        [tcl::mathfunc::min {*}[dict values $times]] $latest $delayed $kept]
    return $delayed
}


proc worst_setup {port} {
    set options [expr {[get_property $port direction] eq "input" ? [list -from $port] : [list -to $port]}]
    set path [lindex [find_timing_paths {*}$options -path_delay max -scene slow -sort_by_slack] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# the cell that drives an output port, wherever its input comes from
proc port_driver {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# buffers and delay cells from an output port back towards its register, each driving the next alone
# A hold repair of an earlier stage can put a delay cell on the register's branch to the port, ahead of the port's
# own padding, where the input net is shared with the register's other loads.
proc port_tail {port} {
    set cells {}
    set inst [port_driver $port]
    while {$inst ne "" && [padding_cell $inst] && [$inst findITerm A] ne "NULL"} {
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
        if {[llength [net_loads $net]] != 1} break
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} break
        set inst [$driver getInst]
    }
    return $cells
}

# an output port gives up the padding that its hold margin does not need, cell by cell down the ladder, the cell
# farthest from the port first, since the functional budget of the scan outputs leaves little setup
proc trim_ports {} {
    set changes {}
    foreach port [get_ports $::padded_port_names] {
        if {[get_property $port direction] ne "output"} continue
        set setup [worst_setup $port]
        set cells [port_tail $port]
        if {![llength $cells]} { error "[get_full_name $port] has no driver" }
        release_ports
        foreach inst [lreverse $cells] {
            set index [lsearch -exact $::port_padding_ladder [[$inst getMaster] getName]]
            set first [[$inst getMaster] getName]
            while {$index > 0} {
                set master [[$inst getMaster] getName]
                replace_cell [get_cells [$inst getName]] [lindex $::port_padding_ladder [expr {$index - 1}]]
                if {[port_hold_slack $port] < $::port_hold_margin} {
                    replace_cell [get_cells [$inst getName]] $master
                    break
                }
                incr index -1
                set setup [worst_setup $port]
            }
            if {[[$inst getMaster] getName] ne $first} {
                lappend changes [format "%s: %s %s to %s, setup %.3f ns, hold %.3f ns" [get_full_name $port] \
                    [$inst getName] $first [[$inst getMaster] getName] $setup [port_hold_slack $port]]
            }
        }
        hold_ports_out
    }
    return $changes
}

# one round on extracted wires: the constraints are read again after the extraction, because they time the ports
# from the register nearest the core tree's mean arrival, which the read registers' delay cells can change
proc eco_round {round} {
    global build platform block
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/9_eco.$round.spef
    read_spef $build/9_eco.$round.spef
    read_sdc $::env(PNR_FUNC_SDC)
    set before [net_pins]
    global_route -start_incremental
    set changes [list "read registers: [delay_read_clocks 0.05] delay cells placed or enlarged"]
    lappend changes "core tree: [trim_late_leaves 0.06] late leaves trimmed"
    lappend changes "core tree: [raise_early_leaves 0.12] early leaves delayed"
    lappend changes "port padding: [pad_ports] changes"
    lappend changes {*}[trim_ports]
    lappend changes {*}[lmap line [pull_spares] {format "spare reach: %s" $line}]
    detailed_placement
    check_placement -verbose
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    foreach line $changes { puts "eco round $round: $line" }
    puts "eco round $round: $touched nets routed again"
    global_route -end_incremental
    route_clock_nets
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/9_eco.drc.rpt -verbose 1
    global_connect
}

# the second round sees the first round's cells on their extracted wires
eco_round 1
eco_round 2

save_stage 9_eco

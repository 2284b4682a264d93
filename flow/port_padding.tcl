# hold padding of the reset and scan ports
# At the speed grade the functional budgets of the reset and scan ports leave a few tens of picoseconds of setup, and
# the hold repair's 0.1 ns margin at both corners would spend it on delay cells. Their nets are therefore kept out of
# the repairs and padded here, with the smallest cells that keep their own hold margin at both corners. The margin
# covers the difference between the flow's extraction and sign-off's, which was within 25 ps on hold.
set port_hold_margin 0.05
set port_padding_ladder {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set padded_port_names {core_rst_n axi_rst_n scan_in[*] scan_out[*]}

proc padding_cell {inst} {
    expr {[lsearch -exact $::port_padding_ladder [[$inst getMaster] getName]] >= 0
        || [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# buffers and delay cells between a port and its register, each alone on its input net, from the register's end
proc port_chain {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set cells {}
    if {[get_property $port direction] eq "input"} {
        while {[llength [set loads [net_loads $net]]] == 1 && [padding_cell [[lindex $loads 0] getInst]]} {
            set inst [[lindex $loads 0] getInst]
            set cells [linsert $cells 0 $inst]
            set net [[$inst findITerm X] getNet]
        }
    } else {
        while {1} {
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {$driver eq "" || ![padding_cell [$driver getInst]]} break
            set inst [$driver getInst]
            set input [[$inst findITerm A] getNet]
            if {[llength [net_loads $input]] != 1} break
            lappend cells $inst
            set net $input
        }
        set cells [lreverse $cells]
    }
    return $cells
}

# the chains' cells and nets under dont_touch, so that the repairs leave them alone
proc port_objects {} {
    set objects {}
    set block [ord::get_db_block]
    foreach port [get_ports $::padded_port_names] {
        lappend objects [[$block findBTerm [get_full_name $port]] getNet]
        foreach inst [port_chain $port] {
            lappend objects $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend objects [$iterm getNet] }
            }
        }
    }
    return $objects
}

proc hold_ports_out {} {
    foreach object [port_objects] { $object setDoNotTouch 1 }
}

proc release_ports {} {
    foreach object [port_objects] { $object setDoNotTouch 0 }
}

# worst hold slack of the port's paths at both corners
proc port_hold_slack {port} {
    set worst 1e9
    foreach scene {slow fast} {
        set options [expr {[get_property $port direction] eq "input" ? [list -from $port] : [list -to $port]}]
        set path [lindex [find_timing_paths {*}$options -path_delay min -scene $scene -sort_by_slack] 0]
        if {$path eq ""} { error "no timed hold path through [get_full_name $port]" }
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Each chain first gives up what it does not need, cell by cell from the register's end, and then grows from the
# register's end, one ladder step at a time, adding a cell only when the last is the largest.
proc pad_ports {} {
    set ladder $::port_padding_ladder
    set changed 0
    set report {}
    foreach port [get_ports $::padded_port_names] {
        set name [get_full_name $port]
        release_ports
        foreach inst [port_chain $port] {
            set index [lsearch -exact $ladder [[$inst getMaster] getName]]
            while {$index > 0} {
                set master [[$inst getMaster] getName]
                replace_cell [get_cells [$inst getName]] [lindex $ladder [expr {$index - 1}]]
                if {[port_hold_slack $port] < $::port_hold_margin} {
                    replace_cell [get_cells [$inst getName]] $master
                    break
                }
                incr index -1
                incr changed
            }
        }
        set added 0
        while {[set slack [port_hold_slack $port]] < $::port_hold_margin} {
            set last [lindex [port_chain $port] 0]
            set index [expr {$last eq "" ? -1 : [lsearch -exact $ladder [[$last getMaster] getName]]}]
            if {$index >= 0 && $index < [llength $ladder] - 1} {
                replace_cell [get_cells [$last getName]] [lindex $ladder [expr {$index + 1}]]
            } else {
                if {[incr added] > 4} { error "$name keeps [format %.3f $slack] ns of hold after four delay cells" }
                if {$last eq ""} { error "$name has no buffer to pad behind" }
                set pin [expr {[get_property $port direction] eq "input" ? "X" : "A"}]
                insert_buffer -buffer_cell [lindex $ladder 1] -net [get_nets -of_objects [get_pins [$last getName]/$pin]] \
                    -buffer_name port_hold -net_name port_hold
            }
            incr changed
        }
        lappend report [format "%s %.3f %s" $name $slack [join [lmap inst [port_chain $port] {[$inst getMaster] getName}] +]]
    }
    hold_ports_out
    puts "port padding: $changed changes, hold margin $::port_hold_margin ns"
    foreach line $report { puts "port padding: $line" }
    return $changed
}

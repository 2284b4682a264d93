# read registers no earlier than their bank

proc mid_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc read_registers {bank} {
    set found {}
    set queue [lmap iterm [$bank getITerms] {
        expr {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue {*}[lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : [continue]}}]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
            }
        }
    }
    if {![llength $found]} { error "no read register behind [$bank getName]" }
    lsort -unique $found
}

# {register lead} of each read register over its bank, the least of both corners
proc read_leads {bank} {
    set leads {}
    foreach scene {slow fast} {
        set bank_time [tcl::mathfunc::max {*}[lmap pin {A_CLK B_CLK} {mid_arrival [get_pins [$bank getName]/$pin] $scene}]]
        foreach inst [read_registers $bank] {
            set lead [expr {[mid_arrival [get_pins [$inst getName]/CLK] $scene] - $bank_time}]
            if {![dict exists $leads $inst] || $lead < [dict get $leads $inst]} { dict set leads $inst $lead }
        }
    }
    return $leads
}

# one delay cell ahead of the clock pins of the read registers that lead their bank by less than the margin
# A register that is still early behind its delay cell gets the next larger cell in its place, so that each read
# register waits behind one cell and never behind a stack.
set read_clock_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set read_clock_loads 4

proc delay_read_clocks {margin} {
    global read_clock_cells
    set changed 0
    foreach bank [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
        set early {}
        dict for {inst lead} [read_leads $bank] {
            if {$lead < $margin} { dict lappend early [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK }
        }
        dict for {net pins} $early {
            set driver [lindex [lmap iterm [[[ord::get_db_block] findNet $net] getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
            }] 0]
            set step [expr {$driver eq "" ? -1 : [lsearch -exact $read_clock_cells [[$driver getMaster] getName]]}]
            if {$step >= 0 && [string match read_clock* [$driver getName]]} {
                if {$step == [llength $read_clock_cells] - 1} {
                    error "[$driver getName] is the largest delay cell and its registers still lead their bank"
                }
                replace_cell [get_cells [$driver getName]] [lindex $read_clock_cells [expr {$step + 1}]]
            } else {
                # a delay cell drives at most four clock pins, since its weak output gave seven pins a slew of 163 ps
                # at the typical corner, over sign-off's 150 ps for a clock pin
                for {set first 0} {$first < [llength $pins]} {incr first $::read_clock_loads} {
                    set chunk [lrange $pins $first [expr {$first + $::read_clock_loads - 1}]]
                    insert_buffer -buffer_cell [lindex $read_clock_cells 0] -load_pins [get_pins $chunk] \
                        -buffer_name read_clock -net_name read_clock
                    incr changed
                }
                continue
            }
            incr changed
        }
    }
    return $changed
}

# least lead over every bank, and a line for each into the channel given
proc least_lead {{channel ""}} {
    set least inf
    foreach bank [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
        set leads [read_leads $bank]
        set lead [tcl::mathfunc::min {*}[dict values $leads]]
        if {$channel ne ""} {
            puts $channel [format "bank %s: %d read registers, %.3f ns or more after the bank" [$bank getName] [dict size $leads] $lead]
        }
        set least [expr {min($least, $lead)}]
    }
    return $least
}

# skew of the balanced core tree
# The registers and bank clock pins of core_clk, the read registers aside, are one balanced group. Insertion is taken
# midway between early and late arrival, which removes the derates.
set tree_skew_limit 0.15

proc balanced_sinks {} {
    set read {}
    foreach bank [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
        foreach inst [read_registers $bank] { dict set read [string map {\\ {}} [$inst getName]] 1 }
    }
    lmap pin [all_registers -clock core_clk -clock_pins] {
        expr {[dict exists $read [string map {\\ {}} [get_full_name [get_property $pin instance]]]] ? [continue] : $pin}
    }
}

proc tree_skew {scene} {
    set times [lmap pin [balanced_sinks] {mid_arrival $pin $scene}]
    if {![llength $times]} { error "core_clk reaches no register" }
    list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

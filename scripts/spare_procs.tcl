# spares are named spare_<cluster>_<cell>_<k>, with the kit's cell name less its prefix
proc spare_cells {block} {
    set spares {}
    set unnamed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set cell [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
        if {[regexp "^spare_(.+)_${cell}_(\\d+)\$" $name -> cluster index]} {
            dict set spares $name [list $inst $cluster $cell]
        } else {
            lappend unnamed "$name ([[$inst getMaster] getName])"
        }
    }
    list $spares $unnamed
}

# clock port behind a clock pin, through the tree's buffers, inverters, delay cells and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength $drivers] != 1} { return "" }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# pins that put a spare in use, with their nets
# An input is in use when it leaves the cluster's own tie nets, and an output when it has a load. A flip-flop's Q is
# in use only when it drives more than the next SCD of its chain. The hold repair may have put buffers or delay cells
# into the chain, so these are followed to the SCD pin or scan_out port behind them.
proc spare_use {inst cluster} {
    set used {}
    set chained [expr {[$inst findITerm SCD] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$pin in {CLK SCE SCD}} continue
            if {$net eq "NULL"} {
                lappend used $pin open
            } elseif {![spare_tie_net $net $cluster]} {
                lappend used $pin [$net getName]
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[spare_loads $net $chained]} { lappend used $pin [$net getName] }
        }
    }
    return $used
}

proc spare_tie_net {net cluster} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[regexp "^spare_${cluster}_tie(lo|hi)_\\d+\$" [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

# loads beyond the scan chain
proc spare_loads {net chained} {
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 20} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {!$chained || ![string match {scan_out*} [$bterm getName]]} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {!$chained} { return 1 }
                if {[[$iterm getMTerm] getName] eq "SCD"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match spare_* [$inst getName]] || ![regexp {^sg13g2_(buf|dlygate)} $master]} { return 1 }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal]} continue
                    if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return [llength $nets]
}

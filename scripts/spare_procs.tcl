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

# names as the database keeps them, with the brackets of a flattened name escaped
proc db_name {name} {
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    return $name
}

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match eco1_* $name]} { error "the routed design has no net $name" }
    return [odb::dbNet_create $block [db_name $name]]
}

proc add_cell {master_name name} {
    global block db power ground
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} { error "$name is already in the routed design" }
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind eq "POWER"} { $iterm connect $power }
        if {$kind eq "GROUND"} { $iterm connect $ground }
    }
    return $inst
}

proc output_of {inst} {
    lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

# clock trees, leaf by leaf
proc clock_leaves {net} {
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [string match clk* [$inst getName]]} {
            lappend leaves {*}[clock_leaves [[output_of $inst] getNet]]
        } else {
            lappend sinks $inst
        }
    }
    if {[llength $sinks]} { lappend leaves [list $net $sinks] }
    return $leaves
}

proc clock_net {root} {
    global block
    set term [$block findBTerm $root]
    if {$term ne "NULL"} { return [$term getNet] }
    set inst [$block findInst $root]
    if {$inst eq "NULL"} { error "no clock root $root" }
    return [[$inst findITerm GCLK] getNet]
}


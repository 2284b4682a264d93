source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl

read_libraries
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set power [$block findNet VDD]
set ground [$block findNet VSS]
source $build/patch.tcl
set touched {}

# fill goes, and is placed again at the end
remove_fillers

# copied cells, flops as their scan twins
set added {}
foreach item $eco_added {
    lassign $item name master pins
    if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
    set inst [add_cell $master $name]
    dict for {pin net} $pins {
        if {$net eq ""} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        $iterm connect [eco_net $net]
        lappend touched $net
    }
    lappend added $inst
}

# changed registers onto their new cones
foreach item $eco_reconnect {
    lassign $item name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the routed design has no register $name" }
    set iterm [$inst findITerm $pin]
    lappend touched [[$iterm getNet] getName] $net
    $iterm disconnect
    $iterm connect [eco_net $net]
}

# dead gates out, with their nets
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the routed design has no cell $name" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $inst
}
set removed_nets 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "import: [llength $added] cells added, [llength $eco_removed] removed with $removed_nets nets"

# every net that the change touched still has one driver
set faults {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
    incr drivers [llength [lmap term [$net getBTerms] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]]
    if {$drivers != 1} { lappend faults "$name ($drivers drivers)" }
}
if {[llength $faults]} { error "[llength $faults] nets of the change without a single driver, such as [lrange $faults 0 4]" }

# tie cells split by eight loads, the library's fanout limit
set ties 0
foreach inst $added {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[output_of $inst] getNet]
    set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
        [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
        set tie [add_cell [[$inst getMaster] getName] [$inst getName]_[expr {$first / 8}]]
        set tie_net [odb::dbNet_create $block [$net getName]_[expr {$first / 8}]]
        [output_of $tie] connect $tie_net
        foreach iterm [lrange $loads $first [expr {$first + 7}]] {
            $iterm disconnect
            $iterm connect $tie_net
        }
        lappend added $tie
        lappend touched [$tie_net getName]
        incr ties
    }
}
puts "import: $ties tie cells added to keep eight loads a tie"

# registers of a clock, with the scan enable net that they share
proc scan_enable_of {instances} {
    foreach inst $instances {
        set iterm [$inst findITerm SCE]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

set by_root {}
foreach item $eco_clocks {
    lassign $item name pin root
    dict lappend by_root $root [list $name $pin]
}
dict for {root members} $by_root {
    set net [clock_net $root]
    set module [lindex [split [lindex $members 0 0] .] 0]

    # scan enable of the registers that share the clock, preferably of the same unit
    set siblings {}
    if {[lsearch -exact [lmap inst $added {$inst getName}] $root] < 0} {
        foreach item [clock_leaves $net] {
            lassign $item leaf sinks
            lappend siblings {*}[lmap inst $sinks {expr {[lindex [split [$inst getName] .] 0] eq $module ? $inst : [continue]}}]
        }
    }
    set enable [scan_enable_of $siblings]
    if {$enable eq "NULL"} {
        set gate [$block findInst $root]
        if {$gate ne "NULL" && [$gate findITerm SCE] ne "NULL"} { set enable [[$gate findITerm SCE] getNet] }
    }
    if {$enable eq "NULL"} { error "no scan enable found for the registers of $root" }
    foreach member $members {
        set iterm [[$block findInst [lindex $member 0]] findITerm SCE]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            $iterm connect $enable
            lappend touched [$enable getName]
        }
    }
}

# every new signal pin connected, clock and scan data aside, which follow placement
set open {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SCD CLK}} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
if {[llength $open]} { error "[llength $open] pins left open, such as [lrange $open 0 4]" }

set channel [open $build/e1_import.touched w]
puts $channel [join [lsort -unique $touched] \n]
close $channel
save_stage e1_import

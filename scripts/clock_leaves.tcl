source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/bank_clocks.tcl

read_libraries
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)

proc plain {name} { string map {\\ {}} $name }
proc cell {inst} { format "%s=%s" [plain [$inst getName]] [[$inst getMaster] getName] }

proc net_driver {net} {
    lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0
}

# balanced sinks by leaf driver
set sinks_of {}
foreach pin [balanced_sinks] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} { error "no driver on the clock net of [get_full_name $pin]" }
    dict lappend sinks_of $driver [plain [get_full_name $pin]]
}

# each leaf: its net, the clock cells from the port down to it, the other cells on its net and its sinks
# Registers on the leaf net that are not balanced (the read registers) are listed by pin alone, so that a register
# resized by timing repair does not count as a change of the tree.
set channel [open $::env(CLOCK_OUT) w]
dict for {driver sinks} $sinks_of {
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set chain {}
    set inst $driver
    while {1} {
        set chain [linsert $chain 0 [cell $inst]]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "[cell $inst] on the core tree has no clock input" }
        if {[llength [[$input getNet] getBTerms]]} break
        set inst [net_driver [$input getNet]]
        if {$inst eq ""} { error "the clock net [plain [[$input getNet] getName]] has no driver" }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {$name in $sinks} continue
        set master [[[$iterm getInst] getMaster] getName]
        lappend loads [expr {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master] ? "$name=$master" : $name}]
    }
    puts $channel [join [list [plain [$driver getName]] [plain [$net getName]] $chain [lsort $loads] [lsort $sinks]] \t]
}
close $channel
puts "clock leaves: [dict size $sinks_of] leaf drivers of [llength [balanced_sinks]] balanced sinks written to $::env(CLOCK_OUT)"

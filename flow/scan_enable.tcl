# scan enable tree
# scan_en reaches every scan flip-flop and clock gate, the spares included, through a tree built here from the
# placement: a root buffer by the pin, one buffer for each region (X channel, Y channel, logic column, and the AXI
# registers on axi_clk), then levels of at most eight loads down to leaf buffers over clusters of at most eight
# sinks. Its buffers and the nets they drive stay out of the repairs, so any hold padding lands on the pin's net.
set scan_fanout 8
set scan_region_cell sg13g2_buf_16

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]

# clock of a sink: follow its clock pin back through clock gates to a clock port
proc sink_clock {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[$inst getName] has an open clock pin" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        if {$driver eq "" || [[$driver getInst] findITerm CLK] eq "NULL"} { error "no clock port behind [$inst getName]" }
        set iterm [[$driver getInst] findITerm CLK]
    }
    error "no clock port within four gates of [$inst getName]"
}

# regions, from the banks
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bank_east [expr {[tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]] / $dbu}]
set bank_rows [lsort -real -unique [lmap bank $banks {expr {[[$bank getBBox] yMin] / $dbu}}]]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / $dbu}]
set spine [expr {([lindex $bank_rows 1] + $bank_height + [lindex $bank_rows 2]) / 2}]

# buffers and inverter pairs that placement put on the net are taken out, and every sink goes back onto the
# port's net
set pins {}
set buffers {}
set queue [list $scan_net 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$inverted} { error "[$inst getName] takes scan_en inverted" }
            lappend pins $iterm
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
            lappend queue [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
            lappend buffers $inst
        } else {
            error "scan_en drives [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set removed 0
foreach inst [lsort -unique $buffers] {
    set net [[lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
foreach iterm $pins {
    if {[$iterm getNet] ne $scan_net} {
        $iterm disconnect
        $iterm connect $scan_net
    }
}
puts "scan enable: [llength $pins] sinks, $removed buffers of placement removed"

set sinks {}
foreach iterm $pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "[$inst getName]/SCE has no pin shape" }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {[sink_clock $inst] eq "axi_clk"} {
        set region axi_registers
    } elseif {$x > $bank_east} {
        set region logic_column
    } elseif {$y > $spine} {
        set region x_channel
    } else {
        set region y_channel
    }
    dict lappend sinks $region [list $iterm $x $y [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "gate" : "flop"}]]
}

# split loads into groups of neighbours, halving along the wider spread each time
proc split_groups {items count} {
    if {$count <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $items] * double($first) / $count)}]
    concat [split_groups [lrange $items 0 $cut-1] $first] [split_groups [lrange $items $cut end] [expr {$count - $first}]]
}

proc add_buffer {name master loads} {
    global block dbu
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $net
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::scan_tree_nets $net
    lappend ::scan_tree_cells $inst
    list [$inst findITerm A] $x $y
}

# driver of a group by the span of its loads: leaves of short reach take buf_4, longer nets buf_8 and buf_16
proc span {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc group_cell {loads leaf} {
    set reach [span $loads]
    if {$leaf} { return [expr {$reach <= 120 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] }
    expr {$reach <= 400 ? "sg13g2_buf_8" : "sg13g2_buf_16"}
}

# Clock gates sit near the root of their clock tree, up to 1 ns ahead of the flip-flops, so a late enable costs
# them most setup. They get leaves of their own straight under the region buffer, two levels above the flip-flops'.
set scan_tree_nets {}
set scan_tree_cells {}
set region_inputs {}
dict for {region loads} $sinks {
    set gates [lmap load $loads {expr {[lindex $load 3] eq "gate" ? $load : [continue]}}]
    set loads [lmap load $loads {expr {[lindex $load 3] eq "flop" ? $load : [continue]}}]
    set level 0
    set counts {}
    while {[llength $loads] > $scan_fanout} {
        set groups [split_groups $loads [expr {int(ceil([llength $loads] / double($scan_fanout)))}]]
        set index 0
        set loads [lmap group $groups {
            add_buffer scan_enable_${region}_${level}_[incr index] [group_cell $group [expr {$level == 0}]] $group
        }]
        lappend counts [llength $loads]
        incr level
    }
    set gate_leaves {}
    if {[llength $gates]} {
        set index 0
        foreach group [split_groups $gates [expr {int(ceil([llength $gates] / double($scan_fanout)))}]] {
            lappend gate_leaves [add_buffer scan_enable_${region}_gates_[incr index] [group_cell $group 1] $group]
        }
        if {[llength $loads] + [llength $gate_leaves] > $scan_fanout} {
            set gate_leaves [list [add_buffer scan_enable_${region}_gates [group_cell $gate_leaves 0] $gate_leaves]]
        }
    }
    lappend region_inputs [add_buffer scan_enable_${region} $scan_region_cell [concat $loads $gate_leaves]]
    puts "scan enable: $region [llength [dict get $sinks $region]] sinks, [llength $gates] of them clock gates;\
        [join [lreverse $counts] { then }] buffers down to the flip-flops, [llength $gate_leaves] branches to the gates"
}

# root by the pin, driving the region buffers
set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$pin_box yMax] / $dbu + 10.0}]
set root [add_buffer scan_enable_root $scan_region_cell $region_inputs]
[lindex $root 0] connect $scan_net
[[lindex $root 0] getInst] setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
set_dont_touch [lmap net $scan_tree_nets {get_nets [$net getName]}]
set_dont_touch [lmap inst $scan_tree_cells {get_cells [$inst getName]}]
puts "scan enable: [llength $scan_tree_cells] buffers and the nets they drive kept out of the repairs"

# clock nets routed first, on layers of their own
# Every net of the two trees, from the clock pin to the leaf drivers' and clock gates' outputs, gets its layers and a
# greatest length, which makes the router take it before the signals and move it last. The length is the net's
# global route plus 5%, so that its detailed route follows the global route on which the tree was balanced, or
# twice the half perimeter of its pins before the first global route. A net whose pins span more than 150 um runs on
# Metal4 and Metal5, where release 6.0's global route left a third or more of the tracks in the channels and the
# column free. Shorter nets, the leaves and the short nets between the buffers alike, stay on Metal2 and Metal3
# beside their pins: at 20 ohm a cut, the climb to Metal4 and back costs a short net more than its wire, and it would
# take Metal2 and Metal3 tracks at every pin all the same. Short trunk nets held to the upper layers left four gcell
# edges over their capacity in one of three placement draws and had the ECO stage change 18 leaves in it.
source $::env(PNR_NET_HOOK)

set clock_upper_layers Metal4-Metal5
set clock_lower_layers Metal2-Metal3
set clock_upper_span 150.0

# the nets of both trees, traced from the clock pins through buffers, inverters, delay cells and clock gates, each
# marked leaf where it reaches register or bank clock pins
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set pending [lmap port {core_clk axi_clk} {[$block findBTerm $port] getNet}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        set kind trunk
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} { set kind leaf }
            if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
        dict set nets [$net getName] $kind
    }
    return $nets
}

proc half_perimeter {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

proc route_clock_nets {} {
    global build clock_upper_layers clock_lower_layers clock_upper_span
    set block [ord::get_db_block]
    set nets [clock_tree_nets]
    set routed [lmap name [dict keys $nets] {expr {[llength [[$block findNet $name] getGuides]] ? $name : [continue]}}]
    set global_length {}
    if {[llength $routed]} {
        report_wire_length -net $routed -global_route -file $build/clock_routing.txt
        set channel [open $build/clock_routing.txt]
        foreach {-> name length} [regexp -all -inline -line {^grt: (\S+) ([0-9.]+) } [read $channel]] {
            dict set global_length $name $length
        }
        close $channel
    }
    set count {upper,trunk 0 upper,leaf 0 lower,trunk 0 lower,leaf 0}
    dict for {name kind} $nets {
        set span [half_perimeter [$block findNet $name]]
        set length [expr {[dict exists $global_length $name] ? 1.05 * [dict get $global_length $name] : 2.0 * $span}]
        set length [format %.1f [expr {max($length, 10.0)}]]
        set level [expr {$span > $clock_upper_span ? "upper" : "lower"}]
        hold_net_route $name [set clock_${level}_layers] $length
        dict incr count $level,$kind
    }
    puts [format "clock routing: %d trunk and %d leaf nets on %s, %d trunk and %d leaf nets on %s, %d with global routes" \
        [dict get $count upper,trunk] [dict get $count upper,leaf] $clock_upper_layers \
        [dict get $count lower,trunk] [dict get $count lower,leaf] $clock_lower_layers [dict size $global_length]]
}

route_clock_nets

source [file dirname [info script]]/setup.tcl

load_stage 5_stitch
check_macros
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# tie cells by neighbourhood
# Synthesis leaves one tie cell for each constant. Each is split here among clusters of its nearest load pins, with
# at most 8 pins (the library's fanout limit) and at most 0.16 pF of pins and star-routed wire, the load at which a
# tie cell's pull-up edge reaches the 1.0 ns slew limit (Warkworth-PZR specification, Budgets). The star counts from
# the seed pin, and the tie cell goes to the cluster's median, whose star is no longer. The nets are then kept whole
# through the repairs, which would otherwise give most reset pins a tie cell of their own. The spare clusters' tie
# cells are built to the same rule and kept under dont_touch, so they are left as they are.
set tie_fanout 8
set tie_load 0.160
set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set tie_nets {}
set tie_count 0
foreach tie [get_cells -filter "ref_name =~ sg13g2_tie*"] {
    set inst [sta::sta_to_db_inst $tie]
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    set net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "[get_full_name $pin] has no pin shape" }
        lappend loads [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}] [get_property [$pin liberty_port] capacitance]]
    }
    set loads [lsort -real -index 1 $loads]
    set clusters {}
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed seed_x seed_y
        set by_distance [lsort -real -index end [lmap load $loads {
            lassign $load iterm x y
            list {*}$load [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        }]]
        set cluster {}
        set pin_cap 0.0
        set wire 0.0
        foreach load $by_distance {
            if {[llength $cluster] == $tie_fanout} break
            lassign $load iterm x y cap distance
            if {$pin_cap + $cap + ($wire + $distance) * $wire_cap > $tie_load} break
            lappend cluster $load
            set pin_cap [expr {$pin_cap + $cap}]
            set wire [expr {$wire + $distance}]
        }
        set taken [lmap load $cluster {lindex $load 0}]
        set loads [lmap load $loads {expr {[lindex $load 0] in $taken ? [continue] : $load}}]
        lappend clusters $cluster
    }
    set name [$inst getName]
    set db_net [sta::sta_to_db_net $net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $db_net
    set index 0
    foreach cluster $clusters {
        set middle [expr {([llength $cluster] - 1) / 2}]
        set x [lindex [lsort -real [lmap load $cluster {lindex $load 1}]] $middle]
        set y [lindex [lsort -real [lmap load $cluster {lindex $load 2}]] $middle]
        set cell [odb::dbInst_create $block $master ${name}_$index]
        foreach iterm [$cell getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind eq "POWER"} { $iterm connect $power }
            if {$kind eq "GROUND"} { $iterm connect $ground }
        }
        set cluster_net [odb::dbNet_create $block ${name}_net_$index]
        [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $cluster_net
        foreach load $cluster { [lindex $load 0] connect $cluster_net }
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
        lappend tie_nets [get_nets [$cluster_net getName]]
        incr index
    }
    incr tie_count $index
}
puts "tie cells: $tie_count, each for at most $tie_fanout pins and $tie_load pF"
set_dont_touch $tie_nets

source [file dirname [info script]]/scan_enable.tcl

# port buffers, then limits
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_constraints flow

save_stage 6_placed
write_verilog $build/6_placed.v

# placed timing at the slow corner, with the flow's constraints and then in functional mode
proc report_slack {channel mode} {
    foreach clock {core_clk axi_clk} {
        set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
        set slack [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
            set value [get_property $path slack]
            if {$value < 0} { set total [expr {$total + $value}] }
        }
        set line [format "%s %s wns %s tns %.3f" $mode $clock $slack $total]
        puts $channel $line
        puts "placed: $line"
    }
}

estimate_parasitics -placement
set report $build/6_placed.timing.rpt
set channel [open $report w]
report_slack $channel flow
close $channel
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

read_constraints $::env(PNR_FUNC_SDC)
check_constraints func
set channel [open $report a]
report_slack $channel func
close $channel
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 >> $report
}

# congestion, read from a global route that is not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $build/6_placed.congestion.rpt

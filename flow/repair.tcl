source [file dirname [info script]]/setup.tcl

load_stage 5_stitch
check_macros
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# port buffers, then limits, scan_en tree and tie cells included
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

source [file dirname [info script]]/setup.tcl

read_corners
read_db $build/6_placed.odb
read_sdc $::env(PNR_SDC)
read_layer_rc
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# one buffer for each bank's two clock pins, placed between them ahead of the tree
# Left to itself the tree builder hangs the clock pins of three banks on one leaf, whose net then runs 570 um along
# the bank column and reaches the far bank 30 ps after the near one. A buffer beside each bank gives its pins a short
# net of their own, and the tree builder counts the buffer's delay when it balances the tree.
foreach bank [get_cells -filter "ref_name == $sram_master"] {
    set name [get_full_name $bank]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [list $name/A_CLK $name/B_CLK]] \
        -buffer_name [lindex [split $name .] 0]_clock -net_name [lindex [split $name .] 0]_clock
}
detailed_placement

# trees of both clocks, gated branches and bank clock pins included
# The fanout limit of 8 in the kit's Liberty holds on clock nets too, so leaf clusters stop at 8. The tree is balanced
# on wire estimates taken from the extraction rules, because the layer values of the platform put the clock wires'
# resistance at three times what extraction gives on Metal4 and Metal5. It is built for skew alone, without
# looking at the data paths, since skew spent on timing left the gated branches 50 ps behind the rest.
source $::env(PNR_TREE_HOOK)
estimate_parasitics -placement
build_clock_trees 8 0.15 0.2

# no clock port drives registers without a buffer
foreach port {core_clk axi_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks [lmap iterm [$net getITerms] {
        expr {[regexp {^(sg13g2_s?df|RM_IHPSG13)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $sinks]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -buffer_name ${port}_root
        puts "cts: buffer added at $port, which drove [llength $sinks] clock pins"
    }
}

source [file dirname [info script]]/clock_routing.tcl

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
estimate_parasitics -placement

# read registers no earlier than their bank
# The tree clocks the banks with their read registers. Read registers that arrive less than 100 ps after their bank
# get a buffer ahead of their clock pins, one leaf net at a time. The delay also widens the read path, whose data
# leaves the bank late.
source [file dirname [info script]]/bank_clocks.tcl

set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc count_cells {masters} {
    llength [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] in $masters ? $inst : [continue]}}]
}
set delay_before [count_cells $delay_cells]

# setup in functional mode, then hold with scan_en free so that shift paths are padded too
set read_cells [delay_read_clocks 0.1]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/port_padding.tcl
hold_ports_out
repair_timing -hold -hold_margin 0.1
pad_ports
detailed_placement
estimate_parasitics -placement

# repairs can move the leaves again, so up to three more rounds
for {set round 0} {$round < 3 && [least_lead] < 0.05} {incr round} {
    incr read_cells [delay_read_clocks 0.05]
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    estimate_parasitics -placement
}
if {[set lead [least_lead]] < 0} { error [format "a read register is clocked %.3f ns before its bank" [expr {-$lead}]] }
puts [format "cts: %d delay cells placed or enlarged ahead of read registers, which follow their banks by %.3f ns or more" $read_cells $lead]
optimize_mirroring
check_placement -verbose
global_connect

save_stage 7_cts

# reports
read_sdc $::env(PNR_FUNC_SDC)
estimate_parasitics -placement
set report [open $build/7_cts.timing.rpt w]
puts $report "delay cells added by hold repair: [expr {[count_cells $delay_cells] - $delay_before}]"
puts $report "delay cells placed or enlarged ahead of read registers: $read_cells"
least_lead $report
foreach scene {slow fast} {
    foreach side {max min} {
        foreach clock {core_clk axi_clk} {
            set worst [find_timing_paths -path_delay $side -path_group $clock -scene $scene -sort_by_slack -group_path_count 1]
            set failing [find_timing_paths -path_delay $side -path_group $clock -scene $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
            set line [format "%s %s %s wns %.3f tns %.3f" $scene [expr {$side eq "max" ? "setup" : "hold"}] $clock \
                [get_property [lindex $worst 0] slack] $total]
            puts $report $line
            puts "cts: $line"
        }
    }
}
close $report
report_cts -out_file $build/7_cts.tree.rpt
foreach scene {slow fast} {
    report_clock_latency -scene $scene >> $build/7_cts.timing.rpt
    report_checks -path_delay max -scene $scene -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $build/7_cts.timing.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $build/7_cts.timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/7_cts.timing.rpt

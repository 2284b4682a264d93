source [file dirname [info script]]/setup.tcl

read_corners
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_layer_rc
source [file dirname [info script]]/clock_routing.tcl

# fill without decaps, whose Metal1 breaks the kit's M1.b rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# final views, written ahead of extraction
save_stage 10_final
write_verilog -remove_cells $fill_cells $build/10_final.v
detailed_route -check_only -output_drc $build/10_final.drc.rpt

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef $build/10_final.spef
# the constraints again, on the extracted wires: they time the ports from the register nearest the core tree's mean
# arrival, and sign-off finds that register with its own extraction
read_sdc $::env(PNR_FUNC_SDC)

proc slack_lines {mode} {
    set lines {}
    foreach scene {slow fast} {
        foreach side {max min} {
            foreach clock {core_clk axi_clk} {
                set worst [find_timing_paths -path_delay $side -path_group $clock -scene $scene -sort_by_slack -group_path_count 1]
                set failing [find_timing_paths -path_delay $side -path_group $clock -scene $scene -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1]
                set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
                lappend lines [format "%s %s %s %s wns %.3f tns %.3f" $mode $scene [expr {$side eq "max" ? "setup" : "hold"}] \
                    $clock [get_property [lindex $worst 0] slack] $total]
            }
        }
    }
    return $lines
}

set report $build/10_final.timing.rpt
set lines [slack_lines func]
unset_case_analysis [get_ports scan_en]
lappend lines {*}[lsearch -all -inline [slack_lines flow] "* hold *"]
set_case_analysis 0 [get_ports scan_en]
set channel [open $report w]
foreach line $lines {
    puts $channel $line
    puts "final: $line"
}
set drc_file [open $build/10_final.drc.rpt]
puts $channel "router violations: [regexp -all -line {^\s*violation type} [read $drc_file]]"
close $drc_file
puts $channel "antenna violations: [check_antennas -report_file $build/10_final.antenna.rpt]"
puts $channel "delay cells: [llength [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match sg13g2_dlygate* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]"

# delay cells and buffers in the chains that drive the bank inputs
set padding {}
foreach bank [[ord::get_db_block] getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    foreach iterm [$bank getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        while {1} {
            set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]} break
            dict set padding [$inst getName] [[$inst getMaster] getName]
            set net [[lindex [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0] getNet]
        }
    }
}
set bank_delay_cells [llength [lsearch -all [dict values $padding] sg13g2_dlygate*]]
puts $channel "delay cells ahead of bank inputs: $bank_delay_cells, with [expr {[dict size $padding] - $bank_delay_cells}] buffers"

# read registers no earlier than their bank, on extracted wires
source [file dirname [info script]]/bank_clocks.tcl
if {[set lead [least_lead $channel]] < 0} {
    puts [format "final: a read register is clocked %.3f ns before its bank" [expr {-$lead}]]
}

# skew of the balanced core tree at both corners
set skew_faults {}
foreach scene {slow fast} {
    lassign [tree_skew $scene] count least most
    set line [format "core tree skew %s: %d registers and bank clock pins from %.3f to %.3f ns, %.3f ns" \
        $scene $count $least $most [expr {$most - $least}]]
    puts $channel $line
    puts "final: $line"
    if {$most - $least > $tree_skew_limit} { lappend skew_faults $line }
}
close $channel
foreach scene {slow fast} {
    report_clock_latency -scene $scene >> $report
    report_checks -path_delay max -scene $scene -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay min -scene $scene -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

if {[llength $skew_faults]} { error "the core tree passes its skew limit of $tree_skew_limit ns: [join $skew_faults {; }]" }

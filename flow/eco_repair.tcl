source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl
set scripts [file dirname [info script]]

read_corners
read_db $build/$::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# repair reaches the new cells and the nets of the change alone
# Every other net is held, and every cell of the release layout is locked at its size, so the repairs cannot
# rework what met timing as it stands.
set changed {}
foreach stage {e1_import e2_placed e4_repaired} {
    if {$stage eq $::env(STAGE_OUT) || ![file exists $build/$stage.touched]} continue
    set channel [open $build/$stage.touched]
    foreach name [split [string trim [read $channel]] \n] { dict set changed $name 1 }
    close $channel
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_cells [hold_release_cells]
puts "repair: [llength $held_nets] nets and [llength $held_cells] cells held, [dict size $changed] nets of the change free"

# timing on the extracted wires, capacitance scaled as sign-off takes it
# The wire capacitance is taken 12% higher at the slow corner and 12% lower at the fast one, because the mask
# copy's long nets lose about 0.37 ns to that alone. The setup margin of 0.25 ns on those wires leaves the mask
# copy's paths about as much slack as the release's worst path keeps under the same scaling.
estimate_parasitics -placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE_OUT).spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $scripts/scale_spef.py $build/$::env(STAGE_OUT).spef $build/$::env(STAGE_OUT)_$corner.spef $factor
    read_spef -corner $corner $build/$::env(STAGE_OUT)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

set before [step_start]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.25
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

global_connect
foreach net $held_nets { $net setDoNotTouch 0 }
free_release_cells $held_cells
puts "repair: [llength [release_wires $before $::env(STAGE_OUT)]] nets touched"
save_stage $::env(STAGE_OUT)

# worst setup and hold slack of core_clk and axi_clk at both corners, at each layout stage, in functional mode at the
# product's clock and at the speed grade, all by one method, so that two layouts can be set side by side
# STAGE_DIR holds the stages' databases, STAGE names one and STAGE_SDC the constraints; make stage-slack runs it for
# every stage and both clocks. Stages before
# the clock tree are timed with ideal clocks, those after with the tree propagated; stages before routing take wire
# parasitics from placement, routed stages from extraction with the flow's rules.
set env(PNR_DIR) $::env(STAGE_DIR)
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(STAGE)
set sdc $::env(STAGE_SDC)
read_corners
read_db $build/$stage.odb
set ::clock_tree_built [expr {$stage ne "6_placed"}]
read_sdc $sdc
read_layer_rc
if {$stage in {9_route 9_eco 10_final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/stage_slack.spef
    read_spef $build/stage_slack.spef
    # the ports are timed from the register nearest the mean arrival, found on the extracted wires
    read_sdc $sdc
} else {
    estimate_parasitics -placement
}
foreach scene {slow fast} {
    foreach side {max min} {
        foreach clock {core_clk axi_clk} {
            set worst [find_timing_paths -path_delay $side -path_group $clock -scene $scene -sort_by_slack \
                -group_path_count 1]
            if {$worst eq ""} { error "no $side path of $clock at $scene in $stage" }
            puts [format "stage slack: %-9s %-20s %-4s %-5s %-8s %7.3f" $stage [file tail $sdc] $scene \
                [expr {$side eq "max" ? "setup" : "hold"}] $clock [get_property $worst slack]]
        }
    }
}

# scan_en tree of one layout stage: its buffers by level, the delay from the pin to each region's sinks and the
# setup and hold arcs that the timing views give it at each clock, at both corners
# The arcs are taken as a view takes them, from the clock pins' ideal edge with the views' derates and no input
# delay: the setup arc is the latest delay to a sink plus its setup, less that sink's clock arrival, and the hold
# arc is the latest clock arrival plus hold, less the earliest delay.
set env(PNR_DIR) $::env(STAGE_DIR)
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(STAGE)
read_corners
read_db $build/$stage.odb
read_sdc constraints/pzr_views.sdc
read_layer_rc
if {$stage in {9_route 9_eco 10_final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/scan_enable.spef
    read_spef $build/scan_enable.spef
} else {
    estimate_parasitics -placement
}

# levels: buffers between the pin and each sink
set block [ord::get_db_block]
set levels {}
set queue [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set levels [$inst getName] $depth
            continue
        }
        set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} { error "scan_en ends at [$inst getName]" }
        dict incr cells [[$inst getMaster] getName]
        lappend queue [$output getNet] [expr {$depth + 1}]
    }
}
set depths {}
dict for {name depth} $levels { dict incr depths $depth }
puts "scan enable: $stage [dict size $levels] sinks; sinks by cells passed: [lsort -integer -stride 2 $depths]"
puts "scan enable: cells [lsort -stride 2 $cells]"

set period {core_clk 8.3167 axi_clk 16.6334}
foreach clock {core_clk axi_clk} {
    set_input_delay 0 -clock $clock [get_ports scan_en]
    foreach scene {slow fast} {
        foreach side {max min} {
            set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -scene $scene \
                -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            if {![llength $paths]} { error "no path from scan_en to $clock at $scene" }
            set delays [lmap path $paths {get_property $path arrival}]
            set slacks [lmap path $paths {get_property $path slack}]
            set worst [tcl::mathfunc::min {*}$slacks]
            set arc [expr {$side eq "max" ? [dict get $period $clock] - $worst : -$worst}]
            puts [format "scan enable: %-8s %-4s %-5s %4d sinks, delay %.3f to %.3f ns, %s arc %.3f ns" $clock $scene \
                [expr {$side eq "max" ? "late" : "early"}] [llength $paths] [tcl::mathfunc::min {*}$delays] \
                [tcl::mathfunc::max {*}$delays] [expr {$side eq "max" ? "setup" : "hold"}] $arc]
        }
    }
    unset_input_delay -clock $clock [get_ports scan_en]
}

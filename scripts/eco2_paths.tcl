set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(PNR_DIR)
set report $build/eco2_paths.txt

# routed database with its extracted wires, one corner a session as sign-off times them
set corner $::env(PATHS_CORNER)
set libraries [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cells banks
read_liberty $stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/lib/${sram_master}_$banks.lib
read_db $build/10_final.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_spef $build/10_final.spef

# endpoints of the patch: the three new registers, the flag and bit 11 of the read data
set channel [open $build/e1_cut.map]
set ends {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line instance register
    lappend ends $register [get_pins $instance/D]
}
close $channel
lappend ends u_pairing.s12_ambiguous [get_pins {u_pairing.s12_ambiguous$_DFF_P_/D}]
lappend ends u_axi_regs.s_axi_rdata[11] [get_pins {u_axi_regs.s_axi_rdata\[11\]$_DFF_P_/D}]

set channel [open $report a]
foreach {name pin} $ends {
    if {[llength $pin] != 1} { error "no data pin of $name" }
    set line [format "%-5s %-28s" $corner $name]
    foreach side {max min} {
        set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
        if {![llength $paths]} { error "no [expr {$side eq "max" ? "setup" : "hold"}] path to $name" }
        set path [lindex $paths 0]
        set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
        append line [format " %s %7.3f from %-40s" [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] $start]
    }
    puts $channel $line
    puts $line
}
close $channel

# hold from axi_clk into the core set: the staging bit through its delay cells, and the commit through the select
set staging [get_cells [file dirname [get_full_name [lindex $ends 1]]]]
set core [lindex $ends 3]
report_checks -from $staging -to $core -path_delay min -digits 3 -fields {fanout cap} >> $report
report_checks -from [get_cells {u_axi_regs.commit_req$_DFF_P_}] -to $core -path_delay min -digits 3 -fields {fanout cap} >> $report

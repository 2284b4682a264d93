lassign $argv out_dir peak_slots threads flat_report
set sources [lrange $argv 4 end]

# settings of synth.tcl
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module but optimise across the borders, then give each cell to a module. Apart from buffers on the
# banks' constant inputs this stays within a few cells of the flat netlist, while hard borders add some 2,400.
set_keep_hierarchy -all -across

read_rtl -top pzr -parameter PEAK_SLOTS=$peak_slots $sources
read_sdc -read_dir /opt/signoff constraints/pzr_flow.sdc
set_thread_count $threads

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/pzr_units.v

# units by instance
set units {
    link_capture   {u_link_capture u_bank*}
    peak_finder    {u_peak_finder}
    peak_select    {u_peak_select}
    pairing        {u_pairing}
    classifier     {u_classifier}
    axi_and_config {u_axi_regs u_core_config u_core_status}
    memory_test    {u_memory_test}
    test_x         {u_test_x}
    test_y         {u_test_y}
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

set columns {cells registers clock_gates srams area sram_area}
foreach unit [concat [dict keys $units] top] {
    foreach key $columns {
        set figure($unit,$key) 0
    }
}

set type_count {}
set bank_cells 0
set bank_area 0.0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    set area [get_property $cell area]
    set instance [lindex [split $name /] 0]

    set unit top
    dict for {candidate patterns} $units {
        foreach pattern $patterns {
            if {$instance ne $name && [string match $pattern $instance]} {
                set unit $candidate
            }
        }
    }

    dict incr type_count $type
    incr figure($unit,cells)
    if {[get_property $cell is_macro]} {
        incr figure($unit,srams)
        set figure($unit,sram_area) [expr {$figure($unit,sram_area) + $area}]
        continue
    }
    set figure($unit,area) [expr {$figure($unit,area) + $area}]
    if {[dict exists $registers $name]} {
        incr figure($unit,registers)
    }
    if {$type eq "sg13g2_slgcp_1"} {
        incr figure($unit,clock_gates)
    }
    if {[string match u_bank* $instance]} {
        incr bank_cells
        set bank_area [expr {$bank_area + $area}]
    }
}

dict for {unit patterns} $units {
    if {$figure($unit,cells) == 0} {
        error "no cell of unit $unit ($patterns)"
    }
}

# cell counts of the flat netlist
set flat_count {}
set channel [open $flat_report]
set in_top 0
while {[gets $channel line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set in_top [expr {$module eq "pzr"}]
    } elseif {$in_top && [regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count type] && $type ne "cells"} {
        dict set flat_count $type $count
    }
}
close $channel
if {[dict size $flat_count] == 0} {
    error "no cell counts in $flat_report"
}

set report [open $out_dir/units.txt w]
set row_format "%-16s %7d %9d %11d %5d %14.1f %14.1f"
puts $report "# written by tools/synth_units.tcl, PEAK_SLOTS=$peak_slots"
puts $report [format "%-16s %7s %9s %11s %5s %14s %14s" unit {*}[lreplace $columns 4 5 cell_area_um2 sram_area_um2]]
foreach key $columns {
    set figure(total,$key) 0
}
foreach unit [concat [dict keys $units] top] {
    set row {}
    foreach key $columns {
        lappend row $figure($unit,$key)
        set figure(total,$key) [expr {$figure(total,$key) + $figure($unit,$key)}]
    }
    puts $report [format $row_format $unit {*}$row]
}
set row {}
foreach key $columns {
    lappend row $figure(total,$key)
}
puts $report [format $row_format total {*}$row]
puts $report ""
puts $report [format "cells in the banks besides the srams %d, %.1f um2" $bank_cells $bank_area]

# difference from the flat netlist by cell type
set flat_total 0
set lines {}
foreach type [lsort -unique [concat [dict keys $type_count] [dict keys $flat_count]]] {
    set hierarchical 0
    set flat 0
    if {[dict exists $type_count $type]} {
        set hierarchical [dict get $type_count $type]
    }
    if {[dict exists $flat_count $type]} {
        set flat [dict get $flat_count $type]
    }
    incr flat_total $flat
    if {$hierarchical != $flat} {
        lappend lines [format "  %-34s %6d %6d %+6d" $type $flat $hierarchical [expr {$hierarchical - $flat}]]
    }
}
puts $report "cells of the flat netlist $flat_total ($flat_report)"
puts $report "difference [expr {$figure(total,cells) - $flat_total}], by cell type (flat, by unit, difference):"
puts $report [join $lines \n]
close $report

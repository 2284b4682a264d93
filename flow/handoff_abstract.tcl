source [file dirname [info script]]/setup.tcl

set views $::env(HANDOFF_DIR)

proc rewrite {file pattern replacement} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -all $pattern $text $replacement text]} { error "[file tail $file] holds no match for $pattern" }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# both corners, so that each port delay counts from a register near the mean arrival at either
define_corners slow fast
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_master.lef
read_liberty -corner slow $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/${sram_master}_fast_1p32V_m55C.lib
read_db $build/10_final.odb
source $platform/setRC.tcl

# functional constraints on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/abstract.spef
read_spef $views/abstract.spef
file delete $views/abstract.spef
set ::clock_tree_built 1
read_constraints $::env(PNR_FUNC_SDC)
write_sdc -digits 4 $views/pzr.sdc

# The writer names the slow library in every driving cell, which stops the file at the fast corner.
rewrite $views/pzr.sdc {(set_driving_cell) -library \S+} {\1}

# abstract
# The writer blocks a layer over the whole die or not at all. TopMetal2 is the top's, so its keep-out blockage is
# taken out of this session before writing, and the keep-out square alone is added back as a TopMetal2 obstruction.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
    lappend keepout [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / $dbu} }]
    odb::dbObstruction_destroy $obstruction
}
if {[llength $keepout] != 1} { error "expected one TopMetal2 blockage for the keep-out, found [llength $keepout]" }
write_abstract_lef -bloat_occupied_layers $views/pzr.lef

rewrite $views/pzr.lef {  END\nEND pzr} "    LAYER TopMetal2 ;\n     RECT  [join [lindex $keepout 0]] ;\n  END\nEND pzr"

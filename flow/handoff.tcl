source [file dirname [info script]]/setup.tcl

# one corner a session, so that no view takes figures of the other
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_master.lef
# The views are timed with the platform's copy of the cell library, the revision that sign-off reads, so that the
# top times the block as sign-off did. The layout is built against the kit's later revision, which is slower.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram/lib/${sram_master}_$sram_corner.lib
read_db $build/10_final.odb
read_constraints $::env(HANDOFF_SDC)
read_layer_rc

# extracted wires
# The platform's rules hold one nominal model, so both corners get the same resistance and capacitance.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pzr_$corner.spef
read_spef $views/pzr_$corner.spef

# timing view
write_timing_model -library_name pzr_$corner -cell_name pzr $views/pzr_$corner.lib

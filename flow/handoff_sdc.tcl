source [file dirname [info script]]/setup.tcl

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# both corners, so that each port delay counts from a register near the mean arrival at either
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_master.lef
read_corners
read_db $build/10_final.odb
read_layer_rc

# constraints of one mode on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$mode.spef
read_spef $views/$mode.spef
file delete $views/$mode.spef
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_MODE_SDC)
write_sdc -digits 4 $views/pzr_$mode.sdc

# The writer names the slow library in every driving cell, which stops the file at the fast corner.
set channel [open $views/pzr_$mode.sdc]
set text [read $channel]
close $channel
if {![regsub -all {(set_driving_cell) -library \S+} $text {\1} text]} { error "pzr_$mode.sdc holds no driving cell" }
set channel [open $views/pzr_$mode.sdc w]
puts -nonewline $channel $text
close $channel

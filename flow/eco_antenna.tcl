source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl

read_libraries
read_db $build/$::env(STAGE_IN).odb
set block [ord::get_db_block]

# diodes beside the gates of the rerouted nets that break the antenna rule
set held_cells [hold_release_cells]
set before [step_start]
puts "antenna: [check_antennas] nets break the rule"
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
global_connect
free_release_cells $held_cells
puts "antenna: [llength [release_wires $before $::env(STAGE_OUT)]] nets touched"
save_stage $::env(STAGE_OUT)

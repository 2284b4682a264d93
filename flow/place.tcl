source [file dirname [info script]]/setup.tcl

load_stage 3_grid
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_placement -timing_driven -density 0.62

save_stage 4_global

source [file dirname [info script]]/setup.tcl

load_stage 3_grid
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Synthesis ties the unused resets of 2,700 flops to one cell. Placement must not buffer that net: buffers behind
# a tie cell reached 1.5 ns of slew after routing, while the repair stage splits the net among tie cells.
set tie_nets [lmap inst [get_cells -filter "ref_name =~ sg13g2_tie*"] {
    get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}]
set_dont_touch $tie_nets
global_placement -timing_driven -density 0.62
unset_dont_touch $tie_nets

save_stage 4_global

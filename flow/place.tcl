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

# read data registers and the cells that join the spy's words to them, held by their pins during global placement
# The words come from the channels, and placement drew the joins, and with them the registers and the rest of the
# read multiplexer, into the Y channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
set index 0
foreach port [get_ports s_axi_rdata*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set register [lindex [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    set join [$block findInst "u_axi_regs.g_read\\\[$bit\\\].u_read_join.u_join"]
    if {$join eq "NULL"} { error "no read join for bit $bit" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {round((7.56 + 7.56 * ($index % 3)) * $dbu)}]
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
    $join setLocation [expr {$x - [[$join getMaster] getWidth] / 2}] [expr {$y + round(3.78 * $dbu)}]
    foreach inst [list $register $join] {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    incr index
}

# the spy's words on the upper layers
# Each channel's word runs from its selection to the read data registers at the column's south end, along channels
# whose lower layers are full. On Metal4 and Metal5 it can pass over the banks.
set spy_nets [lmap iterm [concat {*}[lmap join [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] *u_read_join.u_join] {
    [$block findInst $join] getITerms
}]] {
    expr {[[$iterm getMTerm] getName] in {B C} ? [[$iterm getNet] getName] : [continue]}
}]
source $::env(PNR_NET_HOOK)
hold_net_route $spy_nets Metal4-Metal5
puts "place: [llength $held] read data registers and joins held by their pins, [llength $spy_nets] spy words on Metal4 and Metal5"

source $::env(PNR_PLACE_HOOK)
global_placement -timing_driven -density 0.62 {*}$placement_options
foreach inst $held { $inst setPlacementStatus PLACED }
unset_dont_touch $tie_nets

save_stage 4_global

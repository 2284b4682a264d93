source [file dirname [info script]]/setup.tcl

set work $::env(ROUTE_DIR)
set stage $::env(STAGE_OUT)
read_libraries
read_def $work/spliced.def
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# what the DEF does not carry
# Placement status beyond PLACED and FIXED, supply connection rules, dont_touch, the stages' block properties and
# the routing guides live in the database alone, so they are taken over from the stage's input.
set channel [open $work/database.txt]
while {[gets $channel line] >= 0} {
    set fields [lassign $line kind name]
    switch $kind {
        status { [$block findInst $name] setPlacementStatus [lindex $fields 0] }
        inst_dont_touch { [$block findInst $name] setDoNotTouch 1 }
        net_dont_touch { [$block findNet $name] setDoNotTouch 1 }
        connect {
            lassign $fields region instances pins
            add_global_connection -net $name -inst_pattern $instances -pin_pattern $pins {*}[expr {$region eq "" ? "" : [list -region $region]}]
        }
        property {
            lassign $fields type value
            set property [odb::dbProperty_find $block $name]
            if {$property ne "NULL"} { odb::dbProperty_destroy $property }
            odb::db${type}Property_create $block $name $value
        }
    }
}
close $channel
read_guides $work/all.guide

# every routed net has a wire, and no net is open
set unrouted {}
foreach name [split [string trim [read [set channel [open $build/$stage.routed]]]] \n] {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
close $channel
if {[llength $unrouted]} { error "[llength $unrouted] nets left without a wire, such as [lrange $unrouted 0 4]" }
source $::env(PNR_ROUTE_HOOK)
set faults [check_route_wiring]
puts "route: $faults wiring faults"
if {$faults} { error "$faults opens, dead ends, rings or joints in the wiring" }

save_stage $stage

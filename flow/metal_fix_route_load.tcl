source [file dirname [info script]]/setup.tcl

set work $::env(ROUTE_DIR)
set stage $::env(STAGE_OUT)
read_libraries
read_def $work/spliced.def
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# what the DEF does not carry
# Placement status beyond PLACED and FIXED, supply connection rules, dont_touch, the stages' block properties and
# the routing guides live in the database alone, so they are taken over from the stage's input. So are the supply
# pins of the spare cells, which are regular connections of a special net and come back special from the DEF.
set channel [open $work/database.txt]
while {[gets $channel line] >= 0} {
    set fields [lassign $line kind name]
    switch $kind {
        status { [$block findInst $name] setPlacementStatus [lindex $fields 0] }
        inst_dont_touch { [$block findInst $name] setDoNotTouch 1 }
        net_dont_touch { [$block findNet $name] setDoNotTouch 1 }
        regular_pin { [[$block findInst $name] findITerm [lindex $fields 0]] clearSpecial }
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

# every routed net has a wire on Metal1 to Metal4, and no net is open
set routed [split [string trim [read [set channel [open $work/routed.txt]]]] \n]
close $channel
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set unrouted {}
set high {}
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
            lappend high $name
            break
        }
    }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets left without a wire, such as [lrange $unrouted 0 4]" }
if {[llength $high]} { error "[llength $high] routed nets reach above Metal4, such as [lrange $high 0 4]" }
source $::env(PNR_ROUTE_HOOK)
set faults [check_route_wiring]
puts "route: $faults wiring faults"
if {$faults} { error "$faults opens, dead ends, rings or joints in the wiring" }

# antennas that the bridges left are reported, since no diode is a spare
set antennas [check_antennas -report_file $build/$stage.antenna.rpt]
set routed_antennas {}
foreach name $routed {
    if {[check_antennas -net $name]} { lappend routed_antennas $name }
}
puts "route: $antennas antenna violations, [llength $routed_antennas] routed nets among them: $routed_antennas"

save_stage $stage
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/$stage.v

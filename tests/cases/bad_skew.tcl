# a routed design with the clock of one ordinary register delayed by a delay cell, routed like the rest
source flow/setup.tcl
read_libraries
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set flop [lindex [lmap inst [$block getInsts] {
    expr {[string match u_pairing.* [$inst getName]] && [$inst findITerm SCD] ne "NULL" ? $inst : [continue]}
}] 0]
if {$flop eq ""} { error "no pairing register in $::env(GOOD_DB)" }
set clock_pin [$flop findITerm CLK]
set tree_net [$clock_pin getNet]

# the delay cell goes into a gap of the rows, and no other cell moves
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] bad_skew_delay]
$delay setLocation {*}[$flop getLocation]
$delay setPlacementStatus PLACED
set held [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" && $inst ne $delay ? $inst : [continue]}}]
foreach inst $held { $inst setPlacementStatus FIRM }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

set late_net [odb::dbNet_create $block bad_skew_clock]
global_route -start_incremental
$clock_pin disconnect
$clock_pin connect $late_net
[$delay findITerm A] connect $tree_net
[$delay findITerm X] connect $late_net
global_connect
if {[$tree_net getWire] ne "NULL"} { odb::dbWire_destroy [$tree_net getWire] }
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5
puts "delayed the clock of [$flop getName] behind [$delay getName]"
write_db $::env(BAD_DB)

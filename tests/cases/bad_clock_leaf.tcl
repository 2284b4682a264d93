# a routed design with a delay cell ahead of one leaf driver of the core tree, routed like the rest
source flow/setup.tcl
source flow/bank_clocks.tcl
read_libraries
read_db $::env(GOOD_DB)
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
set block [ord::get_db_block]

# the leaf driver of the first pairing register in the balanced group
set driver ""
foreach pin [balanced_sinks] {
    if {![string match u_pairing.* [get_full_name $pin]]} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} break
}
if {$driver eq ""} { error "no buffered pairing register in $::env(GOOD_DB)" }
set tree_net [[$driver findITerm A] getNet]

# the delay cell goes into a gap of the rows, and no other cell moves
set held [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $held { $inst setPlacementStatus FIRM }
global_route -start_incremental
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [$driver getName]/A] \
    -buffer_name bad_clock_leaf -net_name bad_clock_leaf
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
if {[$tree_net getWire] ne "NULL"} { odb::dbWire_destroy [$tree_net getWire] }
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5
puts "delayed the leaf driver [string map {\\ {}} [$driver getName]]"
write_db $::env(BAD_DB)

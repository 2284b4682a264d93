# a signal strap on TopMetal2, a supply strap on Metal3 across the keep-out and bank 5 mirrored
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set encoder [odb::dbWireEncoder]
$encoder append [[[$block findBTerm trig_valid] getNet] getWire]
$encoder newPath [$tech findLayer TopMetal2] ROUTED
$encoder addPoint [expr {[$die xMax] - 300 * $dbu}] [expr {600 * $dbu}]
$encoder addPoint [expr {[$die xMax] - 100 * $dbu}] [expr {600 * $dbu}]
$encoder end

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer Metal3] \
    [expr {[$die xMax] - 150 * $dbu}] [expr {[$die yMax] - 150 * $dbu}] [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 148 * $dbu}] STRIPE

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {5\D*$} [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
write_def $::env(BAD_DEF)

# the VDD strap at the core's west edge taken out, so the west ends of the channels' VDD rails lose their reach
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(PNR_DIR)/6_placed.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [[$block getCoreArea] xMin]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMin] < $core_west + 20 * $dbu} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
if {!$removed} { error "no VDD strap near the core's west edge" }
write_def $::env(BAD_DEF)

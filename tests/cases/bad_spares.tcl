# one spare cluster taken out, ties included
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
source [file join [file dirname [info script]] .. .. scripts spare_procs.tcl]

# the first cluster, or with SPARE_CLOCK the first whose flip-flops hang on that clock
lassign [spare_cells [ord::get_db_block]] spares
set clusters {}
dict for {name spare} $spares {
    lassign $spare inst cluster cell
    if {[info exists ::env(SPARE_CLOCK)] && ([$inst findITerm SCD] eq "NULL" || [clock_port [$inst findITerm CLK]] ne $::env(SPARE_CLOCK))} continue
    lappend clusters $cluster
}
set cluster [lindex [lsort -dictionary $clusters] 0]
if {$cluster eq ""} { error "no such spare cluster in $::env(GOOD_DEF)" }
set removed 0
dict for {name spare} $spares {
    if {[lindex $spare 1] ne $cluster} continue
    odb::dbInst_destroy [lindex $spare 0]
    incr removed
}
puts "cluster $cluster taken out, $removed cells"
write_def $::env(BAD_DEF)

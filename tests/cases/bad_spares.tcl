# one spare cluster taken out, ties included, or one more spare flip-flop taken into use
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
source [file join [file dirname [info script]] .. .. scripts spare_procs.tcl]
set block [ord::get_db_block]
lassign [spare_cells $block] spares

# with SPARE_USE, the unused flip-flop on that clock nearest an AXI register takes the register's data net on D
if {[info exists ::env(SPARE_USE)]} {
    set registers [lmap inst [$block getInsts] {
        expr {[string match u_axi_regs.* [$inst getName]] && [$inst findITerm SCD] ne "NULL" ? $inst : [continue]}
    }]
    if {![llength $registers]} { error "no AXI register in $::env(GOOD_DEF)" }
    set best Inf
    dict for {name spare} $spares {
        lassign $spare inst cluster cell
        if {[$inst findITerm SCD] eq "NULL" || [clock_port [$inst findITerm CLK]] ne $::env(SPARE_USE)} continue
        if {[llength [spare_use $inst $cluster]]} continue
        lassign [$inst getLocation] x y
        foreach register $registers {
            lassign [$register getLocation] register_x register_y
            set distance [expr {hypot($x - $register_x, $y - $register_y)}]
            if {$distance < $best} { lassign [list $distance $inst $cluster $register] best flop flop_cluster nearest }
        }
    }
    if {$best == Inf} { error "no unused spare flip-flop on $::env(SPARE_USE) in $::env(GOOD_DEF)" }
    set data [[$nearest findITerm D] getNet]
    set pin [$flop findITerm D]
    $pin disconnect
    $pin connect $data
    puts "cluster $flop_cluster: [$flop getName] in use, D on [$data getName]"
    write_def $::env(BAD_DEF)
    exit
}

# the first cluster, or with SPARE_CLOCK the first whose flip-flops hang on that clock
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

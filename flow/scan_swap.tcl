source [file dirname [info script]]/setup.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# every flop to its scan twin; the scan input stays open until stitching
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set twin [$db findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

set plain [lmap inst [$block getInsts] {
    expr {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }
puts "scan: $swapped flops swapped to their scan twins"

save_stage 2_scan

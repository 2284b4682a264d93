set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(SPARE_DEF)
source [file join [file dirname [info script]] spare_procs.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [spare_cells $block] spares unnamed
if {[llength $unnamed]} { error "[llength $unnamed] cells named spare_ but not spare_<cluster>_<cell>_<k>, such as [lrange $unnamed 0 2]" }
if {![dict size $spares]} { error "no spare cells in $::env(SPARE_DEF)" }

# orientations as the DEF writes them
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set lines {}
set clusters {}
set used 0
foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] inst cluster cell
    set clock -
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} {
        set clock [clock_port $pin]
        if {$clock eq ""} { error "$name has no path from a clock port" }
    }
    set use -
    set pins {}
    if {![regexp {^tie(hi|lo)$} $cell]} {
        set pins [spare_use $inst $cluster]
        set use [expr {[llength $pins] ? "used" : "unused"}]
        if {[llength $pins]} { incr used }
    }
    lassign [$inst getLocation] x y
    set line [format "%-28s %-20s %9.3f %9.3f %-2s %-8s %s" $name [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [dict get $orientations [$inst getOrient]] $clock $use]
    foreach {pin net} $pins { append line " $pin=$net" }
    lappend lines $line
    dict set clusters $cluster {}
}

set channel [open $::env(SPARE_LIST) w]
puts $channel "# spare cells: name, cell, placement origin x and y (um), orientation, clock port of the clock pin,"
puts $channel "# used or unused (- for a tie cell), and for a used spare the net on each pin in use"
puts $channel [join $lines \n]
close $channel
puts "spares: [llength $lines] cells in [dict size $clusters] clusters, $used in use, written to $::env(SPARE_LIST)"

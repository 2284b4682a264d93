set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_master.lef
read_db $::env(TRACK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo 12.0

# regions as the floorplan check draws them: the two channels between the bank rows and the column east of the banks
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set rows [lsort -real -unique [lmap bank $banks {expr {[[$bank getBBox] yMin] / $dbu}}]]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / $dbu}]
set column_end [expr {[tcl::mathfunc::max {*}[lmap bank $banks {expr {[[$bank getBBox] xMax] / $dbu}}]] + $halo}]
set die [$block getDieArea]
set regions [dict create \
    x_channel [list 0 [expr {[lindex $rows 2] + $bank_height}] $column_end [lindex $rows 3]] \
    y_channel [list 0 [expr {[lindex $rows 0] + $bank_height}] $column_end [lindex $rows 1]] \
    logic_column [list $column_end 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]]

# clock nets: those of the two trees, found from the clock ports through buffers, inverters and clock gates
set clock_nets {}
set pending [lmap port {core_clk axi_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

# track supply and guide demand of each routing layer in each region
# A guide covers the gcells that one route passes, so its length along the layer's direction is the track length
# that the route takes. Supply is the number of the layer's tracks that cross the region times its length.
proc overlap {low high region_low region_high} { expr {max(0.0, min($high, $region_high) - max($low, $region_low))} }
set layers {Metal2 Metal3 Metal4 Metal5}
set demand {}
foreach net [$block getNets] {
    set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "signal"}]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} continue
        set box [$guide getBox]
        set x0 [expr {[$box xMin] / $dbu}]
        set x1 [expr {[$box xMax] / $dbu}]
        set y0 [expr {[$box yMin] / $dbu}]
        set y1 [expr {[$box yMax] / $dbu}]
        set vertical [expr {[[$guide getLayer] getDirection] eq "VERTICAL"}]
        dict for {name region} $regions {
            lassign $region rx0 ry0 rx1 ry1
            set across [expr {$vertical ? [overlap $x0 $x1 $rx0 $rx1] : [overlap $y0 $y1 $ry0 $ry1]}]
            if {$across <= 0} continue
            set along [expr {$vertical ? [overlap $y0 $y1 $ry0 $ry1] : [overlap $x0 $x1 $rx0 $rx1]}]
            set key "$name $layer $kind"
            dict set demand $key [expr {([dict exists $demand $key] ? [dict get $demand $key] : 0.0) + $along}]
        }
    }
}

foreach name [dict keys $regions] {
    lassign [dict get $regions $name] rx0 ry0 rx1 ry1
    foreach layer $layers {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
        set tracks 0
        foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
            set position [expr {$track / $dbu}]
            if {$vertical ? ($position >= $rx0 && $position < $rx1) : ($position >= $ry0 && $position < $ry1)} { incr tracks }
        }
        set length [expr {$vertical ? $ry1 - $ry0 : $rx1 - $rx0}]
        set supply [expr {$tracks * $length}]
        set signal [expr {[dict exists $demand "$name $layer signal"] ? [dict get $demand "$name $layer signal"] : 0.0}]
        set clock [expr {[dict exists $demand "$name $layer clock"] ? [dict get $demand "$name $layer clock"] : 0.0}]
        puts [format "track use: %-12s %s %s %5d tracks, signals %5.1f%%, clocks %4.2f%%, %8.0f um of clock guides" \
            $name $layer [expr {$vertical ? "vertical  " : "horizontal"}] $tracks [expr {100 * $signal / $supply}] \
            [expr {100 * $clock / $supply}] $clock]
    }
}
puts "track use: [dict size $clock_nets] clock nets"

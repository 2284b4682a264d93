set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(HANDOFF_DIR)
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# abstract against the routed design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $views/pzr.lef
read_def $::env(PNR_DIR)/10_final.def
set master [[ord::get_db] findMaster pzr]
if {$master eq "NULL"} { error "pzr.lef holds no macro pzr" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} { fail "abstract size differs from the die" }

proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

proc port_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

set signal_pins {}
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fail "$name has no pin in the abstract"; continue }
    set shapes [pin_shapes $mterm]
    if {$shapes ne [port_shapes $bterm]} { fail "$name differs in layer or place from the routed design" }
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layers ne "TopMetal1"} { fail "$name is on $layers, not TopMetal1" }
        puts [format "supply %s: %d TopMetal1 shapes" $name [llength $shapes]]
        continue
    }
    lappend signal_pins $name
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set side [expr {$x0 == 0 ? "west" : $x1 == [$die xMax] ? "east" : $y0 == 0 ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
    if {$side eq "inside" || $layers ni {Metal2 Metal3 Metal4 Metal5}} { fail "$name on $layers at the $side" }
    dict incr sides "$side $layers"
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { fail "[$mterm getName] is in the abstract only" }
}
dict for {key count} $sides { puts "signal pins $key: $count" }

# obstructions: every layer below TopMetal2 over the die, and TopMetal2 only in the keep-out
set blocked {}
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $blocked $layer] || [dict get $blocked $layer] ne [list $whole]} { fail "$layer is not blocked over the die" }
}
set keepout [list [expr {[$die xMax] - 200 * $dbu}] [expr {[$die yMax] - 200 * $dbu}] [$die xMax] [$die yMax]]
if {![dict exists $blocked TopMetal2] || [dict get $blocked TopMetal2] ne [list $keepout]} {
    fail "TopMetal2 is blocked elsewhere than the keep-out"
}

# timing views
proc clock_to_output {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        if {![regexp {^([^"]+)"\) \{\s*direction : output;} $chunk -> pin]} continue
        foreach group [lrange [split [string map [list "timing() \{" \x02] $chunk] \x02] 1 end] {
            if {![string match "*timing_type : rising_edge;*" $group]} continue
            set side [expr {[string match "*sdf_cond*" $group] ? "early" : "late"}]
            if {![regexp {cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)} $group -> delay]} continue
            dict set found $pin $side $delay
        }
    }
    return $found
}

# A driving cell in the views' constraints would enter every input arc of both views.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell.*$} $text line]} { fail "[file tail $::env(HANDOFF_SDC)] drives the inputs: $line" }

set arcs {}
foreach corner {slow fast} {
    read_liberty $views/pzr_$corner.lib
    set names [lmap port [get_lib_pins -quiet pzr_$corner/pzr/*] { get_name $port }]
    foreach pin $signal_pins {
        if {$pin ni $names} { fail "$pin is missing from pzr_$corner.lib" }
    }
    dict set arcs $corner [clock_to_output $views/pzr_$corner.lib]
    set outputs [dict keys [dict get $arcs $corner]]
    if {![llength $outputs]} { fail "pzr_$corner.lib has no clock-to-output arc"; continue }
    set late [lmap pin $outputs { dict get $arcs $corner $pin late }]
    set early [lmap pin $outputs { dict get $arcs $corner $pin early }]
    puts [format "%s: %d outputs, clock-to-output %.3f to %.3f ns" $corner [llength $outputs] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
dict for {pin times} [dict get $arcs slow] {
    if {![dict exists $arcs fast $pin]} { fail "$pin has no clock-to-output arc in the fast view"; continue }
    foreach side {early late} {
        if {[dict get $arcs fast $pin $side] >= [dict get $times $side]} {
            fail "$pin: $side clock-to-output at fast [dict get $arcs fast $pin $side] is not below slow [dict get $times $side]"
        }
    }
}

foreach file [lsort [glob $views/pzr* $views/*.rst]] { puts [format "%-18s %10d bytes" [file tail $file] [file size $file]] }
if {$failures} { error "$failures faults in the hand-off views" }
puts "hand-off views PASS"

source [file dirname [info script]]/setup.tcl

load_stage 4_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { expr {$value / $::dbu} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc bounds {boxes} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        set x0 [expr {min($x0, [lindex $box 0])}]
        set y0 [expr {min($y0, [lindex $box 1])}]
        set x1 [expr {max($x1, [lindex $box 2])}]
        set y1 [expr {max($y1, [lindex $box 3])}]
    }
    list $x0 $y0 $x1 $y1
}

# cells of one cluster
set cluster_cells {
    sdfrbpq_1 2  slgcp_1 1  nand2_1 3  nor2_1 3  nor2b_1 2  a21oi_1 2  o21ai_1 2
    xnor2_1 2  mux2_1 2  inv_1 2  buf_2 2  dlygate4sd3_1 2  buf_4 1
}
set pins_high {RESET_B}
set pins_clock {CLK}
set pins_scan_enable {SCE}
set pins_open {SCD}

# pitches along the channels and up the logic column, and room kept from pins and the keep-out
# The channels hold seven clusters each, four in their west two thirds and three in the east third, which leaves
# room for the memory test's cells under the floorplan check's bound and keeps every spare within 150 um.
set channel_pitch 235.0
set channel_east_pitch 155.0
set column_pitch 190.0
set clearance 20.0
set cluster_width 34.0

# AXI registers and configuration copies
# Eight clusters stand beside them, half on axi_clk, so that a new field with its staging and core-set copies finds
# 16 flip-flops within reach.
set config_prefixes {u_axi_regs. u_core_config.}
set config_reach 150.0
set config_clusters 8

# banks, rows and the logic column
set banks {}
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} { error "no bank index in [$inst getName]" }
    lappend banks [list $index {*}[box_um [$inst getBBox]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend pins [box_um [$iterm getBBox]] }
    }
    lappend strips [bounds $pins]
}
if {[llength $banks] != 8} { error "expected 8 banks, found [llength $banks]" }
set bank_east [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]

set rows [lmap row [$block getRows] {list {*}[box_um [$row getBBox]] [$row getOrient]}]
lassign [bounds $rows] core_west core_south core_east core_north
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set column_west [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 0] > $bank_east ? [lindex $row 0] : [continue]}}]]

set ports [lmap term [$block getBTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : [box_um [$term getBBox]]}}]
set keepouts [lmap blockage [$block getBlockages] {expr {[$blockage getMaxDensity] > 0 ? [continue] : [box_um [$blockage getBBox]]}}]

# channels: gaps between bank rows that hold cell rows, named by the plane of their banks
set bands [lsort -real -index 0 -unique [lmap bank $banks {list [lindex $bank 2] [lindex $bank 4]}]]
set channels {}
for {set i 1} {$i < [llength $bands]} {incr i} {
    set south [lindex $bands $i-1 1]
    set north [lindex $bands $i 0]
    set inside [lmap row $rows {
        expr {[lindex $row 0] < $bank_east && [lindex $row 1] >= $south && [lindex $row 3] <= $north ? $row : [continue]}
    }]
    if {![llength $inside]} continue
    set facing [lmap bank $banks {expr {[lindex $bank 2] == $south || [lindex $bank 2] == $north ? [lindex $bank 0] : [continue]}}]
    set plane [expr {[tcl::mathfunc::max {*}$facing] < 4 ? "x" : "y"}]
    lassign [bounds $inside] -> low -> high
    lappend channels [list ${plane}_channel [expr {($low + $high) / 2}]]
}
set channels [lsort -index 0 $channels]
if {[llength $channels] != 2} { error "expected two channels between the bank rows, found [llength $channels]" }
puts [format "spares: channels at y %s, logic column %.2f to %.2f um" \
    [join [lmap channel $channels {format %.2f [lindex $channel 1]}] " and "] $column_west $core_east]

# sites along the channels, closer in the east third where the per-group selection sits
proc spread {from to pitch} {
    set count [expr {max(1, round(($to - $from) / $pitch))}]
    set step [expr {($to - $from) / $count}]
    set places {}
    for {set i 0} {$i < $count} {incr i} { lappend places [expr {$from + ($i + 0.5) * $step}] }
    return $places
}
set sites {}
foreach channel $channels {
    lassign $channel region y
    set east_third [expr {$bank_east - ($bank_east - $core_west) / 3}]
    foreach x [concat [spread $core_west $east_third $channel_pitch] [spread $east_third $bank_east $channel_east_pitch]] {
        lappend sites [list $region $x $y core_clk]
    }
}

# sites beside the AXI registers and configuration copies: rows of four across the logic column, centred on the
# registers, with the half nearest the AXI registers on axi_clk
set config_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    foreach prefix $config_prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            lappend config_registers [list $prefix [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
}
foreach prefix $config_prefixes {
    if {[lsearch -index 0 -exact $config_registers $prefix] < 0} { error "no registers named $prefix*" }
}
proc median {values} { lindex [lsort -real $values] [expr {[llength $values] / 2}] }
set column_width [expr {$core_east - $column_west}]
set config_rows [expr {$config_clusters / 4}]
set config_step [expr {$column_width / 4}]
set config_y [median [lmap register $config_registers {lindex $register 2}]]
set config_south [expr {max($core_south + $clearance + 2 * $row_height, $config_y - ($config_rows - 1) * $config_step / 2)}]
set axi_registers [lsearch -all -inline -index 0 -exact $config_registers [lindex $config_prefixes 0]]
set axi_x [median [lmap register $axi_registers {lindex $register 1}]]
set axi_y [median [lmap register $axi_registers {lindex $register 2}]]
set config_sites {}
for {set row 0} {$row < $config_rows} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$column_west + ($column + 0.5) * $config_step}]
        set y [expr {$config_south + $row * $config_step}]
        lappend config_sites [list $x $y [expr {hypot($x - $axi_x, $y - $axi_y)}]]
    }
}
set config_sites [lsort -real -index 2 $config_sites]
for {set i 0} {$i < [llength $config_sites]} {incr i} {
    lassign [lindex $config_sites $i] x y
    lappend sites [list logic_column $x $y [expr {$i < [llength $config_sites] / 2 ? "axi_clk" : "core_clk"}]]
}

# grid over the rest of the logic column, two clusters a row
# A site in reach of the keep-out moves west until it is clear, and is dropped where it would crowd the site west
# of it.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set grid_south [expr {$config_south + ($config_rows - 0.5) * $config_step}]
foreach y [spread $grid_south $core_north $column_pitch] {
    set previous -inf
    foreach x [list [expr {$column_west + $column_width / 4}] [expr {$column_west + 3 * $column_width / 4}]] {
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x + $cluster_width / 2 + $clearance > $x0 && $x - $cluster_width / 2 - $clearance < $x1 &&
                $y + 2 * $row_height + $clearance > $y0 && $y - 2 * $row_height - $clearance < $y1} {
                set x [expr {floor(($x0 - $clearance - $cluster_width) / $site_width) * $site_width + $cluster_width / 2}]
            }
        }
        if {$x - $cluster_width / 2 < $column_west || $x - $previous < $column_width / 4} continue
        lappend sites [list logic_column $x $y core_clk]
        set previous $x
    }
}

# rows of a cluster: sites on the placement grid of the row under them
proc row_at {x0 x1 y} {
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1 orient
        if {$y >= $ry0 && $y < $ry1 && $x0 >= $rx0 && $x1 <= $rx1} { return $row }
    }
    error [format "no row under %.2f to %.2f um at y %.2f um" $x0 $x1 $y]
}

# cells, ties and connections of each cluster
set master_of {}
foreach {cell count} $cluster_cells {
    set master [$db findMaster sg13g2_$cell]
    if {$master eq "NULL"} { error "no cell sg13g2_$cell in the library" }
    dict set master_of $cell $master
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# The tie rule of the repair stage holds here too: at most 8 pins a tie cell and 0.16 pF of pins and star wire.
set tie_fanout 8
set tie_load 0.160
set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]

proc new_cell {name master} {
    global block power ground
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind eq "POWER"} { $iterm connect $power }
        if {$kind eq "GROUND"} { $iterm connect $ground }
    }
    return $inst
}

# ties for a list of pins, in groups of equal size next to their pins
proc tie_groups {pins} {
    global tie_fanout
    set count [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
    set size [expr {([llength $pins] + $count - 1) / $count}]
    set groups {}
    for {set i 0} {$i < $count} {incr i} { lappend groups [lrange $pins [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] }
    return $groups
}

set cluster 0
set spare_count 0
set tie_count 0
set spare_area 0.0
set tie_area 0.0
set kept {}
set tie_nets {}
set spare_flops {}
foreach site $sites {
    lassign $site region centre_x centre_y clock
    set prefix [format "spare_%02d" $cluster]
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} { error "$clock drives nothing" }

    # cells with their pins: clock, scan enable and reset high, every other input low, outputs open
    set order {}
    set low {}
    set high {}
    foreach {cell count} $cluster_cells {
        for {set k 0} {$k < $count} {incr k} {
            set inst [new_cell ${prefix}_${cell}_$k [dict get $master_of $cell]]
            lappend order $inst
            incr spare_count
            set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin in $pins_clock} {
                    $iterm connect $clock_net
                } elseif {$pin in $pins_scan_enable} {
                    $iterm connect $scan_enable
                } elseif {$pin in $pins_high} {
                    lappend high $iterm
                } elseif {$pin ni $pins_open} {
                    lappend low $iterm
                }
            }
            if {[$inst findITerm SCD] ne "NULL"} {
                lappend spare_flops [list $inst $clock]
            } elseif {[$inst findITerm GCLK] eq "NULL"} {
                lappend kept $inst
            }
        }
    }

    # each tie cell goes in the placement order ahead of the first cell it drives
    set ties {}
    foreach {kind master pins} [list high $tie_high $high low $tie_low $low] {
        set index 0
        foreach group [tie_groups $pins] {
            set tie [new_cell ${prefix}_[string range [$master getName] 7 end]_$index $master]
            set net [odb::dbNet_create $block ${prefix}_${kind}_$index]
            [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
            set first [llength $order]
            foreach iterm $group {
                $iterm connect $net
                set first [expr {min($first, [lsearch -exact $order [$iterm getInst]])}]
            }
            set order [linsert $order $first $tie]
            lappend ties [list $tie $group]
            lappend kept $tie
            lappend tie_nets $net
            incr tie_count
            set tie_area [expr {$tie_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr index
        }
    }

    # cells row by row, west to east, from the row under the cluster's south edge
    set lines {{}}
    set used 0.0
    foreach inst $order {
        set width [um [[$inst getMaster] getWidth]]
        if {$used + $width > $cluster_width && [llength [lindex $lines end]]} { lappend lines {}; set used 0.0 }
        lset lines end [concat [lindex $lines end] $inst]
        set used [expr {$used + $width}]
    }
    set south_row [row_at [expr {$centre_x - 1}] [expr {$centre_x + 1}] [expr {$centre_y - [llength $lines] * $row_height / 2}]]
    set west [expr {$site_width * round(($centre_x - $cluster_width / 2) / $site_width)}]
    set y [lindex $south_row 1]
    foreach line $lines {
        set x $west
        set row [row_at $west [expr {$west + $cluster_width}] [expr {$y + $row_height / 2}]]
        foreach inst $line {
            $inst setOrient [lindex $row 4]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
        }
        set y [expr {$y + $row_height}]
    }
    set box [list $west [lindex $south_row 1] [expr {$west + $cluster_width}] $y]

    # clear of the bank pin strips, port pins and keep-out
    foreach {what boxes} [list "a bank pin strip" $strips "a port pin" $ports "the keep-out" $keepouts] {
        foreach other $boxes {
            lassign $box x0 y0 x1 y1
            lassign $other ox0 oy0 ox1 oy1
            set gap [expr {hypot(max(0, max($ox0 - $x1, $x0 - $ox1)), max(0, max($oy0 - $y1, $y0 - $oy1)))}]
            if {$gap < $clearance} { error [format "cluster %02d is %.1f um from %s" $cluster $gap $what] }
        }
    }

    # tie load: pins and star wire from the tie cell
    foreach item $ties {
        lassign $item tie group
        lassign [$tie getLocation] tie_x tie_y
        set load 0.0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            set port [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] liberty_port]
            set wire [um [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
            set load [expr {$load + [get_property $port capacitance] + $wire * $wire_cap}]
        }
        if {$load > $tie_load} { error [format "%s drives %.3f pF, above %.3f pF" [$tie getName] $load $tie_load] }
    }

    puts [format "spares: cluster %02d at (%.1f %.1f) in %s on %s, %d tie cells" $cluster \
        [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}] \
        $region $clock [llength $ties]]
    incr cluster
}

# gates, tie cells and tie nets kept as built
# The flip-flops and clock gates stay free, because the tree builder must reach their clock pins.
set_dont_touch [lmap inst $kept {get_cells [$inst getName]}]
set_dont_touch [lmap net $tie_nets {get_nets [$net getName]}]

# spare flip-flops within reach of the AXI registers and configuration copies
set near {core_clk 0 axi_clk 0}
foreach item $spare_flops {
    lassign $item inst clock
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest inf
    foreach register $config_registers {
        set nearest [expr {min($nearest, hypot($x - [lindex $register 1], $y - [lindex $register 2]))}]
    }
    if {$nearest <= $config_reach} { dict incr near $clock }
}
set reached [expr {[dict get $near core_clk] + [dict get $near axi_clk]}]
puts [format "spares: %d flip-flops within %.0f um of the AXI registers and configuration copies, %d on axi_clk" \
    $reached $config_reach [dict get $near axi_clk]]
if {$reached < 2 * $config_clusters || [dict get $near axi_clk] < $config_clusters} {
    error "too few spare flip-flops beside the AXI registers and configuration copies"
}

puts [format "spares: %d clusters, %d cells of %.0f um2 and %d tie cells of %.0f um2" \
    $cluster $spare_count $spare_area $tie_count $tie_area]

save_stage 4_spares

source [file dirname [info script]]/setup.tcl

read_corners
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_spef [file rootname $::env(ECO_BASE_DB)].spef
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage $::env(STAGE_OUT)

# pins of every net, to list the nets that the patch touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
            [lmap term [$net getBTerms] {$term getName}]]]
    }
    return $pins
}
set before [net_pins]

# registers by their rtl names
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> signal]} { dict set registers $signal $inst }
}

proc register {signal} {
    global registers
    if {![dict exists $registers $signal]} { error "cut: no register $signal in the routed design" }
    return [dict get $registers $signal]
}

proc register_bits {signal width} {
    global registers
    set found [dict keys $registers "$signal\\\[*\\\]"]
    if {[llength $found] != $width} {
        error "cut: $signal matches [llength $found] registers in the routed design, expected $width"
    }
    lmap bit [lsort -integer [lmap name $found {regsub {^.*\[(\d+)\]$} $name {\1}}]] { register $signal\[$bit\] }
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "cut: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# shapes above Metal4, which a net routed again on Metal1 to Metal4 would lose
proc upper_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2 Metal3 Metal4}} { incr count }
    }
    return $count
}

proc clean {net} {
    expr {[upper_shapes $net] == 0}
}

# the clock gate that clocks a register, through the buffers of its tree
proc clock_gate_of {inst} {
    set net [pin_net $inst CLK]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "cut: no clock gate ahead of [$inst getName]" }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} { return $gate }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { error "cut: $master ahead of [$inst getName] is no clock buffer" }
        set net [pin_net $gate A]
    }
}

# clock port of a register
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    while {1} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "cut: the clock of [$inst getName] has no root" }
        set gate [$driver getInst]
        set net [pin_net $gate [expr {[string match sg13g2_slgcp_* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    }
}

# copies of a signal through the buffers and inverters of its repair trees, of the same or the opposite polarity
proc copies_of {net {inverse 0}} {
    set copies {}
    set front [list $net 0]
    while {[llength $front]} {
        set next {}
        foreach {current inverted} $front {
            if {$inverted == $inverse} { lappend copies $current }
            foreach iterm [loads_of $current] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match spare_* [$inst getName]]} continue
                if {[regexp {^sg13g2_buf_} $master]} {
                    lappend next [[lindex [lmap o [$inst getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet] $inverted
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend next [[lindex [lmap o [$inst getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet] [expr {!$inverted}]
                }
            }
        }
        set front $next
    }
    return $copies
}

# the copy with most setup slack through it among those within reach of a point that have a load to spare under the
# fanout limit of eight and no wire above Metal4, the nearest of those within 0.05 ns of it
# A new load on the nearest copy of the core reset cost the configuration copies behind it 0.04 ns.
proc quiet_copy {copies point} {
    global dbu
    set candidates {}
    foreach net $copies {
        set driver [driver_of $net]
        if {[llength [loads_of $net]] >= 8 || $driver eq "NULL" || ![clean $net]} continue
        set d [distance [centre [$driver getInst]] $point]
        if {$d / $dbu > 300} continue
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        lappend candidates [list $net $slack $d]
    }
    if {![llength $candidates]} { error "cut: no copy of [[lindex $copies 0] getName] within 300 um has a load to spare below Metal5" }
    set most [lindex [lsort -real -decreasing -index 1 $candidates] 0 1]
    set best [lindex [lsort -real -index 2 [lmap item $candidates {expr {[lindex $item 1] >= $most - 0.05 ? $item : [continue]}}]] 0]
    puts [format "cut: reset copy %s, %.3f ns of slack, %.0f um away" [[lindex $best 0] getName] \
        [lindex $best 1] [expr {[lindex $best 2] / $dbu}]]
    return [lindex $best 0]
}

# spare cells
# A spare counts as free until the patch takes it. A flip-flop must be on the clock of the copy that it becomes.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> type]} { dict lappend spares $type $inst }
}
set used {}
set report {}

proc take_spare {type point {clock ""}} {
    global spares used dbu report
    set best NULL
    set best_distance inf
    foreach inst [dict get $spares $type] {
        if {[dict exists $used [$inst getName]]} continue
        if {$clock ne "" && [clock_root $inst] ne $clock} continue
        set d [distance [centre $inst] $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { error "cut: no free spare $type[expr {$clock eq "" ? "" : " on $clock"}]" }
    dict set used [$best getName] [expr {$best_distance / $dbu}]
    return $best
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "cut: net $name exists already" }
    return $net
}

# a spare input leaves its tie net for the logic
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "cut: [[$inst getMaster] getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL" && ![string match spare_*_low_* [$old getName]] && ![string match spare_*_high_* [$old getName]]} {
        error "cut: [$inst getName]/$pin is on [$old getName], not on a tie net"
    }
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set tie_fixed [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $tie_fixed
    }
    $iterm connect $net
    $inst setDoNotTouch $fixed
}

# a spare gate at the mean place of the cells it joins, its inputs on the given nets, its output on a new net
proc spare_gate {purpose type inputs output_pin {near {}}} {
    global report
    set cells $near
    dict for {pin net} $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL"} { lappend cells [$driver getInst] }
    }
    set inst [take_spare $type [mean_point $cells]]
    dict for {pin net} $inputs { join_pin $inst $pin $net }
    set output [new_net eco2_$purpose]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm $output_pin] connect $output
    $inst setDoNotTouch $fixed
    lappend report [list $purpose [$inst getName]]
    return $output
}

proc spare_flop {purpose clock peers} {
    global report
    set inst [take_spare sdfrbpq_1 [mean_point $peers] $clock]
    lappend report [list $purpose [$inst getName]]
    return $inst
}

# cut points
set write_data [pin_net [register u_axi_regs.write_data_q\[11\]] Q]
set strobe [pin_net [register u_axi_regs.write_strb_q\[1\]] Q]
set margin_bits [register_bits u_axi_regs.stage_margin 11]
set margin_gate [clock_gate_of [lindex $margin_bits 0]]
set margin_enable [pin_net $margin_gate GATE]
set core_bits [register_bits u_core_config.cfg_margin 11]
set core_enable [pin_net [clock_gate_of [lindex $core_bits 0]] GATE]
set copy_bits [register_bits u_pairing.margin_copy 11]
set copy_gate [clock_gate_of [lindex $copy_bits 0]]
set copy_enable [pin_net $copy_gate GATE]
set flag [register u_pairing.s12_ambiguous]
set flag_data [pin_net $flag D]
set core_pairs [lmap inst [register_bits u_pairing.s12_core 4] { pin_net $inst D }]
set read_bit [register u_axi_regs.s_axi_rdata\[11\]]
set read_data [pin_net $read_bit D]

# the reset registers hold the ports' active-low levels
set axi_reset [copies_of [pin_net [register axi_rst_q] Q] 1]
set core_reset [copies_of [pin_net [register core_rst_q] Q] 1]

# read select of MARGIN: the term that the read multiplexer ands with bit 10, shared with other bits of the field
set partners {}
set pairs {sg13g2_a22oi_1 {A1 A2 A2 A1 B1 B2 B2 B1} sg13g2_a221oi_1 {A1 A2 A2 A1 B1 B2 B2 B1}}
foreach bit $margin_bits {
    foreach iterm [loads_of [pin_net $bit Q]] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![dict exists $pairs $master]} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists [dict get $pairs $master] $pin]} continue
        set partner [dict get [dict get $pairs $master] $pin]
        dict lappend partners [$bit getName] [[pin_net [$iterm getInst] $partner] getName]
    }
}
set top [lindex $margin_bits end]
set read_select NULL
set best_share 0
foreach name [dict get $partners [$top getName]] {
    set share [llength [lsearch -all [concat {*}[dict values $partners]] $name]]
    if {$share > $best_share} {
        set read_select [$block findNet $name]
        set best_share $share
    }
}
if {$best_share < 3} { error "cut: no read select of MARGIN is shared by three of its bits" }
puts "cut: read select of MARGIN [$read_select getName], shared by $best_share bits"

# a joined net with wires above Metal4 is replaced by a copy of its driver from a spare of the same type
proc clean_net {purpose net} {
    if {[clean $net]} { return $net }
    set driver [driver_of $net]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(.+)$} $master -> type] || ![dict exists $::spares $type]} {
        error "cut: [$net getName] has wires above Metal4 and its driver $master has no spare twin"
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![clean [$iterm getNet]]} { error "cut: the inputs of [$net getName] have wires above Metal4 too" }
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
    puts "cut: [$net getName] has wires above Metal4, so a spare $type copies its driver"
    return [spare_gate $purpose $type $inputs [[$driver getMTerm] getName] [list [$driver getInst]]]
}

foreach net [list $write_data $strobe $margin_enable $core_enable $flag_data $read_data $read_select {*}$core_pairs] {
    if {![clean $net]} { error "cut: [$net getName] has wires above Metal4" }
}
set copy_enable [clean_net copy_enable $copy_enable]

# staging register, axi_clk: loaded from write data bit 11 under the MARGIN enable and strobe 1, cleared by the AXI reset
set staging [spare_flop staging axi_clk $margin_bits]
set staging_q [pin_net $staging Q]
set hold_n [spare_gate staging_hold nand2_1 [dict create A $margin_enable B $strobe] Y [list $staging]]
set next [spare_gate staging_next mux2_1 [dict create S $hold_n A0 $write_data A1 $staging_q] X [list $staging]]
set reset [quiet_copy $axi_reset [centre $staging]]
set data [spare_gate staging_data nor2b_1 [dict create A $reset B_N $next] Y [list $staging]]
join_pin $staging D $data

# core set, core_clk: loaded with the field's core set and cleared by the core reset
set core [spare_flop core_set core_clk $core_bits]
set core_q [pin_net $core Q]
set next [spare_gate core_next mux2_1 [dict create S $core_enable A0 $core_q A1 $staging_q] X [list $core]]
set core_mux [[driver_of $next] getInst]
set reset [quiet_copy $core_reset [centre $core]]
set data [spare_gate core_data nor2b_1 [dict create A $reset B_N $next] Y [list $core]]
join_pin $core D $data

# pairing copy, core_clk: loaded with the margin copy
set copy [spare_flop pairing_copy core_clk $copy_bits]
set copy_q [pin_net $copy Q]
set next [spare_gate copy_next mux2_1 [dict create S $copy_enable A0 $copy_q A1 $core_q] X [list $copy]]
set reset [quiet_copy $core_reset [centre $copy]]
set data [spare_gate copy_data nor2b_1 [dict create A $reset B_N $next] Y [list $copy]]
join_pin $copy D $data

# flag: cleared when needs_core is set and no pair of the best assignment is a core
set low_pairs [spare_gate no_core_low nor2_1 [dict create A [lindex $core_pairs 0] B [lindex $core_pairs 1]] Y]
set high_pairs [spare_gate no_core_high nor2_1 [dict create A [lindex $core_pairs 2] B [lindex $core_pairs 3]] Y]
set any_core [spare_gate any_core nand2_1 [dict create A $low_pairs B $high_pairs] Y]
set flag_point [centre $flag]
if {[distance [centre [[driver_of $any_core] getInst]] $flag_point] / $dbu > 200} {
    set any_core [spare_gate any_core_far buf_2 [dict create A $any_core] X [list $flag]]
}
set clear [spare_gate flag_clear nor2b_1 [dict create A $any_core B_N $copy_q] Y [list $flag]]
[$flag findITerm D] disconnect
set flag_next [spare_gate flag_data nor2b_1 [dict create A $clear B_N $flag_data] Y [list $flag]]
[$flag findITerm D] connect $flag_next

# read data bit 11: needs_core at MARGIN's address, outside the AXI reset
set reset [quiet_copy $axi_reset [centre $read_bit]]
set selected_n [spare_gate read_select nand2_1 [dict create A $read_select B $staging_q] Y [list $read_bit]]
set read_term [spare_gate read_term nor2_1 [dict create A $selected_n B $reset] Y [list $read_bit]]
[$read_bit findITerm D] disconnect
set read_n [spare_gate read_merge nor2_1 [dict create A $read_data B $read_term] Y [list $read_bit]]
set read_next [spare_gate read_data inv_1 [dict create A $read_n] Y [list $read_bit]]
[$read_bit findITerm D] connect $read_next

# hold padding from axi_clk into the core set
# The core clock reaches the core set about 0.65 ns after the AXI clock reaches its registers at the slow corner, so
# the staging bit and the commit's enable each pass spare delay cells until hold holds with the margin below at
# both corners. The new nets have no parasitics yet, which understates their delay.
set hold_margin 0.15
proc hold_slack {through} {
    set worst inf
    foreach scene {slow fast} {
        set paths [find_timing_paths -through $through -to [get_pins [$::core getName]/D] -path_delay min -scene $scene -group_path_count 1]
        if {![llength $paths]} { error "cut: no hold path through [get_full_name $through]" }
        set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
    return $worst
}

set padding {}
foreach {pin purpose} {A1 pad_staging S pad_enable} {
    set count 0
    while {[set slack [hold_slack [get_pins [$core_mux getName]/$pin]]] < $hold_margin} {
        if {[incr count] > 6} { error "cut: hold through the core set's $pin still fails by [expr {$hold_margin - $slack}] ns" }
        set iterm [$core_mux findITerm $pin]
        set net [$iterm getNet]
        $core_mux setDoNotTouch 0
        $iterm disconnect
        set delayed [spare_gate ${purpose}_$count dlygate4sd3_1 [dict create A $net] X [list $core_mux]]
        $iterm connect $delayed
        $core_mux setDoNotTouch 1
    }
    lappend padding [format "%s: %d delay cells, hold slack %.3f ns" $pin $count $slack]
    puts "cut: core set $pin, $count delay cells, hold slack [format %.3f $slack] ns"
}

# touched nets lose their wires, and none of them may have had wires above Metal4
set touched {}
set upper {}
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {![clean $net]} { lappend upper $name }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name
}
if {[llength $upper]} { error "cut: touched nets with wires above Metal4: $upper" }

set channel [open $build/$stage.touched w]
puts $channel [join [lsort $touched] \n]
close $channel

set channel [open $build/$stage.report w]
foreach item $report {
    lassign $item purpose name
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    puts $channel [format "%-16s %-28s %-16s %8.2f %8.2f %7.1f" $purpose $name [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [dict get $used $name]]
}
puts $channel "read select [$read_select getName]"
foreach line $padding { puts $channel "hold padding $line" }
puts $channel "touched nets [llength $touched]"
close $channel
puts "cut: [dict size $used] spares used, [llength $touched] nets touched"

# register names of the patched rtl, for the proof's copies alone
set channel [open $build/$stage.map w]
puts $channel "[$staging getName] u_axi_regs.stage_needs_core"
puts $channel "[$core getName] u_core_config.cfg_needs_core"
puts $channel "[$copy getName] u_pairing.needs_core_copy"
close $channel

save_stage $stage
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/$stage.v

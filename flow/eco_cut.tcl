source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl

read_libraries
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set power [$block findNet VDD]
set ground [$block findNet VSS]
remove_fillers

# timing of the release, to keep new loads off the copies of a reset that carry its worst paths
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_spef [file rootname $::env(ECO_BASE_DB)].spef

set channel [open $build/e1_import.release_cells w]
puts $channel [join [lsort [lmap inst [$block getInsts] {$inst getName}]] \n]
close $channel

set before [step_start]

# registers by their rtl names
# A register cell is named after its rtl signal and bit, with the synthesis suffix after the dollar sign.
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

# every bit of an rtl register, stopping when a bit is missing or the register has more bits than expected
proc register_bits {signal width} {
    global registers
    set found [dict keys $registers "$signal\\\[*\\\]"]
    if {[llength $found] != $width} {
        error "cut: $signal matches [llength $found] registers in the routed design, expected $width"
    }
    lmap bit [lsort -integer [lmap name $found {regsub {^.*\[(\d+)\]$} $name {\1}}]] { register $signal\[$bit\] }
}

proc single_instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "cut: no cell $name in the routed design" }
    return $inst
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

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# copies of a signal through the buffers and inverters of its repair trees, of the same polarity
proc copies_of {net} {
    set copies {}
    set front [list $net 0]
    while {[llength $front]} {
        set next {}
        foreach {current inverted} $front {
            if {!$inverted} { lappend copies $current }
            foreach iterm [loads_of $current] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_buf_} $master]} {
                    lappend next [[output_of $inst] getNet] $inverted
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend next [[output_of $inst] getNet] [expr {!$inverted}]
                }
            }
        }
        set front $next
    }
    return $copies
}

# the copy nearest a point with a load to spare under the fanout limit of eight
proc nearest_copy {copies point} {
    set best NULL
    set best_distance inf
    foreach net $copies {
        if {[llength [loads_of $net]] >= 8 || [driver_of $net] eq "NULL"} continue
        set d [distance [centre [[driver_of $net] getInst]] $point]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { error "cut: no copy of [[lindex $copies 0] getName] has a load to spare" }
    return $best
}

# worst setup slack through each copy, taken from the release before any change
proc copy_slacks {copies} {
    set slacks {}
    foreach net $copies {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
        dict set slacks [$net getName] [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    }
    return $slacks
}

# the copy with most slack among those with a load to spare, the nearest of equals
# New loads on the nearest copy of the core reset cost the worst s14_ path, through that copy, 0.034 ns.
proc quiet_copy {copies slacks point} {
    set best NULL
    foreach net $copies {
        if {[llength [loads_of $net]] >= 8 || ![dict exists $slacks [$net getName]]} continue
        set key [list [dict get $slacks [$net getName]] [expr {-[distance [centre [[driver_of $net] getInst]] $point]}]]
        if {$best eq "NULL" || [lindex $key 0] > [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
            set best $net
            set best_key $key
        }
    }
    if {$best eq "NULL"} { error "cut: no copy of [[lindex $copies 0] getName] has a load to spare" }
    return $best
}

# new cells and nets, named after what they do
set added {}
proc new_cell {master name connections} {
    global added
    set inst [add_cell $master $name]
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "cut: $master has no pin $pin" }
        $iterm connect $net
    }
    lappend added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    if {$net eq "NULL"} { error "cut: net $name already exists" }
    return $net
}

proc gate {master name connections} {
    set output [new_net ${name}_out]
    set inst [new_cell $master $name $connections]
    [output_of $inst] connect $output
    return $output
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# registers of the change, in rtl names
set strip_data [register_bits u_peak_finder.s2_data 256]
set left_x [register_bits u_peak_finder.s2_x_left 8]
set left_y [register_bits u_peak_finder.s2_y_left 8]
set held_data [register_bits u_link_capture.s1_data 256]
set peak_x [register_bits u_peak_finder.s3_x 176]
set peak_y [register_bits u_peak_finder.s3_y 176]

# cut points of the peak test: register, link whose mask applies
# s2_data bit b belongs to link b / 32, the left neighbours to the links of strips 15 and 31, and the right
# neighbours to the first strips of links 0 and 4 in the next group.
set cuts {}
set cuts {}
for {set bit 0} {$bit < 256} {incr bit} { lappend cuts [list [lindex $strip_data $bit] [expr {$bit / 32}]] }
for {set bit 0} {$bit < 8} {incr bit} {
    lappend cuts [list [lindex $left_x $bit] 3] [list [lindex $left_y $bit] 7]
    lappend cuts [list [lindex $held_data $bit] 0] [list [lindex $held_data [expr {128 + $bit}]] 4]
}

# loads of the cut nets, classed by the register inputs that they reach
# The peak test ends at the D pins of s3_x and s3_y. The other loads that a cut net may have are the D pins of
# s2_data and of the left neighbours, and scan data pins. Any other register input stops the patch.
set peak_registers {}
foreach inst [concat $peak_x $peak_y] { dict set peak_registers [$inst getName] 1 }
set other_registers {}
foreach inst [concat $strip_data $left_x $left_y] { dict set other_registers [$inst getName] 1 }

proc endpoint_class {iterm} {
    global peak_registers other_registers
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [dict exists $peak_registers [$inst getName]]} { return peak }
    if {$pin eq "D" && [dict exists $other_registers [$inst getName]]} { return other }
    if {$pin eq "SCD"} { return other }
    error "cut: a cut net reaches [$inst getName]/$pin, outside the peak test and the known loads"
}

set class_of {}
proc cell_class {inst} {
    global class_of
    set name [$inst getName]
    if {[dict exists $class_of $name]} { return [dict get $class_of $name] }
    set classes {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} { error "cut: a cut net reaches the port [[lindex [$net getBTerms] 0] getName]" }
        foreach load [loads_of $net] {
            if {[is_register [$load getInst]]} {
                lappend classes [endpoint_class $load]
            } else {
                lappend classes {*}[cell_class [$load getInst]]
            }
        }
    }
    set classes [lsort -unique $classes]
    dict set class_of $name $classes
    return $classes
}

set cut_nets {}
foreach cut $cuts {
    lassign $cut inst link
    set net [pin_net $inst Q]
    foreach load [loads_of $net] {
        if {![is_register [$load getInst]]} { cell_class [$load getInst] }
    }
    lappend cut_nets $net
}
set counts {peak 0 other 0 {other peak} 0}
dict for {name classes} $class_of { dict incr counts $classes }
puts "cut: [llength $cuts] cut nets reach [dict size $class_of] cells: [dict get $counts peak] in the peak test alone,\
    [dict get $counts other] outside it, [dict get $counts {other peak}] on both sides"

# new registers as scan flops, named as synthesis names them, with their reset pins tied off in eights
# Scan data and clock pins are joined after placement.
set flop sg13g2_sdfrbpq_1
set ties {}
proc new_register {name data} {
    global flop ties
    if {[llength $ties] % 8 == 0} {
        set tie [gate sg13g2_tiehi eco1_reset_tie_[expr {[llength $ties] / 8}] {}]
    } else {
        set tie [lindex $ties end]
    }
    lappend ties $tie
    set inst [new_cell $flop $name [dict create D $data RESET_B $tie]]
    set output [new_net [regsub {\$_[A-Z0-9_]+_$} $name {}]]
    [$inst findITerm Q] connect $output
    return $inst
}

set axi_reset [copies_of [pin_net [register axi_rst_q] Q]]
set core_reset [copies_of [pin_net [register core_rst_q] Q]]
set scan_enable [copies_of [[$block findBTerm scan_en] getNet]]
set slacks [copy_slacks [concat $axi_reset $core_reset $scan_enable]]
set write_data [register_bits u_axi_regs.write_data_q 16]
set core_delay [register_bits u_core_config.cfg_delay 7]
set copy_peak_cut [register_bits u_peak_finder.peak_cut_copy 9]

# staging register LINK_MASK, reset to 0 under the AXI reset
# Each field's eight reset terms share a new buffer, since the repair trees of both resets are full but for a
# few loads near their roots.
set reset [gate sg13g2_buf_2 eco1_stage_link_mask_reset [dict create A [quiet_copy $axi_reset $slacks [centre [lindex $write_data 0]]]]]
set stage_mask {}
for {set bit 0} {$bit < 8} {incr bit} {
    set source [lindex $write_data $bit]
    set data [gate sg13g2_and2_1 eco1_stage_link_mask_next_$bit [dict create A $reset B [pin_net $source Q]]]
    lappend stage_mask [new_register "u_axi_regs.stage_link_mask\[$bit\]\$_DFF_P_" $data]
}

# core set, loaded with the other fields at a commit and cleared under the core reset
set reset [gate sg13g2_buf_2 eco1_cfg_link_mask_reset [dict create A [quiet_copy $core_reset $slacks [centre [lindex $core_delay 0]]]]]
set core_mask {}
foreach inst $stage_mask bit {0 1 2 3 4 5 6 7} {
    set data [gate sg13g2_and2_1 eco1_cfg_link_mask_next_$bit [dict create A $reset B [pin_net $inst Q]]]
    lappend core_mask [new_register "u_core_config.cfg_link_mask\[$bit\]\$_SDFF_PP0_" $data]
}

# copy of the crossing under test, beside the threshold copies of the peak finder
set reset [gate sg13g2_buf_2 eco1_link_mask_copy_reset [dict create A [quiet_copy $core_reset $slacks [centre [lindex $copy_peak_cut 0]]]]]
set copy_mask {}
foreach inst $core_mask bit {0 1 2 3 4 5 6 7} {
    set data [gate sg13g2_and2_1 eco1_link_mask_copy_next_$bit [dict create A $reset B [pin_net $inst Q]]]
    lappend copy_mask [new_register "u_peak_finder.link_mask_copy\[$bit\]\$_SDFF_PP0_" $data]
}

# mask gates, strip and not mask, one per cut net
set masked {}
set gates_of_link {}
foreach cut $cuts net $cut_nets {
    lassign $cut inst link
    set name [string map {{[} _ {]} {} . _} [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]]
    set output [gate sg13g2_nor2b_1 eco1_mask_$name [dict create B_N $net]]
    dict set masked [$net getName] $output
    dict lappend gates_of_link $link [list [[driver_of $output] getInst] [centre $inst]]
}

# buffer trees of the mask bits, eight gates a buffer in the order of their strips along the channel
set mask_buffers 0
dict for {link gates} $gates_of_link {
    set xs [lsort -real [lmap item $gates {lindex $item 1 0}]]
    set ys [lsort -real [lmap item $gates {lindex $item 1 1}]]
    set along [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set gates [lsort -real -index [list 1 $along] $gates]
    set root [pin_net [lindex $copy_mask $link] Q]
    for {set first 0} {$first < [llength $gates]} {incr first 8} {
        set branch [gate sg13g2_buf_2 eco1_link_mask_buffer_${link}_[expr {$first / 8}] [dict create A $root]]
        incr mask_buffers
        foreach item [lrange $gates $first [expr {$first + 7}]] {
            [[lindex $item 0] findITerm A] connect $branch
        }
    }
}

# cells that reach both sides are cloned, and the clone takes the masked inputs and the peak test's loads
proc plain {name} { string map {\\ {} [ _ ] {} . _ $ _} $name }
set clones {}
dict for {name classes} $class_of {
    if {$classes ne {other peak}} continue
    set inst [$block findInst $name]
    set clone [new_cell [[$inst getMaster] getName] eco1_clone_[plain $name] {}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set output [new_net eco1_clone_[plain $name]_$pin]
        [$clone findITerm $pin] connect $output
        dict set masked [[$iterm getNet] getName] $output
    }
    lappend clones [list $inst $clone]
}

set moved 0
foreach pair $clones {
    lassign $pair inst clone
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $masked [$net getName]]} {
            set net [dict get $masked [$net getName]]
            incr moved
        }
        [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
}

# peak test inputs onto the masked nets
set peak_pins {}
dict for {name classes} $class_of {
    if {$classes eq "peak"} { lappend peak_pins {*}[[$block findInst $name] getITerms] }
}
foreach inst [concat $peak_x $peak_y] { lappend peak_pins [$inst findITerm D] }
foreach iterm $peak_pins {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $masked [$net getName]]} continue
    move_pin $iterm [dict get $masked [$net getName]]
    incr moved
}
set kept 0
foreach net $cut_nets { incr kept [expr {[llength [loads_of $net]] - 1}] }
puts "cut: $moved peak test inputs moved to masked nets, $kept loads kept on the cut nets beside the mask gates,\
    [llength $clones] cells cloned, $mask_buffers mask buffers"

# AXI decode of LINK_MASK at index 9
proc port_copy {port point} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} { error "cut: no port $port" }
    nearest_copy [copies_of [$term getNet]] $point
}

set read_data [register_bits u_axi_regs.s_axi_rdata 32]
set read_response [register_bits u_axi_regs.s_axi_rresp 2]
set write_response [register_bits u_axi_regs.s_axi_bresp 2]
set write_index [register_bits u_axi_regs.write_index_q 6]
set write_strobe [register_bits u_axi_regs.write_strb_q 2]
set read_point [centre [lindex $read_response 1]]
set write_point [centre [lindex $write_response 1]]
set address [lmap bit {2 3 4 5 6 7} { port_copy "s_axi_araddr\[$bit\]" $read_point }]
set index [lmap inst $write_index { pin_net $inst Q }]

# read of index 9: data from the staging register unless in reset, OKAY instead of SLVERR
set read_zeros [gate sg13g2_nor4_1 eco1_read_index_9_zeros [dict create \
    A [lindex $address 1] B [lindex $address 2] C [lindex $address 4] D [lindex $address 5]]]
set read_hit [gate sg13g2_and3_1 eco1_read_index_9 [dict create A [lindex $address 0] B [lindex $address 3] C $read_zeros]]
set read_live [gate sg13g2_and2_1 eco1_read_index_9_live [dict create A $read_hit B [quiet_copy $axi_reset $slacks $read_point]]]
foreach inst [lrange $read_data 0 7] stage $stage_mask bit {0 1 2 3 4 5 6 7} {
    set old [pin_net $inst D]
    set new [gate sg13g2_a21o_1 eco1_read_data_$bit [dict create A1 $read_live A2 [pin_net $stage Q] B1 $old]]
    move_pin [$inst findITerm D] $new
}
set inst [lindex $read_response 1]
move_pin [$inst findITerm D] [gate sg13g2_nor2b_1 eco1_read_response_1 [dict create A $read_hit B_N [pin_net $inst D]]]

# write of index 9: OKAY instead of SLVERR, and the staging register's clock enable
set write_zeros [gate sg13g2_nor4_1 eco1_write_index_9_zeros [dict create \
    A [lindex $index 1] B [lindex $index 2] C [lindex $index 4] D [lindex $index 5]]]
set write_ones [gate sg13g2_and4_1 eco1_write_index_9_ones [dict create A [lindex $index 0] B [lindex $index 3] \
    C [pin_net [register u_axi_regs.aw_full_q] Q] D [pin_net [register u_axi_regs.w_full_q] Q]]]
set write_hit [gate sg13g2_and2_1 eco1_write_index_9 [dict create A $write_zeros B $write_ones]]
set inst [lindex $write_response 1]
move_pin [$inst findITerm D] [gate sg13g2_nor2b_1 eco1_write_response_1 [dict create A $write_hit B_N [pin_net $inst D]]]
set write_low [gate sg13g2_nand2_1 eco1_write_link_mask_n [dict create A $write_hit B [pin_net [lindex $write_strobe 0] Q]]]
set enable [gate sg13g2_nand2_1 eco1_link_mask_enable [dict create A $write_low B [quiet_copy $axi_reset $slacks $write_point]]]

# the staging register's own clock gate, scan enable as on the other gates
set reference_gate [single_instance u_axi_regs.u_delay_gate.u_icg]
set link_mask_gate [new_cell sg13g2_slgcp_1 u_axi_regs.u_link_mask_gate.u_icg [dict create \
    GATE $enable SCE [quiet_copy $scan_enable $slacks [centre $reference_gate]]]]
set link_mask_clock [new_net u_axi_regs.link_mask_clk]
$link_mask_clock setSigType CLOCK
[$link_mask_gate findITerm GCLK] connect $link_mask_clock

# scan enables of the new flops, a new buffer for each field off the scan enable tree beside its neighbours
foreach group [list $stage_mask $core_mask $copy_mask] reference [list [lindex $write_data 0] [lindex $core_delay 0] [lindex $copy_peak_cut 0]] \
        name {stage_link_mask cfg_link_mask link_mask_copy} {
    set enable_copy [gate sg13g2_buf_2 eco1_${name}_scan_enable [dict create A [quiet_copy $scan_enable $slacks [centre $reference]]]]
    foreach inst $group { [$inst findITerm SCE] connect $enable_copy }
}

# clock roots: the gate that clocks a neighbouring register of the same field group
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {[llength [$net getBTerms]]} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        if {$driver eq "NULL"} { error "cut: the clock of [$inst getName] has no driver" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set root [$source getName]
            break
        }
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            error "cut: the clock of [$inst getName] passes $master"
        }
        set net [pin_net $source A]
    }
    if {$inverted} { error "cut: the clock of [$inst getName] is inverted from $root" }
    return $root
}
set clocks {}
foreach inst $stage_mask { lappend clocks [list [$inst getName] CLK [$link_mask_gate getName]] }
lappend clocks [list [$link_mask_gate getName] CLK [clock_root [register u_axi_regs.aw_full_q]]]
foreach inst $core_mask { lappend clocks [list [$inst getName] CLK [clock_root [lindex $core_delay 0]]] }
foreach inst $copy_mask { lappend clocks [list [$inst getName] CLK [clock_root [lindex $copy_peak_cut 0]]] }
puts "cut: clocks from [lsort -unique [lmap item $clocks {lindex $item 2}]]"

# netlist of the patch for the equivalence proof
# For the time of the write each new clock pin is on its root and each new scan data pin on the flop's reset tie,
# since the checker compares no open pin. Placement joins them to their leaves and chains.
set scan_data [lmap inst [concat $stage_mask $core_mask $copy_mask] {$inst findITerm SCD}]
foreach item $clocks {
    lassign $item name pin root
    [[$block findInst $name] findITerm $pin] connect [clock_net $root]
}
foreach iterm $scan_data { $iterm connect [[[$iterm getInst] findITerm RESET_B] getNet] }
write_verilog $build/e1_import.v
foreach item $clocks {
    lassign $item name pin root
    [[$block findInst $name] findITerm $pin] disconnect
}
foreach iterm $scan_data { $iterm disconnect }

# every new signal pin connected, clock and scan data aside, which follow placement
set open {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SCD CLK}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
if {[llength $open]} { error "cut: [llength $open] pins left open, such as [lrange $open 0 4]" }

set touched [release_wires $before e1_import]
puts "cut: [llength $added] cells added, none removed; [llength $touched] nets touched"
set channel [open $build/e1_import.eco.tcl w]
puts $channel [list set eco_added [lmap inst $added {$inst getName}]]
puts $channel [list set eco_clocks $clocks]
puts $channel [list set eco_beside [concat \
    [lmap inst $stage_mask reference [lrange $write_data 0 7] {list [$inst getName] [$reference getName]}] \
    [lmap inst $core_mask {list [$inst getName] [[lindex $core_delay 0] getName]}] \
    [lmap inst $copy_mask {list [$inst getName] [[lindex $copy_peak_cut 0] getName]}]]]
close $channel
set channel [open $build/e1_import.counts w]
puts $channel "cut nets [llength $cut_nets]"
puts $channel "peak test inputs moved $moved"
puts $channel "loads kept $kept"
puts $channel "cells cloned [llength $clones]"
puts $channel "mask gates [llength $cut_nets]"
puts $channel "cells added [llength $added]"
puts $channel "nets touched [llength $touched]"
close $channel
save_stage e1_import

source [file dirname [info script]]/setup.tcl

read_libraries
read_verilog $::env(PNR_NETLIST)
link_design pzr
read_constraints $::env(PNR_SDC)

# die and rows, the core notched around the northeast keep-out
set die_width 1729.44
set die_height 1158.78
set keepout 200
set margin_x 7.68
set margin_y 7.56
set notch_x [expr {$die_width - $keepout - $margin_x}]
set notch_y [expr {$die_height - $keepout - $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list \
    $margin_x $margin_y \
    [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] $notch_y \
    $notch_x $notch_y \
    $notch_x [expr {$die_height - $margin_y}] \
    $margin_x [expr {$die_height - $margin_y}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# banks by index
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "no bank index in [$inst getName]"
    }
    lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
    error "expected banks 0 to 7, found [lmap bank $banks {lindex $bank 0}]"
}

# macro stack, south to north: Y south, Y north, X south, X north
set master [[lindex $banks 0 1] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set halo 12
set spine 10
set channel [expr {($die_height - 2 * $halo - 4 * $sram_height - $spine) / 2}]
set row_y [list $halo]
lappend row_y [expr {[lindex $row_y 0] + $sram_height + $channel}]
lappend row_y [expr {[lindex $row_y 1] + $sram_height + $spine}]
lappend row_y [expr {[lindex $row_y 2] + $sram_height + $channel}]
set column_x [list $halo [expr {$halo + $sram_width + 2 * $halo}]]
set column_end [expr {[lindex $column_x 1] + $sram_width + $halo}]
puts [format "floorplan: channels %.2f um, SRAM columns end at %.2f um" $channel $column_end]

set stack {
    6 0 0 MX  7 1 0 MX
    4 0 1 R0  5 1 1 R0
    2 0 2 MX  3 1 2 MX
    0 0 3 R0  1 1 3 R0
}
foreach {index column row orient} $stack {
    set inst [lindex $banks $index 1]
    set x [expr {round([lindex $column_x $column] / 0.48) * 0.48}]
    set y [expr {round([lindex $row_y $row] / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# northeast keep-out for the process monitor
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
create_blockage -region $keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
}

# channel mouths
# Wires between the channels' east ends and the logic column run up and down its west edge beside the banks, where
# the cells' own wiring left one gcell edge over its capacity. A strip there, as high as the banks, is placed at half
# density.
set mouth_width 21.6
set mouth_box [list $column_end [lindex $row_y 0] [expr {$column_end + $mouth_width}] [expr {[lindex $row_y 3] + $sram_height}]]
create_blockage -region $mouth_box -max_density 50

# rows cleared from halos and blockages
cut_rows -halo_width_x $halo -halo_width_y $halo
check_macros

# pins
proc spread_pins {names layer edge from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
    set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set along [expr {round($position / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0.5 $along] }
            east  { set location [list [expr {$die_width - 0.5}] $along] }
            south { set location [list $along 0.5] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# links west, level with their plane's channel
set channel_x_bottom [expr {[lindex $row_y 2] + $sram_height}]
set channel_y_bottom [expr {[lindex $row_y 0] + $sram_height}]
set pins_x {}
foreach link {3 2 1 0} { lappend pins_x {*}[bus link${link}_data 32] }
lappend pins_x link_start
spread_pins [lreverse $pins_x] Metal3 west [expr {$channel_x_bottom + 4}] [expr {$channel_x_bottom + $channel - 4}]
set pins_y {}
foreach link {7 6 5 4} { lappend pins_y {*}[bus link${link}_data 32] }
spread_pins [lreverse $pins_y] Metal3 west [expr {$channel_y_bottom + 4}] [expr {$channel_y_bottom + $channel - 4}]

# trigger word east, centred well below the keep-out
set pins_trig [list trig_valid {*}[lreverse [bus trig_word 48]]]
spread_pins $pins_trig Metal3 east [expr {$die_height / 2 - 60}] [expr {$die_height / 2 + 60}]

# scan, clocks, resets and AXI south, under the logic column
set pins_south {}
foreach chain {6 5 4 3 2 1 0} { lappend pins_south "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend pins_south scan_en core_rst_n core_clk axi_clk axi_rst_n "scan_in\[7\]" "scan_out\[7\]"
lappend pins_south s_axi_awvalid s_axi_awready {*}[bus s_axi_awaddr 8]
lappend pins_south s_axi_wvalid s_axi_wready {*}[bus s_axi_wdata 32] {*}[bus s_axi_wstrb 4]
lappend pins_south s_axi_bvalid s_axi_bready {*}[bus s_axi_bresp 2]
lappend pins_south s_axi_arvalid s_axi_arready {*}[bus s_axi_araddr 8]
lappend pins_south s_axi_rvalid s_axi_rready {*}[bus s_axi_rdata 32] {*}[bus s_axi_rresp 2]
spread_pins $pins_south Metal2 south [expr {$column_end + 10}] [expr {$die_width - 20}]

set unplaced [lmap term [$block getBTerms] {
    expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage 1_floorplan

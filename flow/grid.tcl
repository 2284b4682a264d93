source [file dirname [info script]]/setup.tcl

load_stage 2_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set strap_width 2.2
set strap_pitch 75.6
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_west [expr {[[$block getCoreArea] xMin] / $dbu}]

# Metal5 runs along the rails, so cell straps on it would only block the rails' via stacks.
proc define_grid {extra_straps} {
    global sram_master strap_width strap_pitch core_west
    set_voltage_domain -name Core -power VDD -ground VSS

    # cell grid, with single straps of one net where a rail end is out of reach
    define_pdn_grid -name cells -voltage_domains Core -pins TopMetal1
    add_pdn_stripe -grid cells -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid cells -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6
    foreach {net x} $extra_straps {
        add_pdn_stripe -grid cells -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
            -offset [expr {$x - $core_west}] -number_of_straps 1 -nets $net
    }
    add_pdn_connect -grid cells -layers {Metal1 TopMetal1}

    # banks: Metal5 across their upright Metal4 supply pins
    define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains Core -grid_over_boundary
    add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 20 -offset 4
    add_pdn_connect -grid banks -layers {Metal4 Metal5}
    add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
}

# rails and straps of one net: {x0 x1 y} for each Metal1 rail, {x y0 y1} for each TopMetal1 strap
proc supply_wires {name} {
    global block dbu
    set rails {}
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1"} {
                lappend rails [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            } elseif {$layer eq "TopMetal1"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
    }
    list $rails $straps
}

# nearest strap of the rail's own net from one end, inward along the rail
proc end_reach {rail straps side} {
    lassign $rail x0 x1 y
    set end [expr {$side eq "west" ? $x0 : $x1}]
    set reach inf
    foreach strap $straps {
        lassign $strap x y0 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set reach [expr {min($reach, abs($x - $end))}]
    }
    return $reach
}

# first pass: the regular straps alone
define_grid {}
pdngen

# rail ends more than half a pitch from a strap of their net
# Each such end group (the core's west edge, the bank columns' east end, the keep-out's west side, the core's east
# edge) gets one strap of that net just inside it, and the grid is built again. The grid builder drops, without a
# message, a strap that stands 3 um from another one, so each added strap keeps 8 um clear of the rest.
set clearance [expr {$strap_width + 8.0}]
set all_straps {}
foreach net {VDD VSS} {
    lassign [supply_wires $net] rails straps
    dict set wires $net [list $rails $straps]
    lappend all_straps {*}[lmap strap $straps {lindex $strap 0}]
}
set extra_straps {}
foreach net {VDD VSS} {
    lassign [dict get $wires $net] rails straps
    set ends {}
    foreach rail $rails {
        foreach side {west east} {
            set reach [end_reach $rail $straps $side]
            if {$reach <= $strap_pitch / 2} continue
            set end [format %.2f [lindex $rail [expr {$side eq "west" ? 0 : 1}]]]
            dict set ends "$side $end" [format %.1f $reach]
        }
    }
    dict for {key reach} $ends {
        lassign $key side end
        set step [expr {$side eq "west" ? 0.48 : -0.48}]
        set x [expr {$end + ($side eq "west" ? 1 : -1) * ($strap_width / 2 + 2.0)}]
        while {[llength [lmap other $all_straps {expr {abs($other - $x) < $clearance ? 1 : [continue]}}]]} {
            set x [expr {$x + $step}]
        }
        puts [format "grid: %s rails end at %s um (%s side) %s um from a strap of their net; strap added at %.2f um" \
            $net $end $side $reach $x]
        lappend extra_straps $net $x
        lappend all_straps $x
    }
}

# second pass, with the added straps
pdngen -ripup
pdngen -reset
define_grid $extra_straps
pdngen

foreach net {VDD VSS} { check_power_grid -net $net }
check_supplies

save_stage 3_grid

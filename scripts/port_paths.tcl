if {![info exists ::env(PNR_THREADS)]} { set ::env(PNR_THREADS) 4 }
if {![info exists ::env(PNR_DIR)]} { set ::env(PNR_DIR) [file dirname [file normalize $::env(PORTS_DB)]] }
source [file dirname [info script]]/../flow/setup.tcl

set database $::env(PORTS_DB)
set constraints $::env(PORTS_SDC)
set corner $::env(PORTS_CORNER)
set report $::env(PORTS_REPORT)

# one corner a session, as sign-off times them
set views {slow {slow_1p08V_125C slow_1p08V_125C 1.12} fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}}
if {![dict exists $views $corner]} { error "PORTS_CORNER must be slow or fast, not $corner" }
lassign [dict get $views $corner] cell_corner bank_corner spread
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib $sram/lib/${sram_master}_$bank_corner.lib]
if {[info exists ::env(PORTS_LIBERTY)]} { set libraries $::env(PORTS_LIBERTY) }
foreach library $libraries { read_liberty $library }

# layout
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/$sram_master.lef
    read_def $database
} else {
    read_db $database
}

# parasitics
# Sign-off extracts with the nominal rules and scales their capacitance by 1.12 at the slow corner and 0.88 at
# the fast one, so a nominal SPEF gets the same scale here. A SPEF whose unit is already scaled is read as it is.
set spef [expr {[info exists ::env(PORTS_SPEF)] ? $::env(PORTS_SPEF) : "[file rootname $database].spef"}]
set scale [expr {[info exists ::env(PORTS_CAP_SCALE)] ? $::env(PORTS_CAP_SCALE) : $spread}]
set channel [open $spef]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT[ \t]+(\S+)[ \t]+PF} $text -> unit]} { error "$spef gives no capacitance unit in pF" }
if {$unit != 1} {
    set parasitics "$spef, capacitance unit $unit pF as written"
    read_spef $spef
} elseif {$scale != 1} {
    set parasitics "$spef, capacitance scaled by $scale"
    regsub -line {^\*C_UNIT[ \t]+1[ \t]+PF} $text "*C_UNIT $scale PF" text
    set scaled $report.spef
    if {[file normalize $scaled] eq [file normalize $spef]} { error "the scaled copy would overwrite $spef" }
    set channel [open $scaled w]
    puts -nonewline $channel $text
    close $channel
    read_spef $scaled
    file delete $scaled
} else {
    set parasitics "$spef, nominal"
    read_spef $spef
}
unset text

# constraints after the parasitics, so that at_mean_arrival takes its reference register on extracted wires
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

# ports
# The resets stand alone. scan_in and scan_out must be buses of one width, numbered from 0.
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet $name*] {
        if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [get_full_name $port] -> bit]} { lappend bits $bit }
    }
    set bits [lsort -integer $bits]
    if {![llength $bits]} { error "the design has no port $name" }
    for {set bit 0} {$bit < [llength $bits]} {incr bit} {
        if {[lindex $bits $bit] != $bit} { error "the design has no port $name\[$bit\]" }
    }
    lmap bit $bits { string cat $name \[ $bit \] }
}

set inputs [list core_rst_n axi_rst_n]
foreach name $inputs {
    if {![llength [get_ports -quiet $name]]} { error "the design has no port $name" }
}
lappend inputs {*}[bus_bits scan_in]
set outputs [bus_bits scan_out]
if {[llength $outputs] != [llength $inputs] - 2} { error "scan_in and scan_out differ in width" }

# worst path of each check, and the registers on all of the port's paths
proc worst_path {port side} {
    set way [expr {$port in $::outputs ? "-to" : "-from"}]
    set paths [find_timing_paths $way [get_ports $port] -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        error "$port has no constrained [expr {$side eq "max" ? "setup" : "hold"}] path in [file tail $::constraints]"
    }
    lindex $paths 0
}

proc register_of {pin} {
    set clocks [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clocks] != 1} { error "[get_full_name $pin] is not on a register with one clock pin" }
    return $clocks
}

proc port_registers {port} {
    if {$port in $::outputs} {
        set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100000]
        return [lsort -unique [lmap path $paths { get_full_name [register_of [get_property $path startpoint]] }]]
    }
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint_clock_pin] }]
}

proc path_line {port} {
    set line {}
    foreach side {max min} {
        set path [worst_path $port $side]
        set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
        set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        lappend line [format %.3f [get_property $path slack]] "$start -> $end"
    }
    return $line
}

# padding on the port net
# The chain runs from the port through buffers and delay cells that each feed only the next one, up to the
# register pin or the first net with several loads.
proc connected {pin} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin} { lappend pins $other }
    }
    $iterator finish
    return $pins
}

proc padding_of {port} {
    set cells {}
    set pin [sta::get_port_pin [get_ports $port]]
    set output [expr {$port in $::outputs}]
    while {1} {
        set others [connected $pin]
        if {$output} {
            set next [lmap other $others { expr {[$other is_driver] ? $other : [continue]} }]
            if {[llength $next] != 1 || [llength $others] != 1} break
        } else {
            set next $others
            if {[llength $next] != 1} break
        }
        set cell [get_cells -of_objects $next]
        if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} break
        lappend cells $cell
        set pin [get_pins -of_objects $cell -filter "direction == [expr {$output ? "input" : "output"}]"]
    }
    return $cells
}

proc cell_names {cells} {
    if {![llength $cells]} { return none }
    join [lmap cell $cells { format "%s (%s)" [get_full_name $cell] [get_property $cell ref_name] }] ", "
}

# sign-off's spread rule for registers at ports, against the mean arrival of their clock
proc arrival_line {port} {
    set worst {}
    set registers [port_registers $port]
    foreach name $registers {
        set pin [get_pins $name]
        set clock [get_property $pin clocks]
        set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set mean [dict get $::means [get_name $clock]]
        set offset [expr {$latency - $mean}]
        if {![llength $worst] || abs($offset) > abs([lindex $worst 2])} {
            set limit [expr {max(0.02 * [get_property $clock period], 0.3)}]
            set worst [list $name $latency $offset $limit]
        }
    }
    lassign $worst name latency offset limit
    format "%-8s %7.3f %7.3f %6.3f %-4s %d  %s" [get_name [get_property [get_pins $name] clocks]] $latency $offset \
        $limit [expr {abs($offset) > $limit ? "over" : "ok"}] [llength $registers] [string map {\\ {}} $name]
}

# as built
set ports [concat $inputs $outputs]
set means {}
set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set means $name [mean_clock_arrival $name]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} { error "$name has no reference register; is its tree built?" }
    set pin [lindex $words 3]
    dict set references $name [format "%s early %.3f late %.3f" [string map {\\ {}} [get_full_name $pin]] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set built {}
set padding {}
set arrivals {}
foreach port $ports {
    dict set built $port [path_line $port]
    dict set padding $port [padding_of $port]
    dict set arrivals $port [arrival_line $port]
}
set padding_names [dict map {port cells} $padding { cell_names $cells }]

# the smallest padding, in this session only
# The port keeps its own cell, made the trial cell, and the rest of the chain goes. A merged net has no extracted
# wires to its new loads, so it is timed on the sum of the wire capacitance of the nets that it replaces.
set trial_cell [expr {[info exists ::env(PORTS_TRIAL_CELL)] ? $::env(PORTS_TRIAL_CELL) : "sg13g2_buf_1"}]
set scene [sta::cmd_scene]
set wire {}
set merged {}
dict for {port cells} $padding {
    foreach cell [lrange $cells 1 end] {
        foreach way {input output} {
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $way"]]
            dict set wire $net [$net wire_capacitance $scene max]
        }
    }
}
dict for {port cells} $padding {
    if {![llength $cells]} continue
    set kept [lindex $cells 0]
    if {[get_property $kept ref_name] ne $trial_cell} { replace_cell $kept $trial_cell }
    foreach cell [lrange $cells 1 end] {
        set upstream [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set downstream [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set loads [get_pins -of_objects $downstream -filter "direction == input"]
        dict set wire $upstream [expr {[dict get $wire $upstream] + [dict get $wire $downstream]}]
        dict unset wire $downstream
        dict unset merged $downstream
        set target [sta::sta_to_db_net $upstream]
        odb::dbInst_destroy [sta::sta_to_db_inst $cell]
        foreach load $loads {
            set iterm [sta::sta_to_db_pin $load]
            $iterm disconnect
            $iterm connect $target
        }
        odb::dbNet_destroy [sta::sta_to_db_net $downstream]
        dict set merged $upstream 1
    }
}
foreach net [dict keys $merged] {
    set_load [sta::capacitance_sta_ui [dict get $wire $net]] $net
}
set trial {}
foreach port $ports {
    dict set trial $port [path_line $port]
}

# report
set channel [open $report w]
puts $channel "corner $corner"
puts $channel "database $database"
puts $channel "constraints $constraints"
puts $channel "liberty [join $libraries {, }]"
puts $channel "parasitics $parasitics"
dict for {name mean} $means {
    puts $channel [format "clock %s period %.4f mean arrival %.3f reference %s" $name \
        [get_property [get_clocks $name] period] $mean [dict get $references $name]]
}
puts $channel "trial cell $trial_cell"
puts $channel ""
puts $channel [format "%-12s %-5s %8s %8s  %s" port check built trial "path as built (trial)"]
foreach port $ports {
    foreach {slack path} [dict get $built $port] {trial_slack trial_path} [dict get $trial $port] check {setup hold} {
        set line [format "%-12s %-5s %8s %8s  %s" $port $check $slack $trial_slack $path]
        if {$trial_path ne $path} { append line " ($trial_path)" }
        puts $channel $line
    }
}
puts $channel ""
puts $channel [format "%-12s %s" port padding]
foreach port $ports {
    puts $channel [format "%-12s %s" $port [dict get $padding_names $port]]
}
puts $channel ""
puts $channel [format "%-12s %-8s %7s %7s %6s %-4s %s  %s" port clock arrival offset limit "" registers "worst register"]
foreach port $ports {
    puts $channel [format "%-12s %s" $port [dict get $arrivals $port]]
}
close $channel
puts "port paths: [llength $ports] ports at the $corner corner written to $report"

lassign $argv netlist outdir
if {$netlist eq "" || $outdir eq ""} { error "usage: scan_chains.tcl NETLIST OUTDIR" }

set chain_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 axi_clk}
set output_pins {X Y Q Q_N GCLK L_HI L_LO}

proc fail {message} {
    puts "scan chains: FAIL $message"
    exit 1
}

# instances and drivers
set file [open $netlist]
set text [read $file]
close $file

set inputs {}
set flops {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(\[\d+:\d+\]\s*)?(\S+)$} $statement -> range name]} {
        if {$range eq ""} {
            dict set inputs $name 1
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit $low} {$bit <= $high} {incr bit} { dict set inputs "$name\[$bit\]" 1 }
        }
        continue
    }
    if {![regexp {^(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} continue
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $pin $net
        if {$pin in $output_pins} {
            if {[info exists driver($net)]} { fail "net $net has two drivers" }
            set driver($net) [list $name $pin]
        }
    }
    set cell_of($name) $cell
    set pins_of($name) $pins
    if {[regexp {^sg13g2_sdf} $cell]} { lappend flops $name }
}
if {[llength $flops] == 0} { fail "no scan flip-flops in $netlist" }

# follow buffers and inverters back to a flop, a clock gate or a port
proc source_of {net {through_gates 0}} {
    global driver cell_of pins_of inputs
    set inverted 0
    while {1} {
        if {[dict exists $inputs $net]} { return [list port $net $inverted] }
        if {![info exists driver($net)]} { fail "net $net has no driver" }
        lassign $driver($net) inst pin
        set cell $cell_of($inst)
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
            set net [dict get $pins_of($inst) A]
        } elseif {[regexp {^sg13g2_inv_} $cell]} {
            set net [dict get $pins_of($inst) A]
            set inverted [expr {!$inverted}]
        } elseif {$through_gates && $cell eq "sg13g2_slgcp_1"} {
            set net [dict get $pins_of($inst) CLK]
        } elseif {[regexp {^sg13g2_sdf} $cell] && $pin eq "Q"} {
            return [list flop $inst $inverted]
        } else {
            return [list $cell $inst $inverted]
        }
    }
}

# scan enable of every flop and clock gate
foreach inst [array names cell_of] {
    if {![regexp {^sg13g2_(sdf|slgcp)} $cell_of($inst)]} continue
    lassign [source_of [dict get $pins_of($inst) SCE]] kind net inverted
    if {$kind ne "port" || $net ne "scan_en" || $inverted} { fail "SCE of $inst comes from $kind $net" }
}

# chains from scan_out back to scan_in
set chained {}
set lengths {}
set inversions {}
set listing [open [file join $outdir chains.txt] w]
foreach {chain clock} $chain_clock {
    set order {}
    set inversion 0
    set net "scan_out\[$chain\]"
    while {1} {
        lassign [source_of $net] kind inst inverted
        set inversion [expr {$inversion ^ $inverted}]
        if {$kind eq "port"} {
            if {$inst ne "scan_in\[$chain\]"} { fail "chain $chain begins at $inst" }
            break
        }
        if {$kind ne "flop"} { fail "chain $chain passes through $kind $inst" }
        if {[dict exists $chained $inst]} { fail "$inst is in chain $chain and chain [dict get $chained $inst]" }
        dict set chained $inst $chain
        lassign [source_of [dict get $pins_of($inst) CLK] 1] root_kind root
        if {$root_kind ne "port" || $root ne $clock} { fail "$inst in chain $chain is clocked from $root_kind $root" }
        set order [linsert $order 0 $inst]
        set net [dict get $pins_of($inst) SCD]
    }
    if {[llength $order] == 0} { fail "chain $chain is empty" }
    set position 0
    foreach inst $order { puts $listing "$chain [incr position] $inst" }
    lappend lengths [llength $order]
    lappend inversions $inversion
    puts "scan chains: chain $chain on $clock, [llength $order] flops[expr {$inversion ? ", inverting" : ""}]"
}
close $listing

set missing [lmap inst $flops {expr {[dict exists $chained $inst] ? [continue] : $inst}}]
if {[llength $missing]} { fail "[llength $missing] scan flops in no chain: [lrange $missing 0 4]" }

set header [open [file join $outdir chains.vh] w]
puts $header "// written by tests/scan/scan_chains.tcl from $netlist"
puts $header "localparam int CHAIN_LENGTH \[8\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[8\] = '{[join $inversions {, }]};"
puts $header "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
close $header
puts "scan chains: [llength $flops] flops in 8 chains"

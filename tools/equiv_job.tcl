lassign $argv kind work golden candidate stages scan threads wall
set libraries [lmap library [lrange $argv 8 end] { file normalize $library }]

# copy of a netlist, with scan_out turned into an inner wire where the chains are stitched
# With scan_en held at 0 no scan data pin is read, so each is tied low in the copy. Spare flip-flops, whose outputs
# reach only scan data pins, then stand unpaired and unread, and the report counts them.
proc copy_netlist {from to scan} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {$scan} {
        if {![regexp {module\s+pzr\s*\(([^;]*)\);} $text header ports]} {
            error "no module header of pzr in $from"
        }
        set kept [lsearch -all -inline -not -regexp [split $ports ,] {^\s*scan_out\s*$}]
        set text [string map [list $header "module pzr ([join $kept ,]);"] $text]
        if {![regsub {\n\s*output\s+(\[7:0\]\s*)?scan_out\s*;} $text "\nwire \\1scan_out;" text]} {
            error "no scan_out output in $from"
        }
        set tied [regsub -all {\.SCD\s*\([^()]*\)} $text ".SCD(1'b0)" text]
    }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
    expr {$scan ? $tied : 0}
}

# spare flip-flops that a metal fix made into registers take the register names of the golden netlist, in the
# candidate's copy alone, since the checker pairs registers by name
proc rename_registers {golden candidate map_file} {
    set channel [open $golden]
    set golden_text [read $channel]
    close $channel
    set channel [open $candidate]
    set text [read $channel]
    close $channel
    set channel [open $map_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
        lassign $line instance register
        set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $register]\\\$\[A-Za-z0-9_\]+_) "
        set names [lsort -unique [lmap {match name} [regexp -all -inline $pattern $golden_text] {set name}]]
        if {[llength $names] != 1} { error "$register names [llength $names] registers in $golden" }
        if {[regsub -all "(\\s)${instance}(\\s+\\()" $text "\\1\\\\[lindex $names 0] \\2" text] != 1} {
            error "no instance $instance in $candidate"
        }
        puts "paired $instance with [lindex $names 0]"
    }
    set channel [open $candidate w]
    puts -nonewline $channel $text
    close $channel
    llength $lines
}

# the checker refuses linked paths and inputs in its own folder
set work [file normalize $work]
set inputs [file join $work inputs]
file delete -force $work
file mkdir $inputs

set job [open $work/job.yaml w]
set top pzr
set clocks {core_clk axi_clk}
switch -- $kind {
    rtl {
        file copy $golden $inputs/reference.v
        file copy $golden.boxes $inputs/reference.v.boxes
        copy_netlist $candidate $inputs/netlist.v $scan
        puts $job "input_paths:"
        puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
        puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
        puts $job "mode: replace"
        puts $job "golden_x: free"
        puts $job "coarse_cells: true"
        if {[file isdirectory $stages]} {
            file copy $stages $inputs/stages
            puts $job "hints: \['inputs/stages'\]"
        }
    }
    layout {
        copy_netlist $golden $inputs/golden.v $scan
        if {[copy_netlist $candidate $inputs/netlist.v $scan] == 0 && $scan} { error "no scan data pin in $candidate" }
        puts $job "input_paths: \['inputs/golden.v', 'inputs/netlist.v'\]"
        puts $job "registers: paired"
        if {[info exists ::env(EQUIV_MAP)] && $::env(EQUIV_MAP) ne ""} {
            rename_registers $inputs/golden.v $inputs/netlist.v $::env(EQUIV_MAP)
            puts $job "clock_gates: as_enables"
        }
    }
    reset {
        # the test column from reset, with axi_clk made from core_clk inside it, so core_clk is the only clock
        file copy $golden $inputs/reference.v
        file copy $golden.boxes $inputs/reference.v.boxes
        file copy $candidate $inputs/netlist.v
        puts $job "input_paths:"
        puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
        puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
        puts $job "mode: reset"
        puts $job "reset: {core_rst_n: 0, axi_rst_n: 0}"
        puts $job "reset_cycles: 8"
        puts $job "golden_x: free"
        puts $job "coarse_cells: true"
        puts $job "trace_vcd: 'trace.vcd'"
        set top pzr_test_column
        set clocks core_clk
    }
    default {
        error "unknown kind $kind, rtl, layout or reset"
    }
}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"

# two clocks, whose crossings the timer covers
puts $job "control_rule: off"

if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: 'report.json'"
close $job

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/bank_clocks.tcl

read_corners
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_layer_rc
set block [ord::get_db_block]
set out $::env(CLOCK_OUT)

proc plain {name} { string map {\\ {}} $name }

# wires: the global routes, a SPEF of this netlist, or an extraction of the routed database
# The global routes are timed with the tree hook's estimates, which the global-route stage balanced the tree on.
set wires $::env(CLOCK_WIRES)
if {$wires eq "global"} {
    source $::env(PNR_TREE_HOOK)
    estimate_parasitics -global_routing
} else {
    if {$wires eq "extract"} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set wires $out.spef
        write_spef $wires
    }
    with_output_to_variable text [list read_spef $wires]
    puts -nonewline $text
    if {[regexp -nocase -line {^.*(warning|error).*$} $text line]} { error "[file tail $wires] does not fit the netlist: $line" }
}
# the constraints again, since they time the ports from the core tree's mean arrival on these wires
read_sdc $::env(PNR_FUNC_SDC)

# every net with a load carries wires
# A driver with no load has no wire to annotate, so only those are let through.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $text -> count partly]} {
    error "no count of unannotated drivers: $text"
}
if {$partly} { error "$partly drivers have wires only in part in [file tail $wires]" }
set bare {}
regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $text -> names
foreach name [split $names \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} { error "unannotated driver $name is not in the database" }
        set net [[$inst findITerm $pin] getNet]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend bare $name
}
if {[llength $bare]} { error "[llength $bare] loaded nets have no wires in [file tail $wires], such as [lrange $bare 0 4]" }
puts "clock latency: $count drivers without wires, none of them loaded"

# connections of the database, which the comparison holds against the SPEF
if {$::env(CLOCK_WIRES) ni {global extract}} {
    set channel [open $out.nets w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {
            format "%s:%s:%s" [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
        }]
        lappend pins {*}[lmap bterm [$net getBTerms] {plain [$bterm getName]}]
        puts $channel [join [list [plain [$net getName]] {*}[lsort $pins]]]
    }
    close $channel
}

# insertion of each balanced sink and its leaf driver, both corners
set channel [open $out.txt w]
foreach scene {slow fast} {
    puts $channel "skew $scene [tree_skew $scene]"
}
foreach pin [balanced_sinks] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq ""} { error "no driver on the clock net of [get_full_name $pin]" }
    puts $channel [format "sink %s %s %.4f %.4f" [plain [get_full_name $pin]] [plain [$driver getName]] \
        [mid_arrival $pin slow] [mid_arrival $pin fast]]
}
close $channel
puts "clock latency: [llength [balanced_sinks]] balanced sinks written to $out.txt"

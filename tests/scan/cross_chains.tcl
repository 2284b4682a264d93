lassign $argv netlist listing output position
if {$output eq ""} { error "usage: cross_chains.tcl NETLIST CHAINS_TXT OUTPUT ?POSITION?" }
if {$position eq ""} { set position 150 }

set file [open $listing]
foreach line [split [read $file] "\n"] {
    if {[scan $line "%d %d %s" chain index inst] != 3} continue
    if {$index == $position && $chain in {1 2}} { set victim($chain) $inst }
}
close $file
if {![info exists victim(1)] || ![info exists victim(2)]} { error "no flop at position $position of chains 1 and 2" }

set file [open $netlist]
set text [read $file]
close $file

# chains 1 and 2 swap their scan data at one position, so both keep their length and only their contents
# can show the fault
foreach chain {1 2} {
    set start [string first " $victim($chain) " $text]
    if {$start < 0} { error "no instance $victim($chain)" }
    set pin [string first ".SCD(" $text $start]
    set first [expr {$pin + 5}]
    set last [expr {[string first ")" $text $first] - 1}]
    set span($chain) [list $first $last [string range $text $first $last]]
}

# the later one first, so the earlier offsets stay valid
lassign $span(1) first1 last1 net1
lassign $span(2) first2 last2 net2
set edits [lsort -integer -decreasing -index 0 [list [list $first1 $last1 $net2] [list $first2 $last2 $net1]]]
foreach edit $edits {
    lassign $edit first last net
    set text [string replace $text $first $last $net]
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "crossed chains 1 and 2 at position $position: $victim(1) now takes [string trim $net2], $victim(2) takes [string trim $net1]"

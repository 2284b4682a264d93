# laypnr's detailed_route cures antennas with diodes of its own unless told otherwise, and -bridge_antennas limits the
# cure to metal bridges on the routed nets, which adds no cell
set route_options {-bridge_antennas}

# check_wiring is laypnr's check of opens, dead ends and rings in the routed wires
proc check_route_wiring {} {
    check_wiring -verbose
}

# pins that laypnr's detailed_route found no way into, from its log: one DRT-0074 warning for each but the last,
# which stops the route with DRT-0073
proc pins_without_access {log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {line pin} [regexp -all -inline -line {DRT-007[34]\] No access point for (\S+) } $text] {
        lappend pins $pin
    }
    lsort -unique $pins
}

# laypnr's detailed_route cures antennas with diodes of its own unless told not to, and check_wiring is its check of
# opens, dead ends and rings in the routed wires
set route_options {-skip_antennas}

proc check_route_wiring {} {
    check_wiring -verbose
}

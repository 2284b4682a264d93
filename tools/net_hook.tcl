# laypnr keeps a net to the layers and greatest length that set_net_routing gives it, in global and detailed routing
# and in repairs, routes such nets first and lets them give way last, and passes the setting on to the nets behind
# buffers added later
proc hold_net_route {nets layers {length 0}} {
    set_net_routing -layers $layers -max_length $length [get_nets $nets]
}

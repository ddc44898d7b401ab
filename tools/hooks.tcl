# Place-and-route hooks

# Keep nets to a layer range
# laypnr holds single nets to a layer range with set_net_routing. OpenROAD
# has no such command, so there the range goes to every clock net through
# set_routing_layers -clock, which serves while only the trunk needs it.
proc keep_net_layers {nets layers} {
    if {[llength [info commands set_net_routing]]} {
        set_net_routing -layers $layers [get_nets $nets]
    } else {
        set_routing_layers -clock $layers
    }
}

# Route globally on the tracks alone
# laypnr routes upper layers off the tracks where it runs short of them,
# which left 40% of this block's wire off the tracks; -keep_to_tracks bars
# that. OpenROAD has no such fallback and no such option.
proc route_globally {args} {
    if {[llength [info commands set_net_routing]]} {
        global_route -keep_to_tracks {*}$args
    } else {
        global_route {*}$args
    }
}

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

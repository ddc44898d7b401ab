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

# Repair slew, load and fanout, also on nets under case analysis
# scan_en and scan_mode are held by case analysis in functional mode, and
# laypnr leaves their nets unbuffered without -case_ports, although they
# switch in scan shift. OpenROAD has no such option.
proc repair_all_nets {args} {
    if {[llength [info commands set_net_routing]]} {
        repair_design -case_ports {*}$args
    } else {
        repair_design {*}$args
    }
}

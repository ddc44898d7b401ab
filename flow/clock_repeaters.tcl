# Repeaters on the root nets of the small clock trees
#
# The pclk and sample_clk trees are built with one clkbuf_16 next to the
# port driving one clkbuf_16 for each 200 um group of leaves (flow/cts.tcl).
# Where the groups lie far apart, that root net carries millimetres of wire,
# and one driver cannot hold its slew to the constraints' 0.5 ns limit on
# clock paths at the slow corner. The repairs of the routing and ECO stages
# leave clock nets alone, so this stage splits such nets on the finished
# layout.
#
# A root net whose worst slew at the slow corner is over the guard is split:
# its branch buffers are gathered in order of distance from the root into
# groups whose bounding box (width plus height) stays within a span, each
# group gets a clkbuf_16 repeater, and the root drives the repeaters. Every
# branch then has one more stage, so the tree's branches stay alike. The
# repeater of the group nearest the root stands beside the root; any other
# stands on the way from the group's nearest branch towards the root, as far
# as the span leaves room for, so that neither its net nor the root net
# grows beyond the span. Decap and fill are cleared from a small window
# round each aim, every other cell stays in place, and only the root net
# and the new nets are routed. A tree within the guard is left as it is,
# and a layout with no such tree leaves the stage without a database.
#
# The guard lies under the limit because sign-off extracts the wires with
# rules of its own and reads 5 to 17% more slew on these nets than the
# flow's extraction.

source flow/setup.tcl
source flow/corners.tcl
load_design final
set ::clock_tree_built 1
define_corner_scenes {ss ff}
foreach name {ss ff} {
    read_spef -corner $name $pnr_dir/final_$name.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set repeater_cell sky130_fd_sc_hd__clkbuf_16
set diode_cell sky130_fd_sc_hd__diode_2
set slew_guard 0.40
set group_span 1000.0
set report_dir $build_dir/reports
file mkdir $report_dir

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Worst slew at the slow corner over a net's pins
proc net_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# The small trees' root nets and the nets below them
proc tree_nets {port} {
    global block
    set names {}
    foreach net [$block getNets] {
        if {[string match "${port}_root_net" [$net getName]] || [string match "${port}_repeater_*_net" [$net getName]]} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc report_trees {label} {
    global block
    foreach port {pclk sample_clk} {
        foreach name [tree_nets $port] {
            set net [$block findNet $name]
            puts [format "clock_repeaters: %s: %s: %d loads, slew %.3f ns at ss" \
                $label $name [expr {[llength [$net getITerms]] - 1}] [net_slew $name]]
        }
    }
}

report_trees "before"
report_corner_slack {ss ff} "clock_repeaters: before"

# Decide which root nets to split
set split_ports {}
foreach port {pclk sample_clk} {
    set net_name ${port}_root_net
    if {[$block findNet $net_name] eq "NULL"} {
        error "clock_repeaters: no net $net_name"
    }
    if {[llength [tree_nets $port]] > 1} {
        error "clock_repeaters: $port already has repeaters"
    }
    if {[net_slew $net_name] > $slew_guard} {
        lappend split_ports $port
    }
}
if {[llength $split_ports] == 0} {
    puts "clock_repeaters: every root net is within the guard of $slew_guard ns; the layout is left as it is"
    exit 0
}

# Macro boxes with their halo, where no repeater may aim
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set keep_out [expr {$macro_halo + 5.0}]
        lappend blocked [list [expr {[microns [$box xMin]] - $keep_out}] [expr {[microns [$box yMin]] - $keep_out}] \
            [expr {[microns [$box xMax]] + $keep_out}] [expr {[microns [$box yMax]] + $keep_out}]]
    }
}

# Move an aim out of any macro box to the box's nearest edge
proc outside_macros {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Clear decap and fill around an aim
# A window of three rows by 50 um is cleared, and finishing fills what the
# repeater leaves of it.
proc clear_window {x y} {
    global block
    set cleared 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match "sky130_fd_sc_hd__decap_*" $master] && ![string match "sky130_fd_sc_hd__fill_*" $master]} {
            continue
        }
        set box [$inst getBBox]
        if {[microns [$box xMax]] > $x - 25.0 && [microns [$box xMin]] < $x + 25.0 &&
            [microns [$box yMax]] > $y - 4.0 && [microns [$box yMin]] < $y + 4.0} {
            odb::dbInst_destroy $inst
            incr cleared
        }
    }
    return $cleared
}

# Record the cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Split each root net
set new_nets {}
foreach port $split_ports {
    set root [$block findInst ${port}_root]
    lassign [inst_center $root] root_x root_y
    set root_net [$block findNet ${port}_root_net]
    set branches {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        lassign [inst_center $inst] x y
        lappend branches [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $iterm $x $y]
    }
    set branches [lsort -real -index 0 $branches]

    # Gather the branches into groups
    set groups {}
    set group {}
    foreach branch $branches {
        lassign $branch distance iterm x y
        if {[llength $group] > 0} {
            set xs [list $x]
            set ys [list $y]
            foreach member $group {
                lappend xs [lindex $member 2]
                lappend ys [lindex $member 3]
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $group_span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $branch
    }
    lappend groups $group

    # Place a repeater for each group and move the group's branches to it
    set index 0
    foreach group $groups {
        set xs {}
        set ys {}
        foreach member $group {
            lappend xs [lindex $member 2]
            lappend ys [lindex $member 3]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lassign [lindex $group 0] near_distance near_iterm near_x near_y
        if {$index == 0} {
            set x $root_x
            set y $root_y
        } else {
            set room [expr {$group_span - $span}]
            set part [expr {$near_distance > 0 ? min(1.0, $room / $near_distance) : 0.0}]
            set x [expr {$near_x + ($root_x - $near_x) * $part}]
            set y [expr {$near_y + ($root_y - $near_y) * $part}]
        }
        set name ${port}_repeater_$index
        set net_name ${name}_net
        make_net $net_name
        make_instance $name $repeater_cell
        set kept [$root_net isDoNotTouch]
        $root_net setDoNotTouch 0
        connect_pin ${port}_root_net $name/A
        $root_net setDoNotTouch $kept
        connect_pin $net_name $name/X
        [$block findNet $net_name] setSigType CLOCK
        foreach member $group {
            set iterm [lindex $member 1]
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect [$block findNet $net_name]
            $inst setDoNotTouch $kept
        }
        [$block findInst $name] setDoNotTouch [$root isDoNotTouch]
        [$block findNet $net_name] setDoNotTouch [$root_net isDoNotTouch]
        lassign [outside_macros $x $y] x y
        set cleared [clear_window $x $y]
        place_inst -name $name -location [list [expr {$x - 10.0}] [expr {$y - 1.36}]] -status PLACED
        lappend new_nets $net_name
        puts [format "clock_repeaters: %s: group %d of %d branches, span %.0f um, repeater aimed at (%.1f, %.1f) um, %d decap and fill cells cleared" \
            $port $index [llength $group] $span $x $y $cleared]
        incr index
    }
    lappend new_nets ${port}_root_net
}

# Legalize the repeaters alone
# Every other cell is locked while the rows are legalized, so the routed
# wires to it stay valid.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[lindex [dict get $before $name] 0] ne [$inst getLocation]} {
            error "clock_repeaters: $name moved in legalization"
        }
        $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
}
foreach inst $added {
    lassign [inst_center $inst] x y
    puts [format "clock_repeaters: %s placed at (%.1f, %.1f) um" [$inst getName] $x $y]
}

# Route the root nets and the new nets
# Clock nets take met4 and met5, as in routing.
foreach name $new_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal $signal_layers -clock met4-met5
global_route -end_incremental
repair_antennas $diode_cell -ratio_margin 30
detailed_route -output_drc $report_dir/clock_repeaters_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna_clock_repeaters.rpt
global_connect
save_stage clock_repeaters

# Judge the new nets on extracted wires
foreach name {ss ff} {
    extract_parasitics -ext_model_file [lindex [dict get $corners $name] 3]
    write_spef $pnr_dir/clock_repeaters_$name.spef
}
foreach name {ss ff} {
    read_spef -corner $name $pnr_dir/clock_repeaters_$name.spef
}
report_trees "after"
report_corner_slack {ss ff} "clock_repeaters: after"
set over {}
foreach port {pclk sample_clk} {
    foreach name [tree_nets $port] {
        if {[net_slew $name] > $slew_guard} {
            lappend over $name
        }
    }
}
if {[llength $over] > 0} {
    error "clock_repeaters: still over the guard of $slew_guard ns: $over"
}
puts "clock_repeaters: every root and repeater net is within the guard of $slew_guard ns"

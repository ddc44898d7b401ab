# Clock trees

source flow/setup.tcl
source flow/corners.tcl
load_design placed
define_corner_scenes {ss ff}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trunk_stage_length 3000.0
set port_drivers 2
set spine_drivers 2
set root_drivers 2
set branch_drivers 2
set tap_rows 4
set tap_columns 4
set leaf_max_skew 0.35
set hold_margin 0.1

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc cell_is {inst property} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [get_property [lindex [get_lib_cells [$master getName]] 0] $property]
}

# Find the sinks of a clock port
# Registers, SRAM clock pins and clock gates are sinks. Buffers that earlier
# repairs put on the clock net are taken out first.
proc clock_port_sinks {port_name} {
    global block
    set net [[$block findBTerm $port_name] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[cell_is [$iterm getInst] is_buffer]} {
            lappend buffers [[$iterm getInst] getName]
        }
    }
    if {[llength $buffers] > 0} {
        puts "cts: removing [llength $buffers] buffers from $port_name"
        remove_buffers [get_cells $buffers]
        set net [[$block findBTerm $port_name] getNet]
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[cell_is $inst is_inverter]} {
            error "cts: inverter [$inst getName] on $port_name"
        }
        lappend sinks $iterm
    }
    return $sinks
}

# Find the nets behind clock gates
proc gated_nets {sinks} {
    set nets {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[cell_is $inst is_clock_gate]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [[$out getNet] getName]
                }
            }
        }
    }
    return $nets
}

# Keep the core_clk pin on met4
# The trunk must stay on met4 and met5 from the port on, so a pin placed on a
# lower layer moves up at the same spot of the south edge.
set clock_term [$block findBTerm core_clk]
set clock_box [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
set clock_layer [[$clock_box getTechLayer] getName]
set port_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set port_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
if {$clock_layer ni {met4 met5}} {
    puts "cts: core_clk pin moves from $clock_layer to met4"
    place_pin -pin_name core_clk -layer met4 -location [list $port_x 0] -force_to_die_boundary
    set clock_box [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
    set port_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
}

# Collect the sinks
set core_sinks [clock_port_sinks core_clk]
set core_gated [gated_nets $core_sinks]
puts "cts: core_clk has [llength $core_sinks] sinks, [llength $core_gated] of them clock gates"

# Find free places for trunk cells
# Trunk buffers stand in the rows, so a point over a macro or its halo moves
# to the nearest free spot outside it.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keep_out [expr {$macro_halo + 4.0}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[microns [$box xMin]] - $keep_out}] [expr {[microns [$box yMin]] - $keep_out}] \
            [expr {[microns [$box xMax]] + $keep_out}] [expr {[microns [$box yMax]] + $keep_out}]]
    }
}

proc free_spot {x y} {
    global blocked core_x0 core_y0 core_x1 core_y1
    set edge 6.0
    set x [expr {min(max($x, $core_x0 + $edge), $core_x1 - $edge)}]
    set y [expr {min(max($y, $core_y0 + $edge), $core_y1 - $edge)}]
    set candidates [list [list $x $y]]
    for {set round 0} {$round < 4} {incr round} {
        set best {}
        set best_distance 1e12
        set next {}
        foreach point $candidates {
            lassign $point px py
            set inside {}
            foreach box $blocked {
                lassign $box bx0 by0 bx1 by1
                if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
                    set inside $box
                    break
                }
            }
            if {$inside eq ""} {
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
                continue
            }
            lassign $inside bx0 by0 bx1 by1
            foreach moved [list [list $bx0 $py] [list $bx1 $py] [list $px $by0] [list $px $by1]] {
                lassign $moved mx my
                if {$mx >= $core_x0 + $edge && $mx <= $core_x1 - $edge && $my >= $core_y0 + $edge && $my <= $core_y1 - $edge} {
                    lappend next $moved
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
        set candidates $next
    }
    error "cts: no free spot near $x $y"
}

# Add one trunk stage
# A stage that drives a long net has several buffers in parallel, side by
# side, with their inputs and outputs joined.
proc add_trunk_stage {name input_net output_net x y {count 1}} {
    global trunk_cell trunk_cells trunk_nets
    lassign [free_spot $x $y] fx fy
    make_net $output_net
    for {set index 0} {$index < $count} {incr index} {
        set cell [expr {$index == 0 ? $name : "${name}_$index"}]
        make_instance $cell $trunk_cell
        connect_pin $input_net $cell/A
        connect_pin $output_net $cell/X
        place_inst -name $cell -location [list [expr {$fx + 11.0 * $index}] $fy] -status PLACED
        lappend trunk_cells $cell
    }
    if {$input_net ni $trunk_nets} {
        lappend trunk_nets $input_net
    }
    return [list $fx $fy]
}

set trunk_cells {}
set trunk_nets {}

# Assign the sinks to taps by location
# The core is cut into a 4 x 4 grid of tap regions. Each sink goes to the
# region it stands in, and each tap stands at the centre of its sinks.
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set region_sinks [dict create]
foreach iterm $core_sinks {
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set column [expr {min($tap_columns - 1, max(0, int(($x - $core_x0) / $core_width * $tap_columns)))}]
    set row [expr {min($tap_rows - 1, max(0, int(($y - $core_y0) / $core_height * $tap_rows)))}]
    dict lappend region_sinks "$column $row" [list $iterm $x $y]
}

# Take the sinks off the port net
set port_net [[$clock_term getNet] getName]
foreach iterm $core_sinks {
    $iterm disconnect
}

# Build the spine from the port to the core centre
# The port stage stands at the southwest corner and drives the spine, which
# runs east along the south edge under the macros and then north to the
# root at the centre.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set root_spot [free_spot $centre_x $centre_y]
set start_spot [free_spot $port_x [expr {$core_y0 + 8.0}]]
lassign $start_spot start_x start_y
lassign $root_spot root_x root_y
set spine_length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
set stages [expr {max(1, int(ceil($spine_length / $trunk_stage_length)))}]
set step [expr {$spine_length / $stages}]
puts [format "cts: spine %.0f um in %d stages, root at %.1f %.1f" $spine_length $stages $root_x $root_y]

add_trunk_stage clock_trunk_port $port_net clock_trunk_spine_0 $start_x $start_y $port_drivers
set input_net clock_trunk_spine_0
for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $step}]
    set east [expr {abs($root_x - $start_x)}]
    if {$along <= $east} {
        set x [expr {$start_x + ($root_x > $start_x ? 1 : -1) * $along}]
        set y $start_y
    } else {
        set x $root_x
        set y [expr {$start_y + ($root_y > $start_y ? 1 : -1) * ($along - $east)}]
    }
    add_trunk_stage clock_trunk_spine_$stage $input_net clock_trunk_spine_$stage $x $y $spine_drivers
    set input_net clock_trunk_spine_$stage
}
add_trunk_stage clock_trunk_root $input_net clock_trunk_h0 $root_x $root_y $root_drivers

# Build the H-tree
# The root drives an H whose four ends are branch buffers, each at the
# centre of a quarter of the core, and each of these drives a smaller H to
# the four taps of its quarter. Every tap is thus two buffers from the root.
# A tap whose region holds no sink is left out.
set tap_nets {}
set tap_cells {}
for {set quarter_x 0} {$quarter_x < 2} {incr quarter_x} {
    for {set quarter_y 0} {$quarter_y < 2} {incr quarter_y} {
        set taps {}
        foreach column [list [expr {2 * $quarter_x}] [expr {2 * $quarter_x + 1}]] {
            foreach row [list [expr {2 * $quarter_y}] [expr {2 * $quarter_y + 1}]] {
                if {[dict exists $region_sinks "$column $row"]} {
                    lappend taps [list $column $row]
                }
            }
        }
        if {[llength $taps] == 0} {
            continue
        }
        set branch clock_trunk_h1_${quarter_x}_${quarter_y}
        set x [expr {$core_x0 + (2 * $quarter_x + 1) / 4.0 * $core_width}]
        set y [expr {$core_y0 + (2 * $quarter_y + 1) / 4.0 * $core_height}]
        add_trunk_stage $branch clock_trunk_h0 ${branch}_net $x $y $branch_drivers
        foreach tap_region $taps {
            lassign $tap_region column row
            set sinks [dict get $region_sinks "$column $row"]
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $sinks {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set tap clock_tap_${column}_${row}
            set tap_net ${tap}_net
            lassign [add_trunk_stage $tap ${branch}_net $tap_net \
                [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]] tap_x tap_y
            set net [$block findNet $tap_net]
            foreach sink $sinks {
                [lindex $sink 0] connect $net
            }
            lappend tap_nets $tap_net
            lappend tap_cells $tap
            puts [format "cts: tap %-14s at %7.1f %7.1f drives %4d sinks" $tap $tap_x $tap_y [llength $sinks]]
        }
    }
}
puts "cts: trunk has [llength $trunk_cells] buffers on [llength $trunk_nets] nets, [llength $tap_cells] taps"

# Legalize and hold the trunk
detailed_placement
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]

# Give the trunk its wires
# Trunk nets take double width and double spacing on met4 and met5 and may
# use only those two layers. The global router drops a net's layer range
# once its rule touches met5, so routing works with a met4-only copy of the
# rule until the guides are made, and the full rule is put back for
# detailed routing.
create_ndr -name clock_trunk -width {met4:met5 *2} -spacing {met4:met5 *2}
create_ndr -name clock_trunk_guides -width {met4 *2} -spacing {met4 *2}
foreach net $trunk_nets {
    [$block findNet $net] setSigType CLOCK
    assign_ndr -ndr clock_trunk_guides -net $net
}
set_net_routing -layers met4-met5 [get_nets $trunk_nets]

# Report the trunk latency
# Before the leaves are built the tap inputs see the trunk alone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest 0.0
set earliest 1e9
foreach tap $tap_cells {
    set arrival [get_property [get_pins $tap/A] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    puts [format "cts: trunk latency to %-14s %.3f ns (ss)" $tap $arrival]
}
set port_arrival [get_property [get_pins clock_trunk_port/A] arrival_max_rise]
puts [format "cts: trunk latency port %.3f ns, taps %.3f to %.3f ns, spread %.3f ns (ss)" \
    $port_arrival $earliest $latest [expr {$latest - $earliest}]]

# Build the leaves
# Each tap net gets a tree of its own, and so does each net behind a clock
# gate, which a listed tree would otherwise leave unbuffered. pclk and
# sample_clk get small trees from their ports.
set pclk_sinks [clock_port_sinks pclk]
set sample_sinks [clock_port_sinks sample_clk]
set leaf_nets [concat $tap_nets $core_gated \
    [[[$block findBTerm pclk] getNet] getName] [gated_nets $pclk_sinks] \
    [[[$block findBTerm sample_clk] getNet] getName] [gated_nets $sample_sinks]]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_cells -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -apply_ndr none -max_skew $leaf_max_skew
set ::clock_tree_built 1
read_corner_constraints {ss ff}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corner_slack {ss ff} "cts: after the tree"

# Repair timing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_corner_slack {ss ff} "cts: after repair"
report_clock_skew
report_clock_latency

# Put the full trunk rule back
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

save_stage cts

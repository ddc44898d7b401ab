# Clock trees

source flow/setup.tcl
source flow/corners.tcl
load_design placed
define_corner_scenes {ss ff}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set tap_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trunk_segment_length 1200.0
set tap_rows 4
set tap_columns 4
set leaf_options {-sink_clustering_size 48 -sink_clustering_max_diameter 300}
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set gate_group_size 24
set gate_group_span 120.0
set balance_window 0.3
set balance_rounds 8
set balance_split_cell sky130_fd_sc_hd__clkbuf_8
set balance_cells [dict create \
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 \
    sky130_fd_sc_hd__clkbuf_2 0.3 \
    sky130_fd_sc_hd__clkbuf_1 0.15]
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
# The trunk must stay on met4 and met5 at double width from the port on, so
# the pin moves up to met4 at the same spot of the south edge, as wide as a
# trunk wire.
set clock_term [$block findBTerm core_clk]
set clock_box [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
set clock_layer [[$clock_box getTechLayer] getName]
set port_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set port_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
set pin_width [microns [expr {min([$clock_box xMax] - [$clock_box xMin], [$clock_box yMax] - [$clock_box yMin])}]]
if {$clock_layer ni {met4 met5} || $pin_width < 0.6} {
    puts "cts: core_clk pin moves from $clock_layer to met4, 0.6 um wide"
    place_pin -pin_name core_clk -layer met4 -location [list $port_x 0] -pin_size {0.6 2.0} -force_to_die_boundary
    set clock_box [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
    set port_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
}

# Collect the sinks
set port_net_name [[$clock_term getNet] getName]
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
proc add_trunk_stage {name cell input_net output_net x y} {
    global trunk_cells trunk_nets
    lassign [free_spot $x $y] fx fy
    set output_pin [expr {[string match *inv* $cell] ? "Y" : "X"}]
    make_net $output_net
    make_instance $name $cell
    connect_pin $input_net $name/A
    connect_pin $output_net $name/$output_pin
    place_inst -name $name -location [list $fx $fy] -status PLACED
    lappend trunk_cells $name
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

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tap_region {x y} {
    global core_x0 core_y0 core_width core_height tap_columns tap_rows
    set column [expr {min($tap_columns - 1, max(0, int(($x - $core_x0) / $core_width * $tap_columns)))}]
    set row [expr {min($tap_rows - 1, max(0, int(($y - $core_y0) / $core_height * $tap_rows)))}]
    return "$column $row"
}

# Copy clock gates down to the leaves
# A gate whose registers spread wide needs a deep tree of its own behind
# it, which would put gated registers levels behind free ones. The gated
# registers are split instead into local groups of at most 24 within a tap
# region, and each group gets its own copy of the gate on the same enables,
# which drives it directly. A gated register then sits as many levels below
# its tap as a free one.
set cloned 0
foreach iterm $core_sinks {
    set gate [$iterm getInst]
    if {![cell_is $gate is_clock_gate]} {
        continue
    }
    foreach pin [$gate getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            set output $pin
        }
    }
    set groups [dict create]
    foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            lassign [pin_location $load] x y
            set key "[tap_region $x $y] [expr {int($x / $gate_group_span)}] [expr {int($y / $gate_group_span)}]"
            dict lappend groups $key [list $load $x $y]
        }
    }
    set parts {}
    dict for {key loads} $groups {
        set loads [lsort -real -index 1 $loads]
        for {set start 0} {$start < [llength $loads]} {incr start $gate_group_size} {
            lappend parts [lrange $loads $start [expr {$start + $gate_group_size - 1}]]
        }
    }
    set index 0
    foreach loads $parts {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        lassign [free_spot [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] gx gy
        if {$index == 0} {
            replace_cell $gate $gate_cell
            place_inst -name [$gate getName] -location [list $gx $gy] -status PLACED
            incr index
            continue
        }
        set copy "[$gate getName]_copy_$index"
        set copy_net "${copy}_gclk"
        make_instance $copy $gate_cell
        make_net $copy_net
        set copy_inst [$block findInst $copy]
        foreach pin [$gate getITerms] {
            set target [$copy_inst findITerm [[$pin getMTerm] getName]]
            if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} {
                continue
            } elseif {$pin eq $output} {
                $target connect [$block findNet $copy_net]
            } else {
                $target connect [$pin getNet]
            }
        }
        foreach load $loads {
            [lindex $load 0] disconnect
            [lindex $load 0] connect [$block findNet $copy_net]
        }
        place_inst -name $copy -location [list $gx $gy] -status PLACED
        incr index
        incr cloned
    }
}
set core_sinks [clock_port_sinks core_clk]
puts "cts: $cloned clock gate copies, core_clk now has [llength $core_sinks] sinks"

set region_sinks [dict create]
foreach iterm $core_sinks {
    lassign [pin_location $iterm] x y
    dict lappend region_sinks [tap_region $x $y] [list $iterm $x $y]
}

# Take the sinks off the port net
set port_net [[$clock_term getNet] getName]
foreach iterm $core_sinks {
    $iterm disconnect
}

# Build the spine from the port to the core centre
# The spine runs east along the south edge, under the macros, and then north
# to the root at the centre. Its segments stay near 1.2 mm, so that one
# inverter drives each within the clock transition limit, and their count
# is even, so that the clock reaches the taps uninverted.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
lassign [free_spot $port_x [expr {$core_y0 + 8.0}]] start_x start_y
lassign [free_spot $centre_x $centre_y] root_x root_y
set spine_length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
set segments [expr {2 * max(1, int(ceil($spine_length / $trunk_segment_length / 2.0)))}]
set step [expr {$spine_length / $segments}]
puts [format "cts: spine %.0f um in %d segments, root at %.1f %.1f" $spine_length $segments $root_x $root_y]

add_trunk_stage clock_trunk_port $trunk_inverter $port_net clock_trunk_spine_0 $start_x $start_y
set input_net clock_trunk_spine_0
set east [expr {abs($root_x - $start_x)}]
for {set segment 1} {$segment < $segments} {incr segment} {
    set along [expr {$segment * $step}]
    if {$along <= $east} {
        set x [expr {$start_x + ($root_x > $start_x ? 1 : -1) * $along}]
        set y $start_y
    } else {
        set x $root_x
        set y [expr {$start_y + ($root_y > $start_y ? 1 : -1) * ($along - $east)}]
    }
    add_trunk_stage clock_trunk_spine_$segment $trunk_inverter $input_net clock_trunk_spine_$segment $x $y
    set input_net clock_trunk_spine_$segment
}
add_trunk_stage clock_trunk_root $trunk_inverter $input_net clock_trunk_h0 $root_x $root_y

# Build the H-tree
# Each level splits its region in two, across x first and then across y,
# and an inverter at the centre of each half drives the next level. After
# three levels below the root, each net reaches the two taps of its region.
# A branch whose regions hold no sink is left out.
proc region_has_sinks {column_lo column_hi row_lo row_hi} {
    global region_sinks
    dict for {key sinks} $region_sinks {
        lassign $key column row
        if {$column >= $column_lo && $column < $column_hi && $row >= $row_lo && $row < $row_hi} {
            return 1
        }
    }
    return 0
}

proc add_tap {input_net column row} {
    global region_sinks tap_cell tap_nets tap_cells block
    set sinks [dict get $region_sinks "$column $row"]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set tap clock_tap_${column}_${row}
    set tap_net ${tap}_net
    lassign [add_trunk_stage $tap $tap_cell $input_net $tap_net \
        [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]] tap_x tap_y
    set net [$block findNet $tap_net]
    foreach sink $sinks {
        [lindex $sink 0] connect $net
    }
    lappend tap_nets $tap_net
    lappend tap_cells $tap
    puts [format "cts: tap %-14s at %7.1f %7.1f drives %4d sinks" $tap $tap_x $tap_y [llength $sinks]]
}

proc build_branch {name input_net column_lo column_hi row_lo row_hi level} {
    global core_x0 core_y0 core_width core_height tap_columns tap_rows region_sinks trunk_inverter
    if {![region_has_sinks $column_lo $column_hi $row_lo $row_hi]} {
        return
    }
    if {$column_hi - $column_lo == 1 && $row_hi - $row_lo == 1} {
        add_tap $input_net $column_lo $row_lo
        return
    }
    set x [expr {$core_x0 + ($column_lo + $column_hi) / 2.0 / $tap_columns * $core_width}]
    set y [expr {$core_y0 + ($row_lo + $row_hi) / 2.0 / $tap_rows * $core_height}]
    set output_net ${name}_net
    add_trunk_stage $name $trunk_inverter $input_net $output_net $x $y
    if {$level % 2 == 1} {
        set middle [expr {($row_lo + $row_hi) / 2}]
        build_branch ${name}0 $output_net $column_lo $column_hi $row_lo $middle [expr {$level + 1}]
        build_branch ${name}1 $output_net $column_lo $column_hi $middle $row_hi [expr {$level + 1}]
    } else {
        set middle [expr {($column_lo + $column_hi) / 2}]
        build_branch ${name}0 $output_net $column_lo $middle $row_lo $row_hi [expr {$level + 1}]
        build_branch ${name}1 $output_net $middle $column_hi $row_lo $row_hi [expr {$level + 1}]
    }
}

set tap_nets {}
set tap_cells {}
set middle [expr {$tap_columns / 2}]
build_branch clock_trunk_h1_0 clock_trunk_h0 0 $middle 0 $tap_rows 1
build_branch clock_trunk_h1_1 clock_trunk_h0 $middle $tap_columns 0 $tap_rows 1
puts "cts: trunk has [llength $trunk_cells] cells on [llength $trunk_nets] nets, [llength $tap_cells] taps"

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
# Each tap net gets a tree of its own. The core gates drive their small
# groups directly, while the gated nets of pclk and sample_clk, which get
# small trees from their ports, are listed too.
set pclk_sinks [clock_port_sinks pclk]
set sample_sinks [clock_port_sinks sample_clk]
set leaf_nets [concat $tap_nets \
    [[[$block findBTerm pclk] getNet] getName] [gated_nets $pclk_sinks] \
    [[[$block findBTerm sample_clk] getNet] getName] [gated_nets $sample_sinks]]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_cells -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -apply_ndr none {*}$leaf_options
set ::clock_tree_built 1
read_corner_constraints {ss ff}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Find the core_clk sinks and their drivers
proc leaf_sinks {} {
    global block
    set result {}
    set pending [list [[$block findBTerm core_clk] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[cell_is $inst is_buffer] || [cell_is $inst is_inverter] || [cell_is $inst is_clock_gate]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
                if {$driver ne ""} {
                    lappend result [list "" $driver]
                }
            } else {
                lappend result [list "[$inst getName]/[[$iterm getMTerm] getName]" $driver]
            }
        }
    }
    return $result
}

proc measure_sinks {label} {
    set latest -1e9
    set earliest 1e9
    foreach sink [leaf_sinks] {
        if {[lindex $sink 0] eq ""} {
            continue
        }
        set arrival [get_property [get_pins [lindex $sink 0]] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    puts [format "cts: %s: core_clk sinks from %.3f to %.3f ns, skew %.3f ns (ss)" $label $earliest $latest [expr {$latest - $earliest}]]
    return [list $earliest $latest]
}

# Balance the leaves
# The tree builder balances each listed net on its own, so leaves of
# different taps arrive apart. Sinks more than the window ahead of the
# latest sink of the clock are delayed, for a few rounds: a leaf driver
# whose loads are all early sinks gets a delay cell in front of its input,
# and the early sinks of any other net are split off behind a buffer of
# their own, which a later round can then delay as a whole.
measure_sinks "leaves built"
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set driver_sinks [dict create]
    set mixed [dict create]
    set latest -1e9
    foreach sink [leaf_sinks] {
        lassign $sink pin driver
        if {$driver eq ""} {
            continue
        }
        set name [$driver getName]
        if {$pin eq ""} {
            dict set mixed $name 1
            continue
        }
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        dict lappend driver_sinks $name [list $pin $arrival]
    }
    set smallest [lindex [dict values $balance_cells] end]
    set inserted 0
    dict for {name sinks} $driver_sinks {
        if {[string match clock_trunk_* $name]} {
            continue
        }
        set early {}
        set early_latest -1e9
        set all_latest -1e9
        foreach sink $sinks {
            lassign $sink pin arrival
            set all_latest [expr {max($all_latest, $arrival)}]
            if {$latest - $balance_window - $arrival >= $smallest} {
                lappend early $pin
                set early_latest [expr {max($early_latest, $arrival)}]
            }
        }
        if {[llength $early] == 0} {
            continue
        }
        set deficit [expr {$latest - $balance_window - $early_latest}]
        dict for {cell delay} $balance_cells {
            if {$delay <= $deficit} {
                break
            }
        }
        set driver [$block findInst $name]
        if {[llength $early] == [llength $sinks] && ![dict exists $mixed $name]} {
            set input ""
            foreach iterm [$driver getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
                    set input $iterm
                }
            }
            if {$input eq ""} {
                continue
            }
            set loads [get_pins "$name/[[$input getMTerm] getName]"]
            lassign [pin_location $input] x y
        } else {
            set cell $balance_split_cell
            set loads [get_pins $early]
            lassign [pin_location [lindex [$driver getITerms] 0]] x y
        }
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name clock_balance -net_name clock_balance_net
        incr inserted
    }
    detailed_placement
    estimate_parasitics -placement
    measure_sinks "balance round $round, $inserted cells"
    if {$inserted == 0} {
        break
    }
}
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

# Clock trees

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_tree.tcl
load_design placed
define_corner_scenes {ss ff}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_inverter sky130_fd_sc_hd__clkinv_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set small_tree_buffer sky130_fd_sc_hd__clkbuf_16
set tap_rows 4
set tap_columns 4
set gate_group_size 8
set buffer_group_size 12
set group_span 50.0
set gate_span [expr {$gate_group_span eq "" ? $group_span : $gate_group_span}]
set leaf_size 16
set leaf_span 150.0
set sram_buffer sky130_fd_sc_hd__clkbuf_2
set hold_margin 0.1

# Price the trunk wires at their real width
# The platform's values are for met4 and met5 at minimum width on typical
# extraction. Trunk wires are double width and double spacing, and measured
# 0.19 to 0.30 fF/um on the slow extraction (the most over the SRAMs), so
# the estimate takes 0.26 fF/um and half the sheet resistance per um.
set_layer_rc -layer met4 -capacitance 2.6e-04 -resistance 7.8e-05
set_layer_rc -layer met5 -capacitance 2.6e-04 -resistance 8.9e-06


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

# Split located items into local groups
# Items are {object x y}. They are binned on a square grid of the given
# span, and each bin is cut along x into groups of at most the given size.
# With merging, a group of under a quarter of that size, which would run
# ahead of the others, joins the nearest group that has room for it.
proc local_groups {items span size {merge 0}} {
    set bins [dict create]
    foreach item $items {
        lassign $item object x y
        dict lappend bins "[expr {int($x / $span)}] [expr {int($y / $span)}]" $item
    }
    set groups {}
    dict for {key members} $bins {
        set members [lsort -real -index 1 $members]
        set count [expr {int(ceil([llength $members] / double($size)))}]
        set per [expr {int(ceil([llength $members] / double($count)))}]
        for {set start 0} {$start < [llength $members]} {incr start $per} {
            lappend groups [lrange $members $start [expr {$start + $per - 1}]]
        }
    }
    set small [expr {$merge ? max(2, $size / 4) : 0}]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {[llength $group] == 0 || [llength $group] >= $small} {
            continue
        }
        lassign [centroid $group] x y
        set best -1
        set best_distance [expr {2.0 * $span}]
        for {set other 0} {$other < [llength $groups]} {incr other} {
            set candidate [lindex $groups $other]
            if {$other == $index || [llength $candidate] == 0 || [llength $candidate] + [llength $group] > $size} {
                continue
            }
            lassign [centroid $candidate] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best >= 0} {
            lset groups $best [concat [lindex $groups $best] $group]
            lset groups $index {}
        }
    }
    set result {}
    foreach group $groups {
        if {[llength $group] > 0} {
            lappend result $group
        }
    }
    return $result
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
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
set port_net [[$clock_term getNet] getName]
set core_sinks [clock_port_sinks core_clk]
set core_gated [gated_nets $core_sinks]
puts "cts: core_clk has [llength $core_sinks] sinks, [llength $core_gated] of them clock gates"

# Find free places for clock cells
# Clock cells stand in the rows, so a point over a macro or its halo moves
# to the nearest free spot outside it. The spot keeps 20 um from the halo,
# because trunk cells closer to a macro corner left the router too little
# room for their double-width wires (13 trunk faults at 4 um).
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set keep_out [expr {$macro_halo + 20.0}]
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

# Add one clock cell
# The cell is placed at the nearest free spot, takes its input from the
# given net and drives a new net of the given name.
set clock_cells {}
proc add_clock_cell {name cell input_net output_net x y} {
    global clock_cells block
    lassign [free_spot $x $y] fx fy
    make_net $output_net
    make_instance $name $cell
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "INPUT"} {
            connect_pin $input_net $name/$pin
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            connect_pin $output_net $name/$pin
        }
    }
    place_inst -name $name -location [list $fx $fy] -status PLACED
    lappend clock_cells $name
    return [list $fx $fy]
}

proc move_loads {loads net_name} {
    global block
    set net [$block findNet $net_name]
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc tap_region {x y} {
    global core_x0 core_y0 core_width core_height tap_columns tap_rows
    set column [expr {min($tap_columns - 1, max(0, int(($x - $core_x0) / $core_width * $tap_columns)))}]
    set row [expr {min($tap_rows - 1, max(0, int(($y - $core_y0) / $core_height * $tap_rows)))}]
    return "$column $row"
}

# Copy clock gates down to the leaves
# A gate whose registers spread wide would need a tree of its own behind it.
# Its registers are split instead into local groups of at most 8 within
# 50 um, and each group gets its own copy of the gate on the same enables,
# which drives the group directly. The gate is then the last leaf level.
# A sdlclkp_4 on more than about 35 fF passes 150 ps of clock-pin slew at
# the typical corner, so its groups are kept this small.
proc copy_clock_gates {sinks} {
    global block gate_cell gate_span gate_group_size
    set cloned 0
    set nested 0
    foreach iterm $sinks {
        set gate [$iterm getInst]
        if {![cell_is $gate is_clock_gate]} {
            continue
        }
        set output [output_pin $gate]
        set loads {}
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                if {[cell_is [$load getInst] is_clock_gate] || [cell_is [$load getInst] is_buffer]} {
                    incr nested
                }
                lassign [pin_location $load] x y
                lappend loads [list $load $x $y]
            }
        }
        set parts {}
        set regions [dict create]
        foreach load $loads {
            dict lappend regions [tap_region [lindex $load 1] [lindex $load 2]] $load
        }
        dict for {region members} $regions {
            set parts [concat $parts [local_groups $members $gate_span $gate_group_size]]
        }
        set index 0
        foreach part $parts {
            lassign [free_spot {*}[centroid $part]] gx gy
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
            move_loads $part $copy_net
            place_inst -name $copy -location [list $gx $gy] -status PLACED
            incr index
            incr cloned
        }
    }
    if {$nested > 0} {
        error "cts: $nested clock gate outputs drive further gates or buffers"
    }
    return $cloned
}

# Give free registers and SRAMs their leaf buffers
# Registers without a gate get a clkbuf_8 for each local group of at most
# 12 within 50 um, which passes about 100 ps at the typical corner. Each
# SRAM clock pin gets a buffer of its own next to it. The sinks must already
# be off the clock net, and the new buffers take their input from it.
proc add_leaf_buffers {sinks input_net prefix} {
    global block leaf_buffer sram_buffer group_span buffer_group_size
    set second_level {}
    set free_registers {}
    set sram_pins 0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        lassign [pin_location $iterm] x y
        if {[cell_is $inst is_clock_gate]} {
            lappend second_level [list $iterm $x $y]
        } elseif {[[$inst getMaster] isBlock]} {
            set name ${prefix}_sram_$sram_pins
            add_clock_cell $name $sram_buffer $input_net ${name}_net $x $y
            move_loads [list [list $iterm $x $y]] ${name}_net
            set buffer [$block findInst $name]
            lappend second_level [list [$buffer findITerm A] {*}[pin_location [$buffer findITerm A]]]
            incr sram_pins
        } else {
            lappend free_registers [list $iterm $x $y]
        }
    }
    set buffer_count 0
    set regions [dict create]
    foreach register $free_registers {
        dict lappend regions [tap_region [lindex $register 1] [lindex $register 2]] $register
    }
    dict for {region members} $regions {
        foreach part [local_groups $members $group_span $buffer_group_size] {
            set name ${prefix}_buffer_$buffer_count
            add_clock_cell $name $leaf_buffer $input_net ${name}_net {*}[centroid $part]
            move_loads $part ${name}_net
            set buffer [$block findInst $name]
            lappend second_level [list [$buffer findITerm A] {*}[pin_location [$buffer findITerm A]]]
            incr buffer_count
        }
    }
    puts "cts: $prefix: [llength $free_registers] free registers under $buffer_count leaf buffers, $sram_pins SRAM clock pins"
    return $second_level
}

set cloned [copy_clock_gates $core_sinks]
set core_sinks [clock_port_sinks core_clk]
puts "cts: $cloned clock gate copies, core_clk now has [llength $core_sinks] sinks"

# Take the sinks off the port net
foreach iterm $core_sinks {
    $iterm disconnect
}

# Add the leaf buffers
set second_level [add_leaf_buffers $core_sinks $port_net clock_leaf]
foreach item $second_level {
    [lindex $item 0] disconnect
}
puts "cts: [llength $second_level] second-level leaf cells"

# Give the second level its first-level inverters
# Clock gates, leaf buffers and SRAM clock buffers differ in delay by up to
# 0.2 ns, so each leaf inverter drives one kind only, and the balancing can
# delay a whole early leaf. A gate on an SRAM clock pin drives that one pin
# and runs about 0.08 ns ahead of a gate on a register group, so such gates
# are a kind of their own.
set first_level [dict create]
set inverter_count 0
set regions [dict create]
foreach item $second_level {
    set inst [[lindex $item 0] getInst]
    if {[cell_is $inst is_clock_gate]} {
        set kind gate
        foreach load [[[output_pin $inst] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set kind macro_gate
            }
        }
    } elseif {[string match *_sram_* [$inst getName]]} {
        set kind sram
    } else {
        set kind buffer
    }
    dict lappend regions "[tap_region [lindex $item 1] [lindex $item 2]] $kind" $item
}
dict for {region members} $regions {
    foreach part [local_groups $members $leaf_span $leaf_size 1] {
        set name clock_leaf_$inverter_count
        add_clock_cell $name $leaf_inverter $port_net ${name}_net {*}[centroid $part]
        move_loads $part ${name}_net
        set inverter [$block findInst $name]
        dict lappend first_level $region [list [$inverter findITerm A] {*}[pin_location [$inverter findITerm A]]]
        incr inverter_count
    }
}
foreach {region members} $first_level {
    foreach item $members {
        [lindex $item 0] disconnect
    }
}
puts "cts: $inverter_count first-level leaf inverters"

# Build the trunk
# The port sits at the southwest corner, so the trunk is a Steiner tree in
# which every tap's path runs only north and east, as long as its distance
# from the port. scripts/clock_trunk.py groups the leaf inverters under taps,
# builds that tree and chooses where inverters, buffers and pairs of
# inverters in parallel go, for the least delay to the latest tap with no
# trunk net over its load bound. A pair shares one net, which halves the
# delay per millimetre on the long runs. Taps behind an odd number of
# inverters are buffers, so every sink sees an even number.
set trunk_plan_options {--pairs --trunk-load 0.34 --pair-load 0.40 --buffer-load 0.26 --tap-load 0.22 --tap-size 4 --trunk-wire 0.27e-3 --tap-wire 0.20e-3
    --inverter-intrinsic 0.10 --inverter-slope 1.27 --buffer-intrinsic 0.40 --buffer-slope 1.10}
if {$trunk_spread > 0} {
    lappend trunk_plan_options --spread $trunk_spread \
        --strap-x [expr {$core_x0 + $strap_pitch_met4 / 2}] [expr {$strap_pitch_met4 / 2}]
    if {$trunk_strap_clearance ne ""} {
        lappend trunk_plan_options --strap-clearance $trunk_strap_clearance
    }
}
set trunk_nets [list $port_net]
set trunk_cells {}
set tap_cells {}
set tap_nets {}
lassign [free_spot $port_x [expr {$core_y0 + 8.0}]] start_x start_y
set plan_dir $build_dir/clock
file mkdir $plan_dir
set plan_input [open $plan_dir/trunk_input.txt w]
puts $plan_input [format "source %.2f %.2f" $start_x $start_y]
foreach box $blocked {
    puts $plan_input "macro [join $box]"
}
set leaf_pin_load [get_property [lindex [get_lib_pins $leaf_inverter/A] 0] capacitance]
foreach {region members} $first_level {
    foreach item $members {
        lassign $item iterm x y
        puts $plan_input [format "sink %s %.2f %.2f %.4f" [[$iterm getInst] getName] $x $y $leaf_pin_load]
    }
}
close $plan_input
puts [exec python3 scripts/clock_trunk.py $plan_dir/trunk_input.txt $plan_dir/trunk_plan.txt {*}$trunk_plan_options]

set plan [open $plan_dir/trunk_plan.txt]
while {[gets $plan line] >= 0} {
    lassign $line kind name master x y driver
    if {$kind eq "cell"} {
        set input_net [expr {$driver eq "port" ? $port_net : "${driver}_net"}]
        add_clock_cell $name $master $input_net ${name}_net $x $y
        if {[string match clock_tap_* $name]} {
            lappend tap_cells $name
            lappend tap_nets ${name}_net
        } else {
            lappend trunk_cells $name
            lappend trunk_nets ${name}_net
        }
        if {$input_net ni $trunk_nets} {
            lappend trunk_nets $input_net
        }
    } elseif {$kind eq "twin"} {
        set primary [$block findInst $driver]
        make_instance $name $master
        connect_pin [[[$primary findITerm A] getNet] getName] $name/A
        connect_pin ${driver}_net $name/Y
        place_inst -name $name -location [free_spot $x $y] -status PLACED
        lappend clock_cells $name
        lappend trunk_cells $name
    } elseif {$kind eq "sink"} {
        set tap $master
        set iterm [[$block findInst $name] findITerm A]
        $iterm connect [$block findNet ${tap}_net]
    } else {
        error "cts: cannot read '$line' in the trunk plan"
    }
}
close $plan

# Name the nets of inverter pairs
# Sign-off lists the nets with two drivers by name.
foreach name $trunk_cells {
    if {![string match *_twin $name]} {
        continue
    }
    set net [[[$block findInst $name] findITerm Y] getNet]
    set old_name [$net getName]
    $net rename [string range $old_name 0 end-4]_pair_net
    set trunk_nets [lreplace $trunk_nets [lsearch -exact $trunk_nets $old_name] [lsearch -exact $trunk_nets $old_name] [$net getName]]
}
foreach {region members} $first_level {
    foreach item $members {
        if {[[lindex $item 0] getNet] eq "NULL"} {
            error "cts: leaf inverter [[[lindex $item 0] getInst] getName] has no tap"
        }
    }
}
puts "cts: trunk has [llength $trunk_nets] nets, [llength $trunk_cells] trunk cells, [llength $tap_cells] taps, [llength $clock_cells] clock cells"


# Check the clock polarity
# Registers capture on the rising edge and the gates' latches are open while
# the clock is low, so every path from the port must pass an even number of
# inverters.
set odd 0
set sink_count 0
foreach sink [core_clock_sinks] {
    incr sink_count
    if {[lindex $sink 2] % 2 != 0} {
        incr odd
    }
}
if {$odd > 0} {
    error "cts: $odd of $sink_count core_clk sinks see an inverted clock"
}
puts "cts: $sink_count core_clk sinks, each behind an even number of inverters"

# Legalize the clock cells
detailed_placement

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
keep_net_layers $trunk_nets met4-met5

# Build the small trees of pclk and sample_clk
# Each takes the same leaves as core_clk, gate copies and leaf buffers, under
# one clkbuf_16 for each 200 um group of them, all fed from a root buffer
# next to the port. The tree builder balanced the gated branches apart from
# the free registers, 1.3 ns later on pclk and 3.9 ns on sample_clk.
foreach port {pclk sample_clk} {
    set sinks [clock_port_sinks $port]
    set cloned [copy_clock_gates $sinks]
    set sinks [clock_port_sinks $port]
    set net [[[$block findBTerm $port] getNet] getName]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set leaves [add_leaf_buffers $sinks $net ${port}_leaf]
    foreach item $leaves {
        [lindex $item 0] disconnect
    }
    set port_box [[$block findBTerm $port] getBBox]
    add_clock_cell ${port}_root $small_tree_buffer $net ${port}_root_net \
        [microns [$port_box xMin]] [microns [$port_box yMin]]
    set group_count 0
    foreach part [local_groups $leaves $leaf_span $leaf_size 1] {
        set name ${port}_branch_$group_count
        add_clock_cell $name $small_tree_buffer ${port}_root_net ${name}_net {*}[centroid $part]
        move_loads $part ${name}_net
        incr group_count
    }
    puts "cts: $port: [llength $sinks] sinks with $cloned gate copies, [llength $leaves] leaf cells under $group_count branch buffers"
}

# Mark the clock cells' nets
foreach name $clock_cells {
    [[output_pin [$block findInst $name]] getNet] setSigType CLOCK
}

set ::clock_tree_built 1
read_corner_constraints {ss ff}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

save_stage cts_tree


set taps_latest 0.0
set taps_earliest 1e9
foreach tap $tap_cells {
    set arrival [get_property [get_pins $tap/A] arrival_max_rise]
    set taps_latest [expr {max($taps_latest, $arrival)}]
    set taps_earliest [expr {min($taps_earliest, $arrival)}]
}
puts [format "cts: tap inputs from %.3f to %.3f ns (ss)" $taps_earliest $taps_latest]
lassign [report_core_tree "tree built"] earliest_pin latest_pin
foreach pin [list $latest_pin $earliest_pin] {
    report_checks -from [get_pins $pin] -scenes ss -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}

# Pad the early subtrees
# The trunk is unbalanced by design, since taps near the port have short
# paths. A tap whose sinks all arrive early gets delay cells in front of it,
# on the trunk, and then a leaf inverter whose sinks all arrive early gets
# them in front of it. Cells go in one at a time and never beyond the
# subtree's lead on the latest sink, and each round measures again. The
# delays are the cells' own at the slow corner into a clkinv_16.
set pad_steps {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.25
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.80
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.60
    sky130_fd_sc_hd__clkbuf_4 0.40
    sky130_fd_sc_hd__clkbuf_2 0.30
}
set pad_count 0


# Give a trunk delay cell's input an antenna diode
# A delay cell's input gate is a twentieth of a trunk inverter's, so a long
# met4 run to it can break the antenna ratio, and the router's cure then
# moves the trunk net onto met1 to met3, which the trunk rule forbids. The
# diode stands beside the cell on the trunk net and is held with it.
proc add_pad_diode {name net x y} {
    global block clock_cells trunk_cells trunk_pad_diode
    make_instance ${name}_diode $trunk_pad_diode
    connect_pin $net ${name}_diode/DIODE
    place_inst -name ${name}_diode -location [free_spot $x $y] -status PLACED
    lappend clock_cells ${name}_diode
    lappend trunk_cells ${name}_diode
}

proc pad_subtrees {pattern prefix window trunk} {
    global block pad_steps pad_count trunk_nets trunk_cells trunk_pad_diode
    for {set round 0} {$round < 4} {incr round} {
        lassign [subtree_lateness $pattern] latest late
        set added 0
        dict for {root arrival} $late {
            set lead [expr {$latest - $arrival - $window}]
            foreach {cell delay} $pad_steps {
                if {$delay > $lead} {
                    continue
                }
                set root_input [[$block findInst $root] findITerm A]
                set input_net [[$root_input getNet] getName]
                set name ${prefix}_$pad_count
                lassign [pin_location $root_input] x y
                add_clock_cell $name $cell $input_net ${name}_net $x $y
                $root_input disconnect
                $root_input connect [$block findNet ${name}_net]
                [$block findNet ${name}_net] setSigType CLOCK
                if {$trunk} {
                    lappend trunk_nets ${name}_net
                    lappend trunk_cells $name
                    assign_ndr -ndr clock_trunk_guides -net ${name}_net
                    keep_net_layers [list ${name}_net] met4-met5
                    if {[info exists trunk_pad_diode]} {
                        add_pad_diode $name $input_net $x $y
                    }
                }
                incr pad_count
                incr added
                break
            }
        }
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
        report_core_tree "$added delay cells in front of $pattern"
    }
}

pad_subtrees clock_tap_* clock_trunk_pad 0.25 1
pad_subtrees {clock_leaf_[0-9]*} clock_leaf_pad 0.15 0

# Balance the leaves by cell size
# A leaf cell whose sinks all arrive over 0.3 ns before the latest takes the
# next slower size, level by level, so no delay cell is added. A change that
# brings its sinks within 0.1 ns of the latest, its output slew over 0.38 ns
# or a sink's slew over 0.21 ns is taken back, since the routed wires add to
# all three. 0.21 ns here is about 125 ps at the typical corner, under its
# 150 ps clock-pin limit. Taps keep their size, because a slowed tap became
# the latest path once routed.
set cell_steps {
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
    {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
    {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2}
}
set balance_window [expr {$leaf_size_window eq "" ? 0.3 : $leaf_size_window}]
set balance_guard 0.1
set slew_limit 0.38
set sink_slew_limit 0.21

proc next_size {master} {
    global cell_steps
    foreach steps $cell_steps {
        set index [lsearch -exact $steps $master]
        if {$index >= 0 && $index + 1 < [llength $steps]} {
            return [lindex $steps [expr {$index + 1}]]
        }
    }
    return ""
}

proc output_slew {name} {
    global block
    set inst [$block findInst $name]
    return [get_property [get_pins $name/[[[output_pin $inst] getMTerm] getName]] slew_max]
}

foreach {level depth} {"first level" end-1 "second level" end "second level" end} {
    set subtree_late [dict create]
    set subtree_pins [dict create]
    set latest -1e9
    foreach sink [core_clock_sinks] {
        lassign $sink pin driver inversions path
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set cell [lindex $path $depth]
        if {$cell eq ""} {
            set cell $driver
        }
        if {![dict exists $subtree_late $cell] || $arrival > [dict get $subtree_late $cell]} {
            dict set subtree_late $cell $arrival
        }
        dict lappend subtree_pins $cell $pin
    }
    set changed {}
    dict for {cell late} $subtree_late {
        if {$latest - $late <= $balance_window} {
            continue
        }
        set inst [$block findInst $cell]
        set master [[$inst getMaster] getName]
        set next [next_size $master]
        if {$next ne ""} {
            replace_cell $inst $next
            lappend changed [list $cell $master]
        }
    }
    estimate_parasitics -placement
    set undone 0
    foreach change $changed {
        lassign $change cell master
        set late -1e9
        set sink_slew 0.0
        foreach pin [dict get $subtree_pins $cell] {
            set late [expr {max($late, [get_property [get_pins $pin] arrival_max_rise])}]
            set sink_slew [expr {max($sink_slew, [get_property [get_pins $pin] slew_max])}]
        }
        if {[output_slew $cell] > $slew_limit || $sink_slew > $sink_slew_limit || $late > $latest - $balance_guard} {
            replace_cell [$block findInst $cell] $master
            incr undone
        }
    }
    if {$undone > 0} {
        estimate_parasitics -placement
    }
    report_core_tree "balance $level, [expr {[llength $changed] - $undone}] cells slower"
}

# Legalize and hold the clock cells
detailed_placement
foreach name $clock_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
if {[info exists trunk_pin_clearance]} {
    source flow/trunk_pins.tcl
    hold_trunk_pins_off_straps [concat $trunk_cells $tap_cells] $trunk_nets $trunk_pin_clearance
    detailed_placement
}
set_dont_touch [get_cells $clock_cells]
estimate_parasitics -placement
lassign [report_core_tree "balanced"] earliest_pin latest_pin
foreach pin [list $latest_pin $earliest_pin] {
    report_checks -from [get_pins $pin] -scenes ss -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}
report_corner_slack {ss ff} "cts: after the tree"

# Repair timing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_corner_slack {ss ff} "cts: after repair"
report_core_tree "after repair"

# Put the full trunk rule back
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

save_stage cts

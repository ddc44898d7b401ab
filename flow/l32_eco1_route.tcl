# Release 2.1 routing of the changed nets on met1 to met3

source flow/setup.tcl
source flow/l32_eco1_common.tcl

foreach name {L32E_SCRATCH_DEF L32E_NETS L32E_WORK L32E_REPORT_DIR} {
    if {![info exists ::env($name)]} {
        error "l32_eco1_route: $name is not set"
    }
}
set def_file $::env(L32E_SCRATCH_DEF)
set net_file $::env(L32E_NETS)
set work_dir $::env(L32E_WORK)
set report_dir $::env(L32E_REPORT_DIR)
set plan_only [expr {[info exists ::env(L32E_PLAN_ONLY)] && $::env(L32E_PLAN_ONLY)}]
if {!$plan_only} {
    foreach name {L32E_BASE_DEF L32E_KEPT L32E_ROUTED} {
        if {![info exists ::env($name)]} {
            error "l32_eco1_route: $name is not set"
        }
    }
    set out_file $::env(L32E_ROUTED)
    file delete -force $out_file
}
set layers met1-met3
set diode_cell sky130_fd_sc_hd__diode_2
file mkdir $work_dir $report_dir
file delete -force $work_dir/scratch.def

# Read the scratch layout
# It holds the kept nets' wiring and a branch net for each pin that a kept
# net gains. It is read from DEF, since holding the wiring of a design read
# from a database is known to crash the router.
read_def $def_file
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# Read the nets to route
set eco_nets [dict create]
set handle [open $net_file]
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "l32_eco1_route: net $name is not in $def_file"
    }
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getNonDefaultRule] ne "NULL"} {
        error "l32_eco1_route: net $name is special, has wiring or a rule"
    }
    dict set eco_nets $name $net
}
close $handle
puts "l32_eco1_route: [dict size $eco_nets] nets to route"

# Sum up the special wiring of a net
proc special_wiring_sum {net} {
    set text {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            append text "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "
        }
    }
    return [zlib crc32 $text]
}

# Find the extra spacing of a non-default rule on each layer
proc rule_margins {rule} {
    set margins [dict create]
    if {$rule eq "NULL"} {
        return $margins
    }
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$margin > 0} {
            dict set margins [$layer getName] $margin
        }
    }
    return $margins
}

# Hold every other net as special wiring
# The router moves the regular wires of other nets, even fixed ones, but
# leaves special wiring alone. A held net loses its non-default rule, so
# the metal of a trunk net is grown by the rule's extra spacing, which then
# keeps new wires at the trunk's double spacing.
set start [clock milliseconds]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set via_origins [dict create]
set held [dict create]
set boxes 0
set grown 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    set margins [rule_margins [$net getNonDefaultRule]]
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        incr boxes
        if {![$shape isVia]} {
            set layer [$shape getTechLayer]
            set margin [expr {[dict exists $margins [$layer getName]] ? [dict get $margins [$layer getName]] : 0}]
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
            incr grown [expr {$margin > 0}]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        if {![dict exists $via_origins $via]} {
            set box [$via getBBox]
            dict set via_origins $via [list [$box xMin] [$box yMin]]
        }
        lassign [dict get $via_origins $via] dx dy
        set x [expr {[$shape xMin] - $dx}]
        set y [expr {[$shape yMin] - $dy}]
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ![dict exists $margins [$layer getName]]} {
                continue
            }
            set margin [dict get $margins [$layer getName]]
            odb::dbSBox_create $swire $layer [expr {$x + [$box xMin] - $margin}] [expr {$y + [$box yMin] - $margin}] \
                [expr {$x + [$box xMax] + $margin}] [expr {$y + [$box yMax] + $margin}] NONE
            incr grown
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    $net setDoNotTouch 1
    dict set held [$net getName] [special_wiring_sum $net]
}
puts [format "l32_eco1_route: %d nets held as special wiring with %d shapes in %.1f s, %d shapes grown for their rule" \
    [dict size $held] $boxes [expr {([clock milliseconds] - $start) / 1000.0}] $grown]
if {[llength $unrouted]} {
    error "l32_eco1_route: [llength $unrouted] nets have pins but neither wiring nor a place in the list (first: [lindex $unrouted 0])"
}

# Keep the changed nets to met1 to met3
# met4 and met5 carry the clock trunk and the grid, whose masks stay as
# they are. The layer range is set on the nets alone, because global
# routing refuses a range below the SRAMs' pins on met4.
set_routing_layers -signal $signal_layers
foreach layer {met1 met2 met3 met4 met5} {
    set_global_routing_layer_adjustment $layer 0.0
}
keep_net_layers [lmap name [dict keys $eco_nets] {plain_name $name}] $layers

# Route globally
route_globally -congestion_report_file $work_dir/congestion.rpt -verbose
report_wire_length -net [dict keys $eco_nets] -global_route -file $work_dir/global_length.txt
set planned_length [dict create]
set handle [open $work_dir/global_length.txt]
foreach line [lrange [split [read $handle] \n] 1 end] {
    if {[llength $line] >= 3} {
        dict set planned_length [plain_name [lindex $line 1]] [lindex $line 2]
    }
}
close $handle

# Write the planned lengths
set handle [open $report_dir/planned_length.txt w]
dict for {name length} $planned_length {
    puts $handle "$name $length"
}
close $handle
puts "l32_eco1_route: planned lengths of [dict size $planned_length] nets in $report_dir/planned_length.txt"
if {$plan_only} {
    exit 0
}

# Mend antennas with metal alone
# No diode or other cell may be added, and the bridges stay within met1 to
# met3 with the routes. Only the nets routed anew are counted here: a kept
# net lies open at its window in this layout, and a branch ends on a pin
# without diffusion, so both are judged on the joined layout.
proc antenna_faults {file} {
    global eco_nets
    check_antennas -report_file $file
    set handle [open $file]
    set names [lmap {match name} [regexp -all -inline -line {^Net: (\S+)} [read $handle]] {set name}]
    close $handle
    return [lmap name $names {expr {[dict exists $eco_nets $name] && ![string match eco_branch_* $name] ? $name : [continue]}}]
}

set start [clock milliseconds]
repair_antennas $diode_cell -ratio_margin 30 -jumper_only
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas \
    -output_drc $work_dir/route_drc.rpt -verbose 1
set antenna_nets [antenna_faults $work_dir/antenna.rpt]
for {set round 1} {[llength $antenna_nets] > 0 && $round <= 3} {incr round} {
    repair_antennas $diode_cell -ratio_margin 30 -jumper_only
    detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas \
        -output_drc $work_dir/route_drc.rpt -verbose 1
    set antenna_nets [antenna_faults $work_dir/antenna.rpt]
    puts "l32_eco1_route: [llength $antenna_nets] antenna violations on the nets routed anew after repair round $round"
}
set antenna_count [llength $antenna_nets]
puts [format "l32_eco1_route: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Check that the route added no cell
if {[llength [$block getInsts]] != $start_insts} {
    error "l32_eco1_route: the route left [llength [$block getInsts]] cells where $start_insts stood"
}

# Count the router's violations on the routed nets
set handle [open $work_dir/route_drc.rpt]
set drc_total 0
set drc_count 0
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc_total
    } elseif {[regexp {^\s*srcs:} $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {[dict exists $eco_nets $name]} {
                incr drc_count
                break
            }
        }
    }
}
close $handle
puts "l32_eco1_route: $drc_count routing violations on the routed nets, $drc_total in all, listed in $work_dir/route_drc.rpt"

# Check the held wiring and the layers of the routed nets
set moved {}
dict for {name sum} $held {
    if {[special_wiring_sum [$block findNet $name]] != $sum} {
        lappend moved $name
    }
}
puts "l32_eco1_route: [expr {[dict size $held] - [llength $moved]}] of [dict size $held] held nets unchanged"
set high {}
set shape [odb::dbShape]
dict for {name net} $eco_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend high "$name (no wire)"
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {li1 met1 met2 met3}} {
            lappend high "$name ($layer)"
            break
        }
    }
}
puts "l32_eco1_route: [expr {[dict size $eco_nets] - [llength $high]}] of [dict size $eco_nets] routed nets on met1 to met3 alone"

# Measure the routed nets
report_wire_length -net [dict keys $eco_nets] -detailed_route -file $work_dir/wire_length.txt
puts "l32_eco1_route: $antenna_count antenna violations on the nets routed anew, all listed in $work_dir/antenna.rpt\
    [lrange $antenna_nets 0 4]"

# Release the held nets
# Their wiring comes back from the patched layout in the join, so the
# scratch layout keeps only their connections.
dict for {name sum} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $net setDoNotTouch 0
}
write_def $work_dir/scratch.def

# Stop on any fault
if {$drc_count > 0 || $antenna_count > 0 || [llength $moved] > 0 || [llength $high] > 0} {
    error "l32_eco1_route: FAIL $drc_count routing violations, $antenna_count antenna violations\
        (nets: [lrange $antenna_nets 0 4]), [llength $moved] held nets changed (first: [lindex $moved 0]),\
        [llength $high] nets off met1 to met3 (first: [lindex $high 0])"
}

# Join the routed nets and branches into the base layout
exec python3 scripts/eco_keep_wiring.py join $::env(L32E_BASE_DEF) $work_dir/scratch.def $net_file $::env(L32E_KEPT) \
    $out_file >@ stdout 2>@ stderr
exec python3 scripts/def_splice.py compare $::env(L32E_BASE_DEF) $out_file $out_file.nets >@ stdout 2>@ stderr
puts "l32_eco1_route: wrote $out_file"

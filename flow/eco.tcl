# Timing ECO on the routed layout

source flow/setup.tcl
source flow/corners.tcl
load_design final
set ::clock_tree_built 1
define_corner_scenes {ss ff}
foreach name {ss ff} {
    read_spef -corner $name $pnr_dir/final_$name.spef
}
set_propagated_clock [all_clocks]

# Free the scan ports
# The functional constraints hold scan_en and scan_mode at 0, which hides
# the shift paths from the repairs: the slew of the scan_en tree, and hold
# from the last flop of each chain through the scan_mode gate to scan_out.
unset_case_analysis [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]
set hold_margin 0.05
set diode_cell sky130_fd_sc_hd__diode_2
set report_dir $build_dir/reports
file mkdir $report_dir

# Find the pins over a slew guard
# Sign-off extracts the wires with rules of its own and can read a few
# percent more slew than the flow's extraction, so a variant may set a guard
# under the constraints' 1.0 ns limit. The limit is set back afterwards.
proc guard_violators {guard} {
    set_max_transition $guard [current_design]
    with_output_to_variable report {report_check_types -max_slew -violators}
    set_max_transition 1.0 [current_design]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

# Give a net's driver the next larger size of its kind
# Clock nets are left to the clock tree stages.
proc upsize_driver {pin_name} {
    global block
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] == 0} {
        return 0
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
            continue
        }
        set next ""
        set next_size 1000
        foreach cell [get_lib_cells -quiet ${base}_*] {
            set name [get_name $cell]
            if {[regexp {_([0-9]+)$} $name -> other] && $other > $size && $other < $next_size && ![get_property $cell dont_use]} {
                set next $name
                set next_size $other
            }
        }
        if {$next ne ""} {
            replace_cell [$block findInst [get_full_name $inst]] $next
            return 1
        }
    }
    return 0
}

# Repair in rounds
# Each round repairs what the extracted wires show and routes the changes.
# A variant may allow more than one round, each timed on a new extraction,
# since a rerouted repair buffer can detour and break the slew limit again.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        dict for {name corner} $corners {
            if {$name in {ss ff}} {
                extract_parasitics -ext_model_file [lindex $corner 3]
                write_spef $pnr_dir/eco_$name.spef
            }
        }
        foreach name {ss ff} {
            read_spef -corner $name $pnr_dir/eco_$name.spef
        }
    }

    # Decide whether a round is needed
    set setup [expr {min([worst_slack -scene ss -max], [worst_slack -scene ff -max])}]
    set hold [expr {min([worst_slack -scene ss -min], [worst_slack -scene ff -min])}]
    set slew_faults [sta::max_slew_violation_count]
    set cap_faults [sta::max_capacitance_violation_count]
    set guard_pins [expr {$eco_slew_guard > 0 ? [guard_violators $eco_slew_guard] : {}}]
    puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance faults" $setup $hold $slew_faults $cap_faults]
    if {$eco_slew_guard > 0} {
        puts "eco: [llength $guard_pins] pins over the slew guard of $eco_slew_guard ns"
    }
    if {$setup >= 0 && $hold >= 0 && $slew_faults == 0 && $cap_faults == 0 && [llength $guard_pins] == 0} {
        puts "eco: nothing to repair"
        break
    }

    # Record the cells as they stand
    if {$round == 1} {
        remove_fillers
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    # Repair on the extracted wires
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    if {$eco_slew_guard > 0} {
        set upsized 0
        set nets_seen {}
        foreach pin [guard_violators $eco_slew_guard] {
            set net [get_full_name [get_nets -quiet -of_objects [get_pins -quiet $pin]]]
            if {$net ni $nets_seen} {
                lappend nets_seen $net
                incr upsized [upsize_driver $pin]
            }
        }
        puts "eco: $upsized drivers upsized under the slew guard"
    }

    # Place the new and resized cells only
    # Every other cell is locked while the rows are legalized, so the routed
    # wires to it stay valid.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
        }
    }
    puts "eco: [llength $changed] new or resized cells"

    # Rip up the nets of changed and moved cells
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
        if {$inst in $changed || $moved} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    # Route the changed nets and repair their antennas
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/antenna_eco.rpt
    global_connect
}

save_stage eco

# Clock balance on the extracted layout

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_tree.tcl
load_design route
set ::clock_tree_built 1
define_corner_scenes {ss tt ff}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set diode_cell sky130_fd_sc_hd__diode_2
set skew_goal 0.5
set aim 0.15
set guard 0.10
set rounds 3
set pad_lead [expr {$balance_pad_lead eq "" ? $skew_goal - $aim : $balance_pad_lead}]

# Delay cells in front of a leaf inverter, with their delay at the slow
# corner, aged, into a clkinv_16 from the Liberty tables. Each one is timed
# once it is in and taken back if it makes its subtree the latest.
set pad_steps {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.44
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.97
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.76
    sky130_fd_sc_hd__clkbuf_4 0.46
    sky130_fd_sc_hd__clkbuf_2 0.35
}

# Extract every corner and time on it
proc extract_corners {label} {
    global corners pnr_dir
    dict for {name corner} $corners {
        extract_parasitics -ext_model_file [lindex $corner 3]
        write_spef $pnr_dir/balance_$name.spef
    }
    dict for {name corner} $corners {
        read_spef -corner $name $pnr_dir/balance_$name.spef
    }
    return [report_core_tree $label]
}

# Find each leaf cell's latest sink and worst sink slew
proc leaf_figures {} {
    set figures [dict create]
    set latest -1e9
    set earliest 1e9
    foreach sink [core_clock_sinks] {
        lassign $sink pin driver inversions path
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set slew [get_property [get_pins $pin] slew_max]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        foreach cell [list [lindex $path end-1] [lindex $path end]] {
            if {![dict exists $figures $cell]} {
                dict set figures $cell [list $arrival $slew]
            } else {
                lassign [dict get $figures $cell] late worst
                dict set figures $cell [list [expr {max($late, $arrival)}] [expr {max($worst, $slew)}]]
            }
        }
    }
    return [list $latest $earliest $figures]
}

# Balance, route the changes and extract again
remove_fillers
for {set round 0} {$round <= $rounds} {incr round} {
    extract_corners "balance round $round, extracted"
    lassign [leaf_figures] latest earliest figures
    if {$latest - $earliest <= $skew_goal || $round == $rounds} {
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    # Pad the early leaf inverters, then the early second-level cells
    # A delay cell goes in front of a leaf inverter whose sinks all arrive
    # early, for no more than the lead less the aim. The leaves are then
    # measured again, and a gate or leaf buffer whose sinks still arrive
    # over the goal before the latest gets one in front of its clock pin.
    set padded 0
    foreach level {leaf second} {
        if {$level eq "second" && $padded > 0} {
            lassign [leaf_figures] latest earliest figures
        }
        dict for {cell figure} $figures {
            lassign $figure late slew
            set lead [expr {$latest - $late}]
            set inst [$block findInst $cell]
            if {$level eq "leaf"} {
                if {![regexp {^clock_leaf_[0-9]+$} $cell] || $lead <= $pad_lead} {
                    continue
                }
                set pin A
            } else {
                if {$inst eq "NULL" || [regexp {^clock_leaf_[0-9]+$} $cell] || [string match clock_balance_* $cell] || $lead <= $skew_goal} {
                    continue
                }
                set pin [expr {[cell_is $inst is_clock_gate] ? "CLK" : "A"}]
            }
            foreach {pad delay} $pad_steps {
                if {$delay > $lead - $aim} {
                    continue
                }
                set clock_input [$inst findITerm $pin]
                set input_net [$clock_input getNet]
                set before_arrival [get_property [get_pins $cell/$pin] arrival_max_rise]
                $inst setDoNotTouch 0
                set name clock_balance_pad_${round}_$padded
                make_instance $name $pad
                make_net ${name}_net
                connect_pin [$input_net getName] $name/A
                $clock_input disconnect
                $clock_input connect [$block findNet ${name}_net]
                connect_pin ${name}_net $name/X
                [$block findNet ${name}_net] setSigType CLOCK
                place_inst -name $name -location [pin_location $clock_input] -status PLACED

                # Take the cell back if it makes the subtree the latest
                set added [expr {[get_property [get_pins $cell/$pin] arrival_max_rise] - $before_arrival}]
                if {$late + $added > $latest - $guard} {
                    $clock_input disconnect
                    $clock_input connect $input_net
                    odb::dbInst_destroy [$block findInst $name]
                    odb::dbNet_destroy [$block findNet ${name}_net]
                    $inst setDoNotTouch 1
                    continue
                }
                $inst setDoNotTouch 1
                [$block findInst $name] setDoNotTouch 1
                incr padded
                break
            }
        }
    }
    puts "balance: round $round: $padded delay cells in front of leaf inverters and second-level cells"
    if {$padded == 0} {
        break
    }

    # Make room beside the delay cells
    # Routing filled the rows with decap, so the decap within 10 um of each
    # new cell is taken out; finishing fills the gaps again.
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clock_balance_pad_${round}_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set reach [expr {10 * $dbu}]
        foreach other [$block getInsts] {
            if {![string match sky130_fd_sc_hd__decap_* [[$other getMaster] getName]]} {
                continue
            }
            set box [$other getBBox]
            if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
                odb::dbInst_destroy $other
                incr removed
            }
        }
    }
    puts "balance: round $round: $removed decap cells taken out for room"

    # Place the new cells only
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
            }
        } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
        } else {
            $inst setPlacementStatus FIRM
        }
    }

    # Route the touched nets again
    global_route -start_incremental
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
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
    puts "balance: round $round: [llength $changed] cells changed, [dict size $touched] nets to route again"
    global_route -end_incremental
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route -output_drc $report_dir/balance_drc_$round.rpt -verbose 1
}
check_antennas -report_file $report_dir/antenna_balance.rpt
global_connect
report_corner_slack {ss tt ff} "balance: extracted"

save_stage balance

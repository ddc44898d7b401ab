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

# Decide whether a round is needed
set setup [expr {min([worst_slack -scene ss -max], [worst_slack -scene ff -max])}]
set hold [expr {min([worst_slack -scene ss -min], [worst_slack -scene ff -min])}]
set slew_faults [sta::max_slew_violation_count]
set cap_faults [sta::max_capacitance_violation_count]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance faults" $setup $hold $slew_faults $cap_faults]
if {$setup >= 0 && $hold >= 0 && $slew_faults == 0 && $cap_faults == 0} {
    puts "eco: nothing to repair"
    save_stage eco
    return
}

# Record the cells as they stand
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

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

save_stage eco

# Trunk repair on the routed layout

source flow/setup.tcl
load_design eco
set block [ord::get_db_block]
set report_dir $build_dir/reports
set diode_cell sky130_fd_sc_hd__diode_2

# Read the faulty trunk nets from the trunk check's log
# Each fault line names the trunk net it lies on.
set faulty {}
set windows {}
set log [open $::env(TRUNK_FAULTS)]
while {[gets $log line] >= 0} {
    if {![regexp {^check_trunk: FAIL ([^ (]\S*) (is|has|corner) } $line -> name]} {
        continue
    }
    if {[regexp {\(([-0-9.]+) ([-0-9.]+)\)-\(([-0-9.]+) ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend windows [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {near \(([-0-9.]+) ([-0-9.]+)\)} $line -> x0 y0]} {
        lappend windows [list $x0 $y0 $x0 $y0]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "trunk_repair: the check names $name, which is no net"
    }
    if {$name ni $faulty} {
        lappend faulty $name
    }
}
close $log
if {[llength $faulty] == 0} {
    error "trunk_repair: the check log names no faulty trunk net"
}
puts "trunk_repair: routing [llength $faulty] trunk nets again: [join $faulty]"

# Free the room around each fault
# The nets of the cells within 8 um of a fault are routed again after the
# trunk has taken its path there.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {8.0 * $dbu}]
set neighbours {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] < $x0 * $dbu - $margin || [$box xMin] > $x1 * $dbu + $margin ||
            [$box yMax] < $y0 * $dbu - $margin || [$box yMin] > $y1 * $dbu + $margin} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL" && [$net getName] ni $neighbours} {
                lappend neighbours [$net getName]
            }
        }
        break
    }
}
puts "trunk_repair: [llength $neighbours] nets of cells beside the faults are routed again too"

# Take out their wires and route them again
# The nets keep their layers and double-width rule. Global routing works
# with the met4-only copy of the rule, as in the routing stage, and
# detailed routing with the full rule, the trunk nets first. Each round
# takes its own router seed, since the same seed gives the same wires. Fill comes out for the diodes that
# antenna repair may add, and finishing puts it back, as after the timing
# ECO.
remove_fillers
foreach name $faulty {
    assign_ndr -ndr clock_trunk_guides -net $name
}
keep_net_layers $faulty met4-met5
set_routing_layers -signal $signal_layers -clock met4-met5
global_route -start_incremental
foreach name [concat $faulty $neighbours] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach name $faulty {
    assign_ndr -ndr clock_trunk -net $name
}
repair_antennas $diode_cell -ratio_margin 30
set seed [expr {[info exists ::env(TRUNK_REPAIR_SEED)] ? $::env(TRUNK_REPAIR_SEED) : 0}]
detailed_route -output_drc $report_dir/trunk_repair_drc.rpt -verbose 1 -first_nets $faulty -no_timing -or_seed $seed
check_antennas -report_file $report_dir/antenna_trunk_repair.rpt
global_connect

save_stage eco

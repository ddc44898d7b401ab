# Placement

set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place globally
# Timing-driven placement buffers and sizes the worst paths as it goes.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Seat the read capture registers at the SRAM pins
# Each dout pin may carry 27.6 fF, about 100 um of wire, so the register that
# takes it stands just outside the halo in front of the pin. Global placement
# pulls these registers toward their loads instead; they are moved back
# before legalization.
proc seat_capture_registers {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set gap [expr {int(round($halo * $dbu)) + 2 * $row_height}]
    set seated 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMax] + $gap}]
            } else {
                set y [expr {[$box yMin] - $gap}]
            }
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match sky130_fd_sc_hd__sdf* $master] && [[$sink getMTerm] getName] eq "D"} {
                        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
                        incr seated
                    } elseif {[regexp {__(clk)?(buf|inv)_} $master] && [[$sink getMTerm] getName] eq "A"} {
                        $inst setLocation $x $y
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend nets [$output getNet]
                            }
                        }
                    }
                }
            }
        }
    }
    puts "place: $seated read capture registers seated at their SRAM pins"
}
seat_capture_registers $macro_halo

# Stitch the scan chains by location
gather_synchronisers $scan_sync_patterns
scan_stitch $scan_sync_patterns
save_stage global
if {$place_stop eq "global"} {
    return
}

# Remove the channel blockages
# They only steer global placement. Taps stand under them, which the
# placement check would count as faults from here on.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Give each tie load a tie cell of its own
# A variant may set a gap from tie to load; with none the ties stay as
# synthesis made them.
if {$tie_separation > 0} {
    repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/LO
    repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/HI
}

# Buffer the ports
# Every port that switches gets a buffer of its own between it and the
# logic. Clock ports and ports under case analysis are left out.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_nets

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage placed

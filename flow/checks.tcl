# Flow checks

# Fail on any gap in the constraints
# Every endpoint must be timed and every port must have its delay, but for
# the asynchronous inputs, which a set_max_delay bounds instead.
proc check_constraints {} {
    global asynchronous_inputs
    with_output_to_variable found {
        check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
    }
    set gaps {}
    set listed 0
    foreach line [split $found "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {input ports missing set_input_delay} $line]} {
            set listed 1
            continue
        }
        if {$listed && [llength $line] == 1} {
            if {$line ni $asynchronous_inputs} {
                lappend gaps "input $line has no delay"
            }
            continue
        }
        set listed 0
        lappend gaps $line
    }
    if {[llength $gaps]} {
        puts [join $gaps "\n"]
        error "checks: the constraints leave gaps"
    }
    puts "checks: every endpoint and port is constrained"
}

# Fail on a macro that is not legal
# Each macro is fixed, inside the core, on the manufacturing grid, and
# overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "checks: macro $name is not fixed"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "checks: macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            error "checks: macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "checks: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    puts "checks: [llength $boxes] macros fixed, inside the core, on grid, apart"
}

# Fail on an unconnected supply
# Every supply pin of every instance is on its net, and each net's grid is
# one connected piece that reaches its block pins.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr open
            }
        }
    }
    if {$open} {
        error "checks: $open supply pins unconnected"
    }
    foreach net {VPWR VGND} {
        check_power_grid -net $net -floorplanning
    }
    puts "checks: every supply pin is connected and both grids are whole"
}

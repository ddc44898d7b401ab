# Clock tree walks and reports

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

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no output"
}

# Walk the core clock tree
# Each sink comes back with its driver, the number of inverters on its path
# from the port and the clock cells on that path.
proc core_clock_sinks {} {
    global block
    set result {}
    set pending [list [list [[$block findBTerm core_clk] getNet] 0 {}]]
    set visited {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions path
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [[$iterm getInst] getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set inverter [cell_is $inst is_inverter]
            if {$inverter || [cell_is $inst is_buffer] || [cell_is $inst is_clock_gate]} {
                if {[cell_is $inst is_clock_gate] && $inversions % 2 != 0} {
                    error "clock: clock gate [$inst getName] sees an inverted clock"
                }
                set net_out [[output_pin $inst] getNet]
                if {$net_out ne "NULL"} {
                    lappend pending [list $net_out [expr {$inversions + $inverter}] [concat $path [list [$inst getName]]]]
                }
            } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend result [list "[$inst getName]/[[$iterm getMTerm] getName]" $driver $inversions $path]
            }
        }
    }
    return $result
}

# Report the core_clk sinks at the slow corner
proc report_core_tree {label} {
    set latest -1e9
    set earliest 1e9
    set worst_slew 0.0
    foreach sink [core_clock_sinks] {
        set pin [lindex $sink 0]
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property [get_pins $pin] slew_max])}]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin $pin
        }
    }
    puts [format "clock: %s: core_clk sinks from %.3f to %.3f ns, skew %.3f ns (ss)" $label $earliest $latest [expr {$latest - $earliest}]]
    puts [format "clock: latest sink %s, earliest %s, sink slew up to %.3f ns" $latest_pin $earliest_pin $worst_slew]
    return [list $earliest_pin $latest_pin]
}

# Find the latest sink under each subtree root
proc subtree_lateness {pattern} {
    set late [dict create]
    set latest -1e9
    foreach sink [core_clock_sinks] {
        lassign $sink pin driver inversions path
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set root [lsearch -inline -glob $path $pattern]
        if {![dict exists $late $root] || $arrival > [dict get $late $root]} {
            dict set late $root $arrival
        }
    }
    return [list $latest $late]
}

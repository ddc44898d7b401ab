# Clock tree check

source flow/setup.tcl
source flow/corners.tcl

set corner $::env(CHECK_CORNER)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$pnr_dir/final.def"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$pnr_dir/final_$corner.spef"}]
set late_pin_ns [expr {[info exists ::env(CHECK_LATE_PIN_NS)] ? $::env(CHECK_LATE_PIN_NS) : 0.0}]
set skew_limit 0.6
set insertion_limit 3.5
set transition_limit 0.5
set clock_name core_clk
set pin_slew_limits {tt 0.150}

# Load the layout at one corner
foreach file [list $def_file $spef_file] {
    if {![file exists $file]} {
        error "check_clock_tree: $file is missing"
    }
}
read_def $def_file
set ::clock_tree_built 1
define_corner_scenes [list $corner]
read_spef $spef_file
set_propagated_clock [all_clocks]

# Find the sinks
# The clock is traced from its port through buffers, inverters and clock
# gates to every register and SRAM clock pin.
set block [ord::get_db_block]
set lib_cell_cache [dict create]
proc lib_property {master property} {
    global lib_cell_cache
    set key "[$master getName] $property"
    if {![dict exists $lib_cell_cache $key]} {
        set value 0
        if {![$master isBlock]} {
            set value [get_property [lindex [get_lib_cells [$master getName]] 0] $property]
        }
        dict set lib_cell_cache $key $value
    }
    return [dict get $lib_cell_cache $key]
}

set sinks {}
set tree_pins {}
set pending [list [[$block findBTerm $clock_name] getNet]]
set seen [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[lib_property $master is_buffer] || [lib_property $master is_inverter] || [lib_property $master is_clock_gate]} {
            lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $sinks] == 0} {
    error "check_clock_tree: no sink found on $clock_name"
}
puts "check_clock_tree: $corner: [llength $sinks] sinks of $clock_name"

# Inject a late pin
# The self-test adds a wire delay in front of one sink, which the check must
# then report.
if {$late_pin_ns > 0} {
    set victim [get_pins [lindex $sinks 0]]
    set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $victim $late_pin_ns
    puts "check_clock_tree: $corner: [lindex $sinks 0] made $late_pin_ns ns late"
}

# Measure arrival at every sink
set earliest 1e9
set latest -1e9
set earliest_pin ""
set latest_pin ""
set unclocked 0
foreach name $sinks {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
        incr unclocked
        puts "check_clock_tree: $corner: no clock arrival at $name"
        continue
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
}
set skew [expr {$latest - $earliest}]

# Measure the clock transition
# Every sink and every input along the tree is held to the clock limit.
set worst_slew 0.0
set worst_slew_pin ""
foreach name [concat $sinks $tree_pins] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
    }
}

# Measure the clock-pin slew
# At the typical corner every register and SRAM clock pin of every clock is
# held to the sign-off limit of 150 ps.
set pin_slew_over 0
set worst_pin_slew 0.0
set worst_pin_slew_pin ""
if {[dict exists $pin_slew_limits $corner]} {
    set pin_slew_limit [dict get $pin_slew_limits $corner]
    set clock_pins [all_registers -clock_pins]
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $pin_slew_limit} {
            incr pin_slew_over
        }
        if {$slew > $worst_pin_slew} {
            set worst_pin_slew $slew
            set worst_pin_slew_pin [get_full_name $pin]
        }
    }
    puts [format "check_clock_tree: %s: clock-pin slew %.3f ns at %s (limit %.3f), %d of %d pins over" \
        $corner $worst_pin_slew $worst_pin_slew_pin $pin_slew_limit $pin_slew_over [llength $clock_pins]]
}

# Judge the tree
puts [format "check_clock_tree: %s: insertion %.3f ns at %s (limit %.1f)" $corner $latest $latest_pin $insertion_limit]
puts [format "check_clock_tree: %s: earliest %.3f ns at %s" $corner $earliest $earliest_pin]
puts [format "check_clock_tree: %s: skew %.3f ns (limit %.1f)" $corner $skew $skew_limit]
puts [format "check_clock_tree: %s: transition %.3f ns at %s (limit %.1f)" $corner $worst_slew $worst_slew_pin $transition_limit]
set failures {}
if {$unclocked > 0} {
    lappend failures "$unclocked sinks without a clock arrival"
}
if {$latest > $insertion_limit} {
    lappend failures [format "insertion %.3f ns" $latest]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns" $skew]
}
if {$worst_slew > $transition_limit} {
    lappend failures [format "transition %.3f ns" $worst_slew]
}
if {$pin_slew_over > 0} {
    lappend failures [format "clock-pin slew %.3f ns on %d pins" $worst_pin_slew $pin_slew_over]
}

# Show the clock path to the latest sink stage by stage
report_checks -from [get_pins $latest_pin] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -group_path_count 1
if {[llength $failures] > 0} {
    puts "check_clock_tree: $corner: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_clock_tree: $corner: PASS"

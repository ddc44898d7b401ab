# Clock tree check

source flow/setup.tcl
source flow/corners.tcl

set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "check_clock_tree: unknown mode $mode"
}
set sdc_file constraints/$mode.sdc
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

proc trace_tree {port} {
    global block
    set sinks {}
    set tree_pins {}
    set pending [list [[$block findBTerm $port] getNet]]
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
    return [list $sinks $tree_pins]
}

# The clock limit holds on every clock's tree
# core_clk's sinks are judged for skew and insertion below. The inputs along
# every clock's tree and every sink are held to the clock transition limit.
lassign [trace_tree $clock_name] sinks tree_pins
set clock_tree_pins [dict create]
foreach port {core_clk pclk sample_clk} {
    lassign [trace_tree $port] port_sinks port_tree_pins
    dict set clock_tree_pins $port [concat $port_sinks $port_tree_pins]
    puts "check_clock_tree: $corner: $mode: $port: [llength $port_sinks] sinks, [llength $port_tree_pins] tree inputs"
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

# Load a net heavily
# The self-test puts 1 pF on one clock net, whose slew the check must then
# find over the limit.
if {[info exists ::env(CHECK_HEAVY_NET)]} {
    set_load 1.0 [get_nets $::env(CHECK_HEAVY_NET)]
    puts "check_clock_tree: $corner: 1 pF put on $::env(CHECK_HEAVY_NET)"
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
# Every sink and every input along each clock's tree is held to the clock
# limit. The core_clk figure is the tree's; pclk and sample_clk are judged
# alike.
set transition_over {}
foreach port {core_clk pclk sample_clk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name [dict get $clock_tree_pins $port] {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $transition_limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    puts [format "check_clock_tree: %s: %s: %s transition %.3f ns at %s (limit %.1f), %d pins over" \
        $corner $mode $port $worst $worst_pin $transition_limit $over]
    if {$port eq $clock_name} {
        set worst_slew $worst
        set worst_slew_pin $worst_pin
    }
    if {$over > 0} {
        lappend transition_over [format "%s transition %.3f ns on %d pins" $port $worst $over]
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
set failures [concat $failures $transition_over]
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

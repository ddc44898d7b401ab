# Hold buffer trace

source flow/settings.tcl
set_thread_count $threads
set corner [expr {[info exists ::env(HOLD_TRACE_CORNER)] ? $::env(HOLD_TRACE_CORNER) : "ff"}]
set corner_table {
    ss {sky130_fd_sc_hd__ss_100C_1v60.lib slow ss_100C_1v60}
    tt {sky130_fd_sc_hd__tt_025C_1v80.lib typical tt_025C_1v80}
    ff {sky130_fd_sc_hd__ff_n40C_1v95.lib fast ff_n40C_1v95}
}
lassign [dict get $corner_table $corner] lib_file role corner_name
set def_file $pnr_dir/final.def
set spef_file $pnr_dir/final_$corner.spef
set report_dir $build_dir/reports
set out_file $report_dir/hold_buffers_$corner.tsv
foreach file [list $def_file $spef_file $pnr_dir/cts.def $pnr_dir/route.def] {
    if {![file exists $file]} {
        error "hold_buffer_trace: $file is missing"
    }
}

# Find the hold buffers that a stage's DEF holds
proc stage_buffers {def} {
    set names [dict create]
    set channel [open $def]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (hold[0-9]+) } $line -> name]} {
            dict set names $name 1
        }
    }
    close $channel
    return $names
}
set cts_buffers [stage_buffers $pnr_dir/cts.def]
set route_buffers [stage_buffers $pnr_dir/route.def]
puts "hold_buffer_trace: [dict size $cts_buffers] hold buffers after cts, [dict size $route_buffers] after route"

# Load the routed layout at one corner
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views_dir/sky130_sram_*.lef]] {
    read_lef $lef
}
read_liberty $sc_lib_dir/$lib_file
foreach lib [lsort [glob $views_dir/sky130_sram_*.lib]] {
    read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_CORNER $corner_name
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Free the scan ports as the repairs did
unset_case_analysis [get_ports {scan_en scan_mode}]
puts "hold_buffer_trace: $corner hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Follow a chain of hold buffers to the pins it drives
proc chain_loads {cell_name} {
    set loads {}
    set net [get_nets -of_objects [get_pins $cell_name/X]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load_cell [get_name [get_cells -of_objects $pin]]
        if {[string match hold* $load_cell]} {
            set loads [concat $loads [chain_loads $load_cell]]
        } else {
            lappend loads [get_full_name $pin]
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
        lappend loads [get_name $port]
    }
    return $loads
}

# Name the kind of a hold path
proc path_kind {start end} {
    set end_pin [file tail $end]
    if {[string match *.u_macro/* $end]} {
        return "SRAM input"
    } elseif {[string match *.u_macro/* $start]} {
        return "SRAM output"
    } elseif {$end_pin eq "SCD" || [string match scan_in* $start] || [string match scan_out* $end]} {
        return "scan shift"
    } elseif {$end_pin in {SCE GATE}} {
        return "enable"
    } elseif {$end_pin in {RESET_B SET_B}} {
        return "reset removal"
    } elseif {[string first / $start] < 0} {
        return "input port"
    } elseif {[string first / $end] < 0} {
        return "output port"
    }
    return "register"
}

# Find the clock pin that launches a start point
proc launch_pin {start} {
    set inst [file dirname $start]
    if {$inst eq "."} {
        return ""
    }
    if {[regexp {\.u_macro/dout([01])} $start -> port]} {
        return "$inst/clk$port"
    }
    set pin [get_pins -quiet $inst/CLK]
    return [expr {[llength $pin] ? [get_full_name $pin] : ""}]
}

# List a clock pin's tree cells up to the root, each with the edge it drives
proc clock_branch {pin_name} {
    set branch {}
    set edge rise
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    while {[llength $net]} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet [get_name $cell]/A]
        if {[llength $input] == 0} {
            set input [get_pins -quiet [get_name $cell]/CLK]
        }
        if {[llength $input] == 0} {
            break
        }
        set input_edge $edge
        if {[string match *inv* [get_property $cell ref_name]]} {
            set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        lappend branch [list [get_name $cell] [get_full_name $driver] $edge [get_full_name $input] $input_edge]
        set edge $input_edge
        set net [get_nets -quiet -of_objects $input]
    }
    return $branch
}

# Add up the balance pad delay on the part of one branch that the other lacks
proc pad_delay {branch other limit} {
    set shared {}
    foreach step $other {
        lappend shared [lindex $step 0]
    }
    set delay 0.0
    foreach step $branch {
        lassign $step cell output edge input input_edge
        if {$cell in $shared} {
            break
        }
        if {[string match clock_balance_pad_* $cell]} {
            set delay [expr {$delay + [get_property [get_pins $output] arrival_${limit}_$edge] \
                - [get_property [get_pins $input] arrival_${limit}_$input_edge]}]
        }
    }
    return $delay
}

# Trace every hold buffer to its worst hold path
file mkdir $report_dir
set out [open $out_file w]
puts $out [join {buffer cell stage kind unit start end slack launch_clock capture_clock capture_pads launch_pads loads} \t]
set counts [dict create]
set traced 0
foreach cell [get_cells hold*] {
    set name [get_name $cell]
    set stage [expr {[dict exists $cts_buffers $name] ? "cts" : [dict exists $route_buffers $name] ? "route" : "eco"}]
    set ends [find_timing_paths -through [get_pins $name/X] -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
        error "hold_buffer_trace: no hold path through $name"
    }
    set path [lindex $ends 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set capture [get_property $path endpoint_clock_pin]
    set capture [expr {$capture eq "" ? "" : [get_full_name $capture]}]

    # Read the clock pins after the path, since a pin query can free it
    set launch [launch_pin $start]
    set row [list $name [get_property $cell ref_name] $stage [path_kind $start $end]]
    lappend row [lindex [split [lindex [split $end /] 0] .] 0] $start $end [format %.4f $slack]
    if {$launch ne "" && $capture ne ""} {
        set launch_branch [clock_branch $launch]
        set capture_branch [clock_branch $capture]
        lappend row [format %.4f [get_property [get_pins $launch] arrival_min_rise]] \
            [format %.4f [get_property [get_pins $capture] arrival_max_rise]] \
            [format %.4f [pad_delay $capture_branch $launch_branch max]] \
            [format %.4f [pad_delay $launch_branch $capture_branch min]]
    } else {
        lappend row - - - -
    }
    lappend row [join [lsort -unique [chain_loads $name]] ";"]
    puts $out [join $row \t]
    dict incr counts "[lindex $row 2] [lindex $row 3]"
    incr traced
    if {$traced % 100 == 0} {
        puts "hold_buffer_trace: $traced traced"
    }
}
close $out

# Report the count by stage and kind
dict for {key count} $counts {
    puts "hold_buffer_trace: $key $count"
}
puts "hold_buffer_trace: $traced hold buffers written to $out_file"

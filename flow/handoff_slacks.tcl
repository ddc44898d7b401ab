# Hand-off slack figures

# Find the worst slack of some paths, or none
# Paths can end in several path groups, and the worst of them counts.
proc worst_slack_of {side args} {
    set slacks [lmap path [find_timing_paths -path_delay $side {*}$args -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return none
    }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}

# Write the worst slacks and each port's own
# A port without a timed path is written as none, so a lost input or output
# delay shows as a changed figure.
proc write_slacks {file_name} {
    set out [open $file_name w]
    puts $out [format "wns max %.4f" [worst_slack -max]]
    puts $out [format "wns min %.4f" [worst_slack -min]]
    foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
        set names [lsort [lmap port $ports { get_full_name $port }]]
        foreach name $names {
            foreach side {max min} {
                puts $out "port $side $name [worst_slack_of $side -$direction [get_ports $name]]"
            }
        }
    }
    close $out
}

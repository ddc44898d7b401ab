# Timing reports

# Setup and hold figures in one line
proc timing_summary {label} {
    set setup_wns [sta::worst_slack_cmd max]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_wns [sta::worst_slack_cmd min]
    return [format "%-28s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $label \
        [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
}

# The unit of an instance path is its first level
proc path_unit {path} {
    if {[regexp {^\\?([^./\\]+)[./]} $path -> unit] && [string match u_* $unit]} {
        return $unit
    }
    return top
}

# Report placed timing
# Slack is reported as the constraints give it, then with 1.1 ns more setup
# uncertainty for what the clock tree will cost, the placed netlist's
# criterion. The worst endpoints are listed with their unit.
proc report_placed_timing {dir margin} {
    file mkdir $dir
    set summary {}
    lappend summary [timing_summary "constraints"]
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup [expr {0.38 + $margin}] $clock
    }
    lappend summary [timing_summary [format "+%.2f ns uncertainty" $margin]]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 3 > $dir/setup_margin_paths.txt
    with_output_to_variable ends {
        report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 3
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0.38 $clock
    }
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 3 > $dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -digits 3 > $dir/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt

    # List the worst endpoints by unit, with the margin in
    set rows {}
    foreach line [split $ends "\n"] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line end-1]]} {
            lappend rows [list [lindex $line end-1] [path_unit [lindex $line 0]] [lindex $line 0]]
        } elseif {[llength $line] >= 5 && [string is double -strict [lindex $line end-2]] && [string match (*) [lindex $line end]]} {
            lappend rows [list [lindex $line end-2] [path_unit [lindex $line 0]] [lindex $line 0]]
        }
    }
    set rows [lsort -real -index 0 $rows]
    set out [open $dir/worst_by_unit.txt w]
    puts $out "Worst setup endpoints at [format %.2f $margin] ns extra uncertainty"
    puts $out [format "%10s  %-22s %s" slack unit endpoint]
    foreach row [lrange $rows 0 19] {
        puts $out [format "%10.3f  %-22s %s" {*}$row]
    }
    puts $out ""
    puts $out "Worst slack by unit"
    set seen {}
    foreach row $rows {
        lassign $row slack unit
        if {![dict exists $seen $unit]} {
            dict set seen $unit $slack
            puts $out [format "%10.3f  %s" $slack $unit]
        }
    }
    close $out

    set out [open $dir/summary.txt w]
    foreach line $summary {
        puts $out $line
        puts "report: $line"
    }
    close $out
}

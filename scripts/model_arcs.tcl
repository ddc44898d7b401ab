# Timing model arcs

source scripts/handoff_session.tcl
source flow/handoff_slacks.tcl
set view $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)
set handoff_dir $::env(MODEL_HANDOFF_DIR)
set sdc_file $::env(MODEL_SDC)
set out_file $::env(MODEL_OUT)
set derates [expr {[info exists ::env(MODEL_DERATES)] ? $::env(MODEL_DERATES) : ($view eq "block" ? "keep" : "drop")}]
set netlist $handoff_dir/$design.v
set arcs {
    {sample_valid from} {psel from} {pwdata[0] from}
    {result_valid to} {result_data[5] to} {pready to} {prdata[31] to}
}

# Read the routed block, or its model in a wrapper of the same ports
if {$view eq "block"} {
    read_kit_views $corner
    read_block $netlist $handoff_dir/${design}_$corner.spef
} else {
    read_kit_views $corner 0
    read_lef $handoff_dir/$design.lef
    read_liberty $::env(MODEL_LIB)
    set netlist_file [open $netlist]
    set declarations {}
    while {[gets $netlist_file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        }
    }
    close $netlist_file
    if {![llength $declarations]} {
        error "model_arcs: no ports found in $netlist"
    }
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    set wrapper $out_file.v
    set out [open $wrapper w]
    puts $out "module ${design}_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $out "    $direction $range$name;"
    }
    puts $out "    $design block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_wrapper
}

# Read the corner's constraints
# The model was written with the clock ports undriven, so their drivers are
# left out in both views. The model view also leaves out the derates,
# which the model must carry in its own delays, and the block view can
# leave them out to show what an underated model would give.
set sdc [open $sdc_file]
set lines [split [read $sdc] \n]
close $sdc
set kept {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(core_clk|pclk|sample_clk)\}\]} $line]} {
        continue
    }
    if {$derates eq "drop" && [regexp {^set_timing_derate } $line]} {
        continue
    }
    if {$view eq "model" && [regexp {^current_design } $line]} {
        continue
    }
    lappend kept $line
}
set filtered $out_file.sdc
set out [open $filtered w]
puts $out [join $kept \n]
close $out
read_sdc $filtered

# Write each arc's worst slack, setup and hold
set out [open $out_file w]
foreach arc $arcs {
    lassign $arc port direction
    foreach side {max min} {
        set slack [worst_slack_of $side -$direction [get_ports $port]]
        puts $out "$port $side $slack"
        puts "model_arcs: $view $corner: $port $side $slack"
    }
}
close $out

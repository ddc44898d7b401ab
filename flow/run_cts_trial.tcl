# Trial clock tree

source flow/setup.tcl
load_design placed
load_constraints
set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/report.tcl

# Time the trunk on met4
# The trunk runs on met4 and met5 only. Every clock wire is estimated on
# met4 here, which is the slower of the two.
set_wire_rc -clock -layer met4

# Build the trunk to the core centre
# Repeaters stand every few hundred microns on the way from the southwest
# port north along the core's west edge, then east through the middle
# channel of the west column to the core centre. The last one is the centre
# buffer, which takes every core_clk load. Legalization moves a repeater
# that falls on a macro to the nearest row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu + 10.0}]
set points {}
for {set y $trunk_repeater_distance} {$y < $centre_y} {set y [expr {$y + $trunk_repeater_distance}]} {
    lappend points [list $start_x $y]
}
for {set x [expr {$start_x + $trunk_repeater_distance}]} {$x < $centre_x} {set x [expr {$x + $trunk_repeater_distance}]} {
    lappend points [list $x $centre_y]
}
lappend points [list $centre_x $centre_y]
set trunk_net [[[$block findBTerm core_clk] getNet] getName]
set trunk {}
foreach point $points {
    set repeater [insert_buffer -buffer_cell $trunk_buffer -net $trunk_net -location $point \
        -buffer_name clock_trunk -net_name core_clk_trunk]
    set inst [$block findInst [get_full_name $repeater]]
    lappend trunk [$inst getName]
    set trunk_net [[[$inst findITerm X] getNet] getName]
}
set centre_name [lindex $trunk end]
detailed_placement
estimate_parasitics -placement

# Build the leaves
# The tree builder balances only the nets that it is given, so the nets
# behind clock gates are listed beside the centre net and the pclk and
# sample_clk roots.
set leaf_nets [list $trunk_net]
foreach port {pclk sample_clk} {
    lappend leaf_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $leaf_nets -max_skew $trial_max_skew
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Report the trunk, the tree and the slack
set dir $pnr_dir/reports
file mkdir $dir
set out [open $dir/cts_trial.txt w]
with_output_to_variable trunk_arrival {
    report_arrival [get_pins $centre_name/X] -digits 3
}
puts $out "Trial clock tree at the slow aged corner, wires estimated on met4"
puts $out ""
puts $out "Trunk: core_clk port through [llength $trunk] buffers ([join $trunk {, }]) to the core centre buffer $centre_name"
puts $out $trunk_arrival
with_output_to_variable latency {
    report_clock_latency -clocks core_clk -digits 3
}
puts $out $latency
puts $out [timing_summary "propagated clocks"]
close $out
puts "report: [timing_summary {propagated clocks}]"
report_checks -path_delay max -group_path_count 20 -digits 3 > $dir/cts_trial_setup_paths.txt
save_stage cts_trial

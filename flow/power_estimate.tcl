# Power estimate of a stage at the workload
#
# Run in OpenROAD with POWER_STAGE (placed, cts, balance, ...) and
# POWER_ACTIVITY, the activity file of a sign-off power run
# (activity/activity.tcl). Pins that the file does not name take what the
# timer propagates, so the estimate serves to compare layouts of one
# netlist, not to replace sign-off.

source flow/settings.tcl
set_thread_count $threads
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set out_dir $build_dir/power_estimate/$stage
file mkdir $out_dir

# Read the typical views and the stage
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views_dir/sky130_sram_*.lef]] {
    read_lef $lef
}
read_liberty $sc_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $views_dir/sky130_sram_*.lib]] {
    read_liberty $lib
}
read_def $pnr_dir/$stage.def
set ::clock_tree_built [expr {$stage ni {floorplan global placed}}]
set ::SIGNOFF_ROLE typical
set ::SIGNOFF_CORNER tt_025C_1v80
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Annotate the workload's activity
# Gated clocks that the file does not name take the duty of the select
# that opens them: each macro clock gate's output toggles as often as its
# macro's chip select is low.
namespace eval ::so {}
source $activity
set gated 0
foreach gate [get_cells -hierarchical *u_macro_gate*] {
    set name [get_full_name $gate]
    set output [get_pins $name/GCLK]
    set output_name [string map {\\ {} / .} [get_full_name $output]]
    if {[info exists ::so::activity($output_name)]} {
        continue
    }
    set enable_name [string map {\\ {} / .} [get_full_name [get_pins $name/GATE]]]
    if {![info exists ::so::activity($enable_name)]} {
        puts "power_estimate: no activity for $enable_name"
        continue
    }
    set duty [lindex $::so::activity($enable_name) 1]
    set clock_rate [lindex $::so::activity(core_clk) 0]
    sta::set_power_pin_activity $output [expr {$clock_rate * $duty}] [expr {0.5 * $duty}]
    incr gated
}
puts "power_estimate: $gated macro gate outputs set from their enables"

# Write the table by instance
report_power
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_estimate: wrote $out_dir/instances.tsv"

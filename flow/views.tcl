# Hand-off views

source flow/setup.tcl
source flow/corners.tcl
set view_corner $::env(VIEW_CORNER)
load_design final
set ::clock_tree_built 1
set ::handoff_views 1
define_corner_scenes [list $view_corner]
read_spef $pnr_dir/final_$view_corner.spef
set_propagated_clock [all_clocks]

# Write the abstract
# The abstract does not depend on the corner, so the slow session writes it.
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $pnr_dir/$design.lef
    puts "views: wrote $pnr_dir/$design.lef"
}

# Write the timing model
write_timing_model -scene $view_corner -library_name ${design}_$view_corner $pnr_dir/${design}_$view_corner.lib
puts "views: wrote $pnr_dir/${design}_$view_corner.lib"

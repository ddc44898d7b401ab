# CI flow through global placement

source flow/setup.tcl
source flow/scan.tcl
source flow/checks.tcl
load_design netlist
load_constraints

source flow/floorplan.tcl
scan_swap
protect_synchronisers $scan_sync_patterns
source flow/pdn.tcl
if {[llength $spare_cells]} {
    source flow/spares.tcl
    add_spare_clusters
}
save_stage floorplan
check_macros
check_supplies

set place_stop global
source flow/place.tcl
check_constraints
write_verilog -remove_cells [list $tap_master] $pnr_dir/global.v

# Floorplan stage

source flow/setup.tcl
load_design netlist
load_constraints

source flow/floorplan.tcl

source flow/scan.tcl
scan_swap
protect_synchronisers $scan_sync_patterns

source flow/pdn.tcl

# Add the spare cells
if {[llength $spare_cells]} {
    source flow/spares.tcl
    add_spare_clusters
}

save_stage floorplan

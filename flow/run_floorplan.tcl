# Floorplan stage

source flow/setup.tcl
load_design netlist
load_constraints

source flow/floorplan.tcl

source flow/scan.tcl
scan_swap
protect_synchronisers $scan_sync_patterns

source flow/pdn.tcl

save_stage floorplan

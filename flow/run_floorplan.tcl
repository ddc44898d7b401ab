# Floorplan stage

source flow/setup.tcl
load_design netlist
load_constraints

source flow/floorplan.tcl

source flow/scan.tcl
scan_swap

source flow/pdn.tcl

save_stage floorplan

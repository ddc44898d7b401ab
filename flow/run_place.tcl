# Placement stage

source flow/setup.tcl
source flow/scan.tcl
set place_stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "placed"}]
load_design floorplan
load_constraints

source flow/place.tcl

source flow/report.tcl
report_placed_timing $pnr_dir/reports $clock_loss_margin

# Placement

set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place globally
# Timing-driven placement buffers and sizes the worst paths as it goes.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains by location
gather_synchronisers $scan_sync_patterns
scan_stitch $scan_sync_patterns
save_stage global
if {$place_stop eq "global"} {
    return
}

# Repair slew, load and fanout
# scan_en is held by case analysis in this mode, so -case_ports is needed
# for its buffer tree to the SCE pins.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -case_ports

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage placed

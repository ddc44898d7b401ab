# Routing

source flow/setup.tcl
source flow/corners.tcl
load_design cts
set ::clock_tree_built 1
define_corner_scenes {ss ff}
set_propagated_clock [all_clocks]

# Free the scan ports
# The functional constraints hold scan_en and scan_mode at 0, which hides
# the shift paths from the repairs: the slew of the scan_en tree, and hold
# from the last flop of each chain through the scan_mode gate to scan_out.
unset_case_analysis [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]
set hold_margin 0.1
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
set route_report_dir $build_dir/reports
file mkdir $route_report_dir

# Find the clock trunk
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets] == 0} {
    error "route: no net has the clock_trunk rule"
}
puts "route: [llength $trunk_nets] clock trunk nets"

# Hold the trunk to met4 and met5
# The global router drops a net's layer range once its rule touches met5,
# so the guides are made with the met4-only copy of the rule.
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk_guides -net $net
}
keep_net_layers $trunk_nets met4-met5
set_dont_touch [get_nets $trunk_nets]
set_routing_layers -signal $signal_layers -clock met4-met5

# Keep the SRAM input nets off met5
# A met5 wire over a macro into one of its pins broke the antenna ratio, and
# no diode can stand under the macro. met5 is the top layer, so no jumper
# can mend it either.
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && [$net getName] ni $trunk_nets} {
            lappend macro_nets [$net getName]
        }
    }
}
keep_net_layers [lsort -unique $macro_nets] met1-met4
puts "route: [llength [lsort -unique $macro_nets]] SRAM input nets kept to met1-met4"

# Leave every layer its full capacity
# Derated layers made the global router run short of tracks beside the
# macros, although the die uses under a fifth of its routing. It then either
# routed the upper layers off the tracks (40% of the wire after detailed
# routing) or, kept to the tracks by the hook, stopped on congestion.
# Detailed routing closes the crowded spots without the reserve.
foreach layer {met1 met2 met3 met4 met5} {
    set_global_routing_layer_adjustment $layer 0.0
}

# Route globally
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
route_globally -congestion_report_file $route_report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack {ss ff} "route: global route"

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $route_report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack {ss ff} "route: after repair"

# Repair antennas
# The SRAM views give each input pin a gate area, so nets into the macros
# are protected here too. The margin keeps ratios 30% under the limit.
repair_antennas $diode_cell -ratio_margin 30
check_antennas -report_file $route_report_dir/antenna_global.rpt

# Fill the rows
# Decap and fill go in before detailed routing, because cells added after
# it can break spacing to the wires. The largest cells come first, to keep
# the instance count down, and plain fill closes gaps under three sites.
filler_placement -prefix FILL_ $fill_cells
global_connect

# Route in detail with the full trunk rule
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set route_options {}
if {$trunk_first} {
    set route_options [list -first_nets $trunk_nets -no_timing]
}
detailed_route -output_drc $route_report_dir/route_drc.rpt -verbose 1 {*}$route_options
check_antennas -report_file $route_report_dir/antenna.rpt

save_stage route

# vector_tracker flow settings

# Session
set design vector_tracker
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set pnr_dir $build_dir/pnr
set views_dir $build_dir/views
set netlist $build_dir/synth/$design.v
set sdc_file constraints/func.sdc
set asynchronous_inputs {core_rst_n presetn sample_rst_n}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sc_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $sc_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set ::SIGNOFF_CORNER ss_100C_1v60
set ::SIGNOFF_ROLE slow
set ::SIGNOFF_MODE func
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl*
}

# Floorplan
# Utilization is standard-cell plus macro area over the core area, from the
# synthesized netlist before scan and taps. The stand-in top used while the
# RTL is written is far smaller, so FLOOR_CELL_AREA can override the measure.
set core_utilization 0.46
set utilization_tolerance ""
set outline_reference_def ""
set core_aspect 1.5
set core_margin 10.0
set site_name unithd
set site_width 0.46
set row_height 2.72
set manufacturing_grid 0.005
set macro_edge_space 40.0
set macro_channel_min 60.0
set macro_halo 10.0
set macro_top_grid 6.9
set macro_top_offset 1.2
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_row_min_width 14
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin_layer met4
set clock_pin_width 0.6
set clock_pin_length 2.0
set pin_reference_def ""
set signal_layers met1-met5

# Columns of macros, west to east, each listed south to north, and the share
# of the free width that the logic band east of each column takes
set macro_columns {
    {u_code_mem0 u_sample_mem0 u_sample_mem1 u_code_mem1}
    {u_grid_mem0 u_grid_mem1 u_grid_mem2}
    {u_grid_mem3 u_grid_mem4 u_cov_mem}
}
set band_shares {0.50 0.27 0.23}

# Power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch_met4 54.28
set strap_pitch_met5 54.4
set supply_pin_length 2.0

# Scan
set scan_chains_core 14
set scan_chain_pclk 14
set scan_chain_sample 15
set scan_out_gate sky130_fd_sc_hd__and2_2
set scan_out_buffer sky130_fd_sc_hd__buf_2
set scan_sync_patterns [list {*.stage\[*\]*}]

# Placement
# The cells fill an eighth of the free core, so a low target density costs
# little wire. At 0.55 the logic between the middle and east macro columns
# asked up to 174% of what detailed routing can fill, and global routing
# stopped there.
set place_density 0.35
set place_seed 1
set max_fanout 24
set clock_loss_margin 1.1
set tie_separation 0

# Trial clock tree
set trunk_repeater_distance 600
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trial_max_skew 0.6

# Clock trunk
# Trunk cells of different nets may share a spot unless a spread is set,
# and the trunk is routed in detail with the other nets unless it is to go
# first.
set trunk_spread 0
set trunk_first 0
set trunk_strap_clearance ""

# Span of the register groups behind one clock gate copy, in um; empty
# keeps the clock tree stage's own (50 um)
set gate_group_span ""

# Clock leaf sizes and delay cells
# A leaf cell whose sinks lead the latest by more than the size window
# takes the next smaller size, and a leaf inverter whose sinks lead by more
# than the pad lead gets a delay cell after routing. Empty leaves each stage
# its own value (0.3 ns; the skew goal less the aim).
set leaf_size_window ""
set balance_pad_lead ""

# Timing ECO rounds on the extracted layout, and a slew guard under the
# constraints' limit for them (0 is none)
set eco_rounds 1
set eco_slew_guard 0

# Spare cells
# None unless a variant lists a cluster's cells.
set spare_cells {}

# Settings of a layout variant
# A variant (FLOW_VARIANT=NAME) overrides the settings above in
# flow/settings_NAME.tcl. Release 1.0 is built with none.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/settings_$::env(FLOW_VARIANT).tcl
}

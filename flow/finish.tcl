# Finishing

source flow/setup.tcl
source flow/corners.tcl
set finish_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "balance"}]
load_design $finish_stage
set ::clock_tree_built 1
define_corner_scenes {ss tt ff}
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports
file mkdir $report_dir
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

# Close the remaining gaps
# Routing filled the rows with decap; an ECO may leave gaps, which get
# plain fill without metal of its own.
filler_placement -prefix FILL_ $fill_cells
global_connect

# Rename nets that share a cell's name
# Sign-off reads the netlist with Yosys, which refuses a net and a cell of
# one name. Buffers that insert_buffer names after their net can have one.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "finish: net $name renamed ${name}_net, the name of a cell"
    }
}

# Check placement, supplies and antennas
check_placement -verbose -report_file_name $report_dir/placement.rpt
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
set antenna_count [check_antennas -report_file $report_dir/antenna_final.rpt]
puts "finish: $antenna_count antenna violations"
report_design_area

# Save the final layout and netlist
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $pnr_dir/final.v
write_verilog -include_pwr_gnd $pnr_dir/final_pg.v

# Extract each corner
dict for {name corner} $corners {
    set rules [lindex $corner 3]
    extract_parasitics -ext_model_file $rules
    write_spef $pnr_dir/final_$name.spef
    puts "finish: wrote $pnr_dir/final_$name.spef from [file tail $rules]"
}

# Time the extracted layout
dict for {name corner} $corners {
    read_spef -corner $name $pnr_dir/final_$name.spef
}
report_corner_slack {ss tt ff} "finish: extracted"
report_clock_skew
report_clock_latency
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 3 > $report_dir/final_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 3 > $report_dir/final_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 3 > $report_dir/final_hold_ss.rpt

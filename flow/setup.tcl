# Session setup

source flow/settings.tcl
source tools/hooks.tcl
set_thread_count $threads

# Read the views
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views_dir/sky130_sram_*.lef]] {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib [lsort [glob $views_dir/sky130_sram_*.lib]] {
    read_liberty $lib
}

# Read the design
# A stage reads the database of the stage before it, the first one the
# netlist.
proc load_design {stage} {
    global design netlist pnr_dir
    if {$stage eq "netlist"} {
        read_verilog $netlist
        link_design $design
    } else {
        read_db $pnr_dir/$stage.odb
    }
}

# Set wire values and barred cells
proc load_constraints {} {
    global platform_dir dont_use sdc_file
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# Save a stage
# The place-and-route database is not readable by the open tools, so each
# stage also writes a DEF for them and for sign-off.
proc save_stage {stage} {
    global pnr_dir
    file mkdir $pnr_dir
    write_db $pnr_dir/$stage.odb
    write_def $pnr_dir/$stage.def
    puts "flow: saved $pnr_dir/$stage.odb and $stage.def"
}

# Repair slew, load and fanout with the scan ports free
# Case analysis holds scan_en and scan_mode at 0 in functional mode, and the
# timer then sees no transition on their nets, although both switch in scan
# shift (1.56 ns at an SCE pin where it read 0.34 ns). They are freed for
# the repair and held again after it.
proc repair_nets {} {
    set scan_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_ports
    repair_design
    set_case_analysis 0 $scan_ports
}

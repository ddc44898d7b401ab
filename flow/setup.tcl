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
# laypnr keeps its own database, so each stage also writes a DEF for the
# open tools and sign-off.
proc save_stage {stage} {
    global pnr_dir
    file mkdir $pnr_dir
    write_db $pnr_dir/$stage.odb
    write_def $pnr_dir/$stage.def
    puts "flow: saved $pnr_dir/$stage.odb and $stage.def"
}

# Hand-off sessions

set design vector_tracker
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

# Read the kit's views for one corner
# Nothing of the build is read here. The abstracts only let a netlist link.
proc read_kit_views {corner {macros 1}} {
    global kit_dir corner_names
    read_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    foreach lef [lsort [glob $kit_dir/sky130_fd_sc_hd/lef/*.lef]] {
        read_lef $lef
    }
    read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_names $corner].lib
    if {$macros} {
        foreach lef [lsort [glob $kit_dir/sky130_sram_macros/lef/sky130_sram_*.lef]] {
            read_lef $lef
        }
        foreach lib [lsort [glob $kit_dir/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]] {
            read_liberty $lib
        }
    }
}

# Read the routed netlist and its parasitics
proc read_block {netlist spef} {
    global design
    foreach file [list $netlist $spef] {
        if {![file exists $file]} {
            error "$file is missing"
        }
    }
    read_verilog $netlist
    link_design $design
    read_spef $spef
}

# Timing corners

# Read the fast and typical libraries
# The session setup reads the slow library first, so pins and functions come
# from it and each scene takes its delays from its own library.
set fast_lib $sc_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $sc_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $fast_lib
read_liberty $typical_lib
set sram_libs [lsort [glob $views_dir/sky130_sram_*.lib]]

# Corner table
# Each corner has its role, its name for the constraints, its library and
# the extraction rules of its wires (maximum RC slow, minimum RC fast).
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners [dict create \
    ss [list slow ss_100C_1v60 $slow_lib $rcx_dir/rules.openrcx.sky130A.max.calibre] \
    tt [list typical tt_025C_1v80 $typical_lib $rcx_dir/rules.openrcx.sky130A.nom.calibre] \
    ff [list fast ff_n40C_1v95 $fast_lib $rcx_dir/rules.openrcx.sky130A.min.calibre]]

# Read the constraints once for each corner
# The constraints derate by the corner's role (aging at the slow corner
# only), so each corner gets a mode of its own that reads them with its
# role set.
proc read_corner_constraints {names} {
    global corners sdc_file
    foreach name $names {
        lassign [dict get $corners $name] role corner_name
        set ::SIGNOFF_ROLE $role
        set ::SIGNOFF_CORNER $corner_name
        read_sdc -mode $name $sdc_file
    }
    set ::SIGNOFF_ROLE slow
    set ::SIGNOFF_CORNER ss_100C_1v60
}

# Make one scene for each corner
proc define_corner_scenes {names} {
    global corners sram_libs platform_dir dont_use
    read_corner_constraints $names
    foreach name $names {
        lassign [dict get $corners $name] role corner_name lib
        define_scene $name -mode $name -liberty [concat [list $lib] $sram_libs]
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# Report slack at every scene
proc report_corner_slack {names label} {
    foreach name $names {
        set setup [worst_slack -scene $name -max]
        set hold [worst_slack -scene $name -min]
        set tns [total_negative_slack -scene $name -max]
        puts [format "%s: %s setup %.3f ns (TNS %.2f), hold %.3f ns" $label $name $setup $tns $hold]
    }
}

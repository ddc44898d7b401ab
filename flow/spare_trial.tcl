# Spare cluster trial on a copy of a routed layout's clock tree stage

source flow/setup.tcl
source flow/checks.tcl
source flow/spares.tcl
set trial_dir $::env(SPARE_TRIAL_DIR)
file mkdir $trial_dir
read_db $::env(SPARE_TRIAL_START)
load_constraints

# Add a few clusters among the placed cells
add_spare_clusters $::env(SPARE_TRIAL_CLUSTERS)

# Clock each spare flip-flop from the nearest leaf of the tree
# The clusters are added after the tree here, so each flip-flop joins the
# leaf net of the nearest register instead of the port net.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_leaf* [[$driver getInst] getName]]} {
        dict set leaves [$net getName] [[$driver getInst] getLocation]
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best {}
    dict for {net location} $leaves {
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [$block findNet [lindex $best 1]]
    puts "spare trial: [$inst getName] clocked from [lindex $best 1]"
}

# Run the flow's own checks
check_placement -verbose
check_constraints
check_supplies

write_def $trial_dir/trial.def
write_verilog -remove_cells [list $tap_master] $trial_dir/trial.v
puts "spare trial: wrote $trial_dir/trial.def and trial.v"

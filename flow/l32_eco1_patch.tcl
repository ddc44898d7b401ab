# Release 2.1 patch on the routed layout of release 2.0

source flow/setup.tcl
source flow/l32_eco1_common.tcl

foreach name {L32E_START L32E_MAP L32E_PNR_DIR L32E_REPORT_DIR} {
    if {![info exists ::env($name)]} {
        error "l32_eco1_patch: $name is not set"
    }
}
set pnr_dir $::env(L32E_PNR_DIR)
set report_dir $::env(L32E_REPORT_DIR)
file mkdir $pnr_dir $report_dir
read_db $::env(L32E_START)
set block [ord::get_db_block]

# Take a census of the cells
proc cell_census {} {
    set census {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend census "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
    return [lsort $census]
}
set census_before [cell_census]

# Reconnect the spares
set rows [read_spare_map $::env(L32E_MAP)]
set noted [dict create]
foreach row $rows {
    reconnect_inversion $row noted
    puts [format "l32_eco1_patch: bit %s %s through %s (%s, %s)" [dict get $row bit] [dict get $row side] \
        [dict get $row spare] [dict get $row cell] [dict get $row ties]]
}

# Check that no cell changed
# A metal-only change keeps every cell, its master, place, orientation
# and status.
set census_after [cell_census]
if {$census_after ne $census_before} {
    set changed 0
    foreach before $census_before after $census_after {
        if {$before ne $after} {
            puts "l32_eco1_patch: cell changed: $before -> $after"
            incr changed
        }
    }
    error "l32_eco1_patch: $changed cells differ from the start"
}
puts "l32_eco1_patch: [llength $census_after] cells as in the start, none added, removed, moved or resized"

# Check the pins of the new nets
dict for {name net} $noted {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "l32_eco1_patch: net [plain_name $name] has $drivers drivers and $loads loads"
    }
}

# Hold the count to the table's plan
set handle [open $::env(L32E_MAP)]
set planned [regexp -inline {# Planned changed nets: (\d+)} [read $handle]]
close $handle
if {$planned eq {} || [lindex $planned 1] != [dict size $noted]} {
    error "l32_eco1_patch: [dict size $noted] changed nets, the table plans [lindex $planned 1]"
}

# List the changed nets
# Their wiring stays as in 2.0 here. The next step cuts what no longer
# serves and keeps what lies on via3 and above.
set listing [open $report_dir/changed_nets.txt w]
foreach name [lsort [dict keys $noted]] {
    puts $listing $name
}
close $listing
puts "l32_eco1_patch: [dict size $noted] changed nets listed in $report_dir/changed_nets.txt"

write_db $pnr_dir/patch.odb
write_def $pnr_dir/patch.def
puts "l32_eco1_patch: wrote $pnr_dir/patch.odb and patch.def"

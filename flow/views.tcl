# Hand-off views

source flow/setup.tcl
source flow/corners.tcl
set view_corner $::env(VIEW_CORNER)
load_design final
set ::clock_tree_built 1
set ::handoff_views 1
define_corner_scenes [list $view_corner]
read_spef $pnr_dir/handoff_$view_corner.spef
set_propagated_clock [all_clocks]

# Write the abstract
# The abstract does not depend on the corner, so the slow session writes it.
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $pnr_dir/$design.lef
    puts "views: wrote $pnr_dir/$design.lef"
}

# Write the timing model
write_timing_model -scene $view_corner -library_name ${design}_$view_corner $pnr_dir/${design}_$view_corner.lib
puts "views: wrote $pnr_dir/${design}_$view_corner.lib"

# Derate the clock-to-output arcs
# write_timing_model keeps the derates in the input checks but leaves them
# out of the clock-to-output arcs. Each output's delay tables are scaled by
# its derated over its underated arrival at the port: the late ratio in the
# plain groups, the early one in the groups with an sdf_cond, which hold
# the early times.
proc output_arrivals {} {
    set found {}
    foreach port [all_outputs] {
        foreach key {max_rise max_fall min_rise min_fall} {
            dict set found [get_full_name $port] $key [get_property $port arrival_$key]
        }
    }
    return $found
}
set derated [output_arrivals]
unset_timing_derate
set ratios {}
dict for {port arrivals} [output_arrivals] {
    dict for {key arrival} $arrivals {
        set late [dict get $derated $port $key]
        if {[string is double -strict $arrival] && [string is double -strict $late]
            && $arrival > 0 && $arrival < 1e6 && $late > 0 && $late < 1e6} {
            dict set ratios $port $key [expr {$late / $arrival}]
        }
    }
}
set model_file $pnr_dir/${design}_$view_corner.lib
set model [open $model_file]
set lines [split [read $model] \n]
close $model
set pin ""
set table ""
set scaled 0
set model [open $model_file w]
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set side max
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set side min
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set table ${side}_$edge
    } elseif {[regexp {^\s*\}} $line]} {
        set table ""
    } elseif {$table ne "" && [dict exists $ratios $pin $table] && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
        set ratio [dict get $ratios $pin $table]
        set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value * $ratio}] }] ,]$tail
        incr scaled
    }
    puts $model $line
}
close $model
if {$scaled == 0} {
    error "views: no clock-to-output table derated in $model_file"
}
puts "views: derated $scaled table rows of [dict size $ratios] outputs in $model_file"

# Spare map of release 2.1

source flow/setup.tcl
source flow/corners.tcl
source flow/l32_eco1_common.tcl

foreach name {MAP_START MAP_SPEF MAP_OUT MAP_WORK} {
    if {![info exists ::env($name)]} {
        error "spare_map: $name is not set"
    }
}
set start_db $::env(MAP_START)
set work_dir $::env(MAP_WORK)
file mkdir $work_dir
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set wire_capacitance [dict get $l32e_wire_values ss capacitance]
set wire_resistance [dict get $l32e_wire_values ss resistance]
set reach_um 450
set retie_cost_um 10
set transition_limit 1.0

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length of a rectilinear spanning tree over points, in um
proc tree_length {points} {
    global dbu
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set inside [lrepeat $count 0]
    set best [lrepeat $count 1e18]
    lset best 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set pick -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $inside $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
                set pick $i
            }
        }
        lset inside $pick 1
        set total [expr {$total + [lindex $best $pick]}]
        lassign [lindex $points $pick] px py
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $inside $i]} {
                continue
            }
            lassign [lindex $points $i] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < [lindex $best $i]} {
                lset best $i $distance
            }
        }
    }
    return [expr {double($total) / $dbu}]
}

# Find the spare clusters
# Every spare but the flip-flop must have its output open and its inputs
# on its own cluster's tie nets.
set clusters [dict create]
set spare_count 0
set open_count 0
set faults {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster number]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
        continue
    }
    incr spare_count
    set open 1
    set ties {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {[regexp "^spare_${cluster}_(lo|hi)\$" $net_name -> level]} {
                lappend ties [[$iterm getMTerm] getName] [string toupper $level]
            } else {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on $net_name"
                set open 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend faults "[$inst getName] drives [[$iterm getNet] getName]"
            set open 0
        }
    }
    if {!$open} {
        continue
    }
    incr open_count
    dict lappend clusters $cluster [list $inst $ties]
}
set free_text "$open_count of $spare_count spare gates in [dict size $clusters] clusters have open outputs and tied inputs"
puts "spare_map: $free_text"
foreach fault $faults {
    puts "spare_map: not free: $fault"
}

# The flip-flops and their nets
set inversions {}
set flop_x 0
set flop_y 0
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [find_db_inst [lock_ratio_flop $bit]]
    set d_pin [find_db_iterm $flop D]
    set q_pin [find_db_iterm $flop Q]
    lassign [center $q_pin] x y
    incr flop_x $x
    incr flop_y $y

    # Write data side
    set d_net [$d_pin getNet]
    set kept {}
    foreach iterm [$d_net getITerms] {
        if {$iterm ne $d_pin} {
            lappend kept [center $iterm]
        }
    }
    lappend inversions [dict create bit $bit side D input_net [$d_net getName] \
        loads [list $d_pin] kept $kept before [tree_length [concat $kept [list [center $d_pin]]]]]

    # Output side
    # The scan hop stays on the raw output, the other loads move to the
    # inversion.
    set q_net [$q_pin getNet]
    set kept [list [center $q_pin]]
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {$iterm eq $q_pin} {
            continue
        }
        if {[is_scan_load $iterm]} {
            lappend kept [center $iterm]
            puts "spare_map: bit $bit keeps the scan hop [iterm_name $iterm] on its output"
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "spare_map: bit $bit has no functional load"
    }
    set all [lmap iterm [$q_net getITerms] {center $iterm}]
    lappend inversions [dict create bit $bit side Q input_net [$q_net getName] \
        loads $loads kept $kept before [tree_length $all]]
}
set flop_x [expr {$flop_x / 8}]
set flop_y [expr {$flop_y / 8}]

# Order the clusters by distance from the flip-flops
set ranked {}
dict for {cluster members} $clusters {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        set box [[lindex $member 0] getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
    }
    set distance [expr {(abs($sum_x / [llength $members] - $flop_x) + abs($sum_y / [llength $members] - $flop_y)) / double($dbu)}]
    if {$distance <= $reach_um} {
        lappend ranked [list $distance $cluster]
    }
}
set ranked [lsort -real -index 0 $ranked]
puts "spare_map: [llength $ranked] clusters within $reach_um um of the flip-flops:\
    [join [lmap item $ranked {format "%s %.0f um" [lindex $item 1] [lindex $item 0]}] {, }]"

# Cost of one inversion on one spare
# The cost is the wire of the new net plus the wire that the input net
# gains. An estimate over the cell's load rule makes the pair unusable.
set pin_caps [dict create]
proc pin_capacitance {iterm} {
    global pin_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_caps $key]} {
        dict set pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $pin_caps $key]
}

set infinite 1e9
proc pair_cost {inversion spare ties} {
    global l32e_inverters wire_capacitance retie_cost_um infinite
    set kind [dict get $l32e_inverters [[$spare getMaster] getName]]
    set input [center [$spare findITerm [dict get $kind pin]]]
    set output [center [$spare findITerm [dict get $kind out]]]
    set points [list $output]
    set load 0.0
    foreach iterm [dict get $inversion loads] {
        lappend points [center $iterm]
        set load [expr {$load + [pin_capacitance $iterm]}]
    }
    set output_um [tree_length $points]
    set load_ff [expr {($load + $output_um * $wire_capacitance) * 1000}]
    if {$load_ff > [dict get $kind limit]} {
        return $infinite
    }
    set input_um [expr {[tree_length [concat [dict get $inversion kept] [list $input]]] - [dict get $inversion before]}]
    set cost [expr {$output_um + max(0.0, $input_um)}]
    foreach {pin level} [dict get $kind ties] {
        if {[dict get $ties $pin] ne $level} {
            set cost [expr {$cost + $retie_cost_um}]
        }
    }
    return $cost
}

# Assign inversions to spares at least total cost
# Hungarian method on a cost matrix of rows (inversions) by columns
# (spares), rows no more than columns.
proc assign {costs rows columns} {
    global infinite
    set u [lrepeat [expr {$rows + 1}] 0.0]
    set v [lrepeat [expr {$columns + 1}] 0.0]
    set owner [lrepeat [expr {$columns + 1}] 0]
    set way [lrepeat [expr {$columns + 1}] 0]
    for {set i 1} {$i <= $rows} {incr i} {
        lset owner 0 $i
        set j0 0
        set low [lrepeat [expr {$columns + 1}] 1e18]
        set used [lrepeat [expr {$columns + 1}] 0]
        while 1 {
            lset used $j0 1
            set i0 [lindex $owner $j0]
            set delta 1e18
            set j1 0
            for {set j 1} {$j <= $columns} {incr j} {
                if {[lindex $used $j]} {
                    continue
                }
                set current [expr {[lindex $costs [expr {$i0 - 1}] [expr {$j - 1}]] - [lindex $u $i0] - [lindex $v $j]}]
                if {$current < [lindex $low $j]} {
                    lset low $j $current
                    lset way $j $j0
                }
                if {[lindex $low $j] < $delta} {
                    set delta [lindex $low $j]
                    set j1 $j
                }
            }
            for {set j 0} {$j <= $columns} {incr j} {
                if {[lindex $used $j]} {
                    set row [lindex $owner $j]
                    lset u $row [expr {[lindex $u $row] + $delta}]
                    lset v $j [expr {[lindex $v $j] - $delta}]
                } else {
                    lset low $j [expr {[lindex $low $j] - $delta}]
                }
            }
            set j0 $j1
            if {[lindex $owner $j0] == 0} {
                break
            }
        }
        while {$j0} {
            set j1 [lindex $way $j0]
            lset owner $j0 [lindex $owner $j1]
            set j0 $j1
        }
    }
    set result [lrepeat $rows -1]
    set total 0.0
    for {set j 1} {$j <= $columns} {incr j} {
        set row [lindex $owner $j]
        if {$row > 0} {
            lset result [expr {$row - 1}] [expr {$j - 1}]
            set total [expr {$total + [lindex $costs [expr {$row - 1}] [expr {$j - 1}]]}]
        }
    }
    return [list $total $result]
}

# Take the fewest nearest clusters that hold a full assignment
# Fewer clusters mean fewer tie nets changed.
set chosen {}
for {set taken 1} {$taken <= [llength $ranked] && $chosen eq {}} {incr taken} {
    set spares {}
    foreach item [lrange $ranked 0 [expr {$taken - 1}]] {
        foreach member [dict get $clusters [lindex $item 1]] {
            lassign $member inst ties
            if {[dict exists $l32e_inverters [[$inst getMaster] getName]]} {
                lappend spares [list $inst $ties]
            }
        }
    }
    if {[llength $spares] < [llength $inversions]} {
        continue
    }
    set costs {}
    foreach inversion $inversions {
        lappend costs [lmap spare $spares {pair_cost $inversion {*}$spare}]
    }
    lassign [assign $costs [llength $inversions] [llength $spares]] total result
    if {$total >= $infinite} {
        puts [format "spare_map: the %d nearest clusters hold no assignment within the load rules" $taken]
        continue
    }
    set chosen [lmap column $result {lindex $spares $column}]
    puts [format "spare_map: the %d nearest clusters hold the 16 inversions, %.0f um of new wire by spanning trees" $taken $total]
}
if {$chosen eq {}} {
    error "spare_map: no assignment of the 16 inversions within $reach_um um and the load rules"
}

# Build the table rows and reconnect a copy in memory
set rows {}
set noted [dict create]
foreach inversion $inversions spare $chosen {
    lassign $spare inst ties
    set master [[$inst getMaster] getName]
    set kind [dict get $l32e_inverters $master]
    set tie_text {}
    foreach {pin level} [dict get $kind ties] {
        lappend tie_text [expr {[dict get $ties $pin] eq $level ? "$pin=$level" : "$pin=$level re-tied"}]
    }
    set bit [dict get $inversion bit]
    set side [dict get $inversion side]
    set row [dict create bit $bit side $side spare [$inst getName] cell $master \
        cluster [lindex [split [$inst getName] _] 1] signal_pin [dict get $kind pin] \
        ties [expr {[llength $tie_text] ? [join $tie_text " "] : "none"}] \
        input_net [plain_name [dict get $inversion input_net]] \
        output_net "l32_eco1_ratio_[string tolower $side]_$bit" \
        output_loads [join [lmap iterm [dict get $inversion loads] {iterm_name $iterm}] " "] \
        load_limit_ff [dict get $kind limit]]
    reconnect_inversion $row noted
    lappend rows $row
}

# Estimate the changed nets at the slow aged corner
# The changed nets get Steiner trees at the per-um values above, every
# other net its extracted parasitics of 2.0.
set ::clock_tree_built 1
define_corner_scenes {ss}
set_propagated_clock [all_clocks]
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
estimate_parasitics -placement
set kept_spef $work_dir/start_ss_unchanged.spef
set new_nets [lmap row $rows {dict get $row output_net}]
set old_nets {}
foreach name [dict keys $noted] {
    if {[plain_name $name] ni $new_nets} {
        lappend old_nets [plain_name $name]
    }
}
set dropped [write_spef_without $::env(MAP_SPEF) $kept_spef $old_nets]
puts "spare_map: $dropped changed nets estimated anew, the rest read from $::env(MAP_SPEF)"
read_spef -corner ss $kept_spef

set faults {}
set table {}
foreach row $rows {
    foreach which {input output} {
        lassign [net_figures [dict get $row ${which}_net] ss] wire total slew
        dict set row ${which}_wire_um [format "%.0f" [expr {$wire / $wire_capacitance}]]
        dict set row ${which}_load_ff [format "%.1f" [expr {$total * 1000}]]
        dict set row ${which}_transition_ns [format "%.3f" $slew]
        if {$slew > $transition_limit} {
            lappend faults "[dict get $row ${which}_net] reaches $slew ns"
        }
    }
    if {[dict get $row output_load_ff] > [dict get $row load_limit_ff]} {
        lappend faults "[dict get $row output_net] loads [dict get $row spare] with [dict get $row output_load_ff] fF"
    }
    lappend table $row
}
set tie_nets {}
foreach name [dict keys $noted] {
    if {[regexp {^spare_\d+_(lo|hi)$} $name]} {
        lappend tie_nets $name
    }
}

# Write the table
set columns {bit side spare cell cluster signal_pin ties input_net output_net output_loads
    input_wire_um input_load_ff input_transition_ns output_wire_um output_load_ff load_limit_ff output_transition_ns}
set input_nets [lsort -unique [lmap row $table {dict get $row input_net}]]
set handle [open $::env(MAP_OUT) w]
puts $handle "# Generated by scripts/spare_map.tcl (make l32-eco1-map) from $start_db; do not edit."
puts $handle "# Loads are Steiner estimates at [expr {$wire_capacitance * 1000}] fF/um with pin loads and transitions\
    are the timer's at ss aged."
puts $handle "# Free spares: $free_text."
puts $handle [join $columns ,]
foreach row $table {
    puts $handle [join [lmap column $columns {dict get $row $column}] ,]
}
puts $handle "# Planned changed nets: [dict size $noted] = [llength $input_nets] input nets +\
    [llength $table] new nets + [llength $tie_nets] tie nets ([join [lsort $tie_nets] { }])"
close $handle
puts "spare_map: wrote $::env(MAP_OUT), [dict size $noted] planned changed nets"
foreach row $table {
    puts [format "spare_map: bit %s %s: %-14s %-24s %-16s in %5s um %5s fF %s ns, out %5s um %5s fF of %3s, %s ns" \
        [dict get $row bit] [dict get $row side] [dict get $row spare] [dict get $row cell] [dict get $row ties] \
        [dict get $row input_wire_um] [dict get $row input_load_ff] [dict get $row input_transition_ns] \
        [dict get $row output_wire_um] [dict get $row output_load_ff] [dict get $row load_limit_ff] \
        [dict get $row output_transition_ns]]
}
if {[llength $faults]} {
    error "spare_map: FAIL [join $faults {; }]"
}

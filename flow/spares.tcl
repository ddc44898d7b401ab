# Spare cell clusters

# Find a free spot in a row piece
# Each row piece keeps a sorted list of taken intervals, in database units.
# A spare cell keeps one site clear on each side, so that the tie cell
# stands apart from its neighbours as the kit's npc.2 rule needs.
proc spare_rows {} {
    set block [ord::get_db_block]
    set rows {}
    set levels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] {}]
        dict lappend levels [$box yMin] [$row getName]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $levels [$box yMin]]} {
            continue
        }
        foreach name [dict get $levels [$box yMin]] {
            lassign [dict get $rows $name] x0 y0 x1 orient taken
            if {[$box xMin] < $x1 && [$box xMax] > $x0} {
                lappend taken [list [$box xMin] [$box xMax]]
                dict set rows $name [list $x0 $y0 $x1 $orient $taken]
            }
        }
    }
    return [list $rows $levels]
}

proc spare_fits {taken from to} {
    foreach interval $taken {
        lassign $interval x0 x1
        if {$from < $x1 && $to > $x0} {
            return 0
        }
    }
    return 1
}

# Place one cell as near the anchor as the rows allow
proc spare_place {rows_var levels inst anchor_x anchor_y} {
    upvar $rows_var rows
    global site_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {int(round($site_width * $dbu))}]
    set width [[$inst getMaster] getWidth]
    set best {}
    set names {}
    dict for {level level_rows} $levels {
        if {abs($level - $anchor_y) <= 40 * $dbu} {
            lappend names {*}$level_rows
        }
    }
    foreach name $names {
        lassign [dict get $rows $name] x0 y0 x1 orient taken
        set dy [expr {abs($y0 - $anchor_y)}]
        if {$x1 - $x0 < $width + 2 * $site} {
            continue
        }
        set x [expr {$x0 + $site + (($anchor_x - $x0 - $site) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                if {$candidate < $x0 + $site || $candidate + $width + $site > $x1} {
                    continue
                }
                if {[spare_fits $taken [expr {$candidate - $site}] [expr {$candidate + $width + $site}]]} {
                    set cost [expr {abs($candidate - $anchor_x) + 2 * $dy}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $name $candidate]
                    }
                    break
                }
            }
            if {$best ne {} && $step * $site > [lindex $best 0]} {
                break
            }
        }
    }
    if {$best eq {}} {
        error "spares: no room for [$inst getName] near [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]"
    }
    lassign $best cost name x
    lassign [dict get $rows $name] x0 y0 x1 orient taken
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    dict set rows $name [list $x0 $y0 $x1 $orient $taken]
}

# Cluster anchors on a regular grid
# The grid covers the core at the given pitch. Each point moves to the
# nearest row piece inside its own grid cell, and points whose cell holds
# no row piece are dropped. Rows within the keep-out of the south edge take
# no cluster.
proc spare_anchors {pitch {south_keepout 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {int(round($pitch * $dbu))}]
    set edge [expr {8 * $dbu}]
    set lowest [expr {[$core yMin] + int(round($south_keepout * $dbu))}]
    set columns [expr {int(ceil(double([$core dx]) / $step))}]
    set lines [expr {int(ceil(double([$core dy]) / $step))}]
    set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
    set origin_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $step) / 2}]
    set anchors {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set grid_x [expr {$origin_x + $column * $step}]
            set grid_y [expr {$origin_y + $line * $step}]
            set best {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {abs([$box yMin] - $grid_y) > $step / 2 || [$box dx] < 3 * $edge || [$box yMin] < $lowest} {
                    continue
                }
                set low [expr {max([$box xMin] + $edge, $grid_x - $step / 2)}]
                set high [expr {min([$box xMax] - $edge, $grid_x + $step / 2)}]
                if {$low > $high} {
                    continue
                }
                set x [expr {min(max($grid_x, $low), $high)}]
                set distance [expr {hypot($x - $grid_x, [$box yMin] - $grid_y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $x [$box yMin]]
                }
            }
            if {$best ne {}} {
                lappend anchors [lrange $best 1 2]
            }
        }
    }
    return $anchors
}

# Connect a pin by name
proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

# Add the clusters
# Each cluster has a tie cell whose low output ties every data input and
# whose high output holds the flip-flop's reset released. The flip-flop is
# clocked from core_clk, so that the clock tree takes it as a sink like any
# register. Outputs stay open. Every cell but the flip-flop is kept from
# repair: the tree builder must be free to move the flip-flop's clock pin.
proc add_spare_clusters {{only {}}} {
    global spare_cells spare_tie spare_pitch spare_clock spare_south_keepout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [[$block findBTerm $spare_clock] getNet]
    lassign [spare_rows] rows levels
    set anchors [spare_anchors $spare_pitch $spare_south_keepout]
    set index 0
    set count 0
    set clusters 0
    foreach anchor $anchors {
        if {[llength $only] && $index ni $only} {
            incr index
            continue
        }
        lassign $anchor anchor_x anchor_y
        set prefix [format "spare_%03d" $index]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
        spare_place rows $levels $tie $anchor_x $anchor_y
        set low [odb::dbNet_create $block ${prefix}_lo]
        set high [odb::dbNet_create $block ${prefix}_hi]
        spare_connect $tie LO $low
        spare_connect $tie HI $high
        set_dont_touch [get_cells ${prefix}_tie]
        set number 0
        foreach master_name $spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set name [format "%s_%02d" $prefix $number]
            set inst [odb::dbInst_create $block $master $name]
            spare_place rows $levels $inst $anchor_x $anchor_y
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch -- [$mterm getName] {
                    CLK     { $iterm connect $clock_net }
                    RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            if {![$master isSequential]} {
                set_dont_touch [get_cells $name]
            }
            incr number
            incr count
        }
        set_dont_touch [get_nets [list ${prefix}_lo ${prefix}_hi]]
        incr clusters
        incr index
    }
    global_connect
    puts "spares: $count spare cells in $clusters clusters, pitch $spare_pitch um"
}

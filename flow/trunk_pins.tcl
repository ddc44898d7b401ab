# Trunk pins clear of the met4 straps

# Vertical met4 shapes of the supply nets
proc met4_straps {} {
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDY] <= [$box getDX]} {
                    continue
                }
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

# Whether a pin box, moved by dx, lies within the clearance of a strap
# A pin is blocked when all of it lies within the clearance of a strap's
# edges, so that the trunk cannot come down to it on met4.
proc pin_blocked {box dx straps clearance} {
    lassign $box px0 py0 px1 py1
    set px0 [expr {$px0 + $dx}]
    set px1 [expr {$px1 + $dx}]
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$py1 < $sy0 || $py0 > $sy1} {
            continue
        }
        if {$px0 >= $sx0 - $clearance && $px1 <= $sx1 + $clearance} {
            return 1
        }
    }
    return 0
}

# Whether a cell's box, moved by dx, overlaps a fixed or held cell
proc overlaps_fixed {inst dx fixed} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    foreach other [dict get $fixed [$box yMin]] {
        lassign $other name ox0 ox1
        if {$name ne [$inst getName] && $x0 < $ox1 && $x1 > $ox0} {
            return 1
        }
    }
    return 0
}

# Move each trunk cell whose trunk pin is blocked by whole sites
# Legalization can leave a trunk cell's pin beside a strap, where the
# trunk's double spacing keeps its met4 away from the pin and the router
# reaches it on met1 to met3 instead, which the trunk rule forbids. Each
# such cell takes the nearest place, in whole sites to either side, where
# every trunk pin is clear and it overlaps no fixed or held cell, and the
# other cells are legalized again around it.
proc hold_trunk_pins_off_straps {cells nets clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set gap [expr {round($clearance * $dbu)}]
    set straps [met4_straps]
    set fixed [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![dict exists $fixed [$box yMin]]} {
            dict set fixed [$box yMin] {}
        }
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            dict lappend fixed [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
        }
    }
    set moved 0
    foreach name $cells {
        set inst [$block findInst $name]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] in $nets} {
                set box [$iterm getBBox]
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set blocked 0
        foreach pin $pins {
            if {[pin_blocked $pin 0 $straps $gap]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            continue
        }
        set found ""
        for {set step 1} {$step <= 40 && $found eq ""} {incr step} {
            foreach sites [list $step -$step] {
                set dx [expr {$sites * $site}]
                set clear [expr {![overlaps_fixed $inst $dx $fixed]}]
                foreach pin $pins {
                    if {$clear && [pin_blocked $pin $dx $straps $gap]} {
                        set clear 0
                    }
                }
                if {$clear} {
                    set found $dx
                    break
                }
            }
        }
        if {$found eq ""} {
            error "trunk_pins: no place within 40 sites clears $name of the met4 straps"
        }
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $found}] $y
        $inst setPlacementStatus $status
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list $name [$box xMin] [$box xMax]]
        puts "trunk_pins: $name moved [format %.2f [expr {double($found) / $dbu}]] um off a met4 strap"
        incr moved
    }
    puts "trunk_pins: $moved of [llength $cells] trunk cells and taps moved clear of the met4 straps"
}

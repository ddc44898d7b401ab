# Power grid

# Connect the supplies
# Cells have VPWR/VGND and their wells VPB/VNB; the SRAMs have vccd1/vssd1.
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build the core grid
# met1 rails follow the rows; met4 straps run north-south and met5 straps
# east-west, both out to the die edge so that the chip grid can join them
# there. The straps are 54 um apart, which leaves the clock trunk tracks on
# met4 and met5 between them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch_met4 \
    -offset [expr {$strap_pitch_met4 / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch_met5 \
    -offset [expr {$strap_pitch_met5 / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings
# The met5 straps cross each SRAM and drop onto its met4 supply ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Make the supply pins
# The grid generator makes the supply ports. Their pins are the ends of the
# straps at the die edges, met5 on the west and east edges and met4 on the
# south and north edges, so that sign-off feeds the grid where the chip grid
# will join it.
proc add_strap_pins {net_name} {
    global supply_pin_length
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    set die [$block getDieArea]
    set length [expr {int(round($supply_pin_length * $dbu))}]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            set x0 [$wire xMin]
            set y0 [$wire yMin]
            set x1 [$wire xMax]
            set y1 [$wire yMax]
            set ends {}
            if {$layer eq "met5"} {
                if {$x0 == [$die xMin]} {
                    lappend ends [list $x0 $y0 [expr {$x0 + $length}] $y1]
                }
                if {$x1 == [$die xMax]} {
                    lappend ends [list [expr {$x1 - $length}] $y0 $x1 $y1]
                }
            } elseif {$layer eq "met4"} {
                if {$y0 == [$die yMin]} {
                    lappend ends [list $x0 $y0 $x1 [expr {$y0 + $length}]]
                }
                if {$y1 == [$die yMax]} {
                    lappend ends [list $x0 [expr {$y1 - $length}] $x1 $y1]
                }
            }
            foreach end $ends {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$wire getTechLayer] {*}$end
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {$count == 0} {
        error "pdn: no strap of $net_name reaches the die edge"
    }
    puts "pdn: $net_name has $count pins at strap ends"
}

add_strap_pins VPWR
add_strap_pins VGND

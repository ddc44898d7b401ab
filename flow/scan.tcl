# Scan insertion

# Swap every flop for its scan twin
# The scan flop has the same function with a mux in front (SCD, SCE). Its
# SCE pin joins scan_en, and its SCD pin is tied to its own Q until the
# chains are stitched after the first global placement.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__df(xtp|rtp|stp|rtn)_(\d)$} $master_name -> kind size]} {
            if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[rx])} $master_name]} {
                error "scan: $master_name ([$inst getName]) has no scan twin"
            }
            continue
        }
        set master [$db findMaster sky130_fd_sc_hd__sdf${kind}_$size]
        set name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend links [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $links {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [flop_output_net $inst]
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# The net on a port, made if the port has none
proc scan_port_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    return $net
}

# The net on a flop's Q, made if Q drives nothing yet
proc flop_output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# The clock port that reaches a flop, through buffers, inverters and clock
# gates, and the edge at which it shifts
proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted [string match *sdfrtn* [[$inst getMaster] getName]]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none 0]
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $inverted]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none 0]
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[string match *lclkp* $master_name]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} $master_name -> - kind]} {
            if {$kind eq "inv"} {
                set inverted [expr {!$inverted}]
            }
            set net [[$cell findITerm A] getNet]
        } else {
            return [list unknown 0]
        }
    }
    return [list unknown 0]
}

# Group synchroniser stages
# A synchroniser's stages shift as one piece of a chain, first stage first,
# so that no chain ends on a first stage and every stage but the last feeds
# only the next. The stages are found by name, without the escapes of the
# netlist, and ordered by their wiring.
proc scan_atoms {flops sync_patterns} {
    set synchroniser {}
    set single {}
    foreach inst $flops {
        set name [string map {\\ {}} [$inst getName]]
        set group ""
        foreach pattern $sync_patterns {
            if {[string match $pattern $name]} {
                set group [string range $name 0 [expr {[string last . $name] - 1}]]
                break
            }
        }
        if {$group eq ""} {
            lappend single [list $inst]
        } else {
            dict lappend synchroniser $group $inst
        }
    }
    set atoms $single
    dict for {group stages} $synchroniser {
        set fed_by {}
        foreach inst $stages {
            set source [net_source [[$inst findITerm D] getNet]]
            if {$source ne $inst && $source in $stages} {
                dict set fed_by $inst $source
            }
        }
        set first [lmap inst $stages {expr {[dict exists $fed_by $inst] ? [continue] : $inst}}]
        if {[llength $first] != 1} {
            error "scan: synchroniser $group has [llength $first] first stages"
        }
        set ordered $first
        while {[llength $ordered] < [llength $stages]} {
            set next ""
            dict for {inst source} $fed_by {
                if {$source eq [lindex $ordered end]} {
                    set next $inst
                }
            }
            if {$next eq ""} {
                error "scan: synchroniser $group is not one row of stages"
            }
            lappend ordered $next
        }
        lappend atoms $ordered
    }
    return $atoms
}

# The cell that drives a net, looking through buffers
proc net_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Keep the wires between synchroniser stages free of buffers
# A buffer there would leave a stage feeding another cell than the next
# stage, which the crossing check refuses. The last stage's output stays
# free to be buffered.
proc protect_synchronisers {sync_patterns} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set group [string range $name 0 [expr {[string last . $name] - 1}]]
        if {![llength [lmap pattern $sync_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            continue
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [string map {\\ {}} [[$iterm getInst] getName]]
            if {[[$iterm getMTerm] getName] eq "D" && [string match "$group.*" $load]} {
                $net setDoNotTouch 1
                incr count
                break
            }
        }
    }
    puts "scan: $count wires between synchroniser stages kept free of buffers"
}

# Gather each synchroniser's stages at its first stage
# Global placement pulls the last stage toward its loads, and the wire that
# then runs between stages cannot be buffered. The later stages are moved
# beside the first, and legalization seats them.
proc gather_synchronisers {sync_patterns} {
    set block [ord::get_db_block]
    set flops [lmap inst [$block getInsts] {expr {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set moved 0
    foreach atom [scan_atoms $flops $sync_patterns] {
        if {[llength $atom] < 2} {
            continue
        }
        lassign [[lindex $atom 0] getLocation] x y
        set step [[[lindex $atom 0] getMaster] getWidth]
        set offset 0
        foreach inst [lrange $atom 1 end] {
            incr offset $step
            $inst setLocation [expr {$x + $offset}] $y
            incr moved
        }
    }
    puts "scan: $moved synchroniser stages moved beside their first stage"
}

proc atom_x {atom} {
    return [lindex [[lindex $atom 0] getLocation] 0]
}

proc atom_y {atom} {
    return [lindex [[lindex $atom 0] getLocation] 1]
}

# Order a chain as a U
# The chain climbs the west half of its area and comes down the east half,
# so both of its ends lie near the south edge, where its scan pins are.
proc u_order {atoms} {
    set by_x [lsort -integer -command {apply {{a b} {expr {[atom_x $a] - [atom_x $b]}}}} $atoms]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -command {apply {{a b} {expr {[atom_y $a] - [atom_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -command {apply {{a b} {expr {[atom_y $b] - [atom_y $a]}}}} [lrange $by_x $half end]]
    return [concat $west $east]
}

proc atom_count {atoms} {
    return [llength [concat {*}$atoms]]
}

# Cut atoms, sorted west to east, into stripes of nearly equal flop counts
proc split_stripes {atoms count} {
    set by_x [lsort -integer -command {apply {{a b} {expr {[atom_x $a] - [atom_x $b]}}}} $atoms]
    set total [atom_count $atoms]
    set stripes {}
    set current {}
    set done 0
    set index 1
    foreach atom $by_x {
        lappend current $atom
        incr done [llength $atom]
        if {$index < $count && $done >= $total * $index / $count} {
            lappend stripes $current
            set current {}
            incr index
        }
    }
    lappend stripes $current
    return $stripes
}

# Move a pin to another net
# The nets between synchroniser stages are dont_touch, so the mark is lifted
# for the edit and set again.
proc reconnect {iterm net} {
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
    set held [lmap each $nets {expr {[$each isDoNotTouch] ? $each : [continue]}}]
    foreach each $held {
        $each setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach each $held {
        $each setDoNotTouch 1
    }
}

# Wire one chain from scan_in[i] to scan_out[i]
proc stitch_chain {index atoms} {
    global scan_out_gate scan_out_buffer
    set block [ord::get_db_block]
    set flops [concat {*}$atoms]
    set previous [scan_port_net "scan_in\[$index\]"]
    foreach inst $flops {
        reconnect [$inst findITerm SCD] $previous
        set previous [flop_output_net $inst]
    }

    # Drive scan_out from the last flop through an AND gate with scan_mode
    # Chains end on flops without reset, so scan_out would be unknown after
    # reset in functional mode. The gate holds it low while scan_mode is low.
    set port [$block findBTerm "scan_out\[$index\]"]
    if {[$port getNet] ne "NULL"} {
        $port disconnect
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [scan_port_net scan_mode]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated

    # Drive the port from a buffer of its own
    # Port buffering leaves scan_out out, since case analysis makes it
    # constant in functional mode.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    set output [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm X] connect $output
    $port connect $output

    # Seat both cells at the core edge next to the pin
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    foreach inst [list $gate $buffer] {
        $inst setLocation [$pin_box xMin] [$core yMin]
        $inst setPlacementStatus PLACED
    }
    return [llength $flops]
}

# Remove cells that drive nothing
# The ties and buffers that held scan_out low are left without loads once
# the chains drive the ports.
proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
                continue
            }
            set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {![llength $outputs]} {
                continue
            }
            set loaded 0
            foreach output $outputs {
                set net [$output getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $inst
                incr removed
                set again 1
            }
        }
    }
    puts "scan: $removed cells without loads removed"
}

# Stitch the chains by location
# Chains 0 to 13 share the core_clk flops in stripes of equal length from
# west to east, chain 14 takes the pclk flops and chain 15 the sample_clk
# flops. Each chain stays in its clock domain. Stripes go to the chains in
# the order of their scan_in pins along the south edge. Flops that shift on
# the falling edge lead their chain, so that the next rising-edge flop
# takes their value half a period later.
proc scan_stitch {sync_patterns} {
    global scan_chains_core scan_chain_pclk scan_chain_sample
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [flop_clock $inst] clock inverted
        if {$clock ni {core_clk pclk sample_clk}} {
            error "scan: [$inst getName] is clocked from $clock"
        }
        dict lappend domains "$clock $inverted" $inst
    }

    set chains {}
    foreach clock {core_clk pclk sample_clk} {
        set falling [expr {[dict exists $domains "$clock 1"] ? [scan_atoms [dict get $domains "$clock 1"] $sync_patterns] : {}}]
        set rising [expr {[dict exists $domains "$clock 0"] ? [scan_atoms [dict get $domains "$clock 0"] $sync_patterns] : {}}]
        if {$clock eq "core_clk"} {
            set stripes [split_stripes $rising $scan_chains_core]
            set pins {}
            for {set index 0} {$index < $scan_chains_core} {incr index} {
                set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
                lappend pins [list $index [[$pin getBBox] xMin]]
            }
            set pins [lsort -integer -index 1 $pins]
            foreach pin $pins stripe $stripes {
                dict set chains [lindex $pin 0] [u_order $stripe]
            }
            if {[llength $falling]} {
                set first [lindex [dict keys $chains] 0]
                dict set chains $first [concat $falling [dict get $chains $first]]
            }
        } else {
            set index [expr {$clock eq "pclk" ? $scan_chain_pclk : $scan_chain_sample}]
            dict set chains $index [concat $falling [u_order $rising]]
        }
    }

    dict for {index atoms} $chains {
        set length [stitch_chain $index $atoms]
        puts "scan: chain $index has $length flops"
    }
    remove_unloaded_cells
    global_connect
}

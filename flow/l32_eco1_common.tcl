# Release 2.1 shared procedures

# Spare cells that invert
# Each kind names the pin that takes the signal, the level that each other
# input needs, its output and the most load it may drive on a new wire.
# Gates at drive 2 other than the inverter and NAND2 reach 1.0 ns at ss
# near 50 fF, so they are held to 45 fF.
set l32e_inverters [dict create \
    sky130_fd_sc_hd__inv_2   {pin A  ties {}                out Y limit 120} \
    sky130_fd_sc_hd__nand2_2 {pin A  ties {B HI}            out Y limit 120} \
    sky130_fd_sc_hd__nor2_2  {pin A  ties {B LO}            out Y limit 45} \
    sky130_fd_sc_hd__xor2_2  {pin A  ties {B HI}            out X limit 45} \
    sky130_fd_sc_hd__a21oi_2 {pin B1 ties {A1 LO A2 LO}     out Y limit 45}]

# Wire values for estimates
# Capacitance per um of met1 to met3 fitted to the 2.0 extraction of 8,551
# nets routed on those layers: at ss 0.213, 0.168 and 0.195 fF/um, at ff
# 0.167, 0.133 and 0.158. Setup, transition and load take the highest at
# ss, hold the lowest at ff; resistance is the platform's, met1's at ss
# and met3's at ff.
set l32e_wire_values {
    ss {capacitance 2.13e-4 resistance 8.929e-4}
    ff {capacitance 1.33e-4 resistance 1.567e-4}
}

# Names
# The database keeps the brackets of bus bits escaped; tables and reports
# give them plain.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} [plain_name $name]]
}

proc lock_ratio_flop {bit} {
    return "u_host.u_registers.cfg_lock_ratio\[$bit\]\$_DFF_PP0_"
}

proc find_db_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "l32_eco1: no cell $name"
    }
    return $inst
}

proc find_db_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "l32_eco1: no net $name"
    }
    return $net
}

proc find_db_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "l32_eco1: [plain_name [$inst getName]] has no pin $pin"
    }
    return $iterm
}

proc iterm_name {iterm} {
    return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Scan loads of a flip-flop output
# A load is on the scan path if it is a scan data pin, or a buffer whose
# loads are all on the scan path (the hold buffers of a scan hop).
proc is_scan_load {iterm {depth 0}} {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
        return 1
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$depth > 4 || ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[^_]*_\d+$} $master]} {
        return 0
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set loads 0
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            if {![is_scan_load $load [expr {$depth + 1}]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# Copy a parasitics file without some nets
# The nets that the change reconnects must be estimated anew, and a net in
# the file keeps its old parasitics whatever its pins are now.
proc write_spef_without {in_file out_file names} {
    set dropped [dict create]
    foreach name $names {
        dict set dropped [plain_name $name] 1
    }
    set input [open $in_file]
    set output [open $out_file w]
    set indices [dict create]
    set skipping 0
    set count 0
    while {[gets $input line] >= 0} {
        if {$skipping} {
            if {[string match "\*END*" $line]} {
                set skipping 0
            }
            continue
        }
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            if {[dict exists $dropped [plain_name $name]]} {
                dict set indices "*$index" 1
            }
        } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
            if {[dict exists $indices $key] || [dict exists $dropped [plain_name $key]]} {
                set skipping 1
                incr count
                continue
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {$count != [llength $names]} {
        error "l32_eco1: [llength $names] nets to drop from $in_file, $count found"
    }
    return $count
}

# Read the spare map
# Lines that start with # are notes; the first other line names the columns.
proc read_spare_map {file} {
    set handle [open $file]
    set columns {}
    set rows {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line ,]
        if {$columns eq {}} {
            set columns $fields
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            error "l32_eco1: $file: [llength $fields] fields where [llength $columns] columns stand: $line"
        }
        set row [dict create]
        foreach column $columns field $fields {
            dict set row $column $field
        }
        lappend rows $row
    }
    close $handle
    if {[llength $rows] != 16} {
        error "l32_eco1: $file holds [llength $rows] inversions, not 16"
    }
    return $rows
}

# Reconnect one inversion
# The signal pin leaves the cluster's tie net for the input net, the other
# inputs are tied as the table says, and the output drives the new net,
# which takes the given loads off their old net. Every net touched is noted.
proc reconnect_inversion {row noted_var} {
    upvar $noted_var noted
    global l32e_inverters
    set block [ord::get_db_block]
    set spare [find_db_inst [dict get $row spare]]
    set master [[$spare getMaster] getName]
    if {$master ne [dict get $row cell] || ![dict exists $l32e_inverters $master]} {
        error "l32_eco1: [dict get $row spare] is a $master, the table says [dict get $row cell]"
    }
    set kind [dict get $l32e_inverters $master]
    set output [find_db_iterm $spare [dict get $kind out]]
    if {[$output getNet] ne "NULL"} {
        error "l32_eco1: the output of [dict get $row spare] is not open"
    }
    set cluster [lindex [split [dict get $row spare] _] 1]
    set ties [dict create LO [find_db_net spare_${cluster}_lo] HI [find_db_net spare_${cluster}_hi]]
    $spare setDoNotTouch 0
    foreach level {LO HI} {
        [dict get $ties $level] setDoNotTouch 0
    }

    # Signal and tie pins
    set input_net [find_db_net [dict get $row input_net]]
    set signal [find_db_iterm $spare [dict get $kind pin]]
    dict set noted [[$signal getNet] getName] [$signal getNet]
    $signal disconnect
    $signal connect $input_net
    dict set noted [$input_net getName] $input_net
    foreach {pin level} [dict get $kind ties] {
        set iterm [find_db_iterm $spare $pin]
        set tie [dict get $ties $level]
        if {[$iterm getNet] ne $tie} {
            dict set noted [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
            $iterm connect $tie
            dict set noted [$tie getName] $tie
        }
    }

    # Output and its loads
    set output_net [odb::dbNet_create $block [db_name [dict get $row output_net]]]
    if {$output_net eq "NULL"} {
        error "l32_eco1: net [dict get $row output_net] exists"
    }
    $output connect $output_net
    foreach load [split [dict get $row output_loads] " "] {
        lassign [split $load /] inst_name pin
        set iterm [find_db_iterm [find_db_inst $inst_name] $pin]
        if {[$iterm getNet] ne $input_net} {
            error "l32_eco1: $load is not on [dict get $row input_net]"
        }
        $iterm disconnect
        $iterm connect $output_net
    }
    dict set noted [$output_net getName] $output_net
    foreach level {LO HI} {
        [dict get $ties $level] setDoNotTouch 1
    }
    $spare setDoNotTouch 1
}

# Load and worst transition of a net at one scene
proc net_figures {net_name scene} {
    set net [get_nets [db_name $net_name]]
    set wire [get_property $net wire_capacitance]
    set total [get_property $net capacitance]
    set slew 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list $wire $total $slew]
}

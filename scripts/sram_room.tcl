# SRAM estimate room

source scripts/handoff_session.tcl
source flow/handoff_slacks.tcl
set corner $::env(ROOM_CORNER)
set handoff_dir $::env(ROOM_HANDOFF_DIR)
set out_file $::env(ROOM_OUT)
set factor_limit 100.0
set resolution 0.005

# Read the hand-off block in functional mode
read_kit_views $corner
read_block $handoff_dir/$design.v $handoff_dir/${design}_$corner.spef
read_sdc $handoff_dir/constraints/${design}_func_$corner.sdc

set macros {}
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {[string match sky130_sram_* $type]} {
        lappend macros [list [get_full_name $cell] $type]
    }
}
set macros [lsort -index 0 $macros]
if {![llength $macros]} {
    error "sram_room: no SRAM found"
}

# Sweeps at this corner
# Address paths end in the macro's setup and hold checks, which -cell_check
# scales; read data starts with its clock-to-output delay, which
# -cell_delay scales. Setup at the slow corner looks for the largest factor
# that passes, hold at the fast corner for the smallest.
if {$corner eq "ss"} {
    set sweeps {
        {address cell_check late max to addr*}
        {read cell_delay late max through dout*}
    }
} else {
    set sweeps {
        {address cell_check early min to addr*}
        {read cell_delay early min through dout*}
    }
}

proc macro_slack {name side direction pins} {
    worst_slack_of $side -$direction [get_pins $name/$pins]
}

set out [open $out_file w]
foreach sweep $sweeps {
    lassign $sweep kind derate_type edge side direction pins
    set passing {}
    set failing {}
    foreach macro $macros {
        lassign $macro name type
        set slack [macro_slack $name $side $direction $pins]
        if {$slack eq "none"} {
            error "sram_room: $name has no $kind paths"
        }
        dict set baseline $name $slack

        # Bracket the factor between a passing and a failing one
        # Setup fails as the factor grows and hold as it shrinks.
        if {$side eq "max"} {
            dict set passing $name 0.0
            dict set failing $name $factor_limit
        } else {
            dict set passing $name $factor_limit
            dict set failing $name 0.0
        }
        set_timing_derate -$edge -$derate_type [dict get $failing $name] [get_cells $name]
    }

    # Check the far end of each bracket
    # Its slack is kept too: at a factor of 0 it is how far a hold check
    # can grow above 0 ns.
    set open {}
    foreach macro $macros {
        set name [lindex $macro 0]
        dict set far $name [macro_slack $name $side $direction $pins]
        if {[dict get $far $name] >= 0} {
            dict set result $name [expr {$side eq "max" ? ">$factor_limit" : "0"}]
        } else {
            lappend open $name
        }
    }

    # Halve every open bracket at once
    # Each macro is derated alone, so one timing update serves them all.
    while {[llength $open]} {
        foreach name $open {
            set_timing_derate -$edge -$derate_type \
                [expr {([dict get $passing $name] + [dict get $failing $name]) / 2}] [get_cells $name]
        }
        set still {}
        foreach name $open {
            set middle [expr {([dict get $passing $name] + [dict get $failing $name]) / 2}]
            if {[macro_slack $name $side $direction $pins] >= 0} {
                dict set passing $name $middle
            } else {
                dict set failing $name $middle
            }
            if {abs([dict get $failing $name] - [dict get $passing $name]) > $resolution} {
                lappend still $name
            } else {
                dict set result $name [format %.2f [dict get $passing $name]]
            }
        }
        set open $still
    }

    # Put the constraints' own derates back
    # The constraints derate no check, and the read sweep comes last.
    foreach macro $macros {
        lassign $macro name type
        if {$derate_type eq "cell_check"} {
            set_timing_derate -$edge -cell_check 1.0 [get_cells $name]
        }
        set line "$name $type $kind $side [dict get $baseline $name] [dict get $result $name] [dict get $far $name]"
        puts $out $line
        puts "sram_room: $corner: $line"
    }
}
close $out

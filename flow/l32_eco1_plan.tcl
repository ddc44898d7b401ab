# Release 2.1 timing on the planned routes

source flow/setup.tcl
source flow/corners.tcl
source flow/l32_eco1_common.tcl

foreach name {L32E_BASE_DEF L32E_MAP L32E_CHANGED L32E_LENGTHS L32E_KEPT L32E_START_DIR L32E_WORK L32E_REPORT_DIR} {
    if {![info exists ::env($name)]} {
        error "l32_eco1_plan: $name is not set"
    }
}
set work_dir $::env(L32E_WORK)
set report_dir $::env(L32E_REPORT_DIR)
file mkdir $work_dir $report_dir
read_def $::env(L32E_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Planned wire of each changed net
# A net routed anew has its global route; a kept net has its kept wiring
# and the global route of its branch.
set planned [dict create]
set handle [open $::env(L32E_LENGTHS)]
foreach line [split [string trim [read $handle]] \n] {
    dict set planned [lindex $line 0] [lindex $line 1]
}
close $handle
set kept [dict create]
set handle [open $::env(L32E_KEPT)]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] name branch anchor kept_um
    set length $kept_um
    if {$branch ne "-"} {
        set length [expr {$length + [dict get $planned $branch]}]
    }
    dict set kept [plain_name $name] $length
}
close $handle
set handle [open $::env(L32E_CHANGED)]
set changed [split [string trim [read $handle]] \n]
close $handle
set lengths [dict create]
foreach name $changed {
    set key [plain_name $name]
    if {[dict exists $kept $key]} {
        dict set lengths $name [dict get $kept $key]
    } elseif {[dict exists $planned $key]} {
        dict set lengths $name [dict get $planned $key]
    } else {
        error "l32_eco1_plan: no planned route for $key"
    }
}

# Write the planned routes as parasitics
# Each changed net is a star from its driver: the planned wire's
# capacitance is half at the driver and half shared by the loads, and each
# load is reached through the resistance of its distance from the driver.
# L32E_LENGTH_SCALE stretches every planned wire, which the self-test uses
# to show that the judgement below can fail.
set length_scale [expr {[info exists ::env(L32E_LENGTH_SCALE)] ? $::env(L32E_LENGTH_SCALE) : 1.0}]
proc spef_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} [plain_name $name] {\\&}]
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc write_planned_spef {file corner} {
    global lengths length_scale l32e_wire_values block dbu
    set capacitance [dict get $l32e_wire_values $corner capacitance]
    set resistance [expr {[dict get $l32e_wire_values $corner resistance] * 1000}]
    set handle [open $file w]
    puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$block getName]\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    dict for {name length} $lengths {
        set net [$block findNet $name]
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set wire [expr {$length * $length_scale * $capacitance}]
        set driver_name "[spef_name [[$driver getInst] getName]]:[[$driver getMTerm] getName]"
        puts $handle "*D_NET [spef_name $name] $wire\n*CONN"
        puts $handle "*I $driver_name O"
        foreach load $loads {
            puts $handle "*I [spef_name [[$load getInst] getName]]:[[$load getMTerm] getName] I"
        }
        puts $handle "*CAP\n1 $driver_name [expr {$wire / 2}]"
        set index 1
        foreach load $loads {
            incr index
            puts $handle "$index [spef_name [[$load getInst] getName]]:[[$load getMTerm] getName]\
                [expr {$wire / 2 / [llength $loads]}]"
        }
        puts $handle "*RES"
        lassign [center $driver] x0 y0
        set index 0
        foreach load $loads {
            incr index
            lassign [center $load] x y
            set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
            puts $handle "$index $driver_name [spef_name [[$load getInst] getName]]:[[$load getMTerm] getName]\
                [expr {max(0.01, $distance * $resistance)}]"
        }
        puts $handle "*END\n"
    }
    close $handle
}

# Scenes
# Setup, transition and load at the slow aged corner, hold at the fast one
# in function and in scan shift.
set ::clock_tree_built 1
set scenes {ss ss constraints/func.sdc ff ff constraints/func.sdc ff_shift ff constraints/shift.sdc}
foreach {scene corner sdc} $scenes {
    lassign [dict get $corners $corner] role corner_name
    set ::SIGNOFF_ROLE $role
    set ::SIGNOFF_CORNER $corner_name
    read_sdc -mode $scene $sdc
}
set ::SIGNOFF_ROLE slow
set ::SIGNOFF_CORNER ss_100C_1v60
foreach {scene corner sdc} $scenes {
    define_scene $scene -mode $scene -liberty [concat [list [lindex [dict get $corners $corner] 2]] $sram_libs]
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Read the parasitics
# Every other net keeps its extracted parasitics of 2.0.
set old_nets {}
foreach name $changed {
    if {![string match l32_eco1_* $name]} {
        lappend old_nets $name
    }
}
foreach {scene corner sdc} $scenes {
    if {$scene eq $corner} {
        write_spef_without $::env(L32E_START_DIR)/final_$corner.spef $work_dir/start_${corner}_unchanged.spef $old_nets
        write_planned_spef $work_dir/planned_$corner.spef $corner
    }
    read_spef -corner $scene $work_dir/start_${corner}_unchanged.spef
    read_spef -corner $scene $work_dir/planned_$corner.spef
}
report_parasitic_annotation

# Worst slack of the paths through or to a pin at one scene
proc pin_slack {scene delay how pin} {
    global work_dir
    report_checks -scenes $scene -path_delay $delay $how $pin -format end -digits 3 > $work_dir/slack.txt
    set handle [open $work_dir/slack.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $text -> slack]} {
        return ""
    }
    return $slack
}

# Loads and transitions of the changed nets
set report [open $report_dir/planned_timing.rpt w]
puts $report "Release 2.1 changed nets on their planned routes (met1 to met3 for new wire)"
puts $report ""
puts $report [format "%-44s %-10s %9s %9s %9s %9s" net driver length_um load_ff limit_ff slew_ns]
set faults {}
set worst_slew 0.0
set_scene ss
foreach name [lsort $changed] {
    set net [get_nets $name]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    set cell [get_name [get_property [get_property $driver liberty_port] lib_cell]]
    set limit ""
    if {[regexp {^spare_} [get_full_name [get_property $driver instance]]] && [dict exists $l32e_inverters $cell]} {
        set limit [dict get $l32e_inverters $cell limit]
    }
    lassign [net_figures $name ss] wire total slew
    set load [expr {$total * 1000}]
    puts $report [format "%-44s %-10s %9.0f %9.1f %9s %9.3f" [plain_name $name] [string map {sky130_fd_sc_hd__ {}} $cell] \
        [dict get $lengths $name] $load $limit $slew]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 1.0} {
        lappend faults "transition [format %.3f $slew] ns on [plain_name $name]"
    }
    if {$limit ne "" && $load > $limit} {
        lappend faults "load [format %.1f $load] fF on [plain_name $name] over the rule of $limit fF"
    }
}
report_check_types -scenes ss -max_slew -max_capacitance -violators > $work_dir/limits.txt
set handle [open $work_dir/limits.txt]
set limits_text [read $handle]
close $handle
foreach name $changed {
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[string first "[get_full_name $pin] " $limits_text] >= 0} {
            lappend faults "[get_full_name $pin] breaks a slew or load limit at ss"
        }
    }
}

# Slack through every spare output, at every flip-flop input and at every
# scan hop
puts $report ""
puts $report [format "%-54s %10s %10s %10s" point setup_ss hold_ff hold_shift]
set points {}
foreach row [read_spare_map $::env(L32E_MAP)] {
    set kind [dict get $l32e_inverters [dict get $row cell]]
    lappend points -through "[dict get $row spare]/[dict get $kind out]"
}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [find_db_inst [lock_ratio_flop $bit]]
    lappend points -to "[$flop getName]/D"
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_scan_load $iterm]} {
            lappend points -through "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set worst [dict create setup 1e9 hold 1e9 shift 1e9]
foreach {how pin} $points {
    set setup [pin_slack ss max $how $pin]
    set hold [pin_slack ff min $how $pin]
    set shift [pin_slack ff_shift min $how $pin]
    puts $report [format "%-54s %10s %10s %10s" "[string range $how 1 end] [plain_name $pin]" $setup $hold $shift]
    foreach {key value} [list setup $setup hold $hold shift $shift] {
        if {$value ne ""} {
            dict set worst $key [expr {min([dict get $worst $key], $value)}]
            if {$value < 0} {
                lappend faults "$key slack $value ns [string range $how 1 end] [plain_name $pin]"
            }
        }
    }
}
file delete $work_dir/slack.txt
set summary [format "l32_eco1_plan: planned routes: worst transition %.3f ns at ss, worst setup %.3f ns at ss,\
    worst hold %.3f ns at ff, %.3f ns at ff in scan shift" $worst_slew [dict get $worst setup] [dict get $worst hold] \
    [dict get $worst shift]]
puts $report ""
puts $report $summary
puts $report [expr {[llength $faults] ? "FAIL\n[join $faults \n]" : "PASS"}]
close $report
puts $summary
if {[llength $faults]} {
    error "l32_eco1_plan: FAIL at the planned routes: [llength $faults] faults, listed in\
        $report_dir/planned_timing.rpt (first: [lindex $faults 0])"
}
puts "l32_eco1_plan: planned routes pass, report in $report_dir/planned_timing.rpt"

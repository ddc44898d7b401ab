# Release 2.1 finishing on the joined layout

source flow/setup.tcl
source flow/corners.tcl
source flow/l32_eco1_common.tcl

foreach name {L32E_ROUTED L32E_MAP L32E_PNR_DIR L32E_REPORT_DIR} {
    if {![info exists ::env($name)]} {
        error "l32_eco1_finish: $name is not set"
    }
}
set pnr_dir $::env(L32E_PNR_DIR)
set report_dir $::env(L32E_REPORT_DIR)
read_def $::env(L32E_ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
define_corner_scenes {ss tt ff}
set_propagated_clock [all_clocks]

# Check placement, supplies, wiring and antennas
# No fill is placed: the change adds no cell and leaves no gap. A DEF
# holds no supply rules, so they are given again as the grid made them.
foreach {net pin kind} {VPWR VPWR -power VPWR VPB {} VPWR vccd1 {} VGND VGND -ground VGND VNB {}} {
    add_global_connection -net $net -inst_pattern {.*} -pin_pattern "^$pin\$" {*}$kind
}
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
set antenna_count [check_antennas -report_file $report_dir/antenna_final.rpt]
puts "l32_eco1_finish: $antenna_count antenna violations"
if {$antenna_count > 0} {
    error "l32_eco1_finish: antenna violations on the joined layout"
}

# Check the router's rules around the change
# The box holds the wiring of every changed net with 10 um around it.
set handle [open $report_dir/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set margin [expr {10 * $dbu}]
lassign {1e12 1e12 -1e12 -1e12} x0 y0 x1 y1
foreach name $changed {
    set wire [[find_db_net $name] getWire]
    if {$wire eq "NULL"} {
        error "l32_eco1_finish: changed net [plain_name $name] has no wiring"
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set x0 [expr {min($x0, [$shape xMin] - $margin)}]
        set y0 [expr {min($y0, [$shape yMin] - $margin)}]
        set x1 [expr {max($x1, [$shape xMax] + $margin)}]
        set y1 [expr {max($y1, [$shape yMax] + $margin)}]
    }
}
drt::check_drc -output_file $report_dir/drc_change.rpt -box [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
set handle [open $report_dir/drc_change.rpt]
set drc_count [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts [format "l32_eco1_finish: %d router rule violations from (%.1f %.1f) to (%.1f %.1f)" $drc_count \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
if {$drc_count > 0} {
    error "l32_eco1_finish: router rule violations around the change, listed in $report_dir/drc_change.rpt"
}

foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "l32_eco1_finish: net and cell [$inst getName] share a name"
    }
}

# Save the final layout and netlist
save_stage final
write_verilog $pnr_dir/final.v
write_verilog -include_pwr_gnd $pnr_dir/final_pg.v

# Extract each corner
dict for {name corner} $corners {
    set rules [lindex $corner 3]
    extract_parasitics -ext_model_file $rules
    write_spef $pnr_dir/final_$name.spef
    puts "l32_eco1_finish: wrote $pnr_dir/final_$name.spef from [file tail $rules]"
}

# Time the extracted layout
dict for {name corner} $corners {
    read_spef -corner $name $pnr_dir/final_$name.spef
}
report_corner_slack {ss tt ff} "l32_eco1_finish: extracted"

# Read the changed nets and their paths again
# The same points as at the planned routes: every spare output, every
# flip-flop's data input and each scan hop, setup and transition at ss,
# hold at ff.
set report [open $report_dir/final_timing.rpt w]
set faults {}
set_scene ss
puts $report [format "%-44s %9s %9s" net load_ff slew_ns]
foreach name $changed {
    lassign [net_figures $name ss] wire total slew
    puts $report [format "%-44s %9.1f %9.3f" [plain_name $name] [expr {$total * 1000}] $slew]
    if {$slew > 1.0} {
        lappend faults "transition [format %.3f $slew] ns on [plain_name $name]"
    }
}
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
puts $report ""
puts $report [format "%-54s %10s %10s" point setup_ss hold_ff]
set worst_setup 1e9
set worst_hold 1e9
foreach {how pin} $points {
    set line {}
    foreach {scene delay} {ss max ff min} {
        report_checks -scenes $scene -path_delay $delay $how $pin -format end -digits 3 > $report_dir/slack.txt
        set handle [open $report_dir/slack.txt]
        set text [read $handle]
        close $handle
        set slack ""
        regexp -line {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $text -> slack
        lappend line $slack
        if {$slack ne "" && $slack < 0} {
            lappend faults "$delay slack $slack ns at $scene [string range $how 1 end] [plain_name $pin]"
        }
    }
    lassign $line setup hold
    if {$setup ne ""} {
        set worst_setup [expr {min($worst_setup, $setup)}]
    }
    if {$hold ne ""} {
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    puts $report [format "%-54s %10s %10s" "[string range $how 1 end] [plain_name $pin]" $setup $hold]
}
file delete $report_dir/slack.txt
set summary [format "l32_eco1_finish: extracted, on the changed nets: worst setup %.3f ns at ss, worst hold %.3f ns at ff" \
    $worst_setup $worst_hold]
puts $report ""
puts $report $summary
puts $report [expr {[llength $faults] ? "FAIL\n[join $faults \n]" : "PASS"}]
close $report
puts $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 3 > $report_dir/final_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 3 > $report_dir/final_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 3 > $report_dir/final_hold_ss.rpt
if {[llength $faults]} {
    error "l32_eco1_finish: FAIL [llength $faults] faults, listed in $report_dir/final_timing.rpt\
        (first: [lindex $faults 0])"
}

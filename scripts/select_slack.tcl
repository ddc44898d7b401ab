# SRAM select slack

source flow/setup.tcl
source flow/corners.tcl

set corner ss
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set table_file $::env(SELECT_TABLE)

# Load the layout at the slow corner
foreach file [list $def_file $spef_file] {
    if {![file exists $file]} {
        error "select_slack: $file is missing"
    }
}
read_def $def_file
set ::clock_tree_built 1
define_corner_scenes [list $corner]
read_spef $spef_file
set_propagated_clock [all_clocks]

# Find each macro port's select endpoints
# A port's select ends at the macro's chip select pin and, where the port's
# clock is gated, also at the GATE pin of the gate that clocks the macro.
set block [ord::get_db_block]
set rows {}
set missing 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {0 1} {
        set select [$inst findITerm csb$port]
        set clock [$inst findITerm clk$port]
        if {$select eq "NULL" || [$select getNet] eq "NULL"} {
            continue
        }
        set pins [list [$inst getName]/csb$port]
        set driver ""
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match *lclkp* [[$driver getMaster] getName]]} {
            lappend pins [$driver getName]/GATE
        }
        foreach pin $pins {
            set paths [find_timing_paths -to [get_pins $pin] -path_delay max -scene $corner]
            if {[llength $paths] == 0} {
                puts "select_slack: FAIL no timed path ends at $pin"
                incr missing
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            lappend rows [list [$inst getName] $port $pin $slack]
            puts [format "select_slack: %-40s port %d %-60s %7.3f ns" [$inst getName] $port $pin $slack]
        }
    }
}

# Write the table
set table [open $table_file w]
puts $table "macro,port,endpoint,setup_slack_ns"
foreach row $rows {
    lassign $row macro port pin slack
    puts $table [format "%s,%d,%s,%.3f" $macro $port $pin $slack]
}
close $table
if {$missing > 0 || [llength $rows] == 0} {
    error "select_slack: [llength $rows] endpoints timed, $missing without a path"
}
puts "select_slack: [llength $rows] select endpoints at $corner written to $table_file"

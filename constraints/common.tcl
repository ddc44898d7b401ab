# Constraints shared by every mode

# Corner and role
# Sign-off and the flow name the corner in SIGNOFF_CORNER and its role in
# SIGNOFF_ROLE, as Tcl globals or in the environment. Without them the
# constraints take the slow, aged corner, which setup closes at.
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::$name]} {
        if {[info exists ::env($name)]} {
            set ::$name $::env($name)
        }
    }
}
if {![info exists ::SIGNOFF_ROLE]} {
    set ::SIGNOFF_ROLE slow
}

# Drivers and loads at every port
# The hand-off timing views set handoff_views and leave the clock ports
# undriven, because a driving cell there would count into every arc of the
# views and hide hold at the chip level.
set clock_ports [get_ports {core_clk pclk sample_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::handoff_views]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $clock_ports
}
set_load 0.020 [all_outputs]

# Transition limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# On-chip variation
# Every cell and net is derated 5% both ways at every corner. The end of life
# adds 8% on late cell delays at the slow corner, which the aged hold check at
# that corner sees too.
set cell_late 1.05
if {$::SIGNOFF_ROLE eq "slow"} {
    set cell_late [expr {1.05 * 1.08}]
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs 10% both ways, aged at the slow corner too, because they
# have a typical view only and it stands in at every corner.
set sram_late 1.10
if {$::SIGNOFF_ROLE eq "slow"} {
    set sram_late [expr {1.10 * 1.08}]
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */sky130_sram_*]

# Clock domain crossings
# The three clocks are asynchronous. Each crossing goes through a synchroniser
# or is data held stable and qualified by one, so its setup check is replaced
# by a 12 ns bound on the wire and logic between the domains, and its hold
# check is dropped. The bound keeps held data ahead of its qualifier.
set clock_names {core_clk pclk sample_clk}
foreach from $clock_names {
    foreach to $clock_names {
        if {$from eq $to} {
            continue
        }
        set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Asynchronous resets
# Each reset port asserts asynchronously and is released through a reset
# synchroniser, or passes a scan_mode bypass, so it has no input delay. A
# 12 ns bound keeps its tree short and its hold check is dropped.
set reset_ports [get_ports {core_rst_n presetn sample_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

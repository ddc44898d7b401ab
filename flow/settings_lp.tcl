# Release 1.2 layout settings

# Clock trunk
# Two pairs of clkinv_16 on one spot left the router no room for their
# double-width wires (38 trunk faults in the first 1.2 layout), so trunk
# cells of different nets stand at least 20 um apart, and off the met4
# straps: taps under a strap had their trunk nets routed on met2 and met3.
# The trunk is also routed first in detail, so that it keeps its guides'
# layers and its spacing; with the other nets it lost them in 9 to 13 places
# a layout.
set trunk_spread 20
set trunk_first 1

# Timing ECO rounds
# The scan enable now also reaches the 36 test-enable pins of the SRAM
# clock gates beside the macros. Its repair buffers, sized on global
# routes, met detours of up to 600 um in detailed routing and passed the
# 1.0 ns slew limit (1.09 to 1.13 ns), so later rounds repair what the
# earlier ones' routes show.
set eco_rounds 3

# Clock leaf sizes and delay cells
# Leaf buffers and inverters were sized for the latest subtree and kept
# that size wherever their sinks arrive within 0.3 ns of the latest. A
# clkbuf_8 leaf takes 12.7 uW at the workload against 7.2 uW for a
# clkbuf_4 (release 1.1 sign-off), so every leaf cell ahead of the latest by
# more than the 0.1 ns guard tries the smaller size, under the same slew and
# lateness checks. After routing only leaf inverters beyond the 0.5 ns skew
# goal get delay cells: padding all those over 0.35 ns put 447 delay cells
# (about 1.5 mW) into one round of the second 1.2 layout for a 3 ps miss.
set leaf_size_window 0.1
set balance_pad_lead 0.5


# Tie cells and the slew guard of the timing ECO
# Sign-off reads slew on constant nets too, and one tie cell of the second
# 1.2 layout drove its constant over 720 um through repair buffers, at
# 1.034 ns where the flow's timer reads none. Each tie load gets its own
# tie cell. Sign-off's extraction also read about 10% more slew than the
# flow's on two data nets (1.04 ns against 0.94 ns), so the ECO rounds
# upsize the driver of every data net over 0.9 ns.
set tie_separation 1.0
set eco_slew_guard 0.9


# Pins
# The pin placer follows the netlist, so the 1.2 netlist got other pin
# places than 1.0's; every signal pin is taken from the 1.0 floorplan.
set pin_reference_def [expr {[info exists ::env(PIN_REFERENCE_DEF)] ? $::env(PIN_REFERENCE_DEF) : "build/pnr/floorplan.def"}]

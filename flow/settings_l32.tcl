# Release 2.0 layout settings
# The 32-lane layout starts from the 1.2 settings.
source flow/settings_lp.tcl

# Outline
# The outline is taken from the 1.2 floorplan, and the netlist's area is
# measured against it. The 32-lane correlator cells and the spares fill
# about 46.5% of the core at the floorplan, which the floorplan check holds
# to within 0.2 points, where 1.0 was sized to 46%.
set outline_reference_def [expr {[info exists ::env(OUTLINE_REFERENCE_DEF)] ? $::env(OUTLINE_REFERENCE_DEF) : "build/lp/pnr/floorplan.def"}]
set core_utilization 0.465
set utilization_tolerance 0.002

# Spare cells
# About 100 clusters on a 250 um grid, so that every row lies within about
# 200 um of one. Each cluster holds these cells, a tie cell and a
# flip-flop that the clock tree takes as a sink. In the first 2.0 layout
# the clusters in the 30 um strip under the macro columns along the south
# edge took clock taps of their own, whose trunk branches ran head to head
# with the main trunk on met5 there and kept their faults through every
# repair round. That strip takes no cluster, and its rows lie up to
# 421 um from one.
set spare_pitch 250
set spare_south_keepout 35
set spare_tie sky130_fd_sc_hd__conb_1
set spare_clock core_clk
set spare_cells {
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dfrtp_2
}
set spare_reach 425

# Clock trunk
# Trunk cells that stood 1 um beside a met4 strap in the first 2.0 layout
# left the router only narrow jogs to their output pins, and those trunk
# nets kept their faults through six repair rounds. The clearance is
# measured from the strap's centre line.
set trunk_strap_clearance 3.0

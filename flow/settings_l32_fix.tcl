# Release 2.2 layout settings
# The 2.2 layout starts from the 2.0 settings.
source flow/settings_l32.tcl

# Clock trunk
# In the first 2.2 layout legalization left a pair's second inverter with
# its input pin 1.15 um from a met4 strap's centre line, and that trunk net
# kept a jog on met1 to met3 through six repair rounds. After legalization
# every trunk pin keeps this clearance from a strap's edge: twice the met4
# spacing and half the trunk's double width.
set trunk_pin_clearance 0.9

# The trunk's delay cells have a twentieth of a trunk inverter's input
# gate, and in the second 2.2 layout a 500 um trunk net to four of them
# broke the met4 antenna ratio at two. Each gets an antenna diode beside it.
set trunk_pad_diode sky130_fd_sc_hd__diode_2

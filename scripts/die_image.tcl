# Die picture for drawings on top
#
# Run as: openroad -gui -no_init -exit scripts/die_image.tcl with DEF, VIEWS,
# IMAGE and WIDTH (pixels) in the environment. The picture spans the die
# edge to edge, with cells and macros and no wires, so that a drawing on it
# can scale the DEF's coordinates by the width alone. Failures raise an
# error, because the GUI drops the status given to exit.

foreach name {DEF VIEWS IMAGE WIDTH} {
    if {![info exists ::env($name)]} {
        error "die_image: FAIL $name is not set"
    }
}
file delete -force $::env(IMAGE)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    -width $::env(WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
    error "die_image: FAIL no picture written to $::env(IMAGE)"
}
puts "die_image: wrote $::env(IMAGE)"

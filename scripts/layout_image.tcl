# Layout picture
#
# Run as: openroad -no_init -exit scripts/layout_image.tcl with DEF, VIEWS
# and IMAGE in the environment. The open tools draw the picture because the
# place-and-route tool has no drawing of its own. At 1 um a pixel every
# cell is drawn; make shrinks the picture afterwards.

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins, without the supply grid
save_image -resolution 1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Layers/met4 false} \
    -display_option {Layers/met5 false} \
    -display_option {Layers/via4 false} \
    -display_option {Layers/via3 false} \
    $::env(IMAGE)

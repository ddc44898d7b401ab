# Floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    return [expr {int(round($microns * $dbu))}]
}

proc to_microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d macros, %.0f um2; standard cells %.0f um2" [llength $macros] $macro_area $cell_area]
if {[info exists ::env(FLOOR_CELL_AREA)]} {
    set cell_area $::env(FLOOR_CELL_AREA)
    puts [format "floorplan: cell area taken as %.0f um2 (FLOOR_CELL_AREA)" $cell_area]
}

# Size the core
# The core is a 1.5:1 rectangle at the planned utilization, rounded up to
# whole sites and rows.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width [snap_up [expr {$core_height * $core_aspect}] $site_width]
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Take the outline of a reference floorplan
# A variant that must keep another layout's outline reads its die and the
# extent of its rows, and the netlist's utilization is then only reported.
if {$outline_reference_def ne ""} {
    set reference [open $outline_reference_def]
    set row_box {}
    while {[gets $reference line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        } elseif {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} {
        } elseif {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step]} {
            set x1 [expr {$x + $count * $step}]
            if {$row_box eq {}} {
                set row_box [list $x $y $x1 $y]
            }
            lassign $row_box bx0 by0 bx1 by1
            set row_box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y)}]]
        }
    }
    close $reference
    if {![info exists units] || ![info exists die_x] || $row_box eq {}} {
        error "floorplan: no units, die or rows in $outline_reference_def"
    }
    lassign $row_box bx0 by0 bx1 by1
    set margin_x [expr {double($bx0) / $units}]
    set margin_y [expr {double($by0) / $units}]
    set core_width [expr {double($bx1 - $bx0) / $units}]
    set core_height [expr {double($by1 - $by0) / $units + $row_height}]
    set die_width [expr {double($die_x) / $units}]
    set die_height [expr {double($die_y) / $units}]
    puts [format "floorplan: outline taken from %s, utilization %.2f%%" $outline_reference_def \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Find the macros
# Each name of the plan is a memory wrapper's instance, and the macro is the
# one block whose path holds that instance.
proc find_macro {name} {
    global macros
    set found {}
    foreach inst $macros {
        set path [$inst getName]
        if {[string match "$name.*" $path] || [string match "*.$name.*" $path]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros found for $name"
    }
    return [lindex $found 0]
}

# Place the macro columns
# Each column is as wide as its widest macro, and narrower macros align to
# its east edge, where port 1 (the read port) has its address and clock pins.
# The first column stands the edge space from the core's west edge, and the
# bands between columns share the rest of the width as the plan weights
# their logic. Orientation R0 keeps port 0 (write) on the west and south
# edges and the read data (dout1) on the north edge, facing the channel
# where its capture registers stand.
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set column_widths {}
foreach column $macro_columns {
    set widest 0.0
    foreach name $column {
        set widest [expr {max($widest, [to_microns [[[find_macro $name] getMaster] getWidth]])}]
    }
    lappend column_widths $widest
}
set free_width [expr {$core_width - $macro_edge_space - [tcl::mathop::+ {*}$column_widths]}]
if {$free_width <= 0} {
    error "floorplan: the macro columns do not fit the core width"
}

set column_x [expr {$core_x0 + $macro_edge_space}]
set macro_boxes {}
foreach column $macro_columns width $column_widths share $band_shares {
    set column_x [expr {$core_x0 + [snap_up [expr {$column_x - $core_x0}] $site_width]}]
    set column_right [expr {$column_x + $width}]

    # Spread the column over the core height
    # Macros keep the edge space from the south and north core edges, and
    # the channels between them share what is left, at least the minimum.
    set heights [lmap name $column {to_microns [[[find_macro $name] getMaster] getHeight]}]
    set channel [expr {($core_height - 2 * $macro_edge_space - [tcl::mathop::+ {*}$heights]) / ([llength $column] - 1)}]
    if {$channel < $macro_channel_min} {
        error [format "floorplan: column %s needs %.1f um more height" $column [expr {($macro_channel_min - $channel) * ([llength $column] - 1)}]]
    }
    set y [expr {$core_y0 + $macro_edge_space}]
    set last [lindex $column end]
    foreach name $column height $heights {
        set inst [find_macro $name]
        set width_macro [to_microns [[$inst getMaster] getWidth]]
        set x [expr {$core_x0 + [snap_up [expr {$column_right - $width_macro - $core_x0}] $site_width]}]

        # Move the top edge just above a 6.9 um grid line, where macros of
        # this kit routed cleanly: up for every macro but the top one, down
        # for that one, so the edge spaces hold.
        set top [expr {$y + $height - $macro_top_offset}]
        if {$name eq $last} {
            set top [expr {floor($top / $macro_top_grid) * $macro_top_grid}]
        } else {
            set top [expr {ceil($top / $macro_top_grid) * $macro_top_grid}]
        }
        set y_placed [expr {round(($top + $macro_top_offset - $height) / $manufacturing_grid) * $manufacturing_grid}]
        place_macro -macro_name [$inst getName] -location [list $x $y_placed] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        lappend macro_boxes [list $name $x $y_placed [expr {$x + $width_macro}] [expr {$y_placed + $height}]]
        puts [format "floorplan: %-14s %-34s at %8.3f %8.3f" $name [[$inst getMaster] getName] $x $y_placed]
        set y [expr {$y + $height + $channel}]
    }
    set column_x [expr {$column_right + $share * $free_width}]
}

# Check the macro spacing
foreach box $macro_boxes {
    lassign $box name x0 y0 x1 y1
    if {$x0 < $core_x0 + $macro_edge_space - 1e-6 || $y0 < $core_y0 + $macro_edge_space - 1e-6 ||
        $x1 > $core_x1 - $macro_edge_space + 1e-6 || $y1 > $core_y1 - $macro_edge_space + 1e-6} {
        error "floorplan: $name stands closer than $macro_edge_space um to the core edge"
    }
    foreach other $macro_boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$other_name eq $name} {
            continue
        }
        set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {max($gap_x, $gap_y) < $macro_channel_min - 1e-6} {
            error "floorplan: $name and $other_name are closer than $macro_channel_min um"
        }
    }
}

# Keep loose logic out of the channels
# The channel between two macros of a column carries the read data of the
# lower one and the write port of the upper one. A soft blockage there keeps
# global placement from filling it with other logic, to avoid global-route
# overflow where the channel opens into the band. Legalization may still
# put cells there, and the taps stay.
foreach box $macro_boxes {
    lassign $box name x0 y0 x1 y1
    foreach other $macro_boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$oy0 <= $y1 || $ox0 >= $x1 || $ox1 <= $x0 || $oy0 - $y1 > 3 * $macro_channel_min} {
            continue
        }
        set region [list [expr {max($x0, $ox0)}] [expr {$y1 + $macro_halo}] [expr {min($x1, $ox1)}] [expr {$oy0 - $macro_halo}]]
        create_blockage -region $region -soft
        puts "floorplan: channel $name to $other_name kept free"
    }
}

# Insert taps
# Rows are cut around each macro's halo, and row pieces under 14 um are
# dropped, since they would be too short for a tap.
tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# Place the pins
# core_clk enters at the southwest corner from the chip's clock generator,
# with core_rst_n beside it. The other groups take their edges as the data
# flows: samples from the west, results to the east, APB and scan from the
# south. The core_clk pin is on met4 and as wide as a trunk wire, because
# the trunk keeps to met4 and met5 at double width from the port on.
set clock_x [expr {$core_x0 + 5.0}]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $clock_x 0] \
    -pin_size [list $clock_pin_width $clock_pin_length] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$clock_x + 5.0}] 0] -force_to_die_boundary

set sample_ports [get_ports {sample_clk sample_rst_n sample_valid sample_i[*] sample_q[*]}]
set result_ports [get_ports {result_valid result_data[*] result_last result_ready}]
set apb_ports [get_ports {pclk presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr}]
set scan_ports [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
set south_start [expr {$clock_x + 20.0}]
set_io_pin_constraint -pin_names $sample_ports -region left:*
set_io_pin_constraint -pin_names $result_ports -region right:*
set_io_pin_constraint -pin_names [concat $apb_ports $scan_ports] -region bottom:$south_start-$die_width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# Take the signal pins of a reference layout
# A variant that must keep another layout's pins, pin for pin, takes each
# signal pin's layer, shape and place from that layout's floorplan DEF.
if {$pin_reference_def ne ""} {
    set tech [[ord::get_db] getTech]
    set reference [open $pin_reference_def]
    set in_pins 0
    set name ""
    set copied 0
    while {[gets $reference line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set in_pins 1
            continue
        }
        if {!$in_pins} {
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) \+ NET .*\+ USE (\S+)} $line -> pin_name use]} {
            set name [expr {$use in {POWER GROUND} ? "" : $pin_name}]
        } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set shape [list $layer $x0 $y0 $x1 $y1]
        } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "floorplan: the reference pin $name is no port of this design"
            }
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            lassign $shape layer x0 y0 x1 y1
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
            $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
            incr copied
            set name ""
        } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) } $line]} {
            error "floorplan: cannot read the place of pin $name in $pin_reference_def"
        }
    }
    close $reference
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$copied != $signal_pins} {
        error "floorplan: $copied pins taken from $pin_reference_def for $signal_pins signal ports"
    }
    puts "floorplan: $copied signal pins placed as in $pin_reference_def"
}

# Release 2.1 picture: changed nets and used spares

# Check the inputs
# Failures raise an error, because the GUI drops the status given to exit.
foreach name {DEF VIEWS NETS MAP IMAGE} {
    if {![info exists ::env($name)]} {
        error "l32_eco1_image: FAIL $name is not set"
    }
}
set image_file $::env(IMAGE)
set panel_base [file rootname $image_file]
file delete -force $image_file ${panel_base}_die.png ${panel_base}_window.png

# Read the layout
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Read the spare map
# Each row's input and output nets take the colour of its side, and the
# tie nets of the clusters get their own.
set sides {}
set spares {}
set handle [open $::env(MAP)]
set header {}
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        continue
    }
    set row {}
    foreach key $header value $fields {
        dict set row $key $value
    }
    foreach key {side spare input_net output_net} {
        if {![dict exists $row $key] || [dict get $row $key] eq ""} {
            error "l32_eco1_image: FAIL no $key in the map row '$line'"
        }
    }
    dict set sides [dict get $row input_net] [dict get $row side]
    dict set sides [dict get $row output_net] [dict get $row side]
    lappend spares [dict get $row spare]
}
close $handle
if {[llength $spares] == 0} {
    error "l32_eco1_image: FAIL no spare in $::env(MAP)"
}

# Collect the wires of every changed net
# The list keeps the DEF escapes (cfg_lock_ratio\[0\]), so names are cut
# with regexp and never parsed as Tcl lists.
set classes {D write Q read}
set wires {}
set counts {write 0 read 0 tie 0}
set handle [open $::env(NETS)]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*([^#\s]\S*)} $line -> name]} {
        continue
    }
    set plain [string map {\\ ""} $name]
    if {[dict exists $sides $plain]} {
        set class [dict get $classes [dict get $sides $plain]]
    } elseif {[regexp {^spare_\d+_(hi|lo)$} $plain]} {
        set class tie
    } else {
        error "l32_eco1_image: FAIL changed net $name is neither in the map nor a tie net"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet $plain]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "l32_eco1_image: FAIL changed net $name has no wiring in $::env(DEF)"
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set rects {}
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $rects] == 0} {
        error "l32_eco1_image: FAIL changed net $name has no wire segment"
    }
    lappend wires [list $class $rects]
    dict incr counts $class
}
close $handle
puts "l32_eco1_image: changed nets: [dict get $counts write] on the write side, [dict get $counts read] on the read side,\
    [dict get $counts tie] tie nets"

# Find the used spares
set cells {}
set clusters {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "l32_eco1_image: FAIL used spare $name is not in $::env(DEF)"
    }
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    regexp {^spare_(\d+)_} $name -> cluster
    dict lappend clusters $cluster [lindex $cells end]
}
puts "l32_eco1_image: [llength $cells] used spares in clusters [join [lsort [dict keys $clusters]] {, }]"

# Frame the window around every changed wire and used spare
# The window is held between 0.4 and 0.75 as high as wide, widened about
# its centre, so that the picture stays about as tall as the die panel.
set boxes [concat $cells {*}[lmap wire $wires {lindex $wire 1}]]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu) - 25}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu) - 25}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu) + 25}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu) + 25}]
set wanted_height [expr {min(max($y1 - $y0, 0.4 * ($x1 - $x0)), $die_height)}]
set wanted_width [expr {min(max($x1 - $x0, ($y1 - $y0) / 0.75), $die_width)}]
proc widen {low high size limit} {
    set middle [expr {($low + $high) / 2.0}]
    set low [expr {max(0.0, $middle - $size / 2.0)}]
    set high [expr {min($limit, $low + $size)}]
    return [list [expr {max(0.0, $high - $size)}] $high]
}
lassign [widen $x0 $x1 $wanted_width $die_width] x0 x1
lassign [widen $y0 $y1 $wanted_height $die_height] y0 y1
puts [format "l32_eco1_image: window (%.0f, %.0f) to (%.0f, %.0f) um" $x0 $y0 $x1 $y1]

# Drawing commands for one panel
# Wires are drawn at least a few pixels wide, so that they survive the
# scale of the die panel. Coordinates are in um, y pointing up. The
# commands go to convert as one argument, since its security policy bars
# reading them from a file.
set colours {write #00e5ff read #ff3df2 tie #ff9d00}
proc panel_drawing {area scale min_width detail} {
    global wires cells clusters colours dbu
    lassign $area ax0 ay0 ax1 ay1
    set drawing {}
    lappend drawing "stroke none"
    foreach class {tie write read} {
        lappend drawing "fill [dict get $colours $class]"
        foreach wire $wires {
            lassign $wire wire_class rects
            if {$wire_class ne $class} {
                continue
            }
            foreach rect $rects {
                lassign [lmap value $rect {expr {$value / double($dbu)}}] rx0 ry0 rx1 ry1
                set px0 [expr {($rx0 - $ax0) * $scale}]
                set px1 [expr {($rx1 - $ax0) * $scale}]
                set py0 [expr {($ay1 - $ry1) * $scale}]
                set py1 [expr {($ay1 - $ry0) * $scale}]
                if {$px1 - $px0 < $min_width} {
                    set middle [expr {($px0 + $px1) / 2}]
                    set px0 [expr {$middle - $min_width / 2.0}]
                    set px1 [expr {$middle + $min_width / 2.0}]
                }
                if {$py1 - $py0 < $min_width} {
                    set middle [expr {($py0 + $py1) / 2}]
                    set py0 [expr {$middle - $min_width / 2.0}]
                    set py1 [expr {$middle + $min_width / 2.0}]
                }
                lappend drawing [format "rectangle %.1f,%.1f %.1f,%.1f" $px0 $py0 $px1 $py1]
            }
        }
    }
    if {$detail} {
        lappend drawing "fill yellow"
        foreach box $cells {
            lassign [lmap value $box {expr {$value / double($dbu)}}] cx0 cy0 cx1 cy1
            lappend drawing [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {($cx0 - $ax0) * $scale}] \
                [expr {($ay1 - $cy1) * $scale}] [expr {($cx1 - $ax0) * $scale}] [expr {($ay1 - $cy0) * $scale}]]
        }
    }

    # Ring each cluster of used spares
    set radius [expr {$detail ? 20 : 12}]
    dict for {cluster boxes} $clusters {
        set cx [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
            + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2.0 / $dbu}]
        set cy [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
            + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2.0 / $dbu}]
        set px [expr {($cx - $ax0) * $scale}]
        set py [expr {($ay1 - $cy) * $scale}]
        lappend drawing "fill none" "stroke yellow" "stroke-width 2"
        lappend drawing [format "circle %.1f,%.1f %.1f,%.1f" $px $py $px [expr {$py - $radius}]]
        if {$detail} {
            lappend drawing "fill yellow" "stroke none" "font-size 14" "gravity NorthWest" "text-undercolor black"
            lappend drawing [format "text %.1f,%.1f 'cluster %s, %d used'" [expr {$px + $radius + 4}] \
                [expr {$py + 5}] $cluster [llength $boxes]]
        }
    }
    return [join $drawing \n]
}

# Draw the die without the supply grid and upper metal, as at 2.0
set picture_width 900
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Welltap" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
foreach layer {met4 met5 via3 via4} {
    gui::set_display_controls "Layers/$layer" visible false
}
set die_panel ${panel_base}_die.png
save_image -area [list 0 0 $die_width $die_height] -width [expr {int(round($die_width))}] $die_panel
set die_scale [expr {$picture_width / $die_width}]
set die_drawing [panel_drawing [list 0 0 $die_width $die_height] $die_scale 3.0 0]
set frame [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$x0 * $die_scale}] [expr {($die_height - $y1) * $die_scale}] \
    [expr {$x1 * $die_scale}] [expr {($die_height - $y0) * $die_scale}]]

# Draw the window with cell outlines only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set window_panel ${panel_base}_window.png
save_image -area [list $x0 $y0 $x1 $y1] -width $picture_width $window_panel
set window_scale [expr {$picture_width / ($x1 - $x0)}]
set window_drawing [panel_drawing [list $x0 $y0 $x1 $y1] $window_scale 2.0 1]

# Join the panels under a title and a key
# The window's cell outlines are cut to four grey levels, which halves the
# size of the picture. The captions come out in 16 bits, so the depth is
# set back to 8.
set title [format "Release 2.1 on the 2.0 layout: %d changed nets, %d used spares in clusters %s" \
    [llength $wires] [llength $cells] [join [lsort [dict keys $clusters]] {, }]]
set key "Write data side in cyan, flip-flop output side in magenta, tie nets in orange, used spares in yellow"
append key [format "\nBelow, the window framed in white: (%.0f, %.0f) to (%.0f, %.0f) um" $x0 $y0 $x1 $y1]
exec -ignorestderr convert -font DejaVu-Sans -background black -fill white -gravity center \
    -pointsize 16 label:$title -pointsize 13 label:$key \
    ( $die_panel -resize ${picture_width}x -draw $die_drawing \
        -fill none -stroke white -strokewidth 2 -draw $frame -stroke none ) \
    ( $window_panel -colorspace gray +dither -colors 4 -colorspace sRGB -draw $window_drawing ) \
    -append +repage -depth 8 $image_file
if {![file exists $image_file] || [file size $image_file] == 0} {
    error "l32_eco1_image: FAIL no picture written to $image_file"
}
puts "l32_eco1_image: wrote $image_file"

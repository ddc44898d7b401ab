# ECO window picture

# Check the inputs
# Failures raise an error, because the GUI drops the status given to exit.
foreach name {DEF VIEWS CELLS IMAGE} {
    if {![info exists ::env($name)]} {
        error "eco_window_image: FAIL $name is not set"
    }
}
set image_file $::env(IMAGE)
set panel_base [file rootname $image_file]
file delete -force $image_file {*}[glob -nocomplain ${panel_base}_main.png ${panel_base}_far*.png]

proc link_groups {members centers distance} {
    set groups {}
    set unvisited $members
    while {[llength $unvisited] > 0} {
        set queue [lrange $unvisited 0 0]
        set unvisited [lrange $unvisited 1 end]
        set group {}
        while {[llength $queue] > 0} {
            set i [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend group $i
            lassign [lindex $centers $i] xi yi
            set rest {}
            foreach j $unvisited {
                lassign [lindex $centers $j] xj yj
                if {hypot($xj - $xi, $yj - $yi) <= $distance} {
                    lappend queue $j
                } else {
                    lappend rest $j
                }
            }
            set unvisited $rest
        }
        lappend groups $group
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

# Read the patched layout
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find every added cell in the layout
# The names keep the DEF escapes (lock_before\[0\]), so they are cut with
# regexp and never parsed as Tcl lists.
set insts {}
set missing 0
set handle [open $::env(CELLS)]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*([^#\s]\S*)} $line -> name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco_window_image: FAIL added cell $name is not in $::env(DEF)"
        incr missing
        continue
    }
    lappend insts $inst
}
close $handle
if {$missing > 0} {
    error "eco_window_image: FAIL $missing added cells are missing"
}
if {[llength $insts] == 0} {
    error "eco_window_image: FAIL no added cell in $::env(CELLS)"
}
puts "eco_window_image: [llength $insts] added cells found"

# Split the cells into the window and the far cells
# Cells within 150 um of one another form a group. The largest group is
# drawn in the window, and every other cell gets an inset of its own.
set centers {}
set indices {}
foreach inst $insts {
    set box [$inst getBBox]
    lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend indices [llength $indices]
}
set groups [link_groups $indices $centers 150.0]
set cluster [lindex $groups 0]
set far [lsort -integer [concat {*}[lrange $groups 1 end]]]

# Frame the window with a 20 um margin
set margin 20
set die [$block getDieArea]
set x0 [$die xMax]
set y0 [$die yMax]
set x1 [$die xMin]
set y1 [$die yMin]
foreach i $cluster {
    set box [[lindex $insts $i] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set x0 [expr {max(floor(double($x0) / $dbu) - $margin, [$die xMin] / $dbu)}]
set y0 [expr {max(floor(double($y0) / $dbu) - $margin, [$die yMin] / $dbu)}]
set x1 [expr {min(ceil(double($x1) / $dbu) + $margin, [$die xMax] / $dbu)}]
set y1 [expr {min(ceil(double($y1) / $dbu) + $margin, [$die yMax] / $dbu)}]
puts [format "eco_window_image: window (%.0f, %.0f) to (%.0f, %.0f) um, %.0f x %.0f um, %d cells" \
    $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}] [llength $cluster]]

# Dim the layout to cell outlines
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Highlight the added cells in yellow
foreach inst $insts {
    gui::highlight_inst [$inst getName] 1
}
puts "eco_window_image: [llength $insts] cells highlighted"

# Draw the window
# The panels are drawn at the width of the final picture (900 px), so the
# one-pixel outlines are not blurred when make shrinks it.
set column_width 220
set inset_width 200
set main_width [expr {[llength $far] > 0 ? 900 - $column_width : 900}]
set main_panel ${panel_base}_main.png
save_image -area [list $x0 $y0 $x1 $y1] -width $main_width $main_panel

# Ring the small groups of at most 3 cells within 20 um
set scale [expr {$main_width / ($x1 - $x0)}]
set rings {}
foreach group [link_groups $cluster $centers 20.0] {
    if {[llength $group] > 3} {
        continue
    }
    set xs {}
    set ys {}
    foreach i $group {
        lassign [lindex $centers $i] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set px [expr {(([lindex $xs 0] + [lindex $xs end]) / 2 - $x0) * $scale}]
    set py [expr {($y1 - ([lindex $ys 0] + [lindex $ys end]) / 2) * $scale}]
    set radius [expr {max(10, hypot([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) * $scale / 2 + 8)}]
    lappend rings -draw [format "circle %.0f,%.0f %.0f,%.0f" $px $py $px [expr {$py - $radius}]]
}
puts "eco_window_image: [expr {[llength $rings] / 2}] small groups ringed in the window"

# Turn the dark yellow highlight fill into full yellow
# The highlight is drawn half transparent, which leaves the small buffers
# hard to see at 900 px.
set boost {-fuzz 8% -fill yellow -opaque #646400}

# Draw an inset 60 um wide around each far cell
set inset_args {}
set inset_number 0
set middle [expr {$inset_width / 2}]
foreach i $far {
    set name [[lindex $insts $i] getName]
    lassign [lindex $centers $i] cx cy
    set inset_panel ${panel_base}_far$inset_number.png
    save_image -area [list [expr {$cx - 30}] [expr {$cy - 30}] [expr {$cx + 30}] [expr {$cy + 30}]] \
        -width $inset_width $inset_panel
    puts [format "eco_window_image: far cell %s at (%.1f, %.1f) um, drawn in inset %d" $name $cx $cy $inset_number]
    lappend inset_args ( $inset_panel {*}$boost -stroke yellow -strokewidth 2 -fill none \
        -draw "circle $middle,$middle $middle,[expr {$middle - 20}]" -stroke none \
        -bordercolor gray50 -border 1 \
        -fill white -pointsize 13 label:[format "%s\n(%.1f, %.1f) um" $name $cx $cy] -append \
        -bordercolor black -border 9 )
    incr inset_number
}

# Join the panels under a title
# The captions come out in 16 bits, which make would keep when it cuts the
# picture to 64 colours, so the depth is set back to 8.
set title [format "Added cells in yellow, window (%.0f, %.0f) to (%.0f, %.0f) um, %d of %d cells" \
    $x0 $y0 $x1 $y1 [llength $cluster] [llength $insts]]
set panels [list ( $main_panel {*}$boost -stroke yellow -strokewidth 1.5 -fill none {*}$rings -stroke none )]
if {[llength $far] > 0} {
    set panels [list ( {*}$panels ( -fill white -pointsize 14 label:[format "%d far cells" [llength $far]] \
        {*}$inset_args -append ) -gravity north +append )]
}
set command [list convert -font DejaVu-Sans -background black -fill white -gravity center \
    -pointsize 16 label:$title -bordercolor black -border 0x4 {*}$panels -append]
lappend command +repage -depth 8 $image_file
exec -ignorestderr {*}$command

if {![file exists $image_file] || [file size $image_file] == 0} {
    error "eco_window_image: FAIL no picture written to $image_file"
}
puts "eco_window_image: wrote $image_file"

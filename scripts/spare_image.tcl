# Layout picture with the spare clusters

# Check the inputs
# Failures raise an error, because the GUI drops the status given to exit.
foreach name {DEF VIEWS IMAGE} {
    if {![info exists ::env($name)]} {
        error "spare_image: FAIL $name is not set"
    }
}
set image_file $::env(IMAGE)
set layout_panel [file rootname $image_file]_layout.png
file delete -force $image_file $layout_panel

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

# Find the clusters
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    gui::highlight_inst $name 1
}
if {[dict size $clusters] == 0} {
    error "spare_image: FAIL no spare cell in $::env(DEF)"
}
puts "spare_image: [dict size $clusters] spare clusters"

# Draw cells and macros without the supply grid and upper metal
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Welltap" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
foreach layer {met4 met5 via3 via4} {
    gui::set_display_controls "Layers/$layer" visible false
}
set die [$block getDieArea]
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $width_um $height_um] -width [expr {int(round($width_um))}] $layout_panel

# Ring each cluster
# The picture is 1 um a pixel with y pointing down.
set rings {}
dict for {cluster boxes} $clusters {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set px [expr {($x0 + $x1) / 2.0 / $dbu}]
    set py [expr {$height_um - ($y0 + $y1) / 2.0 / $dbu}]
    lappend rings -draw [format "circle %.0f,%.0f %.0f,%.0f" $px $py $px [expr {$py - 28}]]
}
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "2.0"}]
set title [format "Release %s layout, %d spare clusters ringed in yellow" $release [dict size $clusters]]
exec -ignorestderr convert $layout_panel -stroke yellow -strokewidth 6 -fill none {*}$rings \
    -stroke none -font DejaVu-Sans -background black -fill white -pointsize 48 label:$title +swap \
    -gravity center -append +repage -depth 8 $image_file
if {![file exists $image_file] || [file size $image_file] == 0} {
    error "spare_image: FAIL no picture written to $image_file"
}
puts "spare_image: wrote $image_file"

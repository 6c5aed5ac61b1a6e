source [file join [file dirname [info script]] .. .. flow settings.tcl]

set build_dir $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spares and nets that the change list names
set spares {}
set nets {}
set file [open $::env(R13_CHANGES)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] group pin from to
    if {[string match spare_* $pin]} {
        lappend spares [file dirname $pin]
    }
    if {[string match eco13_* $to]} {
        lappend nets $to
    }
}
close $file
set spares [lsort -unique $spares]
set nets [lsort -unique $nets]

# old nets that took a branch to a spare, drawn whole in a colour of their own
set file [open $build_dir/route/nets.txt]
set branched [lsort -unique [lmap line [split [string trim [read $file]] "\n"] {
    if {[string match eco13_* [lindex $line 1]]} continue
    lindex $line 1
}]]
close $file

# the window round the used spares and the new nets
set boxes {}
foreach name $spares {
    lappend boxes [[$block findInst $name] getBBox]
}
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend boxes [$iterm getBBox]
    }
}
set margin [expr {4 * $dbu}]
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
set area [lmap value [list $x1 $y1 $x2 $y2] { expr {$value / double($dbu)} }]
puts [format "picture: %d spares, %d new nets and %d old nets with a branch, window %.2f %.2f %.2f %.2f um" \
    [llength $spares] [llength $nets] [llength $branched] {*}$area]

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M2" visible true
    gui::set_display_controls "Layers/M3" visible true
    gui::set_display_controls "Layers/V1" visible true
    gui::set_display_controls "Layers/V2" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::spares {
        select -type Inst -name $name -highlight 0
    }
    foreach name $::nets {
        select -type Net -name $name -highlight 1
    }
    foreach name $::branched {
        select -type Net -name $name -highlight 2
    }
    gui::clear_selections
    save_image -area $::area -resolution 0.02 $::env(PICTURE_PNG)
}
gui::show $view false

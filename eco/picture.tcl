source [file join [file dirname [info script]] .. flow settings.tcl]

set build_dir $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the added cells, highlighted, and the window round the added logic with a margin of
# 10 um; the buffers of the scan links and of their repair stand across the core
set file [open $build_dir/eco/added.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set boxes {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the final layout"
    }
    if {[string match u_regs/* $name] && ![string match *eco_scan_from* $name]} {
        lappend boxes [list {*}[$inst getLocation]]
    }
}
set margin [expr {10 * $dbu}]
set xs [lmap box $boxes { lindex $box 0 }]
set ys [lmap box $boxes { lindex $box 1 }]
set core [$block getCoreArea]
set area [list [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$core xMin]) / double($dbu)}] \
    [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$core yMin]) / double($dbu)}] \
    [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$core xMax]) / double($dbu)}] \
    [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$core yMax]) / double($dbu)}]]
puts [format "picture: %d added cells in %.1f %.1f %.1f %.1f um" [llength $names] {*}$area]

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::names {
        select -type Inst -name [regsub -all {\\?[][]} $name *] -highlight 0
    }
    gui::clear_selections
    save_image -area $::area -resolution 0.02 $::env(PICTURE_PNG)
}
gui::show $view false

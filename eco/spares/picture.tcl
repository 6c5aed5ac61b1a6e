source [file join [file dirname [info script]] .. .. flow settings.tcl]

set build_dir $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every spare highlighted, over the placement of the whole block
set spares [lmap inst [$block getInsts] { if {![string match spare_* [$inst getName]]} continue; $inst getName }]
if {[llength $spares] == 0} {
    error "no spare in the final layout"
}
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts [format "picture: %d spares over the die of %.3f x %.3f um" [llength $spares] {*}[lrange $area 2 3]]

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 0
    gui::clear_selections
    save_image -area $::area -resolution 0.2 $::env(PICTURE_PNG)
}
gui::show $view false

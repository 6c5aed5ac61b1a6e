source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
file mkdir $build_dir/eco
set rules $platform_dir/rcx_patterns.rules

proc report_slack {label} {
    foreach scene $::scenes {
        puts [format "%s, %s: setup %.1f ps, total %.1f ps, hold %.1f ps, total %.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

proc extract {file} {
    extract_parasitics -ext_model_file $::rules
    write_spef $file
    read_spef $file
}

proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

extract $build_dir/eco/routed.spef
report_slack "routed"

# the cells of 1.0 keep their sizes and places: the repair sizes the added cells and
# buffers any net, and moves nothing
set file [open $build_dir/scan/added.txt]
set added [dict create]
foreach name [split [string trim [read $file]] "\n"] {
    dict set added $name 1
}
close $file
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [pin_names $net]
}

# margins as in the flow's own last repair; ends of 1.0 that meet the hold margin
# get no padding
set setup_margin 10
set hold_margin 5
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_remap -skip_cell_moves -skip_placing_again}
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin {*}$moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$moves

# new and resized cells are legalized with every other cell locked
set kept {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set moved [lmap name $resized { if {[dict exists $added $name]} continue; set name }]
if {[llength $moved] > 0} {
    error "cells of 1.0 were resized: [join $moved {, }]"
}

# nets whose pins or cells changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [pin_names $net]}]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[[$iterm getInst] getMaster] getName]} {
            set touched 1
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
set new_cells [lmap inst [$block getInsts] { if {[dict exists $masters [$inst getName]]} continue; set inst }]
puts "eco: [llength $new_cells] cells added by the repair, [llength $resized] added cells resized, $changed nets routed again"
global_route -end_incremental

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
set report [open $build_dir/eco/drc.rpt]
puts "eco: [regexp -all {violation type} [read $report]] routing violations"
close $report

# the list of every added cell, for the reports
set file [open $build_dir/eco/added.txt w]
puts $file [join [concat [dict keys $added] [lmap inst $new_cells { $inst getName }]] "\n"]
close $file

# the database is written ahead of extraction, which drops the router's patches
write_db $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def

extract $build_dir/eco/$design.spef
report_slack "eco"
report_design_area

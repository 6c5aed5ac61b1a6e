source [file join [file dirname [info script]] .. .. flow corners.tcl]

# the pruned layout with the new wiring, read back as one database
read_def $build_dir/route/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/eco

# design rules round the change, ahead of the full check in the final stage
set x1 {}
foreach net [$block getNets] {
    if {![string match eco13_* [$net getName]]} {
        continue
    }
    set box [[$net getWire] getBBox]
    if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $build_dir/eco/drc.rpt
set report [open $build_dir/eco/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "join: $markers design rule markers round the change"
if {$markers > 0} {
    error "the joined layout has $markers design rule markers round the change"
}
write_db $build_dir/eco/$design.odb

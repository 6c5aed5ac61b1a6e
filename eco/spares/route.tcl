source [file join [file dirname [info script]] .. .. flow corners.tcl]

read_db $build_dir/tie/$design.odb
set block [ord::get_db_block]
file mkdir $build_dir/eco

# only the tie nets of the spares are new; every other net keeps its wires
set tie_nets [lmap net [$block getNets] {
    if {![regexp {^spare_c\d+_(hi|lo)$} [$net getName]]} continue
    set net
}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
foreach net $tie_nets {
    if {[$net getWire] ne "NULL"} {
        error "[$net getName] has wires already"
    }

    # a pin taken off and put back marks the net for the incremental router;
    # the kept cell and net are released for that step only
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
set report [open $build_dir/eco/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report

set unrouted [lmap net $tie_nets { if {[$net getWire] ne "NULL"} continue; $net getName }]
set open [lmap net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    $net getName
}]
puts "route: [llength $tie_nets] tie nets routed, [llength $unrouted] left without wires, [llength $open] nets open in all, $markers routing violations"
if {[llength $open] > 0 || $markers > 0} {
    error "routing left [llength $open] nets open and $markers violations"
}
write_db $build_dir/eco/$design.odb

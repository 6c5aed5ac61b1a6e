source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $build_dir/scan/$design.odb
set block [ord::get_db_block]
file mkdir $build_dir/route

# the earlier stages took the wires off every net whose pins they changed; those
# nets, and the new ones, are the only ones routed
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lappend open_nets [$net getName]

    # a pin taken off and put back marks the net for the incremental router
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
}
set file [open $build_dir/route/nets.txt w]
puts $file [join $open_nets "\n"]
close $file
global_route -end_incremental -congestion_report_file $build_dir/route/congestion.rpt

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
set report [open $build_dir/route/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report

set unrouted [lmap name $open_nets { if {[[$block findNet $name] getWire] ne "NULL"} continue; set name }]
puts "route: [llength $open_nets] nets routed, [llength $unrouted] left without wires, $markers routing violations"
if {[llength $unrouted] > 0 || $markers > 0} {
    error "routing left [llength $unrouted] nets open and $markers violations"
}
write_db $build_dir/route/$design.odb

source [file join [file dirname [info script]] .. .. flow corners.tcl]

# a scratch session on the pruned layout; only the wiring of the routed nets is kept from it
read_def $build_dir/prune/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/route

set route_layers [split $::env(R13_ROUTE_LAYERS) -]
lassign $route_layers bottom_layer top_layer

# nets that gained pins, from the list that the change wrote
set added {}
set file [open $build_dir/apply/pins.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name pin role
    if {$role eq "added"} {
        dict lappend added $name $pin
    }
}
close $file

# old pins named for a branch, by the new pin
set joins {}
set file [open $build_dir/apply/joins.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] pin old
    dict set joins $pin $old
}
close $file

proc find_iterm {net pin} {
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} {
            return $iterm
        }
    }
    error "[$net getName] has no pin $pin"
}
proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a net with wires gets a branch of its own from its new pins to its nearest old
# pin, so that its wires stay; a net without wires is routed whole
set routed {}
set holders {}
set index 0
dict for {name pins} $added {
    set net [$block findNet $name]
    set new_iterms [lmap pin $pins { find_iterm $net $pin }]
    if {[$net getWire] eq "NULL"} {
        dict set routed $name $name
        continue
    }
    lassign [centre [lindex $new_iterms 0]] x y
    set nearest {}
    set best {}
    foreach iterm [$net getITerms] {
        if {$iterm in $new_iterms} {
            continue
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [centre $iterm] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {[dict exists $joins [lindex $pins 0]]} {
            if {$pin eq [dict get $joins [lindex $pins 0]]} {
                set best $distance
                set nearest $iterm
            }
        } elseif {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $iterm
        }
    }
    if {$nearest eq ""} {
        error "$name has wires but no old pin"
    }
    set branch [odb::dbNet_create $block eco13_branch_$index]
    $branch setSigType SIGNAL
    foreach iterm [concat $new_iterms [list $nearest]] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set routed [$branch getName] $name
    dict set holders $name $branch
    puts [format "route: branch %s of %s from %s, %.2f um away" [$branch getName] $name \
        "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]" [expr {$best / double($dbu)}]]
    incr index
}

# every other net is held: its wires become special wires near the change, and
# the router leaves special nets alone; the wires of a net with a branch go to the
# branch, so that the router sees the branch's old pin joined to them
set window_margin [expr {10 * $dbu}]
set x1 {}
foreach name [dict keys $routed] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set window [list [expr {$x1 - $window_margin}] [expr {$y1 - $window_margin}] \
    [expr {$x2 + $window_margin}] [expr {$y2 + $window_margin}]]
puts [format "route: window %.2f %.2f %.2f %.2f um" {*}[lmap value $window { expr {$value / double($dbu)} }]]

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        lassign $window u1 v1 u2 v2
        if {[$box xMin] <= $u2 && [$box xMax] >= $u1 && [$box yMin] <= $v2 && [$box yMax] >= $v1} {
            set holder [expr {[dict exists $holders [$net getName]] ? [dict get $holders [$net getName]] : $net}]
            set swire [odb::dbSWire_create $holder ROUTED]
            set walker [odb::dbWireShapeItr]
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set origin [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                        [expr {[$shape yMin] - [$origin yMin]}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
            incr held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "route: $held nets held near the change as $shapes special shapes, [dict size $routed] nets to route"

set_routing_layers -signal $bottom_layer-$top_layer
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
set report [open $build_dir/route/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report

set file [open $build_dir/route/nets.txt w]
set open_nets {}
dict for {name target} $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
    puts $file "$name $target"
    if {[$net getWire] ne "NULL"} {
        puts [format "route: %s, %.2f um of wire" $name [expr {[[$net getWire] getLength] / double($dbu)}]]
    }
}
close $file
# markers here include the held wires of a branch's net against its other pins,
# which are one net in the layout; the joined layout is checked in full later
puts "route: [dict size $routed] nets routed on $bottom_layer to $top_layer, [llength $open_nets] without wires, $markers markers in the scratch session"
if {[llength $open_nets] > 0} {
    error "routing left [llength $open_nets] nets open"
}
write_def $build_dir/route/scratch.def

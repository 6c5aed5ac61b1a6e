source [file join [file dirname [info script]] .. .. flow corners.tcl]

read_db $build_dir/unfill/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/place

# every logic cell, by its centre in um
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the plan holds every logic cell within SPARE_MAX_DISTANCE of a cluster centre;
# clusters are planned at a smaller reach, since legalization moves their cells
set max_distance $::env(SPARE_MAX_DISTANCE)
set reach [expr {$max_distance - 5.0}]

proc centroid {cells} {
    set xs [lmap cell $cells { lindex $cell 1 }]
    set ys [lmap cell $cells { lindex $cell 2 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc within {cells x y distance} {
    lmap cell $cells {
        lassign $cell name cx cy
        if {abs($cx - $x) + abs($cy - $y) > $distance} continue
        set cell
    }
}

# control logic first, one cluster at the centre of each unit; a unit whose
# centre lies near an earlier cluster shares that one
set units {
    sequencer {u_seq/*}
    register_block {u_regs/* u_reg_port/*}
    synchronizers {u_reg_cdc/* u_reg_reset/* u_core_reset/*}
    agu_a {u_agu_a/*}
    agu_b {u_agu_b/*}
    agu_result {u_agu_result/*}
    command_parity {u_cmd_rx/u_check/*}
    fill_parity {u_fill_check/*}
    bist {u_mbist/*}
}
set anchors {}
dict for {unit patterns} $units {
    set cells [lmap cell $logic {
        set name [lindex $cell 0]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        if {!$hit} continue
        set cell
    }]
    if {[llength $cells] == 0} {
        error "unit $unit matches no cell"
    }
    lassign [centroid $cells] x y
    set near [lsearch -inline -index 3 [lmap anchor $anchors {
        lassign $anchor name ax ay
        list $name $ax $ay [expr {abs($ax - $x) + abs($ay - $y) < $reach / 2.0}]
    }] 1]
    if {$near ne {}} {
        puts [format "place: %s (%d cells) shares the cluster of %s" $unit [llength $cells] [lindex $near 0]]
        continue
    }
    lappend anchors [list $unit $x $y]
}

# lanes and crossbar: a lattice whose diamonds of the reach cover the plane,
# points at a pitch of the reach with an even sum of indices; a point off the
# rows moves to the centre of its logic cells, and a point near a control
# cluster is then left out
set xs [lmap cell $logic { lindex $cell 1 }]
set ys [lmap cell $logic { lindex $cell 2 }]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set columns [expr {int(ceil(($x_high - $x_low) / $reach))}]
set rows [expr {int(ceil(($y_high - $y_low) / $reach))}]
set x_origin [expr {($x_low + $x_high - $columns * $reach) / 2.0}]
set y_origin [expr {($y_low + $y_high - $rows * $reach) / 2.0}]

proc on_rows {block x y dbu} {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set lattice 0
for {set n 0} {$n <= $rows} {incr n} {
    for {set m [expr {$n % 2}]} {$m <= $columns} {incr m 2} {
        set x [expr {$x_origin + $m * $reach}]
        set y [expr {$y_origin + $n * $reach}]
        set cells [within $logic $x $y $reach]
        if {[llength $cells] == 0} {
            continue
        }
        if {![on_rows $block $x $y $dbu]} {
            lassign [centroid $cells] x y
        }
        set near 0
        foreach anchor $anchors {
            lassign $anchor name ax ay
            if {abs($ax - $x) + abs($ay - $y) < $reach / 2.0} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        lappend anchors [list lattice_${m}_$n $x $y]
        incr lattice
    }
}

# cover what the lattice left: a cluster at the centre of the uncovered cells
# round the first one, until none is left
proc uncovered {cells anchors distance} {
    lmap cell $cells {
        lassign $cell name cx cy
        set covered 0
        foreach anchor $anchors {
            lassign $anchor unit ax ay
            if {abs($cx - $ax) + abs($cy - $ay) <= $distance} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set cell
    }
}
set left [uncovered $logic $anchors $reach]
set added 0
while {[llength $left] > 0} {
    lassign [lindex [lsort -real -index 1 $left] 0] name x y
    lassign [centroid [within $left $x $y $reach]] x y
    lappend anchors [list cover_$added $x $y]
    set left [uncovered $left [lrange $anchors end end] $reach]
    incr added
}
puts [format "place: %d clusters, %d at control units, %d on the lattice at a pitch of %.1f um, %d covering the rest" \
    [llength $anchors] [expr {[llength $anchors] - $lattice - $added}] $lattice $reach $added]

# no cluster at a channel's mouth, in the keep-out or in a macro's halo as the
# floorplan sets it; a centre in one of them, or within 5 um, leaves by the
# nearest side; the margin holds the cluster's own half width
set halo_x [expr {0.5 * $element_channel}]
set halo_y 0.54
set margin 5.0
set avoid [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]
set macros [lmap macro [$block getInsts] { if {![[$macro getMaster] isBlock]} continue; set macro }]
foreach macro $macros {
    set box [$macro getBBox]
    lappend avoid [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
        [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
}
set anchors [lmap anchor $anchors {
    lassign $anchor source x y
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $avoid {
            lassign $box x1 y1 x2 y2
            set x1 [expr {$x1 - $margin}]
            set y1 [expr {$y1 - $margin}]
            set x2 [expr {$x2 + $margin}]
            set y2 [expr {$y2 + $margin}]
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set exits [lsort -real -index 0 [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]]
                lassign [lindex $exits 0] distance x y
                puts [format "place: cluster of %s moved %.1f um out of %.1f %.1f %.1f %.1f" $source $distance {*}$box]
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    if {$moved} {
        error "no place for the cluster of $source near $x $y"
    }
    list $source $x $y
}]

# cluster contents: kind and master
set contents {
    sdfh_0 SDFHx1_ASAP7_75t_R
    sdfh_1 SDFHx1_ASAP7_75t_R
    dffr DFFASRHQNx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    inv_x1 INVx1_ASAP7_75t_R
    inv_x4 INVx4_ASAP7_75t_R
    buf_x2 BUFx2_ASAP7_75t_R
    buf_x4 BUFx4_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}

# the 1.1 cells are locked while the spares are legalized into free sites;
# each cluster starts in two rows round its centre
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
set plan [open $build_dir/place/clusters.tsv w]
puts $plan "cluster\tsource\tx_um\ty_um"
set spares {}
set index 0
foreach anchor [lsort -real -index 1 [lsort -real -index 2 $anchors]] {
    lassign $anchor source x y
    set cluster [format c%02d $index]
    puts $plan [format "%s\t%s\t%.3f\t%.3f" $cluster $source $x $y]
    set offset 0.0
    set slot 0
    foreach {kind master_name} $contents {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        set width [expr {[$master getWidth] / double($dbu)}]
        set row [expr {$slot % 2}]
        $inst setLocation [expr {round(($x - 2.5 + $offset) * $dbu)}] [expr {round(($y + ($row - 1) * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        if {$row} {
            set offset [expr {$offset + $width}]
        }
        incr slot
        lappend spares $inst
    }
    incr index
}
close $plan
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
foreach inst $spares {
    $inst setPlacementStatus LOCKED
}
check_placement
global_connect

# no spare in the keep-out, a channel's mouth or a macro's halo
foreach inst $spares {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    foreach area $avoid {
        lassign $area ax1 ay1 ax2 ay2
        if {$x2 > $ax1 && $x1 < $ax2 && $y2 > $ay1 && $y1 < $ay2} {
            error "[$inst getName] lies in $area"
        }
    }
}
puts "place: [llength $spares] spares placed, none in the keep-out, a channel mouth or a macro halo"
write_db $build_dir/place/$design.odb

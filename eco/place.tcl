source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $build_dir/splice/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/place

# fill comes out, and is put back by the final stage
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}

set file [open $build_dir/splice/added.txt]
set added [lmap name [split [string trim [read $file]] "\n"] { $block findInst $name }]
close $file

# start points: each added cell goes to the mean of its placed neighbours, taken
# in rounds so that cells fed only by added cells follow those; nets of many pins
# (the test and reset ports) would pull towards the ports, so they count only for
# a cell that has no other
proc neighbour_mean {inst start most_pins} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $most_pins} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[dict exists $start $neighbour]} {
                lassign [dict get $start $neighbour] x y
            } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$neighbour getLocation] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set start [dict create]
foreach most_pins {16 100000} {
    for {set round 0} {$round < 10 && [dict size $start] < [llength $added]} {incr round} {
        foreach inst $added {
            set location [neighbour_mean $inst $start $most_pins]
            if {$location ne {}} {
                dict set start $inst $location
            }
        }
    }
}
if {[dict size $start] < [llength $added]} {
    error "[expr {[llength $added] - [dict size $start]}] added cells reach no placed cell"
}

# the cells of 1.0 are locked while the added ones are legalized into free sites
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
dict for {inst location} $start {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement

# how far legalization took each cell from its start point
set moves {}
set xs {}
set ys {}
foreach inst $added {
    lassign [dict get $start $inst] x0 y0
    lassign [$inst getLocation] x y
    lappend moves [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    lappend xs $x
    lappend ys $y
}
set moves [lsort -real $moves]
puts [format "place: %d fillers removed, %d cells placed in x %.1f to %.1f um, y %.1f to %.1f um" \
    $fillers [llength $added] [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
puts [format "place: legalization moved the added cells %.2f um at the median and %.2f um at most" \
    [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def

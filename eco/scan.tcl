source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $build_dir/clock/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/scan

set file [open $build_dir/splice/added.txt]
set added [lmap name [split [string trim [read $file]] "\n"] { $block findInst $name }]
close $file
set flops [lmap inst $added { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]

# the chains as stitched: from scan_in through the scan inputs (or the lockup latch's D)
# to scan_out, past the buffers and inverters that repair put into the links
set lockup_name scan_lockup
proc next_link {net} {
    set queue [list $net]
    set found {}
    set ports {}
    for {set depth 0} {$depth < 64 && [llength $queue] > 0} {incr depth} {
        set next {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [$inst getName] eq $::lockup_name)} {
                    lappend found [list $inst $net]
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set queue $next
    }
    if {[llength $found] > 1} {
        error "[llength $found] scan inputs follow [[lindex $queue 0] getName]"
    }
    list [lindex $found 0] $ports
}
set chains {}
set feeds [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        lassign [next_link $net] link ports
        if {$link eq {}} {
            break
        }
        lassign $link inst feed
        lappend order $inst
        dict set feeds $inst $feed
        set net [[$inst findITerm [expr {[$inst getName] eq $lockup_name ? "Q" : "QN"}]] getNet]
        if {[llength $order] > 100000} {
            error "chain $chain does not end"
        }
    }
    if {[llength $order] == 0 || "scan_out\[$chain\]" ni $ports} {
        error "chain $chain ends after [llength $order] flops without reaching scan_out\[$chain\]"
    }
    lappend chains $order
}
set old_lengths [lmap order $chains { llength [lmap inst $order { if {[$inst getName] eq $lockup_name} continue; set inst }] }]

# the new flops in groups of equal size by position, one group a chain
proc center {insts} {
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set by_y [lmap entry [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]] { lindex $entry 0 }]
set groups {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [expr {[llength $flops] / $scan_chains + ($chain < [llength $flops] % $scan_chains)}]
    set group [lrange $by_y $start [expr {$start + $count - 1}]]
    incr start $count
    set group [lmap entry [lsort -integer -index 1 [lmap inst $group { list $inst [lindex [$inst getLocation] 0] }]] { lindex $entry 0 }]
    lappend groups $group
}

# each group goes into the link of a core_clk segment nearest to it, chain by chain
# from the group with the shortest reach; the register port flops behind the lockup
# latch are on reg_clk, so no link at or past the latch is taken
set links {}
foreach order $chains {
    set latch [lsearch -exact [lmap inst $order { $inst getName }] $lockup_name]
    set last [expr {$latch < 0 ? [llength $order] - 1 : $latch - 1}]
    set points {}
    foreach inst [lrange $order 0 $last] {
        lappend points [$inst getLocation]
    }
    lappend links $points
}
proc best_link {points x y} {
    set best {}
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        lassign [lindex $points $index] x1 y1
        lassign [lindex $points $index+1] x2 y2
        set cost [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $index]
        }
    }
    return $best
}
set reach [dict create]
for {set g 0} {$g < $scan_chains} {incr g} {
    lassign [center [lindex $groups $g]] x y
    for {set c 0} {$c < $scan_chains} {incr c} {
        dict set reach $g $c [best_link [lindex $links $c] $x $y]
    }
}
set free_groups [lsort -integer [dict keys $reach]]
set free_chains $free_groups
set placed [dict create]
while {[llength $free_groups] > 0} {
    set best {}
    foreach g $free_groups {
        foreach c $free_chains {
            lassign [dict get $reach $g $c] cost index
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $g $c $index]
            }
        }
    }
    lassign $best cost g c index
    dict set placed $c [list $g $index $cost]
    set free_groups [lsearch -all -inline -not -exact $free_groups $g]
    set free_chains [lsearch -all -inline -not -exact $free_chains $c]
}

# stitch: the net that fed the successor feeds the first new flop, and the last one
# feeds the successor, so that no buffer of the link is left without a load; a link
# that runs far from the group gets a buffer at each end, so that its wire loads
# neither the old driver, a functional output too, nor the counter's flop
set far_link [expr {20 * $dbu}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffers {}
proc scan_buffer {name input location} {
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend ::buffers $buffer
    return $output
}
set touched [dict create]
set report [open $build_dir/scan/scan_chains.txt w]
set summary [open $build_dir/scan/insertions.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    lassign [dict get $placed $chain] g index cost
    set group [lindex $groups $g]
    set from [lindex $order $index]
    set to [lindex $order $index+1]
    set net [dict get $feeds $to]
    [$to findITerm SI] disconnect
    dict set touched [$net getName] $net
    if {$cost > 2 * $far_link} {
        set net [scan_buffer "u_regs/eco_scan_from_$chain" $net [[[$net getFirstOutput] getInst] getLocation]]
    }
    foreach flop $group {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        dict set touched [$net getName] $net
    }
    if {$cost > 2 * $far_link} {
        set net [scan_buffer "u_regs/eco_scan_to_$chain" $net [[lindex $group end] getLocation]]
    }
    [$to findITerm SI] connect $net
    set order [concat [lrange $order 0 $index] $group [lrange $order $index+1 end]]
    set length [llength [lmap inst $order { if {[$inst getName] eq $lockup_name} continue; set inst }]]
    puts $report [format "chain %d: %d flops, from %s to %s" $chain $length [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $summary [format "chain %d: %d new flops after %s, before %s, %.1f um of link from the group" $chain [llength $group] \
        [$from getName] [$to getName] [expr {$cost / double($dbu)}]]
    lappend new_lengths $length
}
close $report
close $summary

# the buffers go into free sites beside their drivers, the rest held
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement
set file [open $build_dir/scan/added.txt w]
puts $file [join [lmap inst [concat $added $buffers] { $inst getName }] "\n"]
close $file

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[tcl::mathfunc::max {*}$new_lengths] - [tcl::mathfunc::min {*}$new_lengths] > 1} {
    error "chains of $new_lengths flops are more than one apart"
}
puts "scan: chains of $old_lengths flops now $new_lengths, [llength $buffers] link buffers"
write_db $build_dir/scan/$design.odb

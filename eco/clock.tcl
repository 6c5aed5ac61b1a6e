source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $build_dir/place/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/clock

set file [open $build_dir/splice/added.txt]
set added [lmap name [split [string trim [read $file]] "\n"] { $block findInst $name }]
close $file
set is_added [dict create]
foreach inst $added {
    dict set is_added $inst 1
}
set flops [lmap inst $added { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]

# leaves: the clock nets of the register block's own flops, all on core_clk without a
# gate, each with the buffer that drives it
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_added $inst] || ![string match {u_regs/*} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] of [$inst getName] has no driver"
    }
    dict set leaves $net [$driver getInst]
}
if {[dict size $leaves] == 0} {
    error "no clock leaf of the register block found"
}

proc distance {a b} {
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc sinks {net} {
    llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

# each new flop joins the leaf whose buffer is nearest, while the leaf has taken fewer
# new sinks than a quarter of its old ones, so that no leaf buffer slows much
set report [open $build_dir/clock/leaves.txt w]
set joined [dict create]
foreach flop $flops {
    set best {}
    dict for {net buffer} $leaves {
        if {[dict exists $joined $net] && [llength [dict get $joined $net]] * 4 >= [sinks $net] - [llength [dict get $joined $net]]} {
            continue
        }
        set length [distance $flop $buffer]
        if {$best eq {} || $length < [lindex $best 1]} {
            set best [list $net $length]
        }
    }
    if {$best eq {}} {
        error "no leaf of the register block has room for [$flop getName]"
    }
    lassign $best net length
    dict lappend joined $net [$flop getName]
    [$flop findITerm CLK] connect $net
}
dict for {net names} $joined {
    puts $report [format "%s, driven by %s: %d sinks before, %d new: %s" [$net getName] \
        [[dict get $leaves $net] getName] [expr {[sinks $net] - [llength $names]}] [llength $names] [join $names " "]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $report

# scan enable from the nearest leaf of its buffer tree, as the flop beside it has
set enables [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_added $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    dict set enables $inst [[$inst findITerm SE] getNet]
}
set touched [dict create]
foreach flop $flops {
    set best {}
    dict for {inst net} $enables {
        set length [distance $flop $inst]
        if {$best eq {} || $length < [lindex $best 1]} {
            set best [list $net $length]
        }
    }
    set net [lindex $best 0]
    [$flop findITerm SE] connect $net
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

puts "clock: [llength $flops] flops on [dict size $joined] leaves of [dict size $leaves], scan enable from [dict size $touched] nets"
write_db $build_dir/clock/$design.odb

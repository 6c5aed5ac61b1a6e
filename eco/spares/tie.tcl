source [file join [file dirname [info script]] .. .. flow corners.tcl]

read_db $build_dir/place/$design.odb
set block [ord::get_db_block]
file mkdir $build_dir/tie

# the level that holds each kind's inputs; the reset flop's set and reset
# are held inactive, its clock and data low like every other flop's
set levels {
    sdfh_0 lo sdfh_1 lo dffr lo nand2 hi nor2 lo aoi22 hi oai22 lo ao22 hi
    xor2 lo xnor2 hi inv_x1 hi inv_x4 hi buf_x2 lo buf_x4 lo
}
set inactive {RESETN SETN}

set clusters [lsort -unique [lmap inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} continue
    set cluster
}]]
set ties 0
foreach cluster $clusters {
    foreach level {hi lo} {
        set net [odb::dbNet_create $block spare_${cluster}_$level]
        $net setSigType SIGNAL
        set tie [$block findInst spare_${cluster}_tie$level]
        if {$tie eq "NULL"} {
            error "cluster $cluster has no tie$level cell"
        }
        [lindex [lmap iterm [$tie getITerms] { if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue; set iterm }] 0] connect $net
    }
    dict for {kind level} $levels {
        set inst [$block findInst spare_${cluster}_$kind]
        if {$inst eq "NULL"} {
            error "cluster $cluster has no $kind cell"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_level [expr {[$mterm getName] in $inactive ? "hi" : $level}]
            $iterm connect [$block findNet spare_${cluster}_$pin_level]
            incr ties
        }
    }
}

# every spare input is now held, and no spare output drives a net
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT" && $net eq "NULL"} {
            error "[$inst getName]/[$mterm getName] is not tied"
        }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && ![string match spare_*_hi [$net getName]] \
            && ![string match spare_*_lo [$net getName]]} {
            error "[$inst getName]/[$mterm getName] drives [$net getName]"
        }
    }
}
# spares and their tie nets are kept from resizing and removal
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "tie: [llength $clusters] clusters, $ties spare inputs tied"
write_db $build_dir/tie/$design.odb

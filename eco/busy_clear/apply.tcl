source [file join [file dirname [info script]] .. .. flow corners.tcl]

read_db $::env(R13_START)
set block [ord::get_db_block]
file mkdir $build_dir/apply

# the change list, one pin a line
set changes {}
set file [open $::env(R13_CHANGES)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        error "change list line has [llength $fields] fields: $line"
    }
    lappend changes $fields
}
close $file
if {[llength $changes] == 0} {
    error "the change list is empty"
}

# instances by the name that synthesis gave, without escapes or register suffix
set wanted {}
foreach change $changes {
    lassign $change group pin from to join
    lappend wanted [file dirname $pin]
    if {[string match */* $to]} {
        lappend wanted [file dirname $to]
    }
    if {$join ne "-"} {
        lappend wanted [file dirname $join]
    }
}
set instances {}
foreach inst [$block getInsts] {
    set name [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}]
    if {$name in $wanted} {
        dict lappend instances $name $inst
    }
}
proc instance_pin {path} {
    set name [file dirname $path]
    if {![dict exists $::instances $name] || [llength [dict get $::instances $name]] != 1} {
        error "no single instance $name"
    }
    set iterm [[lindex [dict get $::instances $name] 0] findITerm [file tail $path]]
    if {$iterm eq "NULL"} {
        error "$name has no pin [file tail $path]"
    }
    return $iterm
}
proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# every target net is found before the first change
set targets {}
foreach change $changes {
    lassign $change group pin from to
    if {[string match */* $to]} {
        set net [[instance_pin $to] getNet]
        if {$net eq "NULL"} {
            error "$to is not connected"
        }
    } else {
        set net [$block findNet $to]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $to]
            $net setSigType SIGNAL
        }
    }
    dict set targets $pin $net
}

# pins of the nets that change, before and after
set before {}
proc note_pins {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [dict exists $::before $name]} {
        return
    }
    dict set ::before $name [lmap iterm [$net getITerms] { pin_name $iterm }]
}

set moved 0
set joins {}
foreach change $changes {
    lassign $change group pin from to join
    if {$join ne "-"} {
        set old [instance_pin $join]
        if {[$old getNet] ne [dict get $targets $pin]} {
            error "$join is not on the net that $pin joins"
        }
        lappend joins [list [pin_name [instance_pin $pin]] [pin_name $old]]
    }
    set iterm [instance_pin $pin]
    if {[net_name $iterm] ne $from} {
        error "$pin is on [net_name $iterm], not $from as the change list says"
    }
    set net [dict get $targets $pin]
    note_pins $from
    note_pins [$net getName]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL"} {
            $other setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    puts [format "apply: %-9s %-34s %-30s -> %s" $group $pin $from [$net getName]]
    incr moved
}

# the old pins that new branches join, where the list names them
set file [open $build_dir/apply/joins.tsv w]
foreach join $joins {
    puts $file [join $join "\t"]
}
close $file

# the changed nets with each pin's role and shapes, for pruning and routing
set file [open $build_dir/apply/pins.tsv w]
puts $file "net\tpin\trole\tshapes"
set changed 0
dict for {name old_pins} $before {
    set net [$block findNet $name]
    set new_pins {}
    foreach iterm [$net getITerms] {
        set pin [pin_name $iterm]
        lappend new_pins $pin
        set shapes [join [lmap {layer rect} [concat {*}[$iterm getGeometries]] {
            format "%s %d %d %d %d" [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }] ";"]
        set role [expr {$pin in $old_pins ? "kept" : "added"}]
        puts $file "$name\t$pin\t$role\t$shapes"
    }
    foreach pin $old_pins {
        if {$pin ni $new_pins} {
            set iterm [instance_pin [regsub {\$[^/]*} [string map {\\ {}} $pin] {}]]
            set shapes [join [lmap {layer rect} [concat {*}[$iterm getGeometries]] {
                format "%s %d %d %d %d" [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }] ";"]
            puts $file "$name\t$pin\tremoved\t$shapes"
        }
    }
    incr changed
}
close $file

# every input of the used spares is driven, and no spare output drives two nets
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[pin_name $iterm] is open"
        }
    }
}
puts "apply: $moved pins moved, $changed nets changed"
write_db $build_dir/apply/$design.odb
write_def $build_dir/apply/$design.def

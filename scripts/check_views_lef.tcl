# the outline, pins and keep-out of the specification
set target {
    width 186.354
    height 133.110
    west_pins {cmd_* rsp_* reg_* core_rst_n}
    north_pins {fill_* drain_*}
    south_pins {core_clk test_mode scan_en scan_in* scan_out*}
    edge_layers {west M4 east M4 north M5 south M5}
    keepout_side 0.12
    keepout_center_x 0.333333333
    keepout_center_y 0.5
    keepout_layers {M1 M2 M3 M4 M5 M6 M7}
}

if {![info exists ::env(CHECK_LEF)] || ![file exists $::env(CHECK_LEF)]} {
    puts "FAIL CHECK_LEF names no file"
    exit 2
}
set lef $::env(CHECK_LEF)
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

read_lef $tech_lef
with_output_to_variable text { read_lef $lef }
set warnings [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL $lef defines no $design"
    exit 1
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}
foreach line $warnings {
    fault "reading $lef: $line"
}

# outline; a release in another tile gives its outline in CHECK_OUTLINE
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ne ""} {
    lassign $::env(CHECK_OUTLINE) outline_width outline_height
    dict set target width $outline_width
    dict set target height $outline_height
}
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
if {[$master getType] ne "BLOCK"} {
    fault "$design is of class [$master getType], not BLOCK"
}
if {abs($width - [dict get $target width]) > 0.5 / $dbu || abs($height - [dict get $target height]) > 0.5 / $dbu} {
    fault [format "outline %.3f x %.3f um, the specification's is %.3f x %.3f um" \
        $width $height [dict get $target width] [dict get $target height]]
} else {
    pass [format "outline %.3f x %.3f um" $width $height]
}
set width [dict get $target width]
set height [dict get $target height]

# pins: each signal on its planned edge and that edge's layer, the supplies above the signals
set pins {}
set supplies {}
set misplaced 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    if {[llength $boxes] == 0} {
        fault "pin $name has no shape"
        incr misplaced
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [$mterm getSigType]
        foreach box $boxes {
            if {[lindex $box 0] ni $supply_only_layers} {
                fault "supply pin $name has a shape on [lindex $box 0]"
                incr misplaced
            }
        }
        continue
    }
    lappend pins $name
    set wanted {}
    foreach side {west north south} {
        foreach pattern [dict get $target ${side}_pins] {
            if {[string match $pattern $name]} {
                lappend wanted $side
            }
        }
    }
    set wanted [lsort -unique $wanted]
    if {[llength $wanted] != 1} {
        fault "pin $name has no single edge in the specification"
        incr misplaced
        continue
    }
    set layer_wanted [dict get $target edge_layers $wanted]
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        set gaps [dict create west $x1 east [expr {$width - $x2}] south $y1 north [expr {$height - $y2}]]
        set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
        if {$edge ne $wanted || [dict get $gaps $edge] > 0.5 / $dbu} {
            fault [format "pin %s at (%.3f, %.3f) is on the %s edge, %.3f um in; the plan puts it on the %s edge" \
                $name $x1 $y1 $edge [dict get $gaps $edge] $wanted]
            incr misplaced
        } elseif {$layer ne $layer_wanted} {
            fault "pin $name is on $layer, the plan's layer on the $wanted edge is $layer_wanted"
            incr misplaced
        }
    }
}
if {[lsort [dict values $supplies]] ne {GROUND POWER}} {
    fault "supply pins [dict keys $supplies] are not one power and one ground pin"
}

# against the netlist's ports, bit by bit
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
    set source [open $::env(CHECK_NETLIST)]
    set ports {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
        if {[regexp {^\s*(?:input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;} $line -> msb lsb port]} {
            if {$msb eq ""} {
                lappend ports $port
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    lappend ports "$port\[$bit\]"
                }
            }
        }
    }
    close $source
    if {[llength $ports] == 0} {
        fault "no ports found in $::env(CHECK_NETLIST)"
    }
    foreach port $ports {
        if {$port ni $pins} {
            fault "port $port of the netlist has no pin"
            incr misplaced
        }
    }
    foreach pin $pins {
        if {$pin ni $ports} {
            fault "pin $pin is no port of the netlist"
            incr misplaced
        }
    }
}
if {$misplaced == 0} {
    pass "[llength $pins] signal pins on their planned edges and layers, supplies [dict keys $supplies] on {$supply_only_layers}"
}

# keep-out: the whole square obstructed on each of its layers
set side [expr {[dict get $target keepout_side] * $width}]
set center_x [expr {[dict get $target keepout_center_x] * $width}]
set center_y [expr {[dict get $target keepout_center_y] * $height}]
set keepout [list [expr {$center_x - $side / 2}] [expr {$center_y - $side / 2}] \
    [expr {$center_x + $side / 2}] [expr {$center_y + $side / 2}]]
# on the 1 nm grid, as the floorplan places it
lassign [lmap value $keepout { expr {round($value * 1000) / 1000.0} }] kx1 ky1 kx2 ky2
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    set x1 [expr {max([$box xMin] / $dbu, $kx1)}]
    set y1 [expr {max([$box yMin] / $dbu, $ky1)}]
    set x2 [expr {min([$box xMax] / $dbu, $kx2)}]
    set y2 [expr {min([$box yMax] / $dbu, $ky2)}]
    if {$x1 < $x2 && $y1 < $y2} {
        dict lappend obstructions [$layer getName] [list $x1 $y1 $x2 $y2]
    }
}

# covered area of boxes clipped to the square, strip by strip
proc covered {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans [lsort -real -index 0 [lmap box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 >= $right || $x2 <= $left} continue
            list $y1 $y2
        }]]
        set length 0.0
        set top ""
        foreach span $spans {
            lassign $span low high
            if {$top eq "" || $low > $top} {
                if {$top ne ""} {
                    set length [expr {$length + $top - $bottom}]
                }
                set bottom $low
                set top $high
            } elseif {$high > $top} {
                set top $high
            }
        }
        if {$top ne ""} {
            set length [expr {$length + $top - $bottom}]
        }
        set area [expr {$area + $length * ($right - $left)}]
    }
    return $area
}
set square [expr {($kx2 - $kx1) * ($ky2 - $ky1)}]
set open 0
foreach layer [dict get $target keepout_layers] {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set share [expr {[covered $boxes] / $square}]
    if {$share < 1.0 - 1e-9} {
        fault [format "keep-out at (%.3f, %.3f) to (%.3f, %.3f) is %.2f%% obstructed on %s" \
            $kx1 $ky1 $kx2 $ky2 [expr {100 * $share}] $layer]
        incr open
    }
}
if {$open == 0} {
    pass [format "keep-out %.3f um square at (%.3f, %.3f) obstructed on %s" $side $center_x $center_y \
        [join [dict get $target keepout_layers] {, }]]
}

if {[llength $faults] > 0} {
    puts "check_views_lef: [llength $faults] faults in $lef"
    exit 1
}
puts "check_views_lef: $lef meets the outline, pin and keep-out plan"

# targets of the specification, by level
set common_target {
    aspect_ratio 1.4
    keepout_side 0.12
    keepout_center_x 0.3333
    keepout_center_y 0.5
    keepout_layers {M1 M2 M3 M4 M5 M6 M7}
    top_signal_layer M7
    supply_only_layers {M8 M9}
    scan_chains 8
    west_pins {cmd_* rsp_* reg_* core_rst_n}
    north_pins {fill_* drain_*}
    south_pins {core_clk test_mode scan_en scan_in* scan_out*}
    element_channel 7.0
    scale_channel 3.5
}
# the dense tile starts at its own utilization, with the scale pair at the east
# edge under the band
set level_targets [dict create \
    dpc_cluster {utilization 0.54 east_pair {}} \
    dpc_cluster_dense {utilization 0.61 east_pair {scale 0 scale 1}}]
set ratio_tolerance 0.005
set channel_tolerance 0.01

set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
set floorplan_def ""
set placed_def ""
set level dpc_cluster
for {set i 0} {$i < $argc} {incr i} {
    switch -- [lindex $argv $i] {
        -settings { set settings_file [lindex $argv [incr i]] }
        -level { set level [lindex $argv [incr i]] }
        -floorplan { set floorplan_def [lindex $argv [incr i]] }
        default { set placed_def [lindex $argv $i] }
    }
}
if {$placed_def eq ""} {
    puts stderr "usage: check_floorplan.tcl \[-level LEVEL\] \[-settings FILE\] \[-floorplan FLOORPLAN.def\] PLACED.def"
    exit 2
}
if {![dict exists $level_targets $level]} {
    puts "FAIL no targets for level $level"
    exit 1
}
set target [dict merge $common_target [dict get $level_targets $level]]
source $settings_file
if {![info exists east_pair]} {
    set east_pair {}
}
puts "level $level"

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

# settings against the targets
foreach name {utilization aspect_ratio keepout_side scan_chains element_channel scale_channel} {
    if {abs([set $name] - [dict get $target $name]) > 1e-6} {
        fault "setting $name is [set $name], the target is [dict get $target $name]"
    }
}
foreach name {keepout_center_x keepout_center_y} {
    if {abs([set $name] - [dict get $target $name]) > 1e-3} {
        fault "setting $name is [set $name], the target is [dict get $target $name]"
    }
}
foreach name {keepout_layers supply_only_layers west_pins north_pins south_pins east_pair} {
    if {[lsort [set $name]] ne [lsort [dict get $target $name]]} {
        fault "setting $name is {[set $name]}, the target is {[dict get $target $name]}"
    }
}
proc layer_number {layer} {
    if {![regexp {^M(\d+)$} $layer -> number]} {
        error "not a metal layer: $layer"
    }
    return $number
}
set top_target [layer_number [dict get $target top_signal_layer]]
if {[layer_number [lindex $signal_layers end]] > $top_target || [layer_number [lindex $clock_layers end]] > $top_target} {
    fault "signal layers {$signal_layers} or clock layers {$clock_layers} reach above [dict get $target top_signal_layer]"
}

# cell sizes
set sizes [dict create]
foreach lef [concat $cell_lefs $macro_lefs] {
    set in [open $lef]
    while {[gets $in line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set name $macro
        } elseif {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $name [list $width $height]
        }
    }
    close $in
}

# the parts of a DEF that the checks read
proc read_def {file} {
    set def [dict create components {} pins {} rows {} wires {} nets {} signal_layers {}]
    set in [open $file]
    set section ""
    set statement ""
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^END (\w+)} $line -> name]} {
            set section ""
            continue
        }
        if {$section eq ""} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
                dict set def units $units
            } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
                dict set def die [list $x1 $y1 $x2 $y2]
            } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
                dict lappend def rows [list $x $y [expr {$x + $count_x * $step_x}]]
            } elseif {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) } $line -> section]} {
                set statement ""
            }
            continue
        }
        append statement " " $line
        if {![string match "*;" $line]} {
            continue
        }
        switch $section {
            COMPONENTS {
                if {[regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master status x y orient]} {
                    dict lappend def components [list [string map {\\ {}} $name] $master $x $y $orient]
                } elseif {[regexp {^\s*- (\S+) (\S+)} $statement -> name master]} {
                    dict lappend def components [list [string map {\\ {}} $name] $master {} {} {}]
                }
            }
            PINS {
                if {[regexp {^\s*- (\S+) .*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> name layer x y]} {
                    if {![string match "*+ SPECIAL*" $statement]} {
                        dict lappend def pins [list $name $layer $x $y]
                    }
                }
            }
            SPECIALNETS {
                foreach part [regexp -all -inline {(?:ROUTED|NEW) [^+]+\+ SHAPE \S+ [^N]*} $statement] {
                    if {[regexp {^(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $part -> layer width x1 y1 x2 y2]} {
                        if {$x2 eq "*"} { set x2 $x1 }
                        if {$y2 eq "*"} { set y2 $y1 }
                        set half [expr {$width / 2}]
                        dict lappend def wires [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                    } elseif {[regexp {^(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)} $part -> layer x y via]} {
                        dict lappend def wires [list $layer $x $y $x $y]
                    }
                }
            }
            NETS {
                if {[regexp {^\s*- (\S+)} $statement -> net]} {
                    foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $statement] {
                        dict lappend def signal_layers $layer
                    }
                    set ends [regexp -all -inline {\( (\S+) (\S+) \)} $statement]
                    dict lappend def nets [list $net [lmap {all inst pin} $ends { list [string map {\\ {}} $inst] $pin }]]
                }
            }
        }
        set statement ""
    }
    close $in
    return $def
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc component_box {component units} {
    upvar #0 sizes sizes
    lassign $component name master x y orient
    lassign [dict get $sizes $master] width height
    if {$orient in {E W FE FW}} {
        lassign [list $width $height] height width
    }
    list $x $y [expr {$x + round($width * $units)}] [expr {$y + round($height * $units)}]
}

# cells and macros over the core, which spans the rows and the macros; taps are left out
proc utilization {def} {
    upvar #0 sizes sizes tap_cell tap_cell row_height row_height element_macro element_macro scale_macro scale_macro
    set units [dict get $def units]
    set area 0.0
    set boxes {}
    foreach component [dict get $def components] {
        set master [lindex $component 1]
        if {$master eq $tap_cell} {
            continue
        }
        set area [expr {$area + [::tcl::mathop::* {*}[dict get $sizes $master]]}]
        if {$master in [list $element_macro $scale_macro] && [lindex $component 2] ne ""} {
            lappend boxes [component_box $component $units]
        }
    }
    foreach row [dict get $def rows] {
        lassign $row x1 y x2
        lappend boxes [list $x1 $y $x2 [expr {$y + round($row_height * $units)}]]
    }
    if {[llength $boxes] == 0} {
        return 0.0
    }
    set x1 [::tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y1 [::tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x2 [::tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y2 [::tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    expr {$area / (($x2 - $x1) * ($y2 - $y1) / double($units * $units))}
}

set def [read_def $placed_def]
if {![dict exists $def die] || ![dict exists $def units]} {
    puts "FAIL $placed_def has no DIEAREA or UNITS"
    exit 1
}
set utilization_def [expr {$floorplan_def ne "" ? [read_def $floorplan_def] : $def}]
foreach {file read} [list $placed_def $def $floorplan_def $utilization_def] {
    foreach component [dict get $read components] {
        if {![dict exists $sizes [lindex $component 1]]} {
            puts "FAIL $file places [lindex $component 1], which no LEF of the settings defines"
            exit 1
        }
    }
}
set units [dict get $def units]
lassign [lmap value [dict get $def die] { expr {$value / double($units)} }] die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# outline and utilization
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - [dict get $target aspect_ratio]) > $ratio_tolerance * [dict get $target aspect_ratio]} {
    fault [format "outline %.3f x %.3f um is %.4f to 1, the target is %.1f" $die_width $die_height $ratio [dict get $target aspect_ratio]]
} else {
    pass [format "outline %.3f x %.3f um, %.4f to 1" $die_width $die_height $ratio]
}
set used [utilization $utilization_def]
if {abs($used - [dict get $target utilization]) > $utilization_tolerance} {
    fault [format "utilization is %.2f%%, the target is %.0f%% within %.1f" \
        [expr {100 * $used}] [expr {100 * [dict get $target utilization]}] [expr {100 * $utilization_tolerance}]]
} else {
    pass [format "utilization %.2f%%" [expr {100 * $used}]]
}
if {$floorplan_def ne ""} {
    puts [format "     utilization as placed %.2f%%" [expr {100 * [utilization $def]}]]
}

# keep-out: no cell, and no wire or via below M8
set side [expr {[dict get $target keepout_side] * $die_width}]
set keepout_x [expr {$die_x1 + [dict get $target keepout_center_x] * $die_width}]
set keepout_y [expr {$die_y1 + [dict get $target keepout_center_y] * $die_height}]
set keepout [lmap value [list [expr {$keepout_x - $side / 2}] [expr {$keepout_y - $side / 2}] \
    [expr {$keepout_x + $side / 2}] [expr {$keepout_y + $side / 2}]] { expr {round($value * $units)} }]
set inside 0
foreach component [dict get $def components] {
    if {[lindex $component 2] ne "" && [overlaps [component_box $component $units] $keepout]} {
        fault "cell [lindex $component 0] ([lindex $component 1]) is inside the keep-out"
        incr inside
    }
}
foreach wire [dict get $def wires] {
    set box [lrange $wire 1 4]
    lassign $box x1 y1 x2 y2
    if {$x1 == $x2} {
        set inside_box [expr {$x1 > [lindex $keepout 0] && $x1 < [lindex $keepout 2] && $y1 > [lindex $keepout 1] && $y1 < [lindex $keepout 3]}]
    } else {
        set inside_box [overlaps $box $keepout]
    }
    if {[lindex $wire 0] in [dict get $target keepout_layers] && $inside_box} {
        fault "supply shape on [lindex $wire 0] at ([expr {$x1 / double($units)}], [expr {$y1 / double($units)}]) is inside the keep-out"
        incr inside
    }
}
if {$inside == 0} {
    pass [format "keep-out %.3f um square at (%.3f, %.3f) holds no cell and no shape below M8" $side $keepout_x $keepout_y]
}

# pin sides and layers
set misplaced 0
foreach pin [dict get $def pins] {
    lassign $pin name layer x y
    set distances [dict create west [expr {$x - $die_x1 * $units}] east [expr {$die_x2 * $units - $x}] \
        south [expr {$y - $die_y1 * $units}] north [expr {$die_y2 * $units - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    set wanted {}
    foreach side {west north south} {
        foreach pattern [dict get $target ${side}_pins] {
            if {[string match $pattern $name]} {
                lappend wanted $side
            }
        }
    }
    if {[llength [lsort -unique $wanted]] != 1} {
        fault "pin $name has no single side in the specification"
        incr misplaced
    } elseif {$edge ne [lindex $wanted 0]} {
        fault "pin $name is on the $edge edge, the specification puts it on the [lindex $wanted 0] edge"
        incr misplaced
    }
    if {[layer_number $layer] > $top_target} {
        fault "pin $name is on $layer, above [dict get $target top_signal_layer]"
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "[llength [dict get $def pins]] signal pins on their sides, on [dict get $target top_signal_layer] or below"
}

# routing layers: only supply shapes above the top signal layer
set high 0
foreach wire [dict get $def wires] {
    if {[layer_number [lindex $wire 0]] > [layer_number [lindex $supply_only_layers end]]} {
        fault "supply shape on [lindex $wire 0], above [lindex $supply_only_layers end]"
        incr high
    }
}
foreach layer [lsort -unique [dict get $def signal_layers]] {
    if {[layer_number $layer] > $top_target} {
        fault "signal wires on $layer, above [dict get $target top_signal_layer]"
        incr high
    }
}
if {$high == 0} {
    pass "signals on [join $signal_layers -], supply alone on {$supply_only_layers}"
}

# macro row: mirrored pairs along the north edge, pins facing a channel of their
# kind; on the dense tile the scale pair stands at the east edge under the row
set macros [lsort -integer -index 2 [lmap component [dict get $def components] {
    if {[lindex $component 1] ni [list $element_macro $scale_macro]} continue
    set component
}]]
set north_macros {}
set east_macros {}
foreach component $macros {
    if {[lindex [component_box $component $units] 3] >= ($die_y2 - 2 * $core_margin) * $units} {
        lappend north_macros $component
    } else {
        lappend east_macros $component
    }
}
set row_faults 0
set channels {}

# one mirrored pair: banks, orientations and channel; returns the channel box
proc check_pair {pair west east} {
    upvar #0 units units element_macro element_macro scale_macro scale_macro bank_index_pattern bank_index_pattern \
        target target row_faults row_faults
    lassign $pair west_kind west_index east_kind east_index
    foreach {component kind index orient} [list $west $west_kind $west_index FN $east $east_kind $east_index N] {
        set master [expr {$kind eq "element" ? $element_macro : $scale_macro}]
        regexp $bank_index_pattern [lindex $component 0] -> number
        if {$kind eq "scale" && [scan $number %d] >= 8} {
            set number [expr {$number - 8}]
        }
        if {[lindex $component 1] ne $master || [scan $number %d] != $index} {
            fault "macro [lindex $component 0] stands where $kind bank $index belongs"
            incr row_faults
        }
        if {[lindex $component 4] ne $orient} {
            fault "macro [lindex $component 0] is turned to [lindex $component 4], its place wants $orient"
            incr row_faults
        }
    }
    set west_box [component_box $west $units]
    set east_box [component_box $east $units]
    set channel [expr {([lindex $east_box 0] - [lindex $west_box 2]) / double($units)}]
    set wanted [dict get $target ${west_kind}_channel]
    if {abs($channel - $wanted) > $::channel_tolerance} {
        fault [format "channel between %s and %s is %.3f um, the target is %.1f um" \
            [lindex $west 0] [lindex $east 0] $channel $wanted]
        incr row_faults
    }
    list [lindex $west_box 2] [lindex $west_box 1] [lindex $east_box 0] [lindex $east_box 3]
}

if {[llength $north_macros] != 2 * [llength $macro_pairs]} {
    fault "[llength $north_macros] macros at the north edge, the row holds [expr {2 * [llength $macro_pairs]}]"
    incr row_faults
} else {
    foreach pair $macro_pairs {west east} $north_macros {
        lappend channels [check_pair $pair $west $east]
    }
}
set row_bottom [::tcl::mathfunc::min {*}[lmap component $north_macros { lindex [component_box $component $units] 1 }] \
    [expr {$die_y2 * $units}]]
set east_target [dict get $target east_pair]
if {[llength $east_macros] != ($east_target eq "" ? 0 : 2)} {
    fault "[llength $east_macros] macros stand off the north edge, the floorplan puts [expr {$east_target eq "" ? 0 : 2}] there"
    incr row_faults
} elseif {$east_target ne ""} {
    lassign $east_macros west east
    set channel [check_pair $east_target $west $east]
    lappend channels $channel
    set east_box [component_box $east $units]
    if {[lindex $east_box 2] > $die_x2 * $units || [lindex $east_box 2] < ($die_x2 - 2 * $core_margin) * $units} {
        fault "the scale pair does not stand at the east edge"
        incr row_faults
    }
    if {[lindex $channel 3] >= $row_bottom} {
        fault "the scale pair does not stand under the macro row"
        incr row_faults
    }
}
foreach row [dict get $def rows] {
    lassign $row x1 y x2
    set box [list $x1 $y $x2 [expr {$y + round($row_height * $units)}]]
    foreach channel $channels {
        if {[overlaps $box $channel]} {
            fault "a row at y [expr {$y / double($units)}] runs into a macro channel"
            incr row_faults
        }
    }
}
if {$row_faults == 0} {
    set text "macro row of [llength $macro_pairs] mirrored pairs"
    if {$east_target ne ""} {
        append text ", the scale pair at the east edge under it"
    }
    pass "$text, channels as planned and free of rows"
}

# scan chains, traced from each scan_in pin through SI or a lockup latch's D to its scan_out pin
set net_of [dict create]
set pin_nets [dict create]
foreach net [dict get $def nets] {
    lassign $net name ends
    foreach end $ends {
        lassign $end inst pin
        if {$inst eq "PIN"} {
            dict set pin_nets $pin $name
        } else {
            dict set net_of $inst $pin $name
        }
        dict lappend loads $name $end
    }
}
set scan_flops [llength [lmap component [dict get $def components] {
    if {![string match $scan_cell_pattern [lindex $component 1]]} continue
    set component
}]]
set lengths {}
set chain_faults 0
if {$scan_flops == 0} {
    fault "no scan flops: the chains are not stitched"
    incr chain_faults
}
for {set chain 0} {$scan_flops > 0 && $chain < [dict get $target scan_chains]} {incr chain} {
    if {![dict exists $pin_nets "scan_in\[$chain\]"]} {
        fault "scan_in\[$chain\] drives nothing"
        incr chain_faults
        continue
    }
    set net [dict get $pin_nets "scan_in\[$chain\]"]
    set length 0
    set ended 0
    for {set step 0} {$step <= $scan_flops + 2} {incr step} {
        if {[lsearch -exact [dict get $loads $net] [list PIN "scan_out\[$chain\]"]] >= 0} {
            set ended 1
            break
        }
        set next ""
        foreach end [dict get $loads $net] {
            lassign $end inst pin
            if {$pin eq "SI" && [dict exists $net_of $inst QN]} {
                set next [dict get $net_of $inst QN]
                incr length
                break
            } elseif {$pin eq "D" && [dict exists $net_of $inst Q] && [string match DLL* [lindex [lsearch -inline -index 0 [dict get $def components] $inst] 1]]} {
                set next [dict get $net_of $inst Q]
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    if {!$ended} {
        fault "chain $chain breaks after $length flops"
        incr chain_faults
    }
    lappend lengths $length
}
if {$scan_flops > 0 && [llength $lengths] == [dict get $target scan_chains]} {
    set spread [expr {[::tcl::mathfunc::max {*}$lengths] - [::tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        fault "chain lengths {$lengths} differ by $spread flops"
        incr chain_faults
    }
    if {[::tcl::mathop::+ {*}$lengths] != $scan_flops} {
        fault "the chains hold [::tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
        incr chain_faults
    }
}
if {$chain_faults == 0} {
    pass "[dict get $target scan_chains] scan chains of {$lengths} flops"
}

if {[llength $faults] > 0} {
    puts "check_floorplan: [llength $faults] faults in $placed_def"
    exit 1
}
puts "check_floorplan: $placed_def meets the floorplan and scan targets"
